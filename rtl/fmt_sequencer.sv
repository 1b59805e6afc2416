// Sequencer that chooses the next vector for the issue register in a single cycle.
module fmt_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CONTROL
  input  logic         ctrl_start,
  input  logic         ctrl_stop,
  input  logic         ctrl_flush,
  input  logic         user_flag,
  output logic         engine_running,
  output logic         engine_halted,
  output logic         last_match,
  output logic         issue_event,
  output logic         pattern_error_event,
  output logic [23:0]  error_address,
  output logic         match_timeout_event,

  // PREFETCH
  input  logic         head_valid,
  input  logic [63:0]  head_word,
  input  logic [9:0]   prefetch_reach,
  input  logic         prefetch_pipe_full,
  input  logic         prefetch_all_read,
  input  logic         prefetch_pair_valid,
  output logic         head_pop,
  output logic         head_held,
  output logic         drop_request,
  output logic [15:0]  drop_count,

  // REPLAY RING
  output logic         ring_write,
  output logic [7:0]   ring_write_address,
  output logic [63:0]  ring_write_data,
  output logic         ring_read_next,
  output logic         ring_read_head,
  output logic [7:0]   ring_head_address,
  output logic         ring_read_skip,
  output logic [7:0]   ring_skip_address,
  input  logic [63:0]  ring_read_data,

  // COMPARE
  input  logic         queue_room_idle,
  input  logic         queue_room_busy,
  input  logic         match_hit,
  output logic         match_active,
  output logic [5:0]   match_instance,

  // ISSUE REGISTER
  output logic         issue_pending,
  output logic         issue_valid,
  output logic [31:0]  issue_pins,
  output logic [5:0]   issue_tset,
  output logic [23:0]  issue_address,
  output logic         issue_in_match,
  output logic         issue_match_flag,
  output logic [5:0]   issue_instance
);

  localparam logic [3:0] OP_NEXT        = 4'd0;
  localparam logic [3:0] OP_REPEAT      = 4'd1;
  localparam logic [3:0] OP_LOOP_BEGIN  = 4'd2;
  localparam logic [3:0] OP_LOOP_END    = 4'd3;
  localparam logic [3:0] OP_MATCH_BEGIN = 4'd4;
  localparam logic [3:0] OP_MATCH_END   = 4'd5;
  localparam logic [3:0] OP_BRANCH      = 4'd6;
  localparam logic [3:0] OP_HALT        = 4'd7;

  localparam logic [3:0] PLAN_NONE      = 4'd0;
  localparam logic [3:0] PLAN_HOLD      = 4'd1;
  localparam logic [3:0] PLAN_FRONTIER  = 4'd2;
  localparam logic [3:0] PLAN_RING      = 4'd3;
  localparam logic [3:0] PLAN_SELF      = 4'd4;
  localparam logic [3:0] PLAN_HEAD0     = 4'd5;
  localparam logic [3:0] PLAN_HEAD1     = 4'd6;
  localparam logic [3:0] PLAN_ITER      = 4'd7;
  localparam logic [3:0] PLAN_BODY      = 4'd8;
  localparam logic [3:0] PLAN_EXIT_REG  = 4'd9;
  localparam logic [3:0] PLAN_SKIP_LOAD = 4'd10;
  localparam logic [3:0] PLAN_SKIP_READ = 4'd11;
  localparam logic [3:0] PLAN_RESUME    = 4'd12;

  localparam logic [2:0] SKIP_IDLE  = 3'd0;
  localparam logic [2:0] SKIP_SPLIT = 3'd1;
  localparam logic [2:0] SKIP_WRITE = 3'd2;
  localparam logic [2:0] SKIP_READ  = 3'd3;
  localparam logic [2:0] SKIP_READY = 3'd4;

  // RUN STATE
  logic        running;
  logic        halted;
  logic        last_match_q;
  logic        last_timeout_q;
  logic [23:0] frontier;              // address of the prefetch head
  logic        to_frontier;           // next flow vector is the prefetch head
  logic [8:0]  span;                  // frontier offset from the outermost loop start, held at 256

  // ISSUE REGISTER V
  logic [63:0] v_word;
  logic [5:0]  v_tset;                // copy of the timing set at the SRAM address, without reset
  logic [23:0] v_address;
  logic        v_pending;             // loaded and not yet issued
  logic        v_skip;                // holds a skipped vector
  logic        v_skip_fresh;
  logic        v_loop_return;         // LOOP_BEGIN issued again by a loop-back
  logic        v_repeat_copy;
  logic        v_match_repeat;        // body vector issued from the match head registers
  logic        v_from_prefetch;
  logic        v_out_of_span;
  logic [8:0]  v_distance;            // frontier minus the address of V
  logic        v_resume;              // V holds the prefetch head left by the last run

  logic [15:0] repeat_left;

  // COUNTED LOOPS
  logic [2:0]  depth;
  logic [23:0] loop_start [4];
  logic [15:0] loop_left [4];
  logic [3:0]  loop_first;
  logic [3:0]  loop_head1_due;
  logic [63:0] loop_head0 [4];
  logic [63:0] loop_head1 [4];

  // MATCH LOOP
  logic        m_active;
  logic        m_pending;             // match seen, exit vector not yet loaded
  logic        m_timed_out;           // last pass done without a match, exit not yet loaded
  logic [5:0]  m_instance;
  logic [1:0]  m_length;              // body length minus one
  logic [1:0]  m_position;
  logic        m_first;
  logic [15:0] m_passes;
  logic [23:0] m_start;
  logic [23:0] m_exit_address;
  logic        m_exit_frontier;
  logic        m_exit_valid;
  logic [63:0] m_exit_word;
  logic [63:0] m_head [4];

  // BRANCH SKIP
  logic [2:0]  skip_state;
  logic [15:0] skip_left;
  logic [23:0] skip_address;
  logic [8:0]  skip_distance;
  logic        jump_pending;          // frontier still has to move past a drop
  logic [15:0] jump_length;

  // V FIELDS
  logic [3:0]  v_opcode;
  logic [4:0]  v_cond;
  logic [15:0] v_operand;
  logic [1:0]  v_body_length;

  assign v_opcode = v_word[63:60];
  assign v_cond = v_word[52:48];
  assign v_operand = v_word[47:32];
  assign v_body_length = v_word[49:48];

  // INNERMOST LOOP
  logic [1:0]  inner;
  logic        loop_open;
  logic [15:0] inner_left;
  logic        inner_first;
  logic [23:0] inner_start;
  logic [63:0] inner_head0;
  logic [63:0] inner_head1;

  assign inner = 2'(depth - 3'd1);
  assign loop_open = depth != 3'd0;
  assign inner_left = loop_left[inner];
  assign inner_first = loop_first[inner];
  assign inner_start = loop_start[inner];
  assign inner_head0 = loop_head0[inner];
  assign inner_head1 = loop_head1[inner];

  // PATTERN CHECKS
  logic        v_first_time;
  logic        opens_loop;
  logic        opens_match;
  logic        bad_opcode;
  logic        in_first_body;
  logic        body_ok;
  logic        error_issue;
  logic        error_skip;
  logic        error_now;

  assign v_first_time = ~(v_loop_return | v_repeat_copy | v_match_repeat);
  assign opens_loop = (v_opcode == OP_LOOP_BEGIN) & ~v_loop_return;
  assign opens_match = (v_opcode == OP_MATCH_BEGIN) & ~v_match_repeat;
  assign bad_opcode = v_opcode[3] | ((v_opcode == OP_BRANCH) & (v_cond > 5'd5));
  assign in_first_body = m_active & m_first;
  assign body_ok = (m_position == m_length) ? (v_opcode == OP_MATCH_END) : (v_opcode == OP_NEXT);

  always_comb begin
    error_issue = bad_opcode;
    if (opens_loop && depth == 3'd4) error_issue = 1'b1;
    if (v_opcode == OP_LOOP_END && !loop_open) error_issue = 1'b1;
    if (v_out_of_span && loop_open) error_issue = 1'b1;
    if (in_first_body && !body_ok) error_issue = 1'b1;
    if (v_opcode == OP_MATCH_END && !in_first_body) error_issue = 1'b1;
  end

  assign error_skip = (v_opcode == OP_LOOP_BEGIN) | (v_opcode == OP_LOOP_END) | (v_opcode == OP_MATCH_BEGIN) | (v_opcode == OP_MATCH_END) | v_out_of_span;
  assign error_now = (v_pending & v_first_time & error_issue) | (v_skip_fresh & error_skip);

  // MATCH BODY PRESENCE
  // The body and the two vectors after it must be in the ring or queued in the prefetch, so
  // that the first pass runs back to back and no strobe result returns before it ends. The
  // prefetch reach counts a newest HALT twice, so a body followed by a HALT that ends the
  // pattern also passes. That HALT is always read from the prefetch, because a HALT issued on
  // a first pass ends the run before any replay. One or two vectors that are still needed pass
  // when they are already in the read queue, because a transfer that waits in the SRAM behind
  // them clears both the full and the all-read flags for a cycle.
  logic [8:0]  presence_need;
  logic [8:0]  presence_short;
  logic        present;
  logic        wait_issue;

  assign presence_need = {7'd0, v_body_length} + 9'd3;
  assign presence_short = presence_need - v_distance;
  assign present = (v_distance >= presence_need)
                 | ((prefetch_reach >= {1'b0, presence_short}) & (prefetch_pipe_full | prefetch_all_read))
                 | ((presence_short == 9'd1) & head_valid)
                 | ((presence_short == 9'd2) & prefetch_pair_valid);
  assign wait_issue = opens_match & ~present;

  // ISSUE
  logic issue_now;
  logic halt_now;
  logic ending;
  logic go;

  assign issue_now = v_pending & ~error_now & ~wait_issue;
  assign halt_now = issue_now & (v_opcode == OP_HALT);
  assign ending = ctrl_stop | error_now | halt_now;
  assign go = running & ~ending;

  // BRANCH CONDITION
  logic condition;
  logic branch_taken;

  always_comb begin
    case (v_cond)
      5'd0: condition = 1'b1;
      5'd1: condition = loop_open & inner_first;
      5'd2: condition = loop_open & (inner_left == 16'd0);
      5'd3: condition = last_match_q;
      5'd4: condition = last_timeout_q;
      5'd5: condition = user_flag;
      default: condition = 1'b0;
    endcase
  end

  assign branch_taken = issue_now & (v_opcode == OP_BRANCH) & condition & (v_operand != 16'd0);

  // MATCH STATE AFTER THIS ISSUE
  logic        match_opening;
  logic        m_active_eff;
  logic        m_first_eff;
  logic [1:0]  m_length_eff;
  logic [1:0]  m_position_eff;
  logic [15:0] m_passes_eff;
  logic [23:0] m_start_eff;
  logic        m_exit_frontier_eff;
  logic        pass_end;
  logic        match_now;
  logic        timeout_due;
  logic        timeout_end;           // last issue of the last pass, no match

  assign match_opening = issue_now & opens_match;
  assign m_active_eff = m_active | match_opening;
  assign m_first_eff = m_first | match_opening;
  assign m_length_eff = match_opening ? v_body_length : m_length;
  assign m_position_eff = match_opening ? 2'd0 : m_position;
  assign m_passes_eff = match_opening ? v_operand : m_passes;
  assign m_start_eff = match_opening ? v_address : m_start;
  assign m_exit_frontier_eff = match_opening ? (v_distance <= {7'd0, v_body_length} + 9'd1) : m_exit_frontier;
  assign pass_end = m_position_eff == m_length_eff;
  assign match_now = m_active & ~m_timed_out & (match_hit | m_pending);
  assign timeout_due = m_active_eff & pass_end & (m_passes_eff == 16'd0);
  assign timeout_end = issue_now & timeout_due & ~match_now;

  // PLAN
  // Everything below is built twice, once without a match and once for the exit, and the
  // strobe result only picks between the two at the end, which keeps the strobe path short.
  logic       successor_in_ring;
  logic [3:0] flow_plan;
  logic [3:0] exit_plan;
  logic [3:0] plan_base;
  logic [3:0] plan;
  logic       repeat_more;

  assign successor_in_ring = ~to_frontier & (v_distance != 9'd1);
  assign flow_plan = successor_in_ring ? PLAN_RING : PLAN_FRONTIER;
  assign repeat_more = v_repeat_copy ? (repeat_left != 16'd0) : (v_operand != 16'd0);

  always_comb begin
    if (m_exit_valid) exit_plan = PLAN_EXIT_REG;
    else if (m_first_eff) exit_plan = flow_plan;
    else exit_plan = PLAN_FRONTIER;
  end

  always_comb begin
    plan_base = flow_plan;
    if (v_pending && wait_issue) plan_base = PLAN_HOLD;
    else if (v_resume) plan_base = PLAN_RESUME;
    else if (skip_state == SKIP_SPLIT) plan_base = PLAN_NONE;
    else if (skip_state == SKIP_WRITE) plan_base = PLAN_SKIP_LOAD;
    else if (skip_state == SKIP_READ) plan_base = PLAN_SKIP_READ;
    else if (skip_state == SKIP_READY) plan_base = PLAN_RING;
    else if (branch_taken) plan_base = PLAN_NONE;
    else if (v_skip) plan_base = flow_plan;
    else if (v_loop_return) plan_base = PLAN_HEAD1;
    else if (m_active_eff) begin
      if (timeout_due) plan_base = exit_plan;
      else if (!pass_end) plan_base = m_first_eff ? flow_plan : PLAN_BODY;
      else plan_base = PLAN_ITER;
    end
    else if (v_opcode == OP_REPEAT && repeat_more) plan_base = PLAN_SELF;
    else if (v_opcode == OP_LOOP_END && loop_open && inner_left != 16'd0) plan_base = PLAN_HEAD0;
  end

  assign plan = match_now ? exit_plan : plan_base;

  // LOAD DECISION
  logic plan_loads;
  logic ready_base;
  logic ready_exit;
  logic room;
  logic load_base;
  logic load_exit;
  logic load;

  assign plan_loads = (plan_base != PLAN_NONE) & (plan_base != PLAN_HOLD) & (plan_base != PLAN_SKIP_READ);
  assign ready_base = ((plan_base == PLAN_FRONTIER) | (plan_base == PLAN_SKIP_LOAD)) ? head_valid : 1'b1;
  assign ready_exit = (exit_plan == PLAN_FRONTIER) ? head_valid : 1'b1;
  assign room = issue_now ? queue_room_busy : queue_room_idle;
  assign load_base = go & plan_loads & ready_base & (room | (plan_base == PLAN_SKIP_LOAD));
  assign load_exit = go & ready_exit & room;
  assign load = match_now ? load_exit : load_base;

  // CANDIDATE SELECT
  logic [63:0] word_base;
  logic [63:0] word_exit;
  logic [63:0] other_word;
  logic [23:0] address_base;
  logic [23:0] address_exit;
  logic [23:0] next_address;
  logic        select_ring;
  logic [23:0] v_address_inc;

  assign v_address_inc = v_address + 24'd1;

  always_comb begin
    case (plan_base)
      PLAN_SELF: word_base = v_word;
      PLAN_RESUME: word_base = v_word;
      PLAN_HEAD0: word_base = inner_head0;
      PLAN_HEAD1: word_base = inner_head1;
      PLAN_ITER: word_base = (m_length_eff == 2'd0) ? v_word : m_head[0];
      PLAN_BODY: word_base = m_head[2'(m_position + 2'd1)];
      PLAN_EXIT_REG: word_base = m_exit_word;
      default: word_base = head_word;
    endcase
  end

  always_comb begin
    case (plan_base)
      PLAN_RING: address_base = (skip_state == SKIP_READY) ? skip_address : v_address_inc;
      PLAN_SELF: address_base = v_address;
      PLAN_HEAD0: address_base = inner_start;
      PLAN_HEAD1: address_base = inner_start + 24'd1;
      PLAN_ITER: address_base = m_start_eff;
      PLAN_BODY: address_base = v_address_inc;
      PLAN_EXIT_REG: address_base = m_exit_address;
      default: address_base = frontier;
    endcase
  end

  assign word_exit = m_exit_valid ? m_exit_word : head_word;

  always_comb begin
    if (m_exit_valid) address_exit = m_exit_address;
    else if (exit_plan == PLAN_FRONTIER) address_exit = frontier;
    else address_exit = v_address_inc;
  end

  assign select_ring = match_now ? (exit_plan == PLAN_RING) : (plan_base == PLAN_RING);
  assign other_word = match_now ? word_exit : word_base;
  assign next_address = match_now ? address_exit : address_base;

  // PREFETCH CONTROL
  // The drop term skips the error checks to stay short. A BRANCH that fails them has a false
  // condition or sits in a match body, and both cases are excluded here.
  logic pop;
  logic drop;

  logic advance;

  assign pop = match_now ? (load_exit & (exit_plan == PLAN_FRONTIER)) : (load_base & ((plan_base == PLAN_FRONTIER) | (plan_base == PLAN_SKIP_LOAD)));
  assign advance = pop | (~match_now & load_base & (plan_base == PLAN_RESUME));
  assign head_held = v_resume;
  assign drop = v_pending & (v_opcode == OP_BRANCH) & condition & (v_operand != 16'd0) & ~loop_open & ~m_active & running & ~ctrl_stop;
  assign head_pop = pop;
  assign drop_request = drop;
  assign drop_count = v_operand;

  // SKIP SPLIT
  // Inside a loop the skip is split in the next cycle between the ring and the prefetch.
  logic [8:0]  ring_after;
  logic        skip_in_ring;
  logic [15:0] skip_rest;

  assign ring_after = successor_in_ring ? 9'(v_distance - 9'd1) : 9'd0;
  assign skip_in_ring = skip_left < {7'd0, ring_after};
  assign skip_rest = skip_left - {7'd0, ring_after};

  // CANDIDATE DISTANCES
  logic [8:0] distance_base;
  logic [8:0] distance_exit;
  logic [8:0] distance_next;

  always_comb begin
    case (plan_base)
      PLAN_RING: distance_base = (skip_state == SKIP_READY) ? skip_distance : 9'(v_distance - 9'd1);
      PLAN_SELF: distance_base = v_distance;
      PLAN_HEAD0: distance_base = 9'(frontier[8:0] - inner_start[8:0]);
      PLAN_HEAD1: distance_base = 9'(frontier[8:0] - inner_start[8:0] - 9'd1);
      PLAN_ITER: distance_base = match_opening ? v_distance : 9'(frontier[8:0] - m_start[8:0]);
      PLAN_BODY: distance_base = 9'(v_distance - 9'd1);
      PLAN_EXIT_REG: distance_base = 9'(frontier[8:0] - m_exit_address[8:0]);
      default: distance_base = 9'd1;
    endcase
  end

  always_comb begin
    if (m_exit_valid) distance_exit = 9'(frontier[8:0] - m_exit_address[8:0]);
    else if (exit_plan == PLAN_FRONTIER) distance_exit = 9'd1;
    else distance_exit = 9'(v_distance - 9'd1);
  end

  assign distance_next = match_now ? distance_exit : distance_base;

  // SPAN
  logic       loop_opening;
  logic [8:0] span_base;

  assign loop_opening = issue_now & opens_loop;
  assign span_base = (loop_opening && !loop_open) ? 9'd1 : span;

  // REPLAY RING
  logic exit_capture;

  assign exit_capture = ~match_now & load_base & (plan_base == PLAN_ITER) & ~m_exit_frontier_eff & ~m_exit_valid;
  assign ring_write = (issue_now | (v_skip_fresh & ~error_now)) & v_from_prefetch & (loop_open | loop_opening);
  assign ring_write_address = v_address[7:0];
  assign ring_write_data = v_word;
  assign ring_read_next = match_now ? (load_exit & (exit_plan == PLAN_RING)) : (load_base & ((plan_base == PLAN_RING) | exit_capture));
  assign ring_read_head = ~match_now & load_base & (plan_base == PLAN_HEAD1);
  assign ring_head_address = 8'(inner_start[7:0] + 8'd2);
  assign ring_read_skip = go & (plan_base == PLAN_SKIP_READ);
  assign ring_skip_address = skip_address[7:0];

  // OUTPUTS
  assign engine_running = running;
  assign engine_halted = halted;
  assign last_match = last_match_q;
  assign issue_event = issue_now;
  assign pattern_error_event = error_now;
  assign error_address = v_address;
  assign match_timeout_event = timeout_end;
  assign match_active = m_active;
  assign match_instance = m_instance;
  assign issue_pending = v_pending;
  assign issue_valid = issue_now;
  assign issue_pins = v_word[31:0];
  assign issue_tset = v_tset;
  assign issue_address = v_address;
  assign issue_in_match = m_active_eff;
  assign issue_match_flag = v_word[53];
  assign issue_instance = match_opening ? 6'(m_instance + 6'd1) : m_instance;

  // RUN AND ISSUE REGISTER
  logic start;

  assign start = ctrl_start & ~running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      halted <= 1'b0;
      frontier <= 24'd0;
      to_frontier <= 1'b1;
      span <= 9'd0;
      v_word <= 64'd0;
      v_address <= 24'd0;
      v_skip <= 1'b1;
      v_skip_fresh <= 1'b0;
      v_loop_return <= 1'b0;
      v_repeat_copy <= 1'b0;
      v_match_repeat <= 1'b0;
      v_from_prefetch <= 1'b0;
      v_out_of_span <= 1'b0;
      v_distance <= 9'd1;
      v_resume <= 1'b0;
      repeat_left <= 16'd0;
      skip_state <= SKIP_IDLE;
      skip_left <= 16'd0;
      skip_address <= 24'd0;
      skip_distance <= 9'd0;
      jump_pending <= 1'b0;
      jump_length <= 16'd0;
    end else if (start) begin
      running <= 1'b1;
      halted <= 1'b0;
      frontier <= 24'd0;
      to_frontier <= ~v_resume | ctrl_flush;
      span <= 9'd0;
      v_skip <= 1'b1;
      v_skip_fresh <= 1'b0;
      v_loop_return <= 1'b0;
      v_repeat_copy <= 1'b0;
      v_match_repeat <= 1'b0;
      v_from_prefetch <= 1'b0;
      v_out_of_span <= 1'b0;
      skip_state <= SKIP_IDLE;
      if (ctrl_flush) v_resume <= 1'b0;
    end else begin
      if (running && ending) running <= 1'b0;
      if (halt_now) halted <= 1'b1;

      // A vector taken from the prefetch but never issued stays the head for the next run.
      if (ctrl_flush) v_resume <= 1'b0;
      else if (load) v_resume <= 1'b0;
      else if (running && ending) v_resume <= v_from_prefetch & (error_now | (v_pending & wait_issue));

      jump_pending <= drop;
      jump_length <= v_operand;
      if (jump_pending) frontier <= frontier + {8'd0, jump_length};
      else if (advance) frontier <= frontier + 24'd1;

      if (load) to_frontier <= 1'b0;
      else if (drop) to_frontier <= 1'b1;
      else if (skip_state == SKIP_SPLIT && !skip_in_ring) to_frontier <= 1'b1;

      if (span_base == 9'd256) span <= span_base;
      else span <= span_base + {8'd0, advance};

      // BRANCH SKIP
      if (!go) skip_state <= SKIP_IDLE;
      else if (branch_taken && loop_open) begin
        skip_state <= SKIP_SPLIT;
        skip_left <= v_operand;
      end
      else if (skip_state == SKIP_SPLIT) begin
        skip_address <= v_address_inc + {8'd0, skip_left};
        skip_distance <= 9'(ring_after - skip_left[8:0]);
        skip_left <= skip_rest;
        if (skip_in_ring) skip_state <= SKIP_READ;
        else if (skip_rest != 16'd0) skip_state <= SKIP_WRITE;
        else skip_state <= SKIP_IDLE;
      end
      else if (skip_state == SKIP_READ) skip_state <= SKIP_READY;
      else if (skip_state == SKIP_READY && load) skip_state <= SKIP_IDLE;
      else if (skip_state == SKIP_WRITE && load) begin
        skip_left <= skip_left - 16'd1;
        if (skip_left == 16'd1) skip_state <= SKIP_IDLE;
      end

      if (load && plan == PLAN_SELF) repeat_left <= (v_repeat_copy ? repeat_left : v_operand) - 16'd1;

      // ISSUE REGISTER
      v_skip_fresh <= 1'b0;
      if (load) begin
        v_word <= select_ring ? ring_read_data : other_word;
        v_address <= next_address;
        v_skip <= plan == PLAN_SKIP_LOAD;
        v_skip_fresh <= plan == PLAN_SKIP_LOAD;
        v_loop_return <= plan == PLAN_HEAD0;
        v_repeat_copy <= plan == PLAN_SELF;
        v_match_repeat <= (plan == PLAN_ITER) | (plan == PLAN_BODY);
        v_from_prefetch <= advance;
        v_out_of_span <= pop & span_base[8];
        v_distance <= distance_next;
      end
    end
  end

  // TIMING SET AND PENDING BIT
  // These drive the timing-set SRAM pins and have no reset, so a vector reset never changes those
  // pins between edges. The pending bit clears at the first edge of a reset, because running is
  // then low and nothing loads, and the timing set is not used again before the next load. The
  // rest of V keeps its reset, so the formatter stages behind it hold no unknown after a reset.
  always_ff @(posedge clk) begin
    if (start) begin
      v_pending <= 1'b0;
    end
    else if (load) begin
      v_tset <= select_ring ? ring_read_data[59:54] : other_word[59:54];
      v_pending <= plan != PLAN_SKIP_LOAD;
    end
    else begin
      v_pending <= v_pending & wait_issue & go;
    end
  end

  // MATCH LOOP STATE
  logic iteration_load;
  logic body_load;
  logic exit_load;

  assign exit_load = match_now ? load_exit : (load_base & timeout_due);
  assign iteration_load = ~match_now & load_base & ~timeout_due & m_active_eff & pass_end;
  assign body_load = ~match_now & load_base & ~timeout_due & m_active_eff & ~pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_active <= 1'b0;
      m_pending <= 1'b0;
      m_timed_out <= 1'b0;
      m_instance <= 6'd0;
      m_length <= 2'd0;
      m_position <= 2'd0;
      m_first <= 1'b0;
      m_passes <= 16'd0;
      m_start <= 24'd0;
      m_exit_address <= 24'd0;
      m_exit_frontier <= 1'b0;
      m_exit_valid <= 1'b0;
      last_match_q <= 1'b0;
      last_timeout_q <= 1'b0;
    end else if (start) begin
      m_active <= 1'b0;
      m_pending <= 1'b0;
      m_timed_out <= 1'b0;
      m_exit_valid <= 1'b0;
      last_match_q <= 1'b0;
      last_timeout_q <= 1'b0;
    end else begin
      if (match_opening) begin
        m_instance <= 6'(m_instance + 6'd1);
        m_length <= v_body_length;
        m_start <= v_address;
        m_exit_address <= v_address + {22'd0, v_body_length} + 24'd1;
        m_exit_frontier <= m_exit_frontier_eff;
      end

      if (exit_load) begin
        m_active <= 1'b0;
        m_exit_valid <= 1'b0;
      end
      else begin
        m_active <= m_active_eff;
      end

      // The result is kept when the loop ends, because the exit vector can wait for room until
      // a STOP ends the run. Beats that return after the run has ended change nothing.
      if (match_now && running) begin
        last_match_q <= 1'b1;
        last_timeout_q <= 1'b0;
      end
      else if (timeout_end) begin
        last_match_q <= 1'b0;
        last_timeout_q <= 1'b1;
      end

      if (exit_load || !running) m_pending <= 1'b0;
      else if (match_now) m_pending <= 1'b1;

      // A beat sampled after the edge that issued the last vector of the last pass belongs
      // to a loop that has ended, even while the exit vector waits for an issue slot.
      if (exit_load || !running) m_timed_out <= 1'b0;
      else if (timeout_due && !match_now) m_timed_out <= 1'b1;

      if (iteration_load) begin
        m_position <= 2'd0;
        m_passes <= m_passes_eff - 16'd1;
        m_first <= 1'b0;
      end
      else if (body_load) begin
        m_position <= 2'(m_position_eff + 2'd1);
        m_passes <= m_passes_eff;
        m_first <= m_first_eff;
      end
      else begin
        m_position <= m_position_eff;
        m_passes <= m_passes_eff;
        m_first <= m_first_eff;
      end

      if (exit_capture) m_exit_valid <= 1'b1;
    end
  end

  // MATCH HEAD AND EXIT REGISTERS
  logic [3:0] m_head_load;
  logic       exit_gated_clk;

  always_comb begin
    m_head_load = 4'd0;
    if (match_opening) m_head_load[0] = 1'b1;
    if (issue_now && in_first_body) m_head_load[m_position] = 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_match_head
    logic        head_gated_clk;
    logic [63:0] stored;

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (m_head_load[k]),
      .test_enable (scan_en),
      .gated_clk   (head_gated_clk)
    );

    always_ff @(posedge head_gated_clk or negedge rst_n) begin
      if (!rst_n) stored <= 64'd0;
      else stored <= v_word;
    end

    assign m_head[k] = stored;
  end

  fmt_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (exit_capture),
    .test_enable (scan_en),
    .gated_clk   (exit_gated_clk)
  );

  always_ff @(posedge exit_gated_clk or negedge rst_n) begin
    if (!rst_n) m_exit_word <= 64'd0;
    else m_exit_word <= ring_read_data;
  end

  // COUNTED LOOP LEVELS
  logic loopback_load;
  logic loop_exit_load;
  logic head1_capture;

  assign loopback_load = load & (plan == PLAN_HEAD0);
  assign loop_exit_load = load & ~v_skip & (v_opcode == OP_LOOP_END) & ((plan == PLAN_RING) | (plan == PLAN_FRONTIER));
  assign head1_capture = issue_now & loop_open & loop_head1_due[inner];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 3'd0;
      loop_first <= 4'd0;
      loop_head1_due <= 4'd0;
      for (int level = 0; level < 4; level++) begin
        loop_start[level] <= 24'd0;
        loop_left[level] <= 16'd0;
      end
    end else if (start) begin
      depth <= 3'd0;
      loop_head1_due <= 4'd0;
    end else begin
      if (head1_capture) loop_head1_due[inner] <= 1'b0;

      if (loop_opening) begin
        depth <= depth + 3'd1;
        loop_start[depth[1:0]] <= v_address;
        loop_left[depth[1:0]] <= v_operand;
        loop_first[depth[1:0]] <= 1'b1;
        loop_head1_due[depth[1:0]] <= 1'b1;
      end
      else if (loop_exit_load) begin
        depth <= depth - 3'd1;
      end

      if (loopback_load) begin
        loop_left[inner] <= loop_left[inner] - 16'd1;
        loop_first[inner] <= 1'b0;
      end
    end
  end

  for (genvar level = 0; level < 4; level++) begin : g_loop_head
    logic        head0_gated_clk;
    logic        head1_gated_clk;
    logic        head0_load;
    logic        head1_load;
    logic [63:0] head0;
    logic [63:0] head1;

    assign head0_load = loop_opening & (depth[1:0] == 2'(level));
    assign head1_load = head1_capture & (inner == 2'(level));

    fmt_clock_gate u_head0_gate (
      .clk         (clk),
      .enable      (head0_load),
      .test_enable (scan_en),
      .gated_clk   (head0_gated_clk)
    );

    fmt_clock_gate u_head1_gate (
      .clk         (clk),
      .enable      (head1_load),
      .test_enable (scan_en),
      .gated_clk   (head1_gated_clk)
    );

    always_ff @(posedge head0_gated_clk or negedge rst_n) begin
      if (!rst_n) head0 <= 64'd0;
      else head0 <= v_word;
    end

    always_ff @(posedge head1_gated_clk or negedge rst_n) begin
      if (!rst_n) head1 <= 64'd0;
      else head1 <= v_word;
    end

    assign loop_head0[level] = head0;
    assign loop_head1[level] = head1;
  end

endmodule
