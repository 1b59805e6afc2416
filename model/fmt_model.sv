package fmt_model_pkg;

  // OPCODES
  localparam int OP_NEXT        = 0;
  localparam int OP_REPEAT      = 1;
  localparam int OP_LOOP_BEGIN  = 2;
  localparam int OP_LOOP_END    = 3;
  localparam int OP_MATCH_BEGIN = 4;
  localparam int OP_MATCH_END   = 5;
  localparam int OP_BRANCH      = 6;
  localparam int OP_HALT        = 7;

  // BRANCH CONDITIONS
  localparam int COND_ALWAYS     = 0;
  localparam int COND_FIRST_PASS = 1;
  localparam int COND_LAST_PASS  = 2;
  localparam int COND_MATCHED    = 3;
  localparam int COND_TIMED_OUT  = 4;
  localparam int COND_USER       = 5;

  // REGISTER MAP
  localparam int REG_CTRL          = 'h000;
  localparam int REG_STATUS        = 'h001;
  localparam int REG_FLAGS         = 'h002;
  localparam int REG_USER          = 'h003;
  localparam int REG_ISSUE_COUNT   = 'h004;
  localparam int REG_FAIL_COUNT    = 'h005;
  localparam int REG_CAPTURE_COUNT = 'h006;
  localparam int REG_ERROR_ADDR    = 'h007;
  localparam int REG_FAIL_MASK     = 'h008;
  localparam int REG_DESKEW        = 'h010;
  localparam int REG_PIN_FAILS     = 'h018;
  localparam int REG_TSET          = 'h200;
  localparam int REG_CAPTURE       = 'h400;

  localparam int CTRL_START = 1;
  localparam int CTRL_STOP  = 2;
  localparam int CTRL_FLUSH = 4;

  localparam int STATUS_RUNNING     = 0;
  localparam int STATUS_DRAINING    = 1;
  localparam int STATUS_HALTED      = 2;
  localparam int STATUS_LAST_MATCH  = 3;
  localparam int STATUS_QUEUE_EMPTY = 4;

  localparam int FLAG_PATTERN_ERROR = 0;
  localparam int FLAG_MATCH_TIMEOUT = 1;
  localparam int FLAG_STRAY_STROBE  = 2;
  localparam int FLAG_ACCESS_ERROR  = 3;
  localparam int FLAG_CAPTURE_FULL  = 4;
  localparam int FLAG_DESKEW        = 8;

  // SIZES
  localparam int CHANNELS        = 8;
  localparam int TIMING_SETS     = 64;
  localparam int LOOP_LEVELS     = 4;
  localparam int LOOP_SPAN       = 256;
  localparam int CAPTURE_ENTRIES = 512;
  localparam int NO_EDGE         = 'h3FF;
  localparam int LAST_CODE       = 'h3FE;
  localparam int ADDR_MASK       = 'hFFFFFF;
  localparam int DRAIN_CYCLES    = 256;
  localparam int MAX_ROUND_TRIP  = 250;

  typedef logic [63:0] vector_t;

  // VECTOR FIELDS
  function automatic vector_t make_vector(int opcode, int tset, bit match_flag, int cond, int operand, logic [31:0] pins);
    logic [3:0] op4 = opcode[3:0];
    logic [5:0] tset6 = tset[5:0];
    logic [4:0] cond5 = cond[4:0];
    logic [15:0] operand16 = operand[15:0];
    return {op4, tset6, match_flag, cond5, operand16, pins};
  endfunction

  function automatic int opcode_of(vector_t v);
    return int'(v[63:60]);
  endfunction

  function automatic int tset_of(vector_t v);
    return int'(v[59:54]);
  endfunction

  function automatic bit match_flag_of(vector_t v);
    return v[53];
  endfunction

  function automatic int cond_of(vector_t v);
    return int'(v[52:48]);
  endfunction

  function automatic int operand_of(vector_t v);
    return int'(v[47:32]);
  endfunction

  function automatic logic [31:0] pins_of(vector_t v);
    return v[31:0];
  endfunction

  function automatic int compare_of(logic [31:0] pins, int channel);
    return int'(pins[4*channel +: 2]);
  endfunction

  function automatic bit is_loop_or_match(int opcode);
    return opcode inside {OP_LOOP_BEGIN, OP_LOOP_END, OP_MATCH_BEGIN, OP_MATCH_END};
  endfunction

  // EDGE CODES
  function automatic int deskewed(int code, logic [9:0] deskew, inout bit saturated);
    int sum = code + int'($signed(deskew));
    if (sum < 0) begin
      saturated = 1;
      return 0;
    end
    if (sum > LAST_CODE) begin
      saturated = 1;
      return LAST_CODE;
    end
    return sum;
  endfunction

  function automatic logic [31:0] format_lane(logic [31:0] word, logic [3:0] nibble, logic [9:0] deskew, output bit saturated);
    bit drive_on = nibble[3];
    bit data = nibble[2];
    bit fire_b;
    bit fire_c;
    bit level;
    int edge_a;
    int edge_b;
    int edge_c;
    saturated = 0;
    if (!drive_on)
      return {2'b00, 10'h3FF, 10'h3FF, 10'h3FF};
    case (word[31:30])
      2'd0: begin fire_b = 0; fire_c = 0; level = data; end
      2'd1: begin fire_b = data; fire_c = 0; level = data; end
      2'd2: begin fire_b = !data; fire_c = 0; level = data; end
      default: begin fire_b = 1; fire_c = 1; level = !data; end
    endcase
    edge_a = deskewed(int'(word[9:0]), deskew, saturated);
    edge_b = fire_b ? deskewed(int'(word[19:10]), deskew, saturated) : NO_EDGE;
    edge_c = fire_c ? deskewed(int'(word[29:20]), deskew, saturated) : NO_EDGE;
    return {1'b1, level, edge_c[9:0], edge_b[9:0], edge_a[9:0]};
  endfunction

  // COMPARE
  function automatic logic [7:0] fail_mask(logic [31:0] pins, logic [15:0] strobe);
    logic [7:0] fails = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [1:0] pair = {strobe[2*c], strobe[2*c+1]};   // {high, low}
      case (compare_of(pins, c))
        1: fails[c] = pair != 2'b01;
        2: fails[c] = pair != 2'b10;
        3: fails[c] = pair != 2'b00;
        default: fails[c] = 0;
      endcase
    end
    return fails;
  endfunction

  // Strobe bits {low, high} of one channel that pass its compare code.
  function automatic logic [1:0] passing_strobe(int compare);
    case (compare)
      1: return 2'b10;
      2: return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  // SEQUENCER STATE
  localparam int RESULT_NONE    = 0;
  localparam int RESULT_MATCH   = 1;
  localparam int RESULT_TIMEOUT = 2;

  typedef struct {
    int pc;
    bit loop_back;
    int repeat_addr;
    int repeats_left;
    int depth;
    int loop_start [LOOP_LEVELS];
    int passes_left [LOOP_LEVELS];
    bit first_pass [LOOP_LEVELS];
    bit skip_pending;
    bit skip_in_loop;
    int skip_first;
    int skip_last;
    bit match_running;
    int match_start;
    int match_length;
    int match_passes;
    int passes_done;
    int match_position;
    int match_id;
    int match_error_position;
    bit match_hit;
    int match_hit_edge;
    int match_final_edge;     // issue edge of the last vector of the last pass, once issued
    bit match_settled;        // the loop has ended and its result is in LAST_MATCH and FLAGS
    int last_result;
  } sequencer_t;

  localparam int SLOT_VECTOR = 0;
  localparam int SLOT_WAIT   = 1;
  localparam int SLOT_ERROR  = 2;
  localparam int SLOT_IDLE   = 3;

  typedef struct {
    int kind;
    int addr;
    vector_t vector;
    int needed_addr;        // newest stream address this slot needs, -1 when it reads nothing new
    bit in_match;
    int match_id;
    int match_pass;
    int match_position;
    int match_passes;
    int match_length;
    bit exit_by_match;
    bit exit_by_timeout;
    int hit_edge;
    bit taken_branch;
    int branch_allowance;
    bit halts;
    bit error_ahead;        // a pattern error lies ahead in this match body, so the run may end here
    int error_addr;
  } slot_t;

  typedef struct {
    logic [31:0] pins;
    bit match_flag;
    bit in_match;
    int match_id;
    int addr;
  } entry_t;

  // a judged beat outside match loops, before the mask
  typedef struct {
    int addr;
    logic [7:0] fails;
    int sample_edge;
  } held_beat_t;

  // MODEL
  class fmt_model;
    int compare_depth;

    logic [31:0] tset [TIMING_SETS*CHANNELS];
    bit tset_written [TIMING_SETS*CHANNELS];
    logic [9:0] deskew [CHANNELS];
    bit user_flag;
    logic [15:0] flags;
    int issue_count;
    int fail_count;
    int capture_count;
    int error_addr;
    int pin_fails [CHANNELS];
    logic [31:0] capture [CAPTURE_ENTRIES];
    bit halted;

    // fail mask
    logic [7:0] mask;
    bit scan_mode;
    bit apply_mask = 1;
    bit mask_pending;           // a write whose landing edge is known only within a window
    logic [7:0] mask_before;
    int mask_first;
    int mask_last;              // -1 until the acknowledge
    held_beat_t mask_held [$];

    vector_t prefetch [$];
    int prefetch_edge [$];
    bit prefetch_known;
    vector_t stream [$];

    bit running;
    bit stop_requested;
    int last_issue_edge;
    int match_count;
    sequencer_t seq;
    sequencer_t planned;
    int planned_read;
    logic [15:0] planned_flags;
    entry_t inflight [$];

    function new(int depth);
      compare_depth = depth;
      foreach (tset_written[i]) tset_written[i] = 0;
      foreach (tset[i]) tset[i] = '0;
      vec_reset();
    endfunction

    // RESETS AND CONTROL
    function void vec_reset();
      foreach (deskew[c]) deskew[c] = '0;
      foreach (pin_fails[c]) pin_fails[c] = 0;
      user_flag = 0;
      flags = '0;
      issue_count = 0;
      fail_count = 0;
      capture_count = 0;
      error_addr = 0;
      halted = 0;
      mask = '0;
      mask_pending = 0;
      mask_held.delete();
      prefetch.delete();
      prefetch_edge.delete();
      prefetch_known = 1;
      stream.delete();
      running = 0;
      stop_requested = 0;
      last_issue_edge = -1;
      match_count = 0;
      clear_sequencer();
      inflight.delete();
    endfunction

    function void clear_sequencer();
      seq = '{default: 0};
      seq.match_error_position = -1;
      seq.last_result = RESULT_NONE;
    endfunction

    function void start();
      if (running)
        return;
      if (mask_pending)
        settle_mask(mask_first);
      running = 1;
      stop_requested = 0;
      issue_count = 0;
      fail_count = 0;
      capture_count = 0;
      foreach (pin_fails[c]) pin_fails[c] = 0;
      halted = 0;
      last_issue_edge = -1;
      match_count = 0;
      clear_sequencer();
      stream.delete();
    endfunction

    function void flush();
      if (running)
        return;
      prefetch.delete();
      prefetch_edge.delete();
      prefetch_known = 1;
    endfunction

    // Drops the oldest vectors, once the bench has worked out the edge at which a FLUSH acted.
    function void drop_front(int count);
      repeat (count) begin
        void'(prefetch.pop_front());
        void'(prefetch_edge.pop_front());
      end
      prefetch_known = 1;
    endfunction

    function void fill(vector_t v, int transfer_edge);
      prefetch.push_back(v);
      prefetch_edge.push_back(transfer_edge);
    endfunction

    // REGISTERS
    function void write(int addr, logic [31:0] data, bit engine_busy);
      // FLUSH acts before START, so a START written with FLUSH runs on an empty prefetch.
      if (addr == REG_CTRL) begin
        if (data[2])
          flush();
        if (data[1]) begin
          if (running)
            stop_requested = 1;
        end else if (data[0]) begin
          start();
        end
      end else if (addr == REG_FLAGS) begin
        flags &= ~data[15:0];
      end else if (addr == REG_USER) begin
        user_flag = data[0];
      end else if (addr == REG_FAIL_MASK) begin
        if (!scan_mode)
          mask = data[7:0];
      end else if (addr >= REG_DESKEW && addr < REG_DESKEW + CHANNELS) begin
        deskew[addr - REG_DESKEW] = data[9:0];
      end else if (addr >= REG_TSET && addr < REG_TSET + TIMING_SETS*CHANNELS) begin
        if (engine_busy) begin
          flags[FLAG_ACCESS_ERROR] = 1;
        end else begin
          tset[addr - REG_TSET] = data;
          tset_written[addr - REG_TSET] = 1;
        end
      end
    endfunction

    function logic [31:0] read(int addr, bit engine_busy);
      logic [31:0] value = '0;
      if (addr == REG_STATUS) begin
        value[STATUS_RUNNING] = running;
        value[STATUS_HALTED] = halted;
        value[STATUS_LAST_MATCH] = seq.last_result == RESULT_MATCH;
        value[STATUS_QUEUE_EMPTY] = inflight.size() == 0;
        value[25:16] = prefetch.size();
      end else if (addr == REG_FLAGS) begin
        value[15:0] = flags;
      end else if (addr == REG_USER) begin
        value[0] = user_flag;
      end else if (addr == REG_ISSUE_COUNT) begin
        value = issue_count & ADDR_MASK;
      end else if (addr == REG_FAIL_COUNT) begin
        value = fail_count & ADDR_MASK;
      end else if (addr == REG_CAPTURE_COUNT) begin
        value = capture_count;
      end else if (addr == REG_ERROR_ADDR) begin
        value = error_addr;
      end else if (addr == REG_FAIL_MASK) begin
        value[7:0] = mask;
      end else if (addr >= REG_DESKEW && addr < REG_DESKEW + CHANNELS) begin
        value[9:0] = deskew[addr - REG_DESKEW];
      end else if (addr >= REG_PIN_FAILS && addr < REG_PIN_FAILS + CHANNELS) begin
        value = pin_fails[addr - REG_PIN_FAILS];
      end else if (addr >= REG_TSET && addr < REG_TSET + TIMING_SETS*CHANNELS) begin
        if (engine_busy)
          flags[FLAG_ACCESS_ERROR] = 1;
        else
          value = tset[addr - REG_TSET];
      end else if (addr >= REG_CAPTURE && addr < REG_CAPTURE + CAPTURE_ENTRIES) begin
        if (addr - REG_CAPTURE < capture_count)
          value = capture[addr - REG_CAPTURE];
      end
      return value;
    endfunction

    // PREFETCH AND STREAM
    function bit have(int addr, int before_edge);
      int index = addr - stream.size();
      if (index < 0)
        return 1;
      return index < prefetch.size() && prefetch_edge[index] < before_edge;
    endfunction

    function vector_t vector_at(int addr);
      if (addr < stream.size())
        return stream[addr];
      return prefetch[addr - stream.size()];
    endfunction

    // Transfer edge of a stream address, or a large negative number once it has been read.
    function int edge_of(int addr);
      int index = addr - stream.size();
      if (index < 0 || index >= prefetch.size())
        return -1000000;
      return prefetch_edge[index];
    endfunction

    function void read_to(int addr);
      while (stream.size() <= addr && prefetch.size() > 0) begin
        stream.push_back(prefetch.pop_front());
        void'(prefetch_edge.pop_front());
      end
    endfunction

    // EDGE-CODE LANES
    function logic [255:0] lanes(vector_t v, logic [9:0] deskews [CHANNELS], output logic [7:0] saturated);
      logic [255:0] code;
      logic [31:0] pins = pins_of(v);
      int set = tset_of(v);
      for (int c = 0; c < CHANNELS; c++) begin
        bit hit;
        code[32*c +: 32] = format_lane(tset[set*CHANNELS + c], pins[4*c +: 4], deskews[c], hit);
        saturated[c] = hit;
      end
      return code;
    endfunction

    function bit tset_ready(vector_t v);
      int set = tset_of(v);
      for (int c = 0; c < CHANNELS; c++)
        if (!tset_written[set*CHANNELS + c])
          return 0;
      return 1;
    endfunction

    function bit condition(int cond, sequencer_t s);
      case (cond)
        COND_ALWAYS: return 1;
        COND_FIRST_PASS: return s.depth > 0 && s.first_pass[s.depth-1];
        COND_LAST_PASS: return s.depth > 0 && s.passes_left[s.depth-1] == 0;
        COND_MATCHED: return s.last_result == RESULT_MATCH;
        COND_TIMED_OUT: return s.last_result == RESULT_TIMEOUT;
        default: return user_flag;
      endcase
    endfunction

    // ISSUE DECISION
    // Works out what the engine does at the issue slot of edge issue_edge, from the beats applied so far.
    // Nothing changes until take() or end_run() commits it.
    function slot_t decide(int issue_edge);
      sequencer_t s = seq;
      slot_t slot = '{default: 0};
      int a;
      vector_t v;
      bit again;
      slot.kind = SLOT_VECTOR;
      slot.needed_addr = -1;
      slot.error_addr = -1;
      planned_read = -1;
      planned_flags = '0;
      if (!running) begin
        slot.kind = SLOT_IDLE;
        return slot;
      end

      // repeat in progress
      if (s.repeats_left > 0) begin
        s.repeats_left--;
        slot.addr = s.repeat_addr;
        slot.vector = vector_at(s.repeat_addr);
        planned = s;
        return slot;
      end

      // match loop
      // A body error lies in the first pass, which always ends before the first beat of the loop returns.
      if (s.match_running && s.passes_done == 0 && s.match_position == s.match_error_position) begin
        slot.kind = SLOT_ERROR;
        slot.error_addr = s.match_start + s.match_position;
        planned = s;
        return slot;
      end
      if (s.match_running) begin
        if (s.match_hit) begin
          s.match_running = 0;
          s.last_result = RESULT_MATCH;
          s.pc = s.match_start + s.match_length;
          slot.exit_by_match = 1;
          slot.hit_edge = s.match_hit_edge;
        end else if (s.match_position == s.match_length) begin
          s.passes_done++;
          if (s.passes_done == s.match_passes) begin
            s.match_running = 0;
            s.last_result = RESULT_TIMEOUT;
            s.pc = s.match_start + s.match_length;
            if (!s.match_settled)
              planned_flags[FLAG_MATCH_TIMEOUT] = 1;
            slot.exit_by_timeout = 1;
          end else begin
            s.match_position = 0;
          end
        end
        if (s.match_running) begin
          a = s.match_start + s.match_position;
          slot.addr = a;
          slot.vector = vector_at(a);
          slot.in_match = 1;
          slot.match_id = s.match_id;
          slot.match_pass = s.passes_done + 1;
          slot.match_position = s.match_position;
          slot.match_passes = s.match_passes;
          slot.match_length = s.match_length;
          slot.error_ahead = s.match_error_position >= 0;
          s.match_position++;
          planned = s;
          return slot;
        end
      end

      // vectors skipped by a taken branch
      if (s.skip_pending) begin
        if (!have(s.skip_last, issue_edge)) begin
          slot.kind = SLOT_WAIT;
          slot.needed_addr = s.skip_last;
          return slot;
        end
        if (s.skip_in_loop) begin
          for (int b = (s.skip_first > stream.size() ? s.skip_first : stream.size()); b <= s.skip_last; b++) begin
            if (is_loop_or_match(opcode_of(vector_at(b)))) begin
              slot.kind = SLOT_ERROR;
              slot.error_addr = b;
              planned = s;
              return slot;
            end
          end
        end
        planned_read = s.skip_last;
        s.skip_pending = 0;
      end

      // stream order
      a = s.pc;
      if (!have(a, issue_edge)) begin
        slot.kind = SLOT_WAIT;
        slot.needed_addr = a;
        return slot;
      end
      v = vector_at(a);
      slot.addr = a;
      slot.vector = v;
      if (a >= stream.size())
        slot.needed_addr = a;
      if (a > planned_read)
        planned_read = a;
      again = s.loop_back;
      s.loop_back = 0;
      if (s.depth > 0 && a - s.loop_start[0] >= LOOP_SPAN) begin
        slot.kind = SLOT_ERROR;
        slot.error_addr = a;
        planned = s;
        return slot;
      end
      s.pc = a + 1;
      case (opcode_of(v))
        OP_NEXT: ;
        OP_HALT: slot.halts = 1;
        OP_REPEAT: begin
          s.repeat_addr = a;
          s.repeats_left = operand_of(v);
        end
        OP_LOOP_BEGIN: begin
          if (!again) begin
            if (s.depth == LOOP_LEVELS) begin
              slot.kind = SLOT_ERROR;
              slot.error_addr = a;
            end else begin
              s.loop_start[s.depth] = a;
              s.passes_left[s.depth] = operand_of(v);
              s.first_pass[s.depth] = 1;
              s.depth++;
            end
          end
        end
        OP_LOOP_END: begin
          if (s.depth == 0) begin
            slot.kind = SLOT_ERROR;
            slot.error_addr = a;
          end else if (s.passes_left[s.depth-1] > 0) begin
            s.passes_left[s.depth-1]--;
            s.first_pass[s.depth-1] = 0;
            s.pc = s.loop_start[s.depth-1];
            s.loop_back = 1;
          end else begin
            s.depth--;
          end
        end
        OP_MATCH_BEGIN: begin
          int length = (cond_of(v) & 3) + 1;
          int error_position = -1;
          int last_needed = a + length + 1;
          // A HALT right after the body ends the pattern, so nothing more is needed.
          if (have(a + length, issue_edge) && opcode_of(vector_at(a + length)) == OP_HALT)
            last_needed = a + length;
          if (!have(last_needed, issue_edge)) begin
            slot.kind = SLOT_WAIT;
            slot.needed_addr = have(a + length, issue_edge) ? last_needed : a + length;
            return slot;
          end
          for (int p = 1; p < length && error_position < 0; p++) begin
            int wanted = (p == length - 1) ? OP_MATCH_END : OP_NEXT;
            if (s.depth > 0 && a + p - s.loop_start[0] >= LOOP_SPAN)
              error_position = p;
            else if (opcode_of(vector_at(a + p)) != wanted)
              error_position = p;
          end
          s.match_running = 1;
          s.match_start = a;
          s.match_length = length;
          s.match_passes = operand_of(v) + 1;
          s.passes_done = 0;
          s.match_position = 1;
          s.match_id = match_count + 1;
          s.match_error_position = error_position;
          s.match_hit = 0;
          s.match_final_edge = -1;
          s.match_settled = 0;
          s.pc = a + length;
          slot.needed_addr = last_needed;
          slot.in_match = 1;
          slot.match_id = s.match_id;
          slot.match_pass = 1;
          slot.match_position = 0;
          slot.match_passes = s.match_passes;
          slot.match_length = length;
          slot.error_ahead = error_position >= 0;
          if (error_position < 0 && a + length - 1 > planned_read)
            planned_read = a + length - 1;
        end
        OP_BRANCH: begin
          int cond = cond_of(v);
          int skip = operand_of(v);
          if (cond > COND_USER) begin
            slot.kind = SLOT_ERROR;
            slot.error_addr = a;
          end else if (condition(cond, s)) begin
            int fresh = 0;
            slot.taken_branch = 1;
            if (s.depth > 0)
              for (int b = a + 1; b <= a + skip; b++)
                if (b >= stream.size())
                  fresh++;
            slot.branch_allowance = 3 + fresh;
            if (skip > 0) begin
              s.skip_pending = 1;
              s.skip_in_loop = s.depth > 0;
              s.skip_first = a + 1;
              s.skip_last = a + skip;
            end
            s.pc = a + 1 + skip;
          end
        end
        default: begin
          slot.kind = SLOT_ERROR;
          slot.error_addr = a;
        end
      endcase
      planned = s;
      return slot;
    endfunction

    // Commits a slot whose vector left on edge_code.
    function void take(slot_t slot, logic [7:0] saturated, int issue_edge);
      entry_t entry;
      seq = planned;
      if (slot.in_match && slot.match_pass == seq.match_passes && slot.match_position == seq.match_length - 1)
        seq.match_final_edge = issue_edge;
      if (slot.in_match && slot.match_pass == 1 && slot.match_position == 0)
        match_count++;
      if (planned_read >= 0)
        read_to(planned_read);
      flags |= planned_flags;
      flags[FLAG_DESKEW +: CHANNELS] |= saturated;
      issue_count++;
      last_issue_edge = issue_edge;
      entry.pins = pins_of(slot.vector);
      entry.match_flag = match_flag_of(slot.vector);
      entry.in_match = slot.in_match;
      entry.match_id = slot.match_id;
      entry.addr = slot.addr;
      inflight.push_back(entry);
      if (slot.halts) begin
        running = 0;
        halted = 1;
      end
    endfunction

    // Settles the state once the engine is seen idle. Returns 0 when the run should not have ended here.
    function bit end_run(int issue_edge, output string why);
      slot_t slot;
      why = "";
      if (!running)
        return 1;
      slot = decide(issue_edge);
      if (slot.kind == SLOT_ERROR || (slot.kind == SLOT_VECTOR && slot.error_ahead)) begin
        if (slot.kind == SLOT_VECTOR)
          slot.error_addr = planned.match_start + planned.match_error_position;
        seq = planned;
        flags |= planned_flags;
        flags[FLAG_PATTERN_ERROR] = 1;
        error_addr = slot.error_addr & ADDR_MASK;
        running = 0;
        // Everything before the offending vector has left the prefetch, and the offending vector stays at its head,
        // unless it was already read into the ring on an earlier pass.
        if (slot.error_addr >= stream.size() && slot.error_addr - stream.size() <= prefetch.size()) begin
          read_to(slot.error_addr - 1);
        end else begin
          prefetch_known = 0;
        end
        return 1;
      end
      if (stop_requested) begin
        running = 0;
        if (seq.depth > 0 || seq.match_running || seq.skip_pending)
          prefetch_known = 0;
        settle_stopped_match();
        return 1;
      end
      running = 0;
      if (slot.kind == SLOT_WAIT)
        $sformat(why, "the run ended while it waited for address %0d", slot.needed_addr);
      else
        $sformat(why, "the run ended before address %0d was issued", slot.addr);
      return 0;
    endfunction

    // MATCH RESULT
    // A loop takes its result when it ends, also while the vector after the body still waits for room in the
    // in-flight queue. A timeout is known once every beat up to the issue of the last vector of the last pass is in.
    function void settle_timeout(int sampled_to);
      if (!running || !seq.match_running || seq.match_settled || seq.match_hit)
        return;
      if (seq.match_final_edge < 0 || sampled_to < seq.match_final_edge)
        return;
      seq.match_settled = 1;
      seq.last_result = RESULT_TIMEOUT;
      flags[FLAG_MATCH_TIMEOUT] = 1;
    endfunction

    // A STOP after a loop has ended leaves the loop's result. A matching beat ends the loop only when the run issued
    // a vector at or after the beat's edge, which shows that the run was still going. A loop cut by the STOP changes
    // nothing.
    function void settle_stopped_match();
      if (!seq.match_running || seq.match_settled)
        return;
      if (seq.match_hit && seq.match_hit_edge <= last_issue_edge) begin
        seq.match_settled = 1;
        seq.last_result = RESULT_MATCH;
      end else if (!seq.match_hit && seq.match_final_edge >= 0) begin
        seq.match_settled = 1;
        seq.last_result = RESULT_TIMEOUT;
        flags[FLAG_MATCH_TIMEOUT] = 1;
      end
    endfunction

    // STROBE BEATS
    // Pairs a beat with the oldest queue entry. Returns 0 for a stray beat.
    function bit pair_beat(output entry_t entry);
      if (inflight.size() == 0) begin
        flags[FLAG_STRAY_STROBE] = 1;
        return 0;
      end
      entry = inflight.pop_front();
      return 1;
    endfunction

    function void apply_beat(entry_t entry, logic [15:0] strobe, int sample_edge);
      logic [7:0] fails = fail_mask(entry.pins, strobe);
      bit ended;
      held_beat_t beat;
      if (entry.in_match) begin
        // A beat sampled after the edge that issued the last vector of the last pass finds the loop ended.
        ended = seq.match_final_edge >= 0 && sample_edge > seq.match_final_edge;
        if (entry.match_flag && fails == 0 && seq.match_running && !seq.match_hit && entry.match_id == seq.match_id && !ended) begin
          seq.match_hit = 1;
          seq.match_hit_edge = sample_edge;
        end
        return;
      end
      if (!mask_pending) begin
        count_fails(entry.addr, fails & ~masked_channels(mask));
        return;
      end
      if (mask_held.size() == 0 && sample_edge < mask_first) begin
        count_fails(entry.addr, fails & ~masked_channels(mask_before));
        return;
      end

      // Beats from the write's window on wait in order until the landing edge is known. Once a beat past the
      // window arrives, every beat of the window is in, and the write settles here if the edge changes nothing.
      beat.addr = entry.addr;
      beat.fails = fails;
      beat.sample_edge = sample_edge;
      mask_held.push_back(beat);
      if (mask_last >= 0 && sample_edge > mask_last && !mask_edge_matters())
        settle_mask(mask_first);
    endfunction

    // FAIL MASK
    function logic [7:0] masked_channels(logic [7:0] value);
      return apply_mask ? value : 8'h00;
    endfunction

    // A write of FAIL_MASK whose request rose before first_edge; beats sampled before it keep the old value.
    function void mask_write_begins(logic [7:0] value, int first_edge);
      if (scan_mode)
        return;
      if (mask_pending)
        settle_mask(mask_first);
      mask_before = mask;
      mask = value;
      mask_pending = 1;
      mask_first = first_edge;
      mask_last = -1;
    endfunction

    // The acknowledge rose after last_edge, so the write landed at one edge from mask_first to last_edge.
    function void mask_write_ends(int last_edge);
      if (mask_pending)
        mask_last = last_edge;
    endfunction

    // Whether the landing edge decides how any beat held so far is counted.
    function bit mask_edge_matters();
      logic [7:0] changed = masked_channels(mask) ^ masked_channels(mask_before);
      if (!mask_pending)
        return 0;
      if (mask_last < 0)
        return 1;
      foreach (mask_held[k])
        if (mask_held[k].sample_edge <= mask_last && (mask_held[k].fails & changed) != 0)
          return 1;
      return 0;
    endfunction

    // PIN_FAILS as they would stand with the write landed at edge landing.
    function void pin_fails_if(int landing, output int counts [CHANNELS]);
      foreach (counts[c]) counts[c] = pin_fails[c];
      foreach (mask_held[k]) begin
        logic [7:0] value = mask_held[k].sample_edge >= landing ? mask : mask_before;
        logic [7:0] counted = mask_held[k].fails & ~masked_channels(value);
        for (int c = 0; c < CHANNELS; c++)
          if (counted[c] && counts[c] < 'hFFFF)
            counts[c]++;
      end
    endfunction

    function void settle_mask(int landing);
      foreach (mask_held[k]) begin
        logic [7:0] value = mask_held[k].sample_edge >= landing ? mask : mask_before;
        count_fails(mask_held[k].addr, mask_held[k].fails & ~masked_channels(value));
      end
      mask_held.delete();
      mask_pending = 0;
    endfunction

    function void count_fails(int addr, logic [7:0] fails);
      if (fails == 0)
        return;
      fail_count++;
      for (int c = 0; c < CHANNELS; c++)
        if (fails[c] && pin_fails[c] < 'hFFFF)
          pin_fails[c]++;
      if (capture_count < CAPTURE_ENTRIES) begin
        capture[capture_count] = {fails, addr[23:0]};
        capture_count++;
      end else begin
        flags[FLAG_CAPTURE_FULL] = 1;
      end
    endfunction
  endclass

endpackage
