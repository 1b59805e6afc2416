package fmt_bench_pkg;
  import fmt_model_pkg::*;

  // PSEUDO-RANDOM NUMBERS
  // Own xorshift generator, so that a seed gives the same pattern in every simulator.
  class prng;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // PATTERN BUILDER
  class pattern;
    vector_t items [$];
    prng random;
    int sets [$];
    logic [7:0] drive_mask;
    int compare_percent;

    // random pattern state
    int outer_start;
    int depth;

    function new(prng source);
      random = source;
      sets.push_back(0);
      drive_mask = 8'hFF;
      compare_percent = 70;
    endfunction

    function int size();
      return items.size();
    endfunction

    function logic [31:0] random_pins();
      logic [31:0] pins;
      for (int c = 0; c < CHANNELS; c++) begin
        pins[4*c+3] = drive_mask[c] && random.chance(85);
        pins[4*c+2] = random.next() >> 7;
        pins[4*c +: 2] = random.chance(compare_percent) ? random.range(1, 3) : 0;
      end
      return pins;
    endfunction

    // Pins with at least one enabled compare, so that a beat can be made to fail.
    function logic [31:0] comparing_pins();
      logic [31:0] pins = random_pins();
      if (pins[1:0] == 0)
        pins[1:0] = random.range(1, 3);
      return pins;
    endfunction

    function int random_set();
      return sets[random.below(sets.size())];
    endfunction

    function void add(int opcode, bit match_flag = 0, int cond = 0, int operand = 0);
      logic [31:0] pins = match_flag ? comparing_pins() : random_pins();
      items.push_back(make_vector(opcode, random_set(), match_flag, cond, operand, pins));
    endfunction

    function void next(int count = 1);
      repeat (count) add(OP_NEXT);
    endfunction

    function void repeat_vector(int times);
      add(OP_REPEAT, 0, 0, times - 1);
    endfunction

    function void loop_begin(int passes);
      add(OP_LOOP_BEGIN, 0, 0, passes - 1);
    endfunction

    function void loop_end();
      add(OP_LOOP_END);
    endfunction

    // Body of length vectors. Bit p of flagged sets match_flag on body vector p.
    function void match_loop(int length, int passes, logic [3:0] flagged);
      add(OP_MATCH_BEGIN, flagged[0], length - 1, passes - 1);
      for (int p = 1; p < length; p++)
        add(p == length - 1 ? OP_MATCH_END : OP_NEXT, flagged[p]);
    endfunction

    function void branch(int cond, int skip);
      add(OP_BRANCH, 0, cond, skip);
    endfunction

    // HALT, then vectors that keep the lookahead of a late match loop supplied.
    function void halt(int padding = 3);
      add(OP_HALT);
      next(padding);
    endfunction

    // Vector with any opcode, for skipped ranges and pattern errors.
    function void junk();
      add(random.below(16), random.next() >> 3, random.below(32), random.below(65536));
    endfunction

    // RANDOM LEGAL PATTERNS
    // Vectors that may still go into the open loop nest, keeping room for its LOOP_END vectors.
    function int room();
      if (depth == 0)
        return 1 << 30;
      return outer_start + LOOP_SPAN - items.size() - depth;
    endfunction

    function void random_pattern(int budget);
      int cost = 0;
      depth = 0;
      while (cost < budget && items.size() < 220)
        cost += random_segment(1);
      halt();
    endfunction

    // Appends one segment and returns roughly how many vectors it issues.
    function int random_segment(int passes_around);
      int choice = random.below(100);
      int cost = 0;
      if (choice < 25 || room() < 2) begin
        next();
        return passes_around;
      end
      if (choice < 40) begin
        int times = random.range(2, 7);
        repeat_vector(times);
        return passes_around * times;
      end
      if (choice < 55) begin
        int skip = random.range(0, 4);
        int cond = random.below(6);
        if (skip + 1 > room())
          skip = room() - 1;
        branch(cond, skip);
        for (int k = 0; k < skip; k++) begin
          if (depth == 0 && cond == COND_ALWAYS)
            junk();
          else if (random.chance(30))
            repeat_vector(random.range(2, 3));
          else
            next();
        end
        return passes_around * (skip + 2);
      end
      if (choice < 75 && depth < LOOP_LEVELS && room() >= 4) begin
        int passes = random.range(1, 4);
        int segments = random.range(1, 4);
        if (depth == 0)
          outer_start = items.size();
        loop_begin(passes);
        depth++;
        for (int k = 0; k < segments && room() >= 1; k++)
          cost += random_segment(passes_around * passes);
        depth--;
        loop_end();
        return cost + 2 * passes_around * passes;
      end
      begin
        int length = random.range(1, 4);
        int passes = random.range(1, 40);
        logic [3:0] flagged = random.chance(85) ? 4'(random.range(1, 15)) : 4'b0;
        if (length > room())
          length = room();
        match_loop(length, passes, flagged);
        return passes_around * length * passes;
      end
    endfunction
  endclass

endpackage
