    // SHARED STEPS
    function automatic real issue_rate();
      if (run_outputs == 0)
        return 0.0;
      return real'(run_outputs) / real'(last_out_edge - first_out_edge + 1);
    endfunction

    // Rounded down, so that a single lost cycle never prints as 1.
    function automatic real rate_figure();
      return $floor(issue_rate() * 1.0e6) / 1.0e6;
    endfunction

    function automatic void push_vector(pattern source, int opcode, int set, logic [31:0] pins, bit match_flag = 0, int cond = 0, int operand = 0);
      source.items.push_back(make_vector(opcode, set, match_flag, cond, operand, pins));
    endfunction

    // The edge at which an access acts is not visible at the ports, only that it lies between the
    // rise of reg_req and the rise of reg_ack, so the prefetch count and edge at both are kept.
    task automatic timed_access(input bit write, input int addr, input logic [31:0] data, output logic [31:0] rdata,
                                output int count_at_request, output int count_at_ack,
                                output int edge_at_request, output int edge_at_ack);
      bit acked;
      fork
        reg_access(write, addr, data, rdata, acked);
        begin
          @(posedge reg_req);
          count_at_request = model.prefetch.size();
          edge_at_request = vec_edge;
          @(posedge reg_ack);
          count_at_ack = model.prefetch.size();
          edge_at_ack = vec_edge;
        end
      join
      if (!acked)
        mismatch($sformatf("bench: access to %h cut by a reset", addr));
    endtask

    // A transfer sampled at the last edge before a rise may not be counted by the bench yet, hence the + 1.
    task automatic count_during_fill();
      logic [31:0] status;
      int low;
      int high;
      int first_edge;
      int last_edge;
      timed_access(0, REG_STATUS, '0, status, low, high, first_edge, last_edge);
      if (status[25:16] < low || status[25:16] > high + 1)
        mismatch($sformatf("PREFETCH_COUNT read during the fill: %0d, outside %0d to %0d", status[25:16], low, high + 1));
    endtask

    task automatic refused_read(input int addr);
      void'(model.read(addr, 1));
      expect_reg(addr, '0, '1, "timing set read while running");
    endtask

    // With on_vec_edge set, the reset falls offset ns after a rising vec_clk edge instead of a reg_clk edge.
    task automatic interrupted_access(input bit write, input int addr, input logic [31:0] data, input bit vector_reset,
                                      input int delay, input real offset, output bit acked, output logic [31:0] rdata,
                                      input pattern after = null, input bit on_vec_edge = 0);
      fork
        reg_access(write, addr, data, rdata, acked);
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge reg_clk);
          if (on_vec_edge)
            @(posedge vec_clk);
          #(offset);
          if (vector_reset)
            vec_reset_pulse(4, after, !on_vec_edge);
          else
            reg_reset_pulse(3, 1.0 + offset);
        end
      join
    endtask

    // A write cut by a reset must land in full at its own word or not at all.
    task automatic cut_tset_write(input bit vector_reset, input int delay, input real offset, input bit on_vec_edge = 0);
      int word = 9 * CHANNELS + 3;
      logic [31:0] old_word = model.tset[word];
      logic [31:0] new_word = noise.next();
      logic [31:0] value;
      logic [31:0] rdata;
      bit acked;
      int neighbours [4] = '{-CHANNELS, -1, 1, CHANNELS};
      interrupted_access(1, REG_TSET + word, new_word, vector_reset, delay, offset, acked, rdata, null, on_vec_edge);
      read_reg(REG_TSET + word, value);
      if (value !== new_word && (acked || value !== old_word))
        mismatch($sformatf("TSET word %0d after a write cut by %s at step %0d: read %h, old %h, new %h, acknowledged %0d",
                           word, vector_reset ? "vec_rst_n" : "reg_rst_n", delay, value, old_word, new_word, acked));
      model.tset[word] = value;
      foreach (neighbours[k])
        check_reg(REG_TSET + word + neighbours[k], "a timing-set word next to a write cut by a reset");
      if (vector_reset)
        wait_drain_end();
    endtask

    function automatic void workload_loop(pattern source, inout int issued);
      int passes = shapes.range(3, 6);
      int inner = shapes.range(2, 4);
      int count = shapes.range(2, 5);
      int times = shapes.range(4, 10);
      int body = count + times + 5;
      source.loop_begin(passes);
      source.next(count);
      source.repeat_vector(times);
      count = shapes.range(2, 5);
      source.loop_begin(inner);
      source.next(count);
      source.loop_end();
      body += inner * (count + 2);
      source.branch(COND_USER, 2);
      source.next(2);
      if (shapes.chance(70)) begin
        int length = shapes.range(1, 4);
        source.match_loop(length, 400, 4'hF);
        body += 3 * length + round_trip + 6;
      end
      source.next();
      source.loop_end();
      issued += passes * body;
    endfunction

    // Loops, repeats and match loops with no taken branch, so every cycle issues a vector.
    function automatic void build_workload(pattern source, int budget);
      int issued = 0;
      for (int kind = 0; issued < budget; kind++) begin
        case (kind % 6)
          0: begin
            int count = shapes.range(6, 16);
            source.next(count);
            issued += count;
          end
          1: begin
            int times = shapes.range(20, 60);
            source.repeat_vector(times);
            issued += times;
          end
          2: workload_loop(source, issued);
          3: begin
            int length = shapes.range(1, 4);
            source.match_loop(length, 400, 4'hF);
            issued += 3 * length + round_trip + 6;
          end
          4: begin
            source.match_loop(2, 5, 4'b11);
            issued += 10;
          end
          default: begin
            source.branch(COND_FIRST_PASS, 1);
            source.next();
            issued += 2;
          end
        endcase
      end
      source.halt();
    endfunction

    // WORKLOAD
    task automatic test_workload();
      pattern source = new_pattern(4);
      round_trip = 40;
      fail_percent = 3;
      max_target = 6;
      load_random_sets(0, 4, 24, 'h3D0);
      load_random_deskew(12);
      build_workload(source, 20000);
      note($sformatf("%0d stream vectors", source.size()));
      load_fill(source);
      wait_preloaded();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();

      note($sformatf("%0d vectors in %0d cycles, %0d idle cycles, %0d match exits", run_outputs,
                     last_out_edge - first_out_edge + 1, gap_cycles, match_exits));
      if (gap_count != 0)
        mismatch($sformatf("the workload lost %0d cycles in %0d gaps", gap_cycles, gap_count));
      if (match_exits == 0)
        mismatch("bench: the workload measured no match exit");
      $display("FIGURE vectors_per_cycle %0.6f", rate_figure());
      $display("FIGURE strobe_to_edge_cycles %0d", max_latency);
      $display("FIGURE workload_start_ns %0.1f", first_out_time);
      $display("FIGURE workload_end_ns %0.1f", last_out_time);
    endtask

    // BRANCHES AND THE REPLAY RING
    task automatic test_branch_replay();
      pattern source;
      int skips [4] = '{1, 2, 30, 100};
      round_trip = 40;
      fail_percent = 10;
      load_random_sets(0, 4, 0, 'h3FF);

      // other vectors in the ring slots that the next runs use
      source = new_pattern(4);
      source.loop_begin(2);
      source.next(30);
      source.loop_end();
      source.loop_begin(2);
      source.next(20);
      source.loop_end();
      source.halt();
      run_pattern(source);
      flush_prefetch();

      // taken on pass 1 and not on pass 2, then branches outside loops
      note("branch taken on the first pass only");
      source = new_pattern(4);
      source.next(2);
      source.loop_begin(2);
      source.next(3);
      source.branch(COND_FIRST_PASS, 8);
      source.next(2);
      source.repeat_vector(4);
      source.next(3);
      source.repeat_vector(3);
      source.next();
      source.next(3);
      source.loop_end();
      source.branch(COND_ALWAYS, 3);
      source.add(9);
      source.add(OP_LOOP_END);
      source.add(OP_MATCH_BEGIN, 0, 3, 5);
      source.branch(COND_FIRST_PASS, 2);
      source.next(2);
      source.branch(COND_LAST_PASS, 1);
      source.next();
      source.branch(COND_ALWAYS, 0);
      source.next();
      source.halt();
      run_pattern(source);
      flush_prefetch();

      // first and last pass of a loop of four, and an inner loop that starts twice
      source = new_pattern(4);
      source.loop_begin(4);
      source.next();
      source.branch(COND_FIRST_PASS, 5);
      source.next(5);
      source.next(2);
      source.branch(COND_LAST_PASS, 3);
      source.next(3);
      source.loop_end();
      source.loop_begin(2);
      source.next();
      source.loop_begin(3);
      source.branch(COND_FIRST_PASS, 4);
      source.next(4);
      source.next();
      source.loop_end();
      source.branch(COND_LAST_PASS, 2);
      source.next(2);
      source.loop_end();
      source.halt();
      run_pattern(source);
      flush_prefetch();

      // two loops of one run on the same ring slots (addresses 5 and 261)
      note("ring slots shared by two loops");
      source = new_pattern(4);
      source.next(5);
      source.loop_begin(2);
      source.next(20);
      source.loop_end();
      source.next(261 - source.size());
      source.loop_begin(2);
      source.next(2);
      source.branch(COND_FIRST_PASS, 10);
      source.next(10);
      source.next(3);
      source.loop_end();
      source.halt();
      run_pattern(source);
      flush_prefetch();

      // a skip longer than the prefetch holds, with the prefetch full and with the engine waiting
      for (int preload = 1; preload >= 0; preload--) begin
        note($sformatf("skip of 800 vectors outside loops, preload %0d", preload));
        source = new_pattern(4);
        source.next(300);
        source.branch(COND_ALWAYS, 800);
        repeat (800) source.junk();
        source.next(5);
        source.halt();
        run_pattern(source, preload);
        flush_prefetch();
      end

      // fill paused around and inside the skipped range of a first pass
      for (int place = 2; place <= 10; place += 2) begin
        note($sformatf("fill paused before address %0d, in a loop that skips 3 to 8 on its first pass", place));
        source = new_pattern(4);
        source.loop_begin(2);
        source.next();
        source.branch(COND_FIRST_PASS, 6);
        source.next(6);
        source.next(2);
        source.loop_end();
        source.halt();
        start_run();
        load_fill(source, place, 30);
        finish_run();
        wait_fill_empty();
        check_registers();
        flush_prefetch();
      end

      // first-pass skips from none to a hundred vectors
      note("first-pass skips of 0, 1, 2, 30 and 100 vectors");
      source = new_pattern(4);
      source.loop_begin(2);
      source.branch(COND_FIRST_PASS, 0);
      foreach (skips[k]) begin
        int skip = skips[k];
        source.next();
        source.branch(COND_FIRST_PASS, skip);
        source.next(skip);
      end
      source.next();
      source.loop_end();
      source.halt();
      run_pattern(source);
      flush_prefetch();

      // a loop past address 1024, with a branch taken on its first pass only
      note("loop past address 1024");
      source = new_pattern(4);
      source.compare_percent = 0;
      source.next(1030);
      source.compare_percent = 100;
      source.loop_begin(3);
      source.next(2);
      source.branch(COND_FIRST_PASS, 3);
      source.next(3);
      source.branch(COND_LAST_PASS, 2);
      source.next(2);
      source.loop_end();
      source.halt();
      fail_percent = 100;
      run_pattern(source);
      fail_percent = 10;
      flush_prefetch();

      // conditions on the last match loop and on USER.FLAG
      for (int user = 1; user >= 0; user--) begin
        note($sformatf("match and user conditions, USER.FLAG %0d", user));
        write_reg(REG_USER, user);
        source = new_pattern(4);
        source.match_loop(2, 3, 4'b11);
        source.branch(COND_TIMED_OUT, 2);
        source.add(11);
        source.add(OP_MATCH_END);
        source.branch(COND_MATCHED, 2);
        source.next(2);
        source.match_loop(1, 200, 4'b1);
        source.branch(COND_MATCHED, 1);
        source.add(13);
        source.branch(COND_TIMED_OUT, 1);
        source.next();
        source.branch(COND_USER, 2);
        source.next(2);
        source.loop_begin(2);
        source.branch(COND_USER, 2);
        source.next(2);
        source.branch(COND_LAST_PASS, 1);
        source.next();
        source.loop_end();
        source.halt();
        match_plan = '{NEVER, 1};
        run_pattern(source);
        flush_prefetch();
      end
    endtask

    // MATCH LOOP EDGES
    task automatic test_match_edges();
      pattern source;
      fail_percent = 10;
      load_random_sets(0, 4, 16, 'h3E0);

      // a match on the earliest beat, bodies of one and of four
      for (int trip = 1; trip <= 2; trip++) begin
        note($sformatf("earliest match beats, round trip %0d", trip));
        round_trip = trip;
        source = new_pattern(4);
        source.next(3);
        source.match_loop(1, 20, 4'b0001);
        source.next(2);
        source.match_loop(4, 20, 4'b0001);
        source.next(2);
        source.match_loop(4, 20, 4'b1000);
        source.next(2);
        source.match_loop(2, 20, 4'b0011);
        source.next(2);
        source.halt();
        match_plan = '{1, 1, 1, 3};
        run_pattern(source);
        flush_prefetch();
      end

      // a match beat on the edge that issues the last vector of the last pass, and one edge later
      note("match beats at the end of the last pass");
      round_trip = 1;
      source = new_pattern(4);
      source.next(2);
      source.match_loop(1, 6, 4'b1);
      source.branch(COND_MATCHED, 1);
      source.add(13);
      source.match_loop(1, 5, 4'b1);
      source.branch(COND_TIMED_OUT, 1);
      source.add(13);
      source.match_loop(2, 3, 4'b01);
      source.branch(COND_MATCHED, 1);
      source.add(13);
      source.next(2);
      source.halt();
      match_plan = '{1, 1, 1};
      run_pattern(source);
      flush_prefetch();

      // timeouts and late matches
      note("timeouts and late matches");
      round_trip = 40;
      source = new_pattern(4);
      source.next(2);
      source.match_loop(2, 4, 4'b11);
      source.branch(COND_TIMED_OUT, 1);
      source.add(10);
      source.match_loop(3, 1, 4'b111);
      source.next();
      source.match_loop(4, 100, 4'b0100);
      source.branch(COND_MATCHED, 1);
      source.add(12);
      source.match_loop(1, 60, 4'b1);
      source.next(3);
      source.match_loop(3, 2, 4'b001);
      source.halt();
      match_plan = '{1, 1, 20, 5, 1};
      run_pattern(source);
      flush_prefetch();

      // match loops in a counted loop, with exits on replayed passes
      note("match loops inside a counted loop");
      round_trip = 3;
      source = new_pattern(4);
      source.next();
      source.loop_begin(3);
      source.match_loop(2, 30, 4'b10);
      source.next(2);
      source.match_loop(1, 30, 4'b1);
      source.loop_end();
      source.loop_begin(2);
      source.next();
      source.match_loop(3, 2, 4'b001);
      source.loop_end();
      source.halt();
      match_plan = '{2, 1, 1, 3, 2, 2, NEVER, NEVER};
      run_pattern(source);
      flush_prefetch();

      // a REPEAT inside a match body
      note("REPEAT inside a match body");
      round_trip = 40;
      source = new_pattern(4);
      source.next(4);
      source.add(OP_MATCH_BEGIN, 1, 2, 9);
      source.repeat_vector(6);
      source.add(OP_MATCH_END);
      source.next(3);
      source.halt();
      run_pattern(source);
      if (!model.flags[FLAG_PATTERN_ERROR] || model.error_addr != 5)
        mismatch("bench: the REPEAT case did not raise its pattern error");
      clear_flags();
      flush_prefetch();

      // fill starved just before MATCH_BEGIN, in its body and in the two vectors after it
      round_trip = 5;
      for (int place = 4; place <= 9; place++) begin
        note($sformatf("fill paused before address %0d", place));
        source = new_pattern(4);
        source.next(4);
        source.match_loop(3, 30, 4'b010);
        source.next(4);
        source.halt();
        match_plan = '{2};
        start_run();
        load_fill(source, place, 40);
        finish_run();
        wait_fill_empty();
        check_registers();
        flush_prefetch();
      end

      // STOP while MATCH_BEGIN waits for its body, then a run that starts on it
      note("STOP while MATCH_BEGIN waits for its body, then a run from it");
      source = new_pattern(4);
      source.next(4);
      source.match_loop(3, 30, 4'b010);
      source.next(4);
      source.halt();
      load_fill(source, 6, 300);
      while (model.prefetch.size() < 6)
        vec_cycles(1);
      start_run();
      vec_cycles(60);
      stop_run();
      finish_run();
      wait_fill_empty();
      fail_percent = 100;
      match_plan = '{2};
      start_run();
      finish_run();
      check_registers();
      fail_percent = 10;
      flush_prefetch();

      $display("FIGURE strobe_to_edge_cycles %0d", max_latency);
    endtask

    // VECTOR-CLOCK RESET
    function automatic pattern reset_traffic();
      pattern source = new_pattern(4);
      source.loop_begin(20);
      source.next(10);
      source.repeat_vector(30);
      source.match_loop(2, 200, 4'b10);
      source.loop_end();
      source.halt();
      return source;
    endfunction

    task automatic test_vec_reset();
      pattern source;
      pattern after;
      logic [31:0] rdata;
      bit acked;
      int issued_before;
      round_trip = 40;
      fail_percent = 8;
      max_target = 3;
      load_random_sets(0, 4, 16, 'h3E0);
      load_random_deskew(12);
      write_reg(REG_USER, 1);

      // reset in mid-traffic with beats owed
      note("vec_rst_n in mid-traffic");
      source = reset_traffic();
      after = new_pattern(4);
      after.loop_begin(3);
      after.next(40);
      after.loop_end();
      after.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(400);
      if (beats.size() < round_trip / 2)
        mismatch("bench: too few beats owed at the reset");
      issued_before = run_outputs;
      vec_reset_pulse(4, after);
      note($sformatf("reset after %0d vectors with %0d beats owed", issued_before, beats.size()));

      // first access after the release
      expect_reg(REG_STATUS, 32'h0000_0012, 32'h0000_001F, "STATUS just after the vec_rst_n release");
      check_reg(REG_FLAGS, "FLAGS after vec_rst_n");
      check_reg(REG_USER, "USER after vec_rst_n");
      check_reg(REG_ISSUE_COUNT, "ISSUE_COUNT after vec_rst_n");
      check_reg(REG_FAIL_COUNT, "FAIL_COUNT after vec_rst_n");
      check_reg(REG_CAPTURE_COUNT, "CAPTURE_COUNT after vec_rst_n");
      check_reg(REG_CAPTURE, "CAPTURE 0 after vec_rst_n");
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_DESKEW + c, $sformatf("DESKEW %0d after vec_rst_n", c));
      wait_drain_end();
      check_reg(REG_FLAGS, "FLAGS after the drain");
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_TSET + 3 * CHANNELS + c, $sformatf("TSET 3 pin %0d kept through vec_rst_n", c));

      // a full run with every compare checked
      load_random_deskew(12);
      wait_preloaded();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();
      flush_prefetch();

      // reset with a register write in flight, then START as the first access
      note("vec_rst_n during a DESKEW write, START just after the release");
      source = reset_traffic();
      after = new_pattern(4);
      after.next(30);
      after.repeat_vector(20);
      after.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(300);
      interrupted_access(1, REG_DESKEW + 7, 10'h155, 1, 2, 3.3, acked, rdata, after);
      start_run();
      finish_run();
      note($sformatf("first vector of the run started during the drain left %0d cycles after the release", first_out_edge - release_edge));
      if (first_out_edge - release_edge > DRAIN_CYCLES + 16)
        mismatch("a START written during the drain did not take effect when the drain ended");
      wait_fill_empty();
      check_registers();
      check_reg(REG_DESKEW + 7, "DESKEW 7 written across vec_rst_n");
      flush_prefetch();

      // timing-set writes cut by vec_rst_n while idle
      note("timing-set writes cut by vec_rst_n");
      load_random_sets(8, 3, 0, 'h3FF);
      for (int delay = 0; delay < 8; delay++)
        cut_tset_write(1, delay, 1.0 + 1.7 * delay);

      // a stray beat with the queue empty
      note("stray strobe beat");
      wait_quiet();
      inject_stray = 1;
      vec_cycles(10);
      if (!model.flags[FLAG_STRAY_STROBE])
        mismatch("bench: the stray beat was not sent");
      check_registers();
      clear_flags();

      // one stray beat on the last edge of the drain, and after another reset on the edge after it
      for (int offset = 0; offset < 2; offset++) begin
        wait_quiet();
        vec_reset_pulse(3);
        probe_edge = drain_last_edge() + offset;
        note($sformatf("stray beat sampled %0d edges after the vec_rst_n release", probe_edge - release_edge + 1));
        wait_drain_end();
        vec_cycles(4);
        if (probe_edge >= 0)
          mismatch("bench: the probe beat was not sent");
        check_reg(REG_FLAGS, offset ? "FLAGS after a stray beat on the first edge past the drain"
                                    : "FLAGS after a stray beat on the last edge of the drain");
        clear_flags();
      end
    endtask

    // REGISTER-CLOCK RESET
    task automatic test_reg_reset();
      pattern source;
      logic [31:0] rdata;
      logic [31:0] value;
      logic [9:0] old_value;
      logic [9:0] new_value;
      bit acked;
      int outcomes [3] = '{0, 0, 0};
      round_trip = 40;
      fail_percent = 5;
      max_target = 3;
      load_random_sets(0, 4, 16, 'h3E0);
      load_random_deskew(12);

      // channel 7 never drives, so DESKEW 7 and USER can change under a running engine
      write_reg(REG_DESKEW + 7, 10'h155);
      source = new_pattern(4);
      source.drive_mask = 8'h7F;
      source.loop_begin(40);
      source.next(20);
      source.repeat_vector(60);
      source.match_loop(2, 300, 4'b01);
      source.next(10);
      source.loop_end();
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(200);

      // writes cut by reg_rst_n at each step of the handshake
      for (int delay = 0; delay < 10; delay++) begin
        old_value = model.deskew[7];
        new_value = old_value + 10'd37 + delay;
        interrupted_access(1, REG_DESKEW + 7, new_value, 0, delay, 2.0 + 2.3 * delay, acked, rdata);
        read_reg(REG_DESKEW + 7, value);
        if (value[9:0] !== new_value && (acked || value[9:0] !== old_value))
          mismatch($sformatf("DESKEW 7 after a write cut by reg_rst_n at step %0d: read %h, old %h, new %h, acknowledged %0d",
                             delay, value, old_value, new_value, acked));
        model.deskew[7] = value[9:0];
        outcomes[acked ? 2 : (value[9:0] === new_value ? 1 : 0)]++;
        if (value[9:0] !== new_value) begin
          write_reg(REG_DESKEW + 7, new_value);
          check_reg(REG_DESKEW + 7, "DESKEW 7 after the repeated write");
        end
        check_reg(REG_USER, "USER after reg_rst_n");
      end

      note($sformatf("writes cut by reg_rst_n: %0d lost, %0d done without acknowledge, %0d acknowledged", outcomes[0], outcomes[1], outcomes[2]));

      // reads cut by reg_rst_n, then a read in the first cycle after the release
      for (int delay = 0; delay < 10; delay++) begin
        interrupted_access(0, REG_DESKEW + 3, '0, 0, delay, 1.5 + 2.1 * delay, acked, rdata);
        if (acked && rdata[9:0] !== model.deskew[3])
          mismatch($sformatf("acknowledged read of DESKEW 3 cut by reg_rst_n returned %h", rdata));
        check_reg(REG_DESKEW + 3, "DESKEW 3 after a read cut by reg_rst_n");
        if (delay % 3 == 0) begin
          model.write(REG_USER, delay % 2, 0);
          interrupted_access(1, REG_USER, delay % 2, 0, delay + 1, 4.0, acked, rdata);
          read_reg(REG_USER, value);
          if (acked && value[0] !== 1'(delay % 2))
            mismatch("an acknowledged USER write was lost to reg_rst_n");
          model.user_flag = value[0];
        end
      end

      // a request raised during the reset waits for the release
      note("request raised during reg_rst_n");
      fork
        reg_reset_pulse(6, 5.0);
        begin
          @(negedge reg_clk);
          model.write(REG_USER, 1, 0);
          reg_access(1, REG_USER, 1, rdata, acked, 1);
          if (!acked)
            mismatch("a request raised during reg_rst_n got no acknowledge");
        end
      join
      check_reg(REG_USER, "USER written by a request raised during reg_rst_n");
      expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.RUNNING after the register-side resets");

      finish_run();
      wait_fill_empty();
      check_registers();
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_DESKEW + c, $sformatf("DESKEW %0d after the register-side resets", c));
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_TSET + 2 * CHANNELS + c, $sformatf("TSET 2 pin %0d after the register-side resets", c));

      // timing-set writes cut by reg_rst_n while idle
      note("timing-set writes cut by reg_rst_n");
      load_random_sets(8, 3, 0, 'h3FF);
      for (int delay = 0; delay < 10; delay++)
        cut_tset_write(0, delay, 0.5 + 2.4 * delay);
    endtask

    // DESKEW AND FORMATS
    task automatic deskew_case(input string what, input int set, input logic [31:0] words [CHANNELS],
                               input logic [9:0] deskews [CHANNELS], input logic [31:0] pins [$]);
      pattern source = new_pattern(1);
      note(what);
      load_set(set, words);
      for (int c = 0; c < CHANNELS; c++)
        write_reg(REG_DESKEW + c, deskews[c]);
      foreach (pins[k])
        push_vector(source, k == pins.size() - 1 ? OP_HALT : OP_NEXT, set, pins[k]);
      repeat (3) push_vector(source, OP_NEXT, set, 32'h0);
      run_pattern(source);
      flush_prefetch();
      for (int c = 0; c < CHANNELS; c++)
        if (model.flags[FLAG_DESKEW + c])
          write_reg(REG_FLAGS, 1 << (FLAG_DESKEW + c));
      check_reg(REG_FLAGS, "FLAGS after clearing the deskew flags one pin at a time");
    endtask

    // Every channel with the same drive_on and drive_data, random compares.
    function automatic logic [31:0] uniform_pins(bit drive_on, bit data);
      logic [31:0] pins;
      for (int c = 0; c < CHANNELS; c++)
        pins[4*c +: 4] = {drive_on, data, 2'(noise.below(4))};
      return pins;
    endfunction

    function automatic void all_combinations(ref logic [31:0] pins [$]);
      for (int k = 0; k < 8; k++)
        pins.push_back(uniform_pins(k[1], k[0]));
      for (int k = 0; k < 4; k++)
        pins.push_back(noise.next());
    endfunction

    task automatic test_deskew();
      logic [31:0] words [CHANNELS];
      logic [9:0] deskews [CHANNELS];
      logic [31:0] pins [$];
      pattern source;
      round_trip = 6;
      fail_percent = 20;

      // every format and data value, no deskew
      for (int c = 0; c < CHANNELS; c++) begin
        words[c] = {2'(c % 4), 10'(500 + c), 10'(300 + c), 10'(100 + c)};
        deskews[c] = 0;
      end
      all_combinations(pins);
      deskew_case("formats without deskew", 1, words, deskews, pins);

      // low end at deskew -24, and -512
      words[0] = {2'd0, 10'd0, 10'd0, 10'd0};
      words[1] = {2'd0, 10'd0, 10'd0, 10'd24};
      words[2] = {2'd0, 10'd0, 10'd0, 10'd23};
      words[3] = {2'd1, 10'd0, 10'd30, 10'd24};
      words[4] = {2'd2, 10'd0, 10'd10, 10'd100};
      words[5] = {2'd3, 10'd5, 10'd600, 10'd500};
      words[6] = {2'd0, 10'd0, 10'd0, 10'd512};
      words[7] = {2'd0, 10'd0, 10'd0, 10'd511};
      foreach (deskews[c]) deskews[c] = -10'sd24;
      deskews[6] = 10'h200;
      deskews[7] = 10'h200;
      pins.delete();
      all_combinations(pins);
      deskew_case("low saturation", 2, words, deskews, pins);

      // high end at deskew +24, +511, and an edge code of 3FF with no deskew
      words[0] = {2'd1, 10'd0, 10'h3F8, 10'h3E8};
      words[1] = {2'd0, 10'd0, 10'd0, 10'h3E6};
      words[2] = {2'd0, 10'd0, 10'd0, 10'h3E7};
      words[3] = {2'd2, 10'd0, 10'h3F0, 10'h010};
      words[4] = {2'd3, 10'h3FF, 10'h010, 10'h010};
      words[5] = {2'd0, 10'd0, 10'd0, 10'd511};
      words[6] = {2'd0, 10'd0, 10'd0, 10'd512};
      words[7] = {2'd0, 10'd0, 10'd0, 10'h3FF};
      foreach (deskews[c]) deskews[c] = 10'sd24;
      deskews[5] = 10'h1FF;
      deskews[6] = 10'h1FF;
      deskews[7] = 0;
      pins.delete();
      all_combinations(pins);
      deskew_case("high saturation", 3, words, deskews, pins);

      // edges that do not fire are not deskewed and set no flag
      for (int sign = 0; sign < 2; sign++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          deskews[c] = sign ? 10'h1FF : 10'h200;
          case (c % 4)
            0: words[c] = sign ? {2'd0, 10'h3FF, 10'h3FF, 10'd300} : {2'd0, 10'd0, 10'd0, 10'd600};
            1: words[c] = sign ? {2'd1, 10'h3FF, 10'h3FF, 10'd200} : {2'd1, 10'd0, 10'd0, 10'd700};
            2: words[c] = sign ? {2'd2, 10'h3FF, 10'h3FF, 10'd400} : {2'd2, 10'd0, 10'd5, 10'd800};
            default: words[c] = sign ? {2'd3, 10'd100, 10'd200, 10'd300} : {2'd3, 10'd1000, 10'd600, 10'd512};
          endcase
        end
        pins.delete();
        for (int k = 0; k < 10; k++) begin
          logic [31:0] vector_pins = noise.next();
          for (int c = 0; c < CHANNELS; c++) begin
            if (c % 4 == 1)
              vector_pins[4*c+2] = 0;
            if (c % 4 == 2)
              vector_pins[4*c+2] = 1;
          end
          pins.push_back(vector_pins);
        end
        deskew_case(sign ? "edges that do not fire, deskew +511" : "edges that do not fire, deskew -512", 4 + sign, words, deskews, pins);
      end

      // drive_on 0 with codes that would saturate
      for (int c = 0; c < CHANNELS; c++) begin
        words[c] = {2'(c % 4), 10'd0, 10'h3FF, 10'd0};
        deskews[c] = (c % 2) ? -10'sd100 : 10'sd100;
      end
      pins.delete();
      for (int k = 0; k < 6; k++)
        pins.push_back(uniform_pins(0, k[0]) & 32'h7777_7777);
      deskew_case("drive_on 0", 6, words, deskews, pins);

      // DESKEW written while the engine runs: old or new values around the write, new ones after it
      note("DESKEW written while running");
      for (int c = 0; c < CHANNELS; c++) begin
        words[c] = random_word(40, 'h3B0);
        write_reg(REG_DESKEW + c, 0);
      end
      load_set(7, words);
      source = new_pattern(1);
      source.sets[0] = 7;
      source.repeat_vector(400);
      source.next(20);
      source.repeat_vector(400);
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(150);
      write_reg(REG_DESKEW + 2, 10'sd5);
      vec_cycles(20);
      write_reg(REG_DESKEW + 5, -10'sd7);
      finish_run();
      wait_fill_empty();
      check_registers();
      flush_prefetch();
    endtask

    // ROUND TRIP
    task automatic test_round_trip();
      int trips [5] = '{COMPARE_DEPTH - 6, COMPARE_DEPTH - 5, 60, 120, 2};
      pattern source;
      fail_percent = 5;
      max_target = 4;
      load_random_sets(0, 4, 16, 'h3E0);
      foreach (trips[k]) begin
        round_trip = trips[k];
        source = new_pattern(4);
        source.next(20);
        source.loop_begin(6);
        source.next(30);
        source.repeat_vector(40);
        source.loop_begin(3);
        source.next(12);
        source.loop_end();
        source.match_loop(3, 300, 4'b110);
        source.match_loop(4, 3, 4'b0001);
        source.loop_end();
        for (int k = 0; k < 12; k++) begin
          source.match_loop(2, 2, 4'b00);
          source.match_loop(k % 4 + 1, 200, 4'hF);
        end
        source.repeat_vector(200);
        source.halt();
        run_pattern(source);
        flush_prefetch();
        note($sformatf("round trip %0d: %0.4f vectors per cycle, %0d idle cycles", round_trip, issue_rate(), gap_cycles));
        if (round_trip <= COMPARE_DEPTH - 6 && gap_count != 0)
          mismatch($sformatf("round trip %0d lost %0d cycles", round_trip, gap_cycles));
        if (round_trip > COMPARE_DEPTH - 6 && gap_count == 0)
          mismatch($sformatf("round trip %0d issued at full rate past a full queue", round_trip));
      end
    endtask

    // PATTERN ERRORS
    task automatic error_case(input string what, input pattern source, input bit expect_error = 1);
      note(what);
      load_fill(source);
      wait_preloaded();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();
      if (model.flags[FLAG_PATTERN_ERROR] != expect_error)
        mismatch($sformatf("bench: %s %s a pattern error in the model", what, expect_error ? "gave no" : "gave"));
      clear_flags();
      flush_prefetch();
    endtask

    task automatic test_pattern_errors();
      pattern source;
      int opcodes [3] = '{8, 12, 15};
      int conditions [2] = '{6, 31};
      round_trip = 9;
      fail_percent = 10;
      load_random_sets(0, 2, 16, 'h3E0);

      foreach (opcodes[k]) begin
        source = new_pattern(2);
        source.next(5);
        source.add(opcodes[k]);
        source.halt();
        error_case($sformatf("opcode %0d", opcodes[k]), source);
      end
      // two more STARTs find the failing vector still at the prefetch head
      note("STARTs on the vector that raised a pattern error");
      source = new_pattern(2);
      source.next(5);
      source.add(9);
      source.next(4);
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      finish_run();
      for (int again = 0; again < 2; again++) begin
        clear_flags();
        start_run();
        finish_run();
        check_registers();
        expect_reg(REG_STATUS, model.prefetch.size() << 16, 32'h03FF_0000, "PREFETCH_COUNT with the failing vector at the head");
        if (!model.flags[FLAG_PATTERN_ERROR] || model.error_addr != 0 || model.issue_count != 0)
          mismatch("bench: the model did not stop on the failing vector at the head");
      end
      clear_flags();
      flush_prefetch();
      check_reg(REG_STATUS, "STATUS after flushing the failing vector");

      foreach (conditions[k]) begin
        source = new_pattern(2);
        source.next(3);
        source.add(OP_BRANCH, 0, conditions[k], 1);
        source.next(2);
        source.halt();
        error_case($sformatf("branch condition %0d", conditions[k]), source);
      end

      source = new_pattern(2);
      source.next();
      repeat (4) source.loop_begin(2);
      source.loop_begin(2);
      source.next();
      repeat (5) source.loop_end();
      source.halt();
      error_case("fifth open loop", source);

      source = new_pattern(2);
      source.next(4);
      source.loop_end();
      source.halt();
      error_case("LOOP_END with no loop open", source);

      source = new_pattern(2);
      source.loop_begin(2);
      source.next(254);
      source.loop_end();
      source.halt();
      error_case("loop spanning exactly 256 addresses", source, 0);

      source = new_pattern(2);
      source.next(2);
      source.loop_begin(2);
      source.next(10);
      source.loop_begin(2);
      source.next(250);
      source.loop_end();
      source.loop_end();
      source.halt();
      error_case("nest reaching 256 addresses past its start", source);

      // inside a match body
      begin
        int wrong [6] = '{OP_REPEAT, OP_LOOP_BEGIN, OP_BRANCH, OP_MATCH_BEGIN, OP_HALT, OP_LOOP_END};
        foreach (wrong[k]) begin
          source = new_pattern(2);
          source.next(3);
          source.add(OP_MATCH_BEGIN, 1, 3, 5);
          source.next();
          source.add(wrong[k], 0, wrong[k] == OP_BRANCH ? 0 : (wrong[k] == OP_MATCH_BEGIN ? 1 : 0), 1);
          source.add(OP_MATCH_END);
          source.next(3);
          source.halt();
          error_case($sformatf("opcode %0d inside a match body", wrong[k]), source);
        end
      end

      source = new_pattern(2);
      source.next(2);
      source.add(OP_MATCH_BEGIN, 0, 2, 5);
      source.add(OP_MATCH_END);
      source.add(OP_MATCH_END);
      source.next(3);
      source.halt();
      error_case("MATCH_END before the end of its body", source);

      source = new_pattern(2);
      source.next(2);
      source.add(OP_MATCH_BEGIN, 0, 2, 5);
      source.next(2);
      source.next(3);
      source.halt();
      error_case("match body not closed by MATCH_END", source);

      source = new_pattern(2);
      source.next(3);
      source.add(OP_MATCH_END);
      source.halt();
      error_case("MATCH_END outside a match body", source);

      source = new_pattern(2);
      source.next();
      source.loop_begin(2);
      source.next(3);
      source.match_loop(2, 4, 4'b00);
      source.add(OP_MATCH_BEGIN, 0, 1, 4);
      source.add(OP_REPEAT, 0, 0, 3);
      source.next(2);
      source.loop_end();
      source.halt();
      error_case("match body error inside a counted loop", source);

      // skipped ranges on the first pass of a counted loop
      begin
        int wrong [4] = '{OP_LOOP_BEGIN, OP_LOOP_END, OP_MATCH_BEGIN, OP_MATCH_END};
        foreach (wrong[k]) begin
          source = new_pattern(2);
          source.next();
          source.loop_begin(2);
          source.next();
          source.branch(COND_ALWAYS, 3);
          source.next();
          source.add(wrong[k]);
          source.next();
          source.next(2);
          source.loop_end();
          source.halt();
          error_case($sformatf("opcode %0d skipped on a first pass", wrong[k]), source);
        end
      end

      // illegal vectors skipped on pass 1 and reached on pass 2
      source = new_pattern(2);
      source.loop_begin(2);
      source.next(2);
      source.branch(COND_FIRST_PASS, 3);
      source.next();
      source.add(9);
      source.next();
      source.loop_end();
      source.halt();
      error_case("opcode 9 reached on the second pass", source);

      source = new_pattern(2);
      source.loop_begin(3);
      source.next();
      source.branch(COND_FIRST_PASS, 2);
      source.add(OP_BRANCH, 0, 7, 1);
      source.next();
      source.next();
      source.loop_end();
      source.halt();
      error_case("branch condition 7 reached on the second pass", source);

      // outside loops the skipped vectors are never checked
      source = new_pattern(2);
      source.next(2);
      source.branch(COND_ALWAYS, 5);
      source.add(13);
      source.add(OP_MATCH_END);
      source.add(OP_BRANCH, 0, 9, 1);
      source.add(OP_LOOP_END);
      source.add(OP_MATCH_BEGIN, 0, 3, 3);
      source.next(2);
      source.halt();
      error_case("illegal vectors skipped outside loops", source, 0);
    endtask

    // REGISTERS
    function automatic logic [31:0] tset_word(int index);
      return 32'h9E37_79B9 * (index + 1) ^ (index << 20);
    endfunction

    task automatic test_registers();
      int unlisted [10] = '{'h009, 'h00F, 'h020, 'h0FF, 'h100, 'h1FF, 'h600, 'h7FF, 'h800, 'hFFF};
      pattern source;
      logic [31:0] status;
      logic [31:0] data;
      round_trip = 12;
      fail_percent = 0;

      // reset values
      note("reset values and the address map");
      expect_reg(REG_CTRL, '0, '1, "CTRL");
      check_registers();
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_DESKEW + c, $sformatf("DESKEW %0d", c));

      // unlisted addresses and reserved bits
      foreach (unlisted[k]) begin
        write_reg(unlisted[k], '1);
        expect_reg(unlisted[k], '0, '1, $sformatf("unlisted address %h", unlisted[k]));
      end
      write_reg(REG_CTRL, '0);
      expect_reg(REG_CTRL, '0, '1, "CTRL after a write of 0");
      write_reg(REG_USER, 32'hFFFF_FFFE);
      check_reg(REG_USER, "USER with bit 0 clear");
      write_reg(REG_USER, '1);
      check_reg(REG_USER, "USER");
      for (int c = 0; c < CHANNELS; c++) begin
        write_reg(REG_DESKEW + c, c == 0 ? 32'hFFFF_FFFF : 32'hFFFF_FC00 | (37 * c + 5));
        check_reg(REG_DESKEW + c, $sformatf("DESKEW %0d", c));
      end
      check_reg(REG_FLAGS, "FLAGS after writes to unlisted addresses");
      check_reg(REG_STATUS, "STATUS after writes to unlisted addresses");
      write_reg(REG_USER, 0);

      // every timing-set word
      note("timing-set window");
      for (int i = 0; i < TIMING_SETS * CHANNELS; i++)
        write_reg(REG_TSET + i, tset_word(i));
      for (int i = 0; i < TIMING_SETS * CHANNELS; i++)
        check_reg(REG_TSET + i, $sformatf("TSET word %0d", i));

      // the prefetch fills to 512 vectors while idle
      note("prefetch depth");
      source = new_pattern(8);
      source.next(600);
      load_fill(source);
      wait_preloaded();
      if (transfers != 512)
        mismatch($sformatf("the prefetch took %0d vectors while idle, not 512", transfers));
      check_reg(REG_STATUS, "STATUS with a full prefetch");
      write_reg(REG_CTRL, CTRL_FLUSH);
      flush_prefetch();
      check_reg(REG_STATUS, "STATUS after FLUSH");

      // PREFETCH_COUNT read while the fill runs with gaps
      note("PREFETCH_COUNT during the fill");
      source = new_pattern(8);
      source.next(460);
      fill_idle_percent = 30;
      load_fill(source);
      for (int k = 0; k < 6; k++)
        count_during_fill();
      fill_idle_percent = 0;
      wait_fill_empty();
      check_reg(REG_STATUS, "STATUS after the fill");
      flush_prefetch();

      // FLUSH with a transfer on every edge of its access, then a run on what is left
      note("FLUSH while the fill transfers on every edge");
      source = new_pattern(8);
      source.next(299);
      source.halt();
      load_fill(source);
      while (model.prefetch.size() < 100)
        vec_cycles(1);
      begin
        int low;
        int high;
        int first_edge;
        int last_edge;
        int dropped;
        timed_access(1, REG_CTRL, CTRL_FLUSH, data, low, high, first_edge, last_edge);
        if (high - low < last_edge - first_edge - 1)
          mismatch("bench: the fill paused during the FLUSH access");
        wait_fill_empty();
        read_reg(REG_STATUS, status);
        dropped = source.size() - status[25:16];
        note($sformatf("FLUSH dropped the first %0d of %0d vectors, %0d to %0d were in the prefetch during the access",
                       dropped, source.size(), low, high + 1));
        if (dropped < low || dropped > high + 1) begin
          mismatch($sformatf("FLUSH kept %0d vectors, outside what the fill sent during its access", status[25:16]));
        end else begin
          model.drop_front(dropped);
          start_run();
          finish_run();
          check_registers();
        end
      end
      flush_prefetch();

      // STOP alone and STOP with START while idle
      source = new_pattern(8);
      source.next(40);
      source.halt();
      load_fill(source);
      wait_fill_empty();
      write_reg(REG_CTRL, CTRL_STOP);
      write_reg(REG_CTRL, CTRL_START | CTRL_STOP);
      vec_cycles(60);
      check_reg(REG_STATUS, "STATUS after STOP with START while idle");
      start_run();
      finish_run();
      check_registers();
      flush_prefetch();
      check_reg(REG_STATUS, "STATUS after FLUSH");

      // requests refused or ignored while running
      note("requests while running");
      fail_percent = 30;
      source = new_pattern(8);
      source.loop_begin(50);
      source.next(40);
      source.loop_end();
      source.next(300);
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(100);
      expect_reg(REG_STATUS, 32'h1, 32'h1F, "STATUS while running with beats owed");
      write_reg(REG_TSET + 5, 32'h1234_5678, 1);
      refused_read(REG_TSET + 5);
      write_reg(REG_CTRL, CTRL_START);
      write_reg(REG_CTRL, CTRL_FLUSH);
      read_reg(REG_CAPTURE_COUNT, data);
      for (int i = 0; i < 4 && i < data; i++) begin
        logic [31:0] entry;
        read_reg(REG_CAPTURE + i, entry);
        if (i < model.capture_count && entry !== model.capture[i])
          mismatch($sformatf("CAPTURE %0d read while running: expected %h, read %h", i, model.capture[i], entry));
      end
      expect_reg(REG_CAPTURE + CAPTURE_ENTRIES - 1, '0, '1, "CAPTURE 511 while running");
      finish_run(20000);
      check_registers();
      flush_prefetch();
      check_reg(REG_STATUS, "STATUS after FLUSH");
      check_reg(REG_TSET + 5, "TSET word 5 after a refused write");
      clear_flags();

      // STOP in a plain stream, then a run on the vectors left
      note("STOP, then a run on the vectors left behind");
      source = new_pattern(8);
      source.next(300);
      source.halt();
      load_fill(source);
      wait_fill_empty();
      start_run();
      vec_cycles(120);
      stop_run();
      finish_run();
      check_registers();
      start_run();
      finish_run();
      check_registers();
      flush_prefetch();

      // an access just after RUNNING falls is served
      source = new_pattern(8);
      source.next(30);
      source.halt();
      load_fill(source);
      wait_fill_empty();
      start_run();
      forever begin
        read_reg(REG_STATUS, status);
        if (!status[STATUS_RUNNING])
          break;
      end
      check_reg(REG_TSET + 9, "TSET word 9 just after RUNNING fell");
      finish_run();
      check_registers();
      flush_prefetch();

      // capture log: one short of full, then full
      note("capture log");
      fail_percent = 100;
      for (int count = 511; count <= 600; count += 89) begin
        source = new_pattern(8);
        source.compare_percent = 100;
        source.next(count - 1);
        source.halt(0);
        run_pattern(source);
        flush_prefetch();
      end

      // beats owed by a stopped run count toward the next run
      note("beats of a stopped run after the next START");
      round_trip = COMPARE_DEPTH - 6;
      fail_mode = FAIL_ALL;
      source = new_pattern(8);
      source.compare_percent = 100;
      source.next(400);
      source.halt(0);
      load_fill(source);
      wait_fill_empty();
      start_run();
      vec_cycles(100);
      stop_run();
      vec_cycles(ISSUE_TO_EDGE + 2);
      begin
        string why;
        int requested = beats_paired;
        int window;
        int counted;
        int request_edge;
        string edges;
        if (!model.end_run(vec_edge - ISSUE_TO_EDGE, why))
          mismatch(why);
        if (beats.size() < round_trip / 2)
          mismatch("bench: too few beats owed at the START");
        request_edge = vec_edge;
        start_run();
        // Beats sampled while the START request was in flight may land in either run.
        window = beats_paired - requested;
        edges = "";
        for (int k = recent_beat_edges.size() - window; k < recent_beat_edges.size(); k++)
          edges = {edges, $sformatf(" %0d", recent_beat_edges[k])};
        note($sformatf("START requested after edge %0d, handshake done by edge %0d, beats sampled in between at edges%s",
                       request_edge, vec_edge, edges));
        finish_run();
        read_reg(REG_FAIL_COUNT, data);
        counted = data;
        if (counted > model.fail_count || counted < model.fail_count - window)
          mismatch($sformatf("FAIL_COUNT after a START with beats owed: read %0d, expected %0d to %0d",
                             counted, model.fail_count - window, model.fail_count));
        for (int i = 0; i + model.fail_count - counted < model.capture_count; i++)
          model.capture[i] = model.capture[i + model.fail_count - counted];
        model.capture_count -= model.fail_count - counted;
        model.fail_count = counted;
        foreach (model.pin_fails[c]) model.pin_fails[c] = counted;
        check_registers();
      end
      fail_mode = FAIL_SOME;

      // pin counters hold at FFFF
      note("pin counter limit");
      fail_mode = FAIL_ALL;
      source = new_pattern(8);
      push_vector(source, OP_REPEAT, 3, 32'h0000_2001, 0, 0, 'hFFFF);
      push_vector(source, OP_NEXT, 3, 32'h0000_0002);
      push_vector(source, OP_HALT, 3, 32'h0000_3003);
      run_pattern(source);
      fail_mode = FAIL_SOME;
      fail_percent = 20;

      // USER written while a REPEAT runs, so that the next BRANCH is issued after the acknowledge
      note("USER written while running");
      write_reg(REG_USER, 0);
      source = new_pattern(8);
      source.next(5);
      source.repeat_vector(400);
      source.branch(COND_USER, 1);
      source.add(13);
      source.next();
      source.repeat_vector(400);
      source.branch(COND_USER, 1);
      source.next(2);
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      for (int k = 0; k < 2; k++) begin
        int repeat_addr = k == 0 ? 5 : 9;
        while (!(model.seq.repeat_addr == repeat_addr && model.seq.repeats_left > 200))
          vec_cycles(1);
        write_reg(REG_USER, k == 0 ? 1 : 0);
      end
      finish_run();
      check_registers();
      flush_prefetch();

      // W1C, one flag at a time
      note("sticky flags");
      source = new_pattern(8);
      source.match_loop(2, 2, 4'b00);
      source.next();
      source.add(14);
      source.halt();
      run_pattern(source);
      flush_prefetch();
      wait_quiet();
      inject_stray = 1;
      vec_cycles(10);
      write_reg(REG_DESKEW + 4, -10'sd512);
      write_reg(REG_TSET + 8 * CHANNELS + 4, 32'h0000_0001);
      source = new_pattern(8);
      push_vector(source, OP_REPEAT, 8, 32'h000C_0000, 0, 0, 199);
      push_vector(source, OP_HALT, 8, 32'h000C_0000);
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(60);
      write_reg(REG_TSET, '0, 1);
      finish_run();
      check_registers();
      flush_prefetch();
      // W1C of STRAY_STROBE while a stray beat is sampled on every edge of the access
      note("STRAY_STROBE cleared while stray beats arrive");
      wait_quiet();
      stray_stream = 1;
      vec_cycles(4);
      fork
        begin
          bit acked;
          reg_access(1, REG_FLAGS, 1 << FLAG_STRAY_STROBE, data, acked);
        end
        begin
          @(posedge reg_ack);
          stray_stream = 0;
        end
      join
      vec_cycles(4);
      expect_reg(REG_FLAGS, 1 << FLAG_STRAY_STROBE, 1 << FLAG_STRAY_STROBE, "STRAY_STROBE after a clearing write met by stray beats");
      write_reg(REG_FLAGS, 1 << FLAG_STRAY_STROBE);
      check_reg(REG_FLAGS, "FLAGS after clearing with no stray beat");

      write_reg(REG_FLAGS, '0);
      check_reg(REG_FLAGS, "FLAGS after a write of 0");
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        write_reg(REG_FLAGS, 1 << bit_index);
        check_reg(REG_FLAGS, $sformatf("FLAGS after clearing bit %0d", bit_index));
      end
    endtask

    // RANDOM PATTERNS
    task automatic test_random();
      pattern source;
      random_matches = 1;
      load_random_sets(0, 6, 0, 'h3FF);
      for (int run = 0; run < 10; run++) begin
        int exits_before = match_exits;
        source = new_pattern(6);
        round_trip = shapes.chance(20) ? shapes.range(COMPARE_DEPTH - 5, 90) : shapes.range(1, COMPARE_DEPTH - 6);
        fail_percent = shapes.range(0, 25);
        fill_idle_percent = shapes.chance(40) ? shapes.range(5, 60) : 0;
        write_reg(REG_USER, shapes.below(2));
        if (mask_traffic)
          write_mask(random_mask_value());
        load_random_deskew(40);
        if (run == 3)
          load_random_sets(2, 1, 0, 'h3FF);
        source.random_pattern(shapes.range(1500, 4000));
        note($sformatf("run %0d: %0d stream vectors, round trip %0d, fill idle %0d%%", run, source.size(), round_trip, fill_idle_percent));
        load_fill(source, shapes.below(source.size()), shapes.chance(50) ? shapes.range(5, 60) : 0);
        if (shapes.chance(50))
          wait_preloaded();
        start_run();
        if (mask_traffic && shapes.chance(60)) begin
          vec_cycles(shapes.range(20, 300));
          write_mask(random_mask_value());
        end
        if (run == 4) begin
          vec_cycles(shapes.range(50, 400));
          stop_run();
        end
        finish_run();
        wait_fill_empty();
        check_registers();
        if (mask_traffic)
          check_reg(REG_FAIL_MASK, "FAIL_MASK");
        note($sformatf("run %0d: %0d vectors issued, %0d idle cycles, %0d match exits", run, model.issue_count, gap_cycles, match_exits - exits_before));
        clear_flags();
        flush_prefetch();
      end
      fill_idle_percent = 0;
    endtask

    // LONG ROUND TRIP ACROSS A VECTOR-CLOCK RESET
    // The pin electronics do not see the reset, so the beats owed at the reset keep coming back during the drain.
    task automatic test_long_trip_reset();
      int trips [2] = '{100, MAX_ROUND_TRIP};
      pattern source;
      pattern after;
      fail_percent = 10;
      max_target = 2;
      load_random_sets(0, 4, 16, 'h3E0);
      foreach (trips[k]) begin
        int owed;
        int waited = 0;
        int exits_before = match_exits;
        round_trip = trips[k];
        note($sformatf("vec_rst_n with a round trip of %0d", round_trip));
        source = new_pattern(4);
        source.loop_begin(20);
        source.next(10);
        source.repeat_vector(8);
        source.match_loop(2, 200, 4'b10);
        source.loop_end();
        source.halt();

        after = new_pattern(4);
        after.compare_percent = 90;
        after.next(30);
        after.match_loop(2, 400, 4'b11);
        after.loop_begin(3);
        after.next(20);
        after.repeat_vector(5);
        after.loop_end();
        after.match_loop(4, 400, 4'b0100);
        after.next(40);
        after.match_loop(1, 3, 4'b0);
        after.next(20);
        after.halt();

        load_fill(source);
        wait_preloaded();
        start_run();
        while (beats.size() < COMPARE_DEPTH - 8 && waited < 2000) begin
          vec_cycles(1);
          waited++;
        end
        owed = beats.size();
        late_beats = 0;
        note($sformatf("vec_rst_n after %0d vectors with %0d beats owed", run_outputs, owed));
        vec_reset_pulse(4, after);
        if (owed < COMPARE_DEPTH / 2)
          mismatch($sformatf("bench: only %0d beats owed at the reset", owed));

        // START at once; it must wait for the whole drain
        start_run();
        wait_drain_end();
        finish_run();
        wait_fill_empty();
        check_registers();
        note($sformatf("%0d late beats, the last %0d edges after the release; first vector of the new run %0d edges after it",
                       late_beats, last_late_beat_edge - release_edge, first_out_edge - release_edge));
        if (late_beats < owed - 8 || last_late_beat_edge - release_edge < round_trip - 24)
          mismatch("bench: the beats owed at the reset did not come back after the release");
        if (match_exits == exits_before || model.fail_count == 0)
          mismatch("bench: the new run had no match exit or no failing vector");
        flush_prefetch();
      end
    endtask

    // CROSS-DOMAIN RESET ASSERTION
    task automatic test_cross_reset();
      real reg_offsets [7] = '{0.45, 3.95, 8.35, 12.55, 16.85, 21.15, 24.65};   // never on a vec_clk edge
      real vec_offsets [6] = '{0.3, 1.9, 3.6, 5.2, 6.8, 8.1};
      pattern source;
      logic [31:0] rdata;
      logic [31:0] value;
      bit acked;
      round_trip = 20;
      fail_percent = 5;
      max_target = 3;
      load_random_sets(0, 4, 16, 'h3E0);
      load_random_deskew(12);
      write_reg(REG_USER, 1);

      // vec_rst_n alone while reg_ack is 1, then while an access waits for it
      foreach (reg_offsets[k]) begin
        for (int with_ack = 1; with_ack >= 0; with_ack--) begin
          bit ack_then;
          int length = k % 2 ? 16 : 4;
          note($sformatf("vec_rst_n %0.1f ns after a rising reg_clk edge, reg_ack %0d, low for %0d cycles",
                         reg_offsets[k], with_ack, length));
          fork
            reg_access(0, REG_USER, '0, rdata, acked, 0, 10);
            begin
              if (with_ack) begin
                @(posedge reg_ack);
              end else begin
                @(posedge reg_req);
              end
              @(posedge reg_clk);
              #(reg_offsets[k]);
              ack_then = reg_ack;
              vec_reset_pulse(length, null, 0);
            end
          join
          if (ack_then !== 1'(with_ack))
            mismatch($sformatf("bench: reg_ack was %b when vec_rst_n fell, not %0d", ack_then, with_ack));
          repeat (BRIDGE_RESET_CYCLES + 1) @(negedge reg_clk);
          if (reg_ack !== 1'b0)
            mismatch("reg_ack still 1 several reg_clk cycles after a vec_rst_n pulse");
          check_reg(REG_USER, "USER read in the first access after vec_rst_n");
          wait_drain_out();
        end
      end
      note($sformatf("%0d reg_ack changes timed against reg_clk", ack_changes_checked));
      if (ack_changes_checked < 2 * $size(reg_offsets))
        mismatch("bench: too few reg_ack changes were timed");

      // reg_rst_n alone at points of a vec_clk cycle while DESKEW writes reach a running engine;
      // channel 7 never drives, so DESKEW 7 can change under it
      load_random_deskew(12);
      write_reg(REG_USER, 1);
      source = new_pattern(4);
      source.drive_mask = 8'h7F;
      source.loop_begin(200);
      source.next(20);
      source.repeat_vector(40);
      source.match_loop(2, 300, 4'b01);
      source.next(10);
      source.loop_end();
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(100);
      for (int delay = 1; delay <= 4; delay++) begin
        foreach (vec_offsets[k]) begin
          logic [9:0] old_value = model.deskew[7];
          logic [9:0] new_value = old_value + 10'd37 + 10'(k);
          interrupted_access(1, REG_DESKEW + 7, new_value, 0, delay, vec_offsets[k], acked, rdata, null, 1);
          read_reg(REG_DESKEW + 7, value);
          if (value[9:0] !== new_value && (acked || value[9:0] !== old_value))
            mismatch($sformatf("DESKEW 7 after a write cut by reg_rst_n %0.1f ns after a vec_clk edge: read %h, old %h, new %h",
                               vec_offsets[k], value, old_value, new_value));
          model.deskew[7] = value[9:0];
          for (int c = 0; c < CHANNELS - 1; c++)
            check_reg(REG_DESKEW + c, $sformatf("DESKEW %0d after reg_rst_n", c));
          check_reg(REG_USER, "USER after reg_rst_n");
          expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.RUNNING after reg_rst_n");
        end
      end
      finish_run();
      wait_fill_empty();
      check_registers();
      flush_prefetch();

      // reg_rst_n alone at points of a vec_clk cycle while timing-set writes are in flight
      note("timing-set writes cut by reg_rst_n at points of a vec_clk cycle");
      load_random_sets(8, 3, 0, 'h3FF);
      for (int delay = 1; delay <= 3; delay++)
        foreach (vec_offsets[k])
          cut_tset_write(0, delay, vec_offsets[k], 1);
    endtask

    // PREFETCH AFTER A STOP
    task automatic rerun_from_prefetch(input string what, input int remaining);
      fail_percent = 100;
      start_run();
      finish_run();
      fail_percent = 20;
      check_registers();
      expect_reg(REG_ISSUE_COUNT, remaining, '1, $sformatf("ISSUE_COUNT of the run on the vectors left %s", what));
      for (int i = 0; i < 3; i++)
        expect_reg(REG_CAPTURE + i, i, 32'h00FF_FFFF, $sformatf("address of capture entry %0d after %s", i, what));
    endtask

    task automatic test_prefetch_stop();
      pattern first;
      pattern second;
      logic [31:0] data;
      round_trip = 12;
      fail_percent = 20;
      load_random_sets(0, 6, 16, 'h3E0);

      // STOP with the prefetch full, then START without FLUSH
      note("STOP, then START on what the prefetch holds");
      first = new_pattern(4);
      first.compare_percent = 100;
      first.next(700);
      first.halt(0);
      load_fill(first);
      wait_preloaded();
      start_run();
      vec_cycles(60);
      stop_run();
      finish_run();
      check_registers();
      read_reg(REG_ISSUE_COUNT, data);
      rerun_from_prefetch("a STOP", first.size() - data);
      flush_prefetch();

      // HALT with vectors filled behind it
      note("HALT, then START on the vectors behind it");
      first = new_pattern(4);
      first.compare_percent = 100;
      first.next(100);
      first.add(OP_HALT);
      first.next(300);
      first.halt(0);
      load_fill(first);
      wait_fill_empty();
      start_run();
      finish_run();
      check_registers();
      expect_reg(REG_ISSUE_COUNT, 101, '1, "ISSUE_COUNT up to the first HALT");
      rerun_from_prefetch("a HALT", 301);
      flush_prefetch();

      // a pattern error at address 256 of an open loop; the offending vector is an ordinary NEXT at the head
      note("pattern error, then START on the offending vector");
      first = new_pattern(4);
      first.compare_percent = 100;
      first.loop_begin(2);
      first.next(255);
      first.next();
      first.next(150);
      first.halt(0);
      load_fill(first);
      wait_fill_empty();
      start_run();
      finish_run();
      check_registers();
      expect_reg(REG_FLAGS, 1 << FLAG_PATTERN_ERROR, 1 << FLAG_PATTERN_ERROR, "PATTERN_ERROR at address 256");
      expect_reg(REG_ERROR_ADDR, 256, '1, "ERROR_ADDR of the vector 256 addresses into the loop");
      expect_reg(REG_STATUS, 152 << 16, 32'h03FF_0000, "PREFETCH_COUNT after the pattern error");
      clear_flags();
      rerun_from_prefetch("a pattern error", 152);
      flush_prefetch();

      // STOP, FLUSH, then a new pattern
      note("STOP, FLUSH and a new pattern");
      first = new_pattern(4);
      first.next(500);
      first.halt(0);
      load_fill(first);
      wait_fill_empty();
      start_run();
      vec_cycles(60);
      stop_run();
      finish_run();
      write_reg(REG_CTRL, CTRL_FLUSH);
      expect_reg(REG_STATUS, 0, 32'h03FF_0000, "PREFETCH_COUNT after FLUSH");
      second = new_pattern(2);
      second.sets[0] = 4;
      second.sets[1] = 5;
      second.loop_begin(3);
      second.next(30);
      second.loop_end();
      second.next(20);
      second.halt(0);
      run_pattern(second);
      expect_reg(REG_ISSUE_COUNT, 3 * 32 + 21, '1, "ISSUE_COUNT of the new pattern alone");
    endtask

    // MATCH LOOP BEFORE THE CLOSING HALT
    // Nothing follows HALT in the fill, so an engine that waits for more hangs. The run is given a fixed
    // number of cycles and stopped if it is still running.
    localparam int HANG_CYCLES = 3000;

    task automatic run_to_halt(input string what, input pattern source, input bit matched, input int issued = -1);
      logic [31:0] status;
      int start_edge;
      note(what);
      load_fill(source);
      wait_fill_empty();
      start_edge = vec_edge;
      start_run();
      forever begin
        read_reg(REG_STATUS, status);
        if (!status[STATUS_RUNNING])
          break;
        if (vec_edge - start_edge > HANG_CYCLES) begin
          mismatch($sformatf("%s: still running after %0d cycles with nothing left to fill, %0d vectors issued, last one at edge %0d",
                             what, HANG_CYCLES, run_outputs, last_out_edge));
          stop_run();
          break;
        end
      end
      finish_run();
      check_registers();
      expect_reg(REG_STATUS, 1 << STATUS_HALTED, 1 << STATUS_HALTED, {what, ": STATUS.HALTED"});
      expect_reg(REG_STATUS, (matched ? 1 : 0) << STATUS_LAST_MATCH, 1 << STATUS_LAST_MATCH, {what, ": STATUS.LAST_MATCH"});
      expect_reg(REG_FLAGS, (matched ? 0 : 1) << FLAG_MATCH_TIMEOUT, 1 << FLAG_MATCH_TIMEOUT, {what, ": FLAGS.MATCH_TIMEOUT"});
      if (issued >= 0)
        expect_reg(REG_ISSUE_COUNT, issued, '1, {what, ": ISSUE_COUNT"});
      clear_flags();
      flush_prefetch();
    endtask

    task automatic test_match_at_end();
      int trips [2] = '{1, 40};
      string ending [2] = '{"timeout", "match"};
      pattern source;
      fail_percent = 0;
      load_random_sets(0, 2, 16, 'h3E0);
      foreach (trips[k]) begin
        round_trip = trips[k];

        // MATCH_BEGIN with cond 2, NEXT, MATCH_END, HALT
        for (int matched = 1; matched >= 0; matched--) begin
          source = new_pattern(2);
          source.next(3);
          source.add(OP_MATCH_BEGIN, 1, 2, matched ? 60 : 5);
          source.add(OP_NEXT, 1);
          source.add(OP_MATCH_END, 1);
          source.add(OP_HALT);
          match_plan = '{matched ? 2 : NEVER};
          run_to_halt($sformatf("three-vector match loop and HALT, round trip %0d, %s", round_trip, ending[matched]),
                      source, matched, matched ? -1 : 3 + 6 * 3 + 1);
        end

        // MATCH_BEGIN with cond 0, HALT
        for (int matched = 1; matched >= 0; matched--) begin
          source = new_pattern(2);
          source.next(3);
          source.add(OP_MATCH_BEGIN, 1, 0, matched ? 200 : 9);
          source.add(OP_HALT);
          match_plan = '{matched ? 1 : NEVER};
          run_to_halt($sformatf("one-vector match loop and HALT, round trip %0d, %s", round_trip, ending[matched]),
                      source, matched, matched ? -1 : 3 + 10 + 1);
        end
      end
    endtask

    // ISSUED SEQUENCES
    // Each vector drives its own number on the eight drive_data bits through an NRZ timing set, so the order
    // is read back from edge_code alone and compared with sequences written out by hand.
    localparam int ORDER_SET = 12;

    function automatic logic [31:0] numbered_pins(int number);
      logic [31:0] pins;
      for (int c = 0; c < CHANNELS; c++)
        pins[4*c +: 4] = {1'b1, 1'(number >> c), 2'b00};
      return pins;
    endfunction

    task automatic load_order_set();
      logic [31:0] words [CHANNELS];
      for (int c = 0; c < CHANNELS; c++)
        words[c] = {2'd0, 10'(300 + c), 10'(200 + c), 10'(100 + c)};
      load_set(ORDER_SET, words);
      for (int c = 0; c < CHANNELS; c++)
        write_reg(REG_DESKEW + c, 0);
    endtask

    // Vectors 0 to 9 are plain NEXT, so that the numbers of the examples are also their addresses.
    function automatic pattern numbered_pattern();
      pattern source = new_pattern(1);
      for (int number = 0; number < 10; number++)
        push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(number));
      return source;
    endfunction

    function automatic void numbered(pattern source, int opcode, bit match_flag = 0, int cond = 0, int operand = 0);
      push_vector(source, opcode, ORDER_SET, numbered_pins(source.size()), match_flag, cond, operand);
    endfunction

    task automatic check_order(input string what, input pattern source, input int expected [$]);
      string seen = "";
      record_issues = 1;
      recorded_ids.delete();
      recorded_edges.delete();
      run_pattern(source);
      record_issues = 0;
      for (int number = 9; number >= 0; number--)
        expected.push_front(number);
      foreach (recorded_ids[k])
        seen = {seen, $sformatf(" v%0d", recorded_ids[k])};
      if (recorded_ids.size() != expected.size())
        mismatch($sformatf("%s: %0d vectors issued, not %0d:%s", what, recorded_ids.size(), expected.size(), seen));
      else
        foreach (expected[k])
          if (recorded_ids[k] != expected[k]) begin
            mismatch($sformatf("%s: v%0d issued at position %0d, not v%0d:%s", what, recorded_ids[k], k, expected[k], seen));
            break;
          end
      for (int k = 1; k < recorded_edges.size(); k++)
        if (recorded_edges[k] != recorded_edges[k-1] + 1) begin
          mismatch($sformatf("%s: %0d idle cycles before the vector at position %0d", what, recorded_edges[k] - recorded_edges[k-1] - 1, k));
          break;
        end
      flush_prefetch();
    endtask

    task automatic test_issue_order();
      pattern source;
      round_trip = 3;
      fail_percent = 0;
      load_order_set();

      source = numbered_pattern();
      numbered(source, OP_LOOP_BEGIN, 0, 0, 1);
      numbered(source, OP_NEXT);
      numbered(source, OP_LOOP_END);
      numbered(source, OP_NEXT);
      numbered(source, OP_HALT);
      check_order("counted loop of two passes", source, '{10, 11, 12, 10, 11, 12, 13, 14});

      source = numbered_pattern();
      numbered(source, OP_MATCH_BEGIN, 0, 1, 2);
      numbered(source, OP_MATCH_END);
      numbered(source, OP_NEXT);
      numbered(source, OP_HALT);
      check_order("two-vector match body, t = 2, no match", source, '{10, 11, 10, 11, 10, 11, 12, 13});

      source = numbered_pattern();
      numbered(source, OP_MATCH_BEGIN, 0, 0, 1);
      numbered(source, OP_NEXT);
      numbered(source, OP_HALT);
      check_order("one-vector match body, t = 1, no match", source, '{10, 10, 11, 12});

      source = numbered_pattern();
      numbered(source, OP_MATCH_BEGIN, 0, 3, 2);
      numbered(source, OP_NEXT);
      numbered(source, OP_NEXT);
      numbered(source, OP_MATCH_END);
      numbered(source, OP_NEXT);
      numbered(source, OP_HALT);
      check_order("four-vector match body, t = 2, no match", source,
                  '{10, 11, 12, 13, 10, 11, 12, 13, 10, 11, 12, 13, 14, 15});
    endtask

    // SHORT MATCH TIMEOUT
    // Every body vector is match-flagged and its beat passes, but no beat can return within the one pass.
    task automatic test_short_timeout();
      int trips [2] = '{1, MAX_ROUND_TRIP};
      pattern source;
      logic [31:0] flag_bit = 1 << FLAG_MATCH_TIMEOUT;
      fail_percent = 0;
      load_order_set();
      foreach (trips[k]) begin
        round_trip = trips[k];

        source = numbered_pattern();
        numbered(source, OP_MATCH_BEGIN, 1, 3, 0);
        numbered(source, OP_NEXT, 1);
        numbered(source, OP_NEXT, 1);
        numbered(source, OP_MATCH_END, 1);
        numbered(source, OP_NEXT);
        numbered(source, OP_HALT);
        match_plan = '{1};
        check_order($sformatf("t = 0, four-vector body, round trip %0d", round_trip), source, '{10, 11, 12, 13, 14, 15});
        expect_reg(REG_FLAGS, flag_bit, flag_bit, "MATCH_TIMEOUT after a pass with t = 0");
        expect_reg(REG_STATUS, 0, 1 << STATUS_LAST_MATCH, "LAST_MATCH after a pass with t = 0");
        clear_flags();

        source = numbered_pattern();
        numbered(source, OP_LOOP_BEGIN, 0, 0, 2);
        numbered(source, OP_MATCH_BEGIN, 1, 3, 0);
        numbered(source, OP_NEXT, 1);
        numbered(source, OP_NEXT, 1);
        numbered(source, OP_MATCH_END, 1);
        numbered(source, OP_LOOP_END);
        numbered(source, OP_NEXT);
        numbered(source, OP_HALT);
        match_plan = '{1, 1, 1};
        check_order($sformatf("t = 0, four-vector body in a loop of three passes, round trip %0d", round_trip), source,
                    '{10, 11, 12, 13, 14, 15, 10, 11, 12, 13, 14, 15, 10, 11, 12, 13, 14, 15, 16, 17});
        expect_reg(REG_FLAGS, flag_bit, flag_bit, "MATCH_TIMEOUT after replayed passes with t = 0");
        expect_reg(REG_STATUS, 0, 1 << STATUS_LAST_MATCH, "LAST_MATCH after replayed passes with t = 0");
        clear_flags();
      end
    endtask

    // FAIL MASK
    // A FAIL_MASK write lands at one vec_clk edge between the rise of reg_req and the rise of reg_ack. The model
    // holds the beats of that window until the run is read back, and the bench then picks the landing edge.
    bit mask_traffic;
    int mask_outcomes;

    task automatic write_mask(input logic [31:0] data);
      logic [31:0] ignored;
      bit acked;
      fork
        reg_access(1, REG_FAIL_MASK, data, ignored, acked);
        begin
          @(posedge reg_req);
          model.mask_write_begins(data[7:0], vec_edge + 1);
          @(posedge reg_ack);
          model.mask_write_ends(vec_edge);
        end
      join
      if (!acked)
        mismatch("bench: write of FAIL_MASK cut by a reset");
    endtask

    // Each PIN_FAILS counter moves one way as the landing edge moves, so the eight of them tell every outcome apart.
    task automatic settle_mask();
      int seen [CHANNELS];
      int counts [CHANNELS];
      int previous [CHANNELS];
      int landing = -1;
      int last_landing = -1;
      logic [31:0] data;
      mask_outcomes = 1;
      if (!model.mask_pending)
        return;
      if (!model.mask_edge_matters()) begin
        model.settle_mask(model.mask_first);
        return;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        read_reg(REG_PIN_FAILS + c, data);
        seen[c] = data;
      end
      mask_outcomes = 0;
      for (int landing_edge = model.mask_first; landing_edge <= model.mask_last + 1; landing_edge++) begin
        bit same = 1;
        bit repeated = landing_edge > model.mask_first;
        model.pin_fails_if(landing_edge, counts);
        for (int c = 0; c < CHANNELS; c++) begin
          same &= counts[c] == seen[c];
          repeated &= counts[c] == previous[c];
          previous[c] = counts[c];
        end
        if (!repeated && landing_edge <= model.mask_last)
          mask_outcomes++;
        if (same && landing_edge <= model.mask_last) begin
          if (landing < 0)
            landing = landing_edge;
          last_landing = landing_edge;
        end
      end
      if (landing < 0) begin
        string text = "";
        for (int c = 0; c < CHANNELS; c++)
          text = {text, $sformatf(" %0d", seen[c])};
        mismatch($sformatf("PIN_FAILS%s fit no landing edge of the FAIL_MASK write from %0d to %0d (%h to %h)",
                           text, model.mask_first, model.mask_last, model.mask_before, model.mask));
        landing = model.mask_first;
      end else begin
        note($sformatf("FAIL_MASK %h to %h landed at an edge from %0d to %0d, in a window of %0d to %0d with %0d outcomes",
                       model.mask_before, model.mask, landing, last_landing, model.mask_first, model.mask_last, mask_outcomes));
      end
      model.settle_mask(landing);
    endtask

    function automatic logic [7:0] random_mask_value();
      if (shapes.chance(15))
        return 8'h00;
      if (shapes.chance(15))
        return 8'hFF;
      return 8'(shapes.next());
    endfunction

    // Pins that compare on the given channels alone, every driver on.
    function automatic logic [31:0] pins_comparing(logic [7:0] channels);
      logic [31:0] pins;
      for (int c = 0; c < CHANNELS; c++)
        pins[4*c +: 4] = {1'b1, 1'(noise.next()), channels[c] ? 2'(noise.range(1, 3)) : 2'b00};
      return pins;
    endfunction

    task automatic check_every_capture();
      for (int i = 0; i <= model.capture_count && i < CAPTURE_ENTRIES; i++)
        check_reg(REG_CAPTURE + i, $sformatf("CAPTURE %0d", i));
    endtask

    task automatic mask_test_start(input string what);
      note(what);
      wait_quiet();
      flush_prefetch();
      clear_flags();
      random_matches = 0;
      match_plan.delete();
      max_target = 1;
      fail_mode = FAIL_SOME;
      fill_idle_percent = 0;
      record_issues = 0;
    endtask

    // READ-BACK AND NEIGHBOURS
    task automatic test_mask_registers();
      logic [31:0] values [10] = '{32'hFF, 32'h00, 32'hA5, 32'h5A, 32'hFFFF_FFFF, 32'hFFFF_FF00, 32'h1234_5678,
                                   32'h8765_4321, 32'h0000_0100, 32'hC3};
      int aliases [7] = '{'h018, 'h028, 'h048, 'h088, 'h108, 'h408, 'h808};
      pattern source;
      mask_test_start("FAIL_MASK reset value and read-back");
      round_trip = 12;
      fail_percent = 0;
      expect_reg(REG_FAIL_MASK, '0, '1, "FAIL_MASK reset value");
      for (int c = 0; c < CHANNELS; c++) begin
        write_mask(1 << c);
        expect_reg(REG_FAIL_MASK, 1 << c, '1, $sformatf("FAIL_MASK with bit %0d alone set", c));
        write_mask(~(32'h1 << c));
        expect_reg(REG_FAIL_MASK, 8'hFF & ~(8'h1 << c), '1, $sformatf("FAIL_MASK with bit %0d alone clear", c));
      end
      foreach (values[k]) begin
        write_mask(values[k]);
        expect_reg(REG_FAIL_MASK, values[k] & 32'hFF, '1, $sformatf("FAIL_MASK after a write of %h", values[k]));
        check_reg(REG_FAIL_MASK, "FAIL_MASK against the model");
      end

      // ERROR_ADDR at a known value
      load_random_sets(0, 1, 16, 'h3E0);
      source = new_pattern(1);
      source.next(6);
      source.add(9);
      source.halt();
      error_case("pattern error at address 6, next to FAIL_MASK", source);
      expect_reg(REG_ERROR_ADDR, 6, '1, "ERROR_ADDR before the FAIL_MASK writes");

      note("FAIL_MASK and the addresses next to it");
      write_mask(8'h5A);
      expect_reg(REG_ERROR_ADDR, 6, '1, "ERROR_ADDR after a FAIL_MASK write");
      write_reg(REG_ERROR_ADDR, '1);
      expect_reg(REG_ERROR_ADDR, 6, '1, "ERROR_ADDR after a write to it");
      expect_reg(REG_FAIL_MASK, 8'h5A, '1, "FAIL_MASK after a write to ERROR_ADDR");
      for (int addr = 'h009; addr <= 'h00F; addr++) begin
        expect_reg(addr, '0, '1, $sformatf("address %h", addr));
        write_reg(addr, '1);
        expect_reg(addr, '0, '1, $sformatf("address %h after a write of all ones", addr));
        expect_reg(REG_FAIL_MASK, 8'h5A, '1, $sformatf("FAIL_MASK after a write to %h", addr));
      end
      write_mask(8'hA5);
      for (int addr = 'h009; addr <= 'h00F; addr++)
        expect_reg(addr, '0, '1, $sformatf("address %h after a FAIL_MASK write", addr));

      // addresses one bit away from 0x008
      foreach (aliases[k]) begin
        write_reg(aliases[k], '1);
        check_reg(aliases[k], $sformatf("address %h after a write of all ones", aliases[k]));
        expect_reg(REG_FAIL_MASK, 8'hA5, '1, $sformatf("FAIL_MASK after a write to %h", aliases[k]));
      end
      write_reg(REG_TSET + 8, 32'h0F0F_0F0F);
      expect_reg(REG_FAIL_MASK, 8'hA5, '1, "FAIL_MASK after a write to TSET word 8 (address 208)");
      write_mask(8'h3C);
      expect_reg(REG_TSET + 8, 32'h0F0F_0F0F, '1, "TSET word 8 (address 208) after a FAIL_MASK write");
      foreach (aliases[k])
        check_reg(aliases[k], $sformatf("address %h after a FAIL_MASK write", aliases[k]));
      check_reg(REG_USER, "USER after the FAIL_MASK writes");
      for (int c = 0; c < CHANNELS; c++)
        check_reg(REG_DESKEW + c, $sformatf("DESKEW %0d after the FAIL_MASK writes", c));
      check_reg(REG_FLAGS, "FLAGS after the FAIL_MASK writes");
      write_mask(0);
    endtask

    // SCAN MODE
    task automatic test_mask_scan();
      mask_test_start("FAIL_MASK written with scan_mode at 1");
      write_mask(8'h3C);
      drive_scan_mode(1);
      model.scan_mode = 1;
      vec_cycles(4);
      expect_reg(REG_FAIL_MASK, 8'h3C, '1, "FAIL_MASK read with scan_mode at 1");
      write_mask(8'hC3);
      expect_reg(REG_FAIL_MASK, 8'h3C, '1, "FAIL_MASK after a write of C3 with scan_mode at 1");
      write_mask(8'h00);
      expect_reg(REG_FAIL_MASK, 8'h3C, '1, "FAIL_MASK after a write of 00 with scan_mode at 1");
      check_reg(REG_USER, "USER read with scan_mode at 1");
      drive_scan_mode(0);
      model.scan_mode = 0;
      vec_cycles(4);
      expect_reg(REG_FAIL_MASK, 8'h3C, '1, "FAIL_MASK once scan_mode is back at 0");
      write_mask(8'hC3);
      expect_reg(REG_FAIL_MASK, 8'hC3, '1, "FAIL_MASK written after scan_mode fell");
      write_mask(0);
    endtask

    // FAIL PATH
    function automatic pattern paired_channels(int count);
      pattern source = new_pattern(2);
      for (int i = 0; i < count; i++)
        push_vector(source, OP_NEXT, 0, pins_comparing(i % 3 == 1 ? 8'h04 : 8'h24));
      push_vector(source, OP_HALT, 0, 32'h0);
      return source;
    endfunction

    task automatic test_mask_paths();
      pattern source;
      int both = 0;
      mask_test_start("channel 2 masked, channel 5 failing beside it");
      round_trip = 12;
      fail_percent = 100;
      fail_mode = FAIL_ALL;
      load_random_sets(0, 2, 16, 'h3E0);

      // every vector fails channel 2, and two in three fail channel 5 too
      write_mask(8'h04);
      source = paired_channels(60);
      run_pattern(source);
      expect_reg(REG_FAIL_COUNT, 40, '1, "FAIL_COUNT with channel 2 masked");
      expect_reg(REG_CAPTURE_COUNT, 40, '1, "CAPTURE_COUNT with channel 2 masked");
      expect_reg(REG_PIN_FAILS + 2, 0, '1, "PIN_FAILS 2 of the masked channel");
      expect_reg(REG_PIN_FAILS + 5, 40, '1, "PIN_FAILS 5 beside the masked channel");
      for (int i = 0; i < 60; i++)
        if (i % 3 != 1) begin
          expect_reg(REG_CAPTURE + both, {8'h20, 24'(i)}, '1, $sformatf("CAPTURE %0d with channel 2 masked", both));
          both++;
        end
      check_every_capture();
      flush_prefetch();

      note("channel 5 masked, channel 2 failing beside it");
      write_mask(8'h20);
      source = paired_channels(60);
      run_pattern(source);
      expect_reg(REG_FAIL_COUNT, 60, '1, "FAIL_COUNT with channel 5 masked");
      expect_reg(REG_PIN_FAILS + 2, 60, '1, "PIN_FAILS 2 beside the masked channel");
      expect_reg(REG_PIN_FAILS + 5, 0, '1, "PIN_FAILS 5 of the masked channel");
      for (int i = 0; i < 60; i += 7)
        expect_reg(REG_CAPTURE + i, {8'h04, 24'(i)}, '1, $sformatf("CAPTURE %0d with channel 5 masked", i));
      check_every_capture();
      flush_prefetch();

      // random compares and fails under two masks
      fail_mode = FAIL_SOME;
      fail_percent = 60;
      for (int k = 0; k < 2; k++) begin
        note($sformatf("random fails with FAIL_MASK %h", k ? 8'hA5 : 8'h5A));
        write_mask(k ? 8'hA5 : 8'h5A);
        source = new_pattern(2);
        source.next(300);
        push_vector(source, OP_HALT, 0, 32'h0);
        run_pattern(source);
        check_every_capture();
        flush_prefetch();
      end

      // every channel masked, past the capture log's 512 entries
      note("every channel masked, 601 failing vectors");
      fail_mode = FAIL_ALL;
      fail_percent = 100;
      write_mask(8'hFF);
      source = new_pattern(2);
      source.compare_percent = 100;
      source.next(600);
      source.halt(0);
      run_pattern(source);
      expect_reg(REG_ISSUE_COUNT, 601, '1, "ISSUE_COUNT with every channel masked");
      expect_reg(REG_FAIL_COUNT, 0, '1, "FAIL_COUNT with every channel masked");
      expect_reg(REG_CAPTURE_COUNT, 0, '1, "CAPTURE_COUNT with every channel masked");
      expect_reg(REG_CAPTURE, 0, '1, "CAPTURE 0 with every channel masked");
      expect_reg(REG_FLAGS, 0, 1 << FLAG_CAPTURE_FULL, "CAPTURE_FULL with every channel masked");
      for (int c = 0; c < CHANNELS; c++)
        expect_reg(REG_PIN_FAILS + c, 0, '1, $sformatf("PIN_FAILS %0d with every channel masked", c));
      flush_prefetch();

      // a stray beat still raises its flag
      wait_quiet();
      inject_stray = 1;
      vec_cycles(10);
      expect_reg(REG_FLAGS, 1 << FLAG_STRAY_STROBE, 1 << FLAG_STRAY_STROBE, "STRAY_STROBE with every channel masked");
      check_reg(REG_FLAGS, "FLAGS after a stray beat with every channel masked");
      clear_flags();

      // all but channel 7 masked, so the same vectors fill the log
      note("all but channel 7 masked, 601 failing vectors");
      write_mask(8'h7F);
      source = new_pattern(2);
      source.compare_percent = 100;
      source.next(600);
      source.halt(0);
      run_pattern(source);
      expect_reg(REG_FAIL_COUNT, 601, '1, "FAIL_COUNT with channel 7 alone unmasked");
      expect_reg(REG_CAPTURE_COUNT, CAPTURE_ENTRIES, '1, "CAPTURE_COUNT with channel 7 alone unmasked");
      expect_reg(REG_FLAGS, 1 << FLAG_CAPTURE_FULL, 1 << FLAG_CAPTURE_FULL, "CAPTURE_FULL with channel 7 alone unmasked");
      expect_reg(REG_PIN_FAILS + 7, 601, '1, "PIN_FAILS 7, the channel left unmasked");
      for (int c = 0; c < CHANNELS - 1; c++)
        expect_reg(REG_PIN_FAILS + c, 0, '1, $sformatf("PIN_FAILS %0d, masked", c));
      expect_reg(REG_CAPTURE + 300, {8'h80, 24'd300}, '1, "CAPTURE 300 with channel 7 alone unmasked");
      flush_prefetch();
      clear_flags();
      fail_mode = FAIL_SOME;
      write_mask(0);
    endtask

    // WRITES WITH BEATS IN FLIGHT
    task automatic test_mask_midrun();
      int trips [3] = '{1, 40, COMPARE_DEPTH - 6};
      logic [7:0] masks [5] = '{8'h00, 8'h0F, 8'hF0, 8'hFF, 8'h00};
      pattern source;
      mask_test_start("FAIL_MASK written while beats are in flight");
      fail_percent = 100;
      load_random_sets(0, 2, 16, 'h3E0);
      foreach (trips[t]) begin
        for (int k = 0; k + 1 < $size(masks); k++) begin
          round_trip = trips[t];
          note($sformatf("FAIL_MASK %h to %h in mid-run, round trip %0d", masks[k], masks[k + 1], round_trip));
          write_mask(masks[k]);
          source = new_pattern(2);
          source.compare_percent = 100;
          source.next(400);
          push_vector(source, OP_HALT, 0, 32'h0);
          load_fill(source);
          wait_preloaded();
          start_run();
          vec_cycles(round_trip + 80);
          if (run_outputs == 0 || beats_paired == 0)
            mismatch("bench: no beat had come back before the FAIL_MASK write");
          write_mask(masks[k + 1]);
          check_reg(REG_FAIL_MASK, "FAIL_MASK read while running");
          finish_run();
          if (mask_outcomes < 2)
            mismatch($sformatf("bench: the FAIL_MASK write met no beat that its landing edge decides (%0d outcomes)", mask_outcomes));
          wait_fill_empty();
          check_registers();
          check_every_capture();
          if (gap_count != 0)
            mismatch($sformatf("the run with a FAIL_MASK write lost %0d cycles at round trip %0d", gap_cycles, round_trip));
          flush_prefetch();
        end
      end
      write_mask(0);
    endtask

    // MATCH LOOPS
    // Every match-flagged vector compares on channel 3 alone, so a beat that fails before its planned pass
    // fails on channel 3 and nowhere else.
    function automatic void flagged_loop(pattern source, int length, int passes);
      for (int p = 0; p < length; p++) begin
        int opcode = p == 0 ? OP_MATCH_BEGIN : (p == length - 1 ? OP_MATCH_END : OP_NEXT);
        push_vector(source, opcode, 0, pins_comparing(8'h08), 1, p == 0 ? length - 1 : 0, p == 0 ? passes - 1 : 0);
      end
    endfunction

    task automatic test_mask_match();
      logic [7:0] masks [3] = '{8'h00, 8'h08, 8'hFF};
      int trips [2] = '{3, 40};
      logic [31:0] issued [3];
      logic [31:0] flags [3];
      logic [31:0] status [3];
      int exits [3];
      pattern source;
      mask_test_start("match loops with channel 3 failing, masked and unmasked");
      fail_percent = 10;
      load_random_sets(0, 1, 16, 'h3E0);
      foreach (trips[t]) begin
        round_trip = trips[t];
        foreach (masks[m]) begin
          int exits_before = match_exits;
          note($sformatf("match loops with FAIL_MASK %h, round trip %0d", masks[m], round_trip));
          write_mask(masks[m]);
          source = new_pattern(1);
          source.next(3);
          flagged_loop(source, 1, 60);
          source.next(2);
          flagged_loop(source, 2, 6);
          source.next();
          flagged_loop(source, 4, 20);
          flagged_loop(source, 3, 5);
          source.next(2);
          flagged_loop(source, 2, 30);
          source.next(3);
          source.halt();
          match_plan = '{4, NEVER, 7, NEVER, 3};
          run_pattern(source);
          read_reg(REG_ISSUE_COUNT, issued[m]);
          read_reg(REG_FLAGS, flags[m]);
          read_reg(REG_STATUS, status[m]);
          exits[m] = match_exits - exits_before;
          if (m > 0 && (issued[m] !== issued[0] || exits[m] != exits[0] || status[m][STATUS_LAST_MATCH] !== status[0][STATUS_LAST_MATCH]
                        || flags[m][FLAG_MATCH_TIMEOUT] !== flags[0][FLAG_MATCH_TIMEOUT]))
            mismatch($sformatf("match loops with FAIL_MASK %h: ISSUE_COUNT %0d, %0d match exits, LAST_MATCH %0d, MATCH_TIMEOUT %0d; unmasked %0d, %0d, %0d, %0d",
                               masks[m], issued[m], exits[m], status[m][STATUS_LAST_MATCH], flags[m][FLAG_MATCH_TIMEOUT],
                               issued[0], exits[0], status[0][STATUS_LAST_MATCH], flags[0][FLAG_MATCH_TIMEOUT]));
          if (exits[m] != 3 || !flags[m][FLAG_MATCH_TIMEOUT] || !status[m][STATUS_LAST_MATCH])
            mismatch($sformatf("match loops with FAIL_MASK %h: %0d match exits, MATCH_TIMEOUT %0d, LAST_MATCH %0d; expected 3, 1, 1",
                               masks[m], exits[m], flags[m][FLAG_MATCH_TIMEOUT], status[m][STATUS_LAST_MATCH]));
          clear_flags();
          flush_prefetch();
        end
      end
      write_mask(0);
    endtask

    // RESETS
    task automatic test_mask_vec_reset();
      pattern source;
      pattern after;
      mask_test_start("vec_rst_n in mid-traffic with FAIL_MASK at 3C");
      round_trip = 40;
      fail_percent = 30;
      max_target = 3;
      load_random_sets(0, 4, 16, 'h3E0);
      write_mask(8'h3C);
      source = reset_traffic();
      after = new_pattern(4);
      after.compare_percent = 100;
      after.next(200);
      after.halt(0);
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(400);
      vec_reset_pulse(4, after);
      expect_reg(REG_FAIL_MASK, '0, '1, "FAIL_MASK read first after vec_rst_n");
      wait_drain_out();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();
      check_every_capture();
      begin
        int masked_fails = 0;
        for (int c = 2; c <= 5; c++)
          masked_fails += model.pin_fails[c];
        if (masked_fails == 0)
          mismatch("bench: no fail on channels 2 to 5 after vec_rst_n cleared FAIL_MASK");
      end
      flush_prefetch();

      // a write as the first access after the release
      note("FAIL_MASK written first after vec_rst_n");
      write_mask(8'h81);
      source = reset_traffic();
      after = new_pattern(4);
      after.compare_percent = 100;
      after.next(200);
      after.halt(0);
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(300);
      vec_reset_pulse(4, after);
      write_mask(8'h42);
      expect_reg(REG_FAIL_MASK, 8'h42, '1, "FAIL_MASK written first after vec_rst_n");
      wait_drain_out();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();
      check_every_capture();
      expect_reg(REG_PIN_FAILS + 1, 0, '1, "PIN_FAILS 1 under FAIL_MASK 42");
      expect_reg(REG_PIN_FAILS + 6, 0, '1, "PIN_FAILS 6 under FAIL_MASK 42");
      flush_prefetch();
      write_mask(0);
    endtask

    task automatic test_mask_reg_reset();
      pattern source;
      mask_test_start("reg_rst_n in mid-traffic with FAIL_MASK at 96");
      round_trip = 40;
      fail_percent = 30;
      max_target = 3;
      load_random_sets(0, 4, 16, 'h3E0);
      write_mask(8'h96);
      source = new_pattern(4);
      source.compare_percent = 100;
      source.loop_begin(30);
      source.next(20);
      source.repeat_vector(20);
      source.match_loop(2, 300, 4'b01);
      source.next(10);
      source.loop_end();
      source.halt();
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(200);
      reg_reset_pulse(3, 2.0);
      expect_reg(REG_FAIL_MASK, 8'h96, '1, "FAIL_MASK read first after reg_rst_n");
      expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS.RUNNING after reg_rst_n");
      vec_cycles(300);

      // a write as the first access after the release, to a running engine
      reg_reset_pulse(3, 7.0);
      write_mask(8'h87);
      expect_reg(REG_FAIL_MASK, 8'h87, '1, "FAIL_MASK written first after reg_rst_n");
      vec_cycles(200);
      reg_reset_pulse(5, 11.0);
      expect_reg(REG_FAIL_MASK, 8'h87, '1, "FAIL_MASK after a second reg_rst_n");
      finish_run();
      wait_fill_empty();
      check_registers();
      check_every_capture();
      for (int c = 1; c < CHANNELS; c++)
        if (c == 1 || c == 2 || c == 7)
          expect_reg(REG_PIN_FAILS + c, 0, '1, $sformatf("PIN_FAILS %0d, masked through both reg_rst_n pulses", c));
      if (model.pin_fails[0] + model.pin_fails[3] + model.pin_fails[5] + model.pin_fails[6] == 0)
        mismatch("bench: no fail on the channels left unmasked");
      flush_prefetch();
      write_mask(0);
    endtask

    // RANDOM PATTERNS WITH MASK WRITES
    task automatic test_random_mask();
      note("random patterns with FAIL_MASK writes");
      mask_traffic = 1;
      test_random();
      mask_traffic = 0;
      write_mask(0);
    endtask

    // SEQUENCER ADDRESSES AND LOOP HEADS
    // Compared vectors stand alone among vectors without compares, and every compare fails, so that each
    // capture entry names the address of one marked vector.
    function automatic void far_mark(pattern source, int opcode = OP_NEXT, int cond = 0, int operand = 0);
      source.compare_percent = 100;
      source.add(opcode, 0, cond, operand);
      source.compare_percent = 0;
    endfunction

    function automatic void far_fill(pattern source, int address);
      source.next(address - source.size());
    endfunction

    task automatic test_far_addresses();
      pattern source;
      int marks = 0;
      note("capture addresses up to 0x8800, across jumps and loop-backs");
      wait_quiet();
      flush_prefetch();
      clear_flags();
      round_trip = 40;
      fail_percent = 100;
      fail_mode = FAIL_SOME;
      match_plan.delete();
      load_random_sets(0, 2, 16, 'h3E0);
      source = new_pattern(2);
      source.compare_percent = 0;

      // across bits 11 and 12 by single steps and by a jump
      far_fill(source, 'h7FF);
      repeat (3) far_mark(source);
      far_fill(source, 'hFFF);
      repeat (2) far_mark(source);
      far_fill(source, 'h17F0);
      source.branch(COND_ALWAYS, 20);
      repeat (20) source.junk();
      far_mark(source);
      marks += 6;

      // across bit 14 by a jump, then a loop at 0x4800
      far_fill(source, 'h3FF0);
      far_mark(source);
      source.branch(COND_ALWAYS, 100);
      repeat (100) source.junk();
      far_mark(source);
      far_fill(source, 'h47FE);
      source.loop_begin(3);
      far_mark(source);
      source.next();
      far_mark(source);
      source.branch(COND_FIRST_PASS, 2);
      source.next(2);
      far_mark(source, OP_LOOP_END);
      marks += 2 + 3 * 3;

      // across bit 15 by single steps, then a match loop in a counted loop at 0x8800
      far_fill(source, 'h7FFF);
      repeat (2) far_mark(source);
      far_fill(source, 'h87FE);
      source.loop_begin(2);
      far_mark(source);
      source.match_loop(2, 6, 4'b11);
      far_mark(source);
      source.next();
      source.loop_end();
      far_mark(source);
      marks += 2 + 2 * 2 + 1;
      match_plan = '{3, NEVER};

      // a pattern error past 0x8800
      source.add(9);
      source.next(3);
      note($sformatf("%0d stream vectors", source.size()));

      load_fill(source);
      wait_preloaded();
      start_run();
      finish_run();
      wait_fill_empty();
      check_registers();
      check_every_capture();
      if (model.capture_count != marks)
        mismatch($sformatf("bench: %0d capture entries in the model, not %0d", model.capture_count, marks));
      if (!model.flags[FLAG_PATTERN_ERROR])
        mismatch("bench: the far address run gave no pattern error in the model");
      clear_flags();
      flush_prefetch();
      fail_percent = 0;
    endtask

    // Every driver is on, so that a wrong timing set always shows in the lanes.
    function automatic void head_vector(pattern source, int opcode, int set, int operand = 0);
      push_vector(source, opcode, set, source.random_pins() | 32'h8888_8888, 0, 0, operand);
    endfunction

    task automatic test_loop_heads();
      int sets [4] = '{0, 8, 55, 63};
      pattern source;
      note("loop heads of four nested loops on timing sets 0, 8, 55 and 63");
      wait_quiet();
      flush_prefetch();
      round_trip = 12;
      fail_percent = 10;
      foreach (sets[k])
        load_random_sets(sets[k], 1, 0, 'h3FF);
      source = new_pattern(1);

      // the second body vector is a NEXT or a REPEAT
      head_vector(source, OP_LOOP_BEGIN, 0, 1);
      head_vector(source, OP_NEXT, 63);
      head_vector(source, OP_NEXT, 8);
      head_vector(source, OP_LOOP_BEGIN, 55, 1);
      head_vector(source, OP_REPEAT, 63, 2);
      head_vector(source, OP_NEXT, 0);
      head_vector(source, OP_LOOP_BEGIN, 0, 2);
      head_vector(source, OP_NEXT, 63);
      head_vector(source, OP_NEXT, 55);
      head_vector(source, OP_LOOP_BEGIN, 8, 1);
      head_vector(source, OP_NEXT, 63);
      head_vector(source, OP_LOOP_END, 0);
      head_vector(source, OP_NEXT, 8);
      head_vector(source, OP_LOOP_END, 63);
      head_vector(source, OP_LOOP_END, 55);
      head_vector(source, OP_LOOP_END, 8);

      // the second body vector opens the next level
      head_vector(source, OP_LOOP_BEGIN, 8, 1);
      head_vector(source, OP_LOOP_BEGIN, 63, 1);
      head_vector(source, OP_LOOP_BEGIN, 8, 1);
      head_vector(source, OP_LOOP_BEGIN, 63, 2);
      head_vector(source, OP_NEXT, 63);
      head_vector(source, OP_LOOP_END, 0);
      head_vector(source, OP_LOOP_END, 55);
      head_vector(source, OP_LOOP_END, 0);
      head_vector(source, OP_LOOP_END, 55);
      head_vector(source, OP_HALT, 0);
      source.next(3);
      run_pattern(source);
      flush_prefetch();
      fail_percent = 0;
    endtask

    // PIN_FAILS AT ITS LIMIT
    // One REPEAT vector issued 65,536 times fails on every channel, so each counter passes 1,024 and
    // 32,768 on its way to FFFF and must then hold there until the next START clears it.
    task automatic test_pin_fails_limit();
      pattern source;
      logic [31:0] full_flag = 1 << FLAG_CAPTURE_FULL;
      note("65,537 vectors failing on every channel");
      wait_quiet();
      flush_prefetch();
      clear_flags();
      round_trip = 6;
      fail_percent = 100;
      fail_mode = FAIL_ALL;
      load_random_sets(0, 1, 16, 'h3E0);
      source = new_pattern(1);
      push_vector(source, OP_REPEAT, 0, pins_comparing(8'hFF), 0, 0, 'hFFFF);
      push_vector(source, OP_NEXT, 0, pins_comparing(8'hFF));
      push_vector(source, OP_HALT, 0, 32'h0);
      run_pattern(source);
      expect_reg(REG_ISSUE_COUNT, 65538, '1, "ISSUE_COUNT of a REPEAT of 65,536 vectors, a NEXT and a HALT");
      expect_reg(REG_FAIL_COUNT, 65537, '1, "FAIL_COUNT after 65,537 failing vectors");
      for (int c = 0; c < CHANNELS; c++)
        expect_reg(REG_PIN_FAILS + c, 'hFFFF, '1, $sformatf("PIN_FAILS %0d after 65,537 fails", c));
      expect_reg(REG_FLAGS, full_flag, full_flag, "CAPTURE_FULL after 65,537 failing vectors");
      clear_flags();
      flush_prefetch();

      note("PIN_FAILS counted afresh after START");
      source = new_pattern(1);
      for (int i = 0; i < 3; i++)
        push_vector(source, OP_NEXT, 0, pins_comparing(8'hFF));
      push_vector(source, OP_HALT, 0, 32'h0);
      run_pattern(source);
      for (int c = 0; c < CHANNELS; c++)
        expect_reg(REG_PIN_FAILS + c, 3, '1, $sformatf("PIN_FAILS %0d of the run after the held counters", c));
      flush_prefetch();
      fail_percent = 0;
      fail_mode = FAIL_SOME;
    endtask

    // MATCH BODIES AND THE FILL
    // A four-vector body closed by HALT leaves exactly four vectors behind MATCH_BEGIN in the prefetch.
    task automatic test_match_body_fill();
      int trips [2] = '{1, 40};
      string ending [2] = '{"timeout", "match"};
      pattern source;
      fail_percent = 0;
      load_random_sets(0, 2, 16, 'h3E0);
      foreach (trips[k]) begin
        round_trip = trips[k];
        for (int length = 2; length <= 4; length += 2)
          for (int matched = 1; matched >= 0; matched--) begin
            source = new_pattern(2);
            source.next(3);
            source.match_loop(length, matched ? 60 : 5, 4'hF);
            source.add(OP_HALT);
            match_plan = '{matched ? 2 : NEVER};
            run_to_halt($sformatf("%0d-vector match loop and HALT, round trip %0d, %s", length, round_trip, ending[matched]),
                        source, matched, matched ? -1 : 3 + 5 * length + 1);
          end
      end

      // The HALT arrives while MATCH_BEGIN waits for it, with the body already in the prefetch.
      round_trip = 12;
      for (int length = 1; length <= 4; length++) begin
        string what = $sformatf("%0d-vector match body, HALT filled while MATCH_BEGIN waits", length);
        int start_edge = vec_edge;
        logic [31:0] status;
        note(what);
        source = new_pattern(2);
        source.next(3);
        source.match_loop(length, 4, 4'h0);
        source.add(OP_HALT);
        start_run();
        load_fill(source, 3 + length, 40);
        forever begin
          read_reg(REG_STATUS, status);
          if (!status[STATUS_RUNNING])
            break;
          if (vec_edge - start_edge > HANG_CYCLES) begin
            mismatch($sformatf("%s: still running after %0d cycles, %0d vectors issued", what, HANG_CYCLES, run_outputs));
            stop_run();
            break;
          end
        end
        finish_run();
        check_registers();
        expect_reg(REG_ISSUE_COUNT, 3 + 4 * length + 1, '1, {what, ": ISSUE_COUNT"});
        clear_flags();
        flush_prefetch();
      end

      // The fill pauses right after MATCH_BEGIN, so the engine holds it until the rest of the body and the
      // two vectors after it arrive back to back. The first pass must still run without a gap.
      for (int length = 2; length <= 4; length++) begin
        note($sformatf("%0d-vector match body filled while MATCH_BEGIN waits", length));
        source = new_pattern(2);
        source.next(6);
        source.match_loop(length, 3, 4'h0);
        source.next(4);
        source.halt(0);
        start_run();
        load_fill(source, 7, 40);
        finish_run();
        wait_fill_empty();
        check_registers();
        expect_reg(REG_ISSUE_COUNT, 6 + 3 * length + 5, '1, $sformatf("ISSUE_COUNT with a %0d-vector body filled late", length));
        flush_prefetch();
      end
    endtask

    // TIMING-SET WINDOW WHILE A RUN WAITS
    // A run that has issued its vectors and waits for fill is still running with the formatter empty.
    task automatic test_tset_window();
      pattern source;
      pattern tail;
      note("timing-set accesses while a run waits for fill");
      wait_quiet();
      flush_prefetch();
      round_trip = 12;
      fail_percent = 0;
      load_random_sets(0, 2, 16, 'h3E0);
      write_reg(REG_TSET + 13, 32'h5A5A_0F0F);
      check_reg(REG_TSET + 13, "TSET word 13 before the run");
      clear_flags();

      source = new_pattern(2);
      source.next(12);
      load_fill(source);
      wait_fill_empty();
      start_run();
      vec_cycles(40);
      expect_reg(REG_STATUS, 32'h11, 32'h1F, "STATUS while the run waits for fill");
      write_reg(REG_TSET + 13, 32'hA5A5_F0F0, 1);
      refused_read(REG_TSET + 13);
      check_reg(REG_FLAGS, "FLAGS after timing-set accesses while the run waits for fill");
      expect_reg(REG_STATUS, 32'h11, 32'h1F, "STATUS after the refused accesses");

      tail = new_pattern(2);
      tail.halt(0);
      load_fill(tail);
      finish_run();
      check_registers();
      check_reg(REG_TSET + 13, "TSET word 13 after a write refused while the run waited for fill");
      clear_flags();
    endtask

    // REGISTER BRIDGE
    // The host here does not see vec_rst_n and holds reg_req across it, so that only the reset can take reg_ack
    // down. Each case asserts the pin lead ns before a rising reg_clk edge that comes gap ns after a rising
    // vec_clk edge, so that this reg_clk edge falls before the next vec_clk edge.
    task automatic test_ack_fall();
      real gaps [8] = '{0.45, 1.95, 1.95, 3.95, 5.95, 5.95, 7.95, 7.95};
      real leads [8] = '{0.25, 0.3, 1.7, 2.0, 0.5, 5.7, 4.0, 7.7};
      round_trip = 20;
      foreach (gaps[k]) begin
        int length = k % 2 ? 16 : 4;
        realtime asserted;
        realtime next_reg;
        realtime deadline;
        write_reg(REG_USER, k % 2);
        note($sformatf("vec_rst_n %0.2f ns before a rising reg_clk edge that comes %0.2f ns after a vec_clk edge, low for %0d cycles",
                       leads[k], gaps[k], length));
        reg_phase(gaps[k], (ACK_CYCLES + 3) * REG_PERIOD, next_reg);
        if (next_reg < 0)
          continue;

        // read of USER, held
        wait (reg_issued == reg_served);
        @(negedge reg_clk);
        reg_we = 0;
        reg_addr = REG_USER;
        reg_req = 1;
        deadline = $realtime + (ACK_CYCLES + 1) * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b1 && $realtime < deadline);
        if (reg_ack !== 1'b1 || reg_rdata !== 32'(k % 2))
          mismatch($sformatf("USER read before vec_rst_n: reg_ack %b, reg_rdata %h, %h expected", reg_ack, reg_rdata, k % 2));

        // vec_rst_n at the chosen phase
        wait_vec_rise(next_reg - gaps[k]);
        #(next_reg - $realtime - leads[k]);
        asserted = $realtime;
        fork
          vec_reset_pulse(length, null, 0);
          begin
            repeat (3) @(posedge reg_clk);
            @(negedge reg_clk);
            if (reg_ack !== 1'b0)
              mismatch($sformatf("reg_ack still 1 after the third rising reg_clk edge after vec_rst_n fell at %0.2f ns, reg_req held",
                                 asserted));
            reg_req = 0;
          end
        join
        wait_resets_released();
        repeat (BRIDGE_RESET_CYCLES + ACK_CYCLES) @(negedge reg_clk);
        if (reg_ack !== 1'b0)
          mismatch("reg_ack 1 after the release with reg_req low");
        check_reg(REG_USER, "USER read in the first access after vec_rst_n");
        wait_drain_out();
      end
    endtask

    // A second vec_rst_n pulse about 45 ns after the release of a first one, with a read of STATUS raised during
    // the first and held across both. The read may be served on either side of the second pulse, and the fill
    // moves PREFETCH_COUNT in between, so reg_rdata must keep the value it had when reg_ack rose. Each case
    // releases the first pulse 1.3 ns after the falling vec_clk edge that follows a rising one gap ns before a rising
    // reg_clk edge.
    task automatic test_double_reset_read();
      real gaps [4] = '{2.95, 3.45, 3.95, 3.95};
      real spacings [4] = '{48.5, 45.0, 51.0, 43.0};
      int second_cycles [4] = '{3, 3, 2, 3};
      for (int k = 0; k < $size(gaps); k++) begin
        pattern after = new_pattern(1);
        realtime rise;
        realtime deadline;
        logic [31:0] status;
        int count_at_ack;
        after.next(150);
        after.halt();
        note($sformatf("STATUS read held across two vec_rst_n pulses %0.2f ns apart, the second for %0d cycles",
                       spacings[k], second_cycles[k]));

        // first pulse, timed from its release
        wait (reg_issued == reg_served);
        reg_phase(gaps[k], 15 * vec_period, rise);
        if (rise < 0)
          continue;
        wait_vec_rise(rise - gaps[k] - 15 * vec_period);
        #0.5;
        fork
          vec_reset_pulse(16, null, 0);
          begin
            @(negedge reg_clk);
            reg_we = 0;
            reg_addr = REG_STATUS;
            reg_req = 1;
          end
        join
        #(spacings[k]);
        vec_reset_pulse(second_cycles[k], after, 0);

        // held read
        deadline = $realtime + (BRIDGE_RESET_CYCLES + ACK_CYCLES + 1) * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b1 && $realtime < deadline);
        status = reg_rdata;
        count_at_ack = model.prefetch.size();
        if (reg_ack !== 1'b1)
          mismatch("no reg_ack for a STATUS read held across two vec_rst_n pulses");
        else if (!status[STATUS_DRAINING] || status[25:16] > count_at_ack + 1)
          mismatch($sformatf("STATUS read across two vec_rst_n pulses: %h, DRAINING 0 or PREFETCH_COUNT above %0d",
                             status, count_at_ack + 1));
        repeat (6) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b1 || reg_rdata !== status)
            mismatch($sformatf("reg_rdata moved from %h to %h while reg_req was held after two vec_rst_n pulses, reg_ack %b",
                               status, reg_rdata, reg_ack));
        end
        reg_req = 0;
        deadline = $realtime + 20 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b0 && $realtime < deadline);
        if (reg_ack !== 1'b0)
          mismatch("reg_ack stays high after reg_req fell");

        wait_drain_out();
        flush_prefetch();
      end
    endtask

    // A FLUSH held across two vec_rst_n pulses 20 to 100 ns apart, with the pattern controller filling from the
    // second release on. The flush must act after that release, so it drops some of the first vectors, and never
    // after reg_ack, so it keeps every vector filled at a vec_clk edge after the rise of reg_ack. Then a write of
    // USER raised in the first reg_clk cycle after two such pulses must be served as usual. reg_req rises 12.5 ns
    // after a rising reg_clk edge that comes 0.45 or 0.95 ns past a whole ns after a rising vec_clk edge, so at 8.0
    // and 8.5 ns no lead puts the first pulse on a falling vec_clk edge, where the bench samples.
    task automatic test_double_reset_flush();
      real leads [10] = '{3.45, 17.9, 31.1, 48.7, 62.15, 9.1, 25.6, 40.4, 55.9, 71.2};
      real spacings [10] = '{78.0, 84.5, 91.0, 97.5, 88.0, 20.0, 81.3, 86.9, 93.6, 99.1};
      int second_cycles [10] = '{2, 3, 2, 3, 3, 2, 2, 3, 2, 3};
      real phases [10] = '{7.45, 5.95, 3.95, 0.45, 5.45, 2.45, 0.45, 2.45, 6.95, 5.45};   // of the reg_clk rise before reg_req
      real lags [4] = '{4.8, 13.3, 13.8, 14.3};   // reg_clk rise to the falling vec_clk edge of the first pulse
      realtime rise;
      round_trip = 12;
      fail_percent = 0;
      load_random_sets(0, 2, 16, 'h3E0);
      for (int k = 0; k < $size(leads); k++) begin
        pattern after = new_pattern(2);
        realtime released;
        realtime limit;
        bit ack_seen;
        int ack_edge;
        int filled_before;
        int dropped;
        logic [31:0] status;
        after.next(299);
        after.halt();
        note($sformatf("FLUSH held across two vec_rst_n pulses %0.2f ns apart, the first %0.2f ns after reg_req",
                       spacings[k], leads[k]));

        // held flush and the two pulses
        // A pulse can fall between two falling reg_clk edges, where the host process would miss it, so the
        // handshake is driven here.
        wait (reg_issued == reg_served);
        reg_phase(phases[k], 0, rise);
        if (rise < 0)
          continue;
        wait_vec_rise(rise - phases[k]);
        @(negedge reg_clk);
        reg_we = 1;
        reg_addr = REG_CTRL;
        reg_wdata = CTRL_FLUSH;
        reg_req = 1;
        #(leads[k]);
        vec_reset_pulse(3, null, 0);
        #(spacings[k]);
        vec_reset_pulse(second_cycles[k], after, 0);
        released = last_release;

        // the last vec_clk edge before the rise of reg_ack
        limit = released + 30 * REG_PERIOD;
        do @(negedge vec_clk);
        while (reg_ack !== 1'b1 && $realtime < limit);
        ack_seen = reg_ack === 1'b1;
        ack_edge = vec_edge - (last_reg_rise < $realtime - vec_period / 2.0 ? 1 : 0);
        if (ack_seen && last_reg_rise - released > 24 * REG_PERIOD)
          mismatch($sformatf("reg_ack %0.2f ns after the second vec_rst_n release, beyond 24 reg_clk cycles",
                             last_reg_rise - released));
        repeat (2) @(negedge reg_clk);
        reg_req = 0;
        limit = $realtime + 20 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b0 && $realtime < limit);
        if (reg_ack !== 1'b0)
          mismatch("reg_ack stays high after reg_req fell");
        wait_fill_empty();
        if (!ack_seen) begin
          mismatch("no reg_ack for a FLUSH held across two vec_rst_n pulses");
        end else begin

          // vectors the flush dropped, against those filled before reg_ack
          read_reg(REG_STATUS, status);
          dropped = after.size() - status[25:16];
          filled_before = 0;
          foreach (model.prefetch_edge[i])
            filled_before += model.prefetch_edge[i] <= ack_edge;
          note($sformatf("the FLUSH dropped the first %0d of %0d vectors, %0d were filled before reg_ack",
                         dropped, after.size(), filled_before));
          if (dropped > filled_before) begin
            mismatch($sformatf("FLUSH acted after reg_ack: it dropped %0d vectors, %0d were filled before reg_ack",
                               dropped, filled_before));
          end else if (dropped < 1) begin
            mismatch("FLUSH held across two vec_rst_n pulses did not act after the second");
          end else begin
            model.drop_front(dropped);
            wait_drain_out();
            start_run();
            finish_run();
            check_registers();
          end
        end
        wait_drain_out();
        flush_prefetch();
      end

      // a write raised in the first reg_clk cycle after the second release
      for (int k = 0; k < 4; k++) begin
        realtime released;
        realtime limit;
        bit ack_seen;
        note($sformatf("USER written in the first reg_clk cycle after two vec_rst_n pulses %0.2f ns apart",
                       spacings[k] + 2.1 * k));
        wait (reg_issued == reg_served);
        reg_phase(vec_phase(vec_period / 2.0 - lags[k]), 0, rise);
        if (rise < 0)
          continue;
        wait_vec_rise(rise + lags[k] - vec_period / 2.0);
        vec_reset_pulse(3, null);
        #(spacings[k] + 2.1 * k);
        vec_reset_pulse(2, null, 0);
        released = last_release;
        @(posedge reg_clk);
        fork
          write_reg(REG_USER, 1);
          begin
            limit = released + 30 * REG_PERIOD;
            do @(negedge reg_clk);
            while (reg_ack !== 1'b1 && $realtime < limit);
            ack_seen = reg_ack === 1'b1;
          end
        join
        if (!ack_seen || last_reg_rise - released > 24 * REG_PERIOD)
          mismatch($sformatf("USER write raised in the first reg_clk cycle after two vec_rst_n pulses: reg_ack %0d, %0.2f ns after the release",
                             ack_seen, last_reg_rise - released));
        check_reg(REG_USER, "USER written in the first reg_clk cycle after two vec_rst_n pulses");
        wait_drain_out();
      end
    endtask

    // SEQUENCER MATCH LOOPS
    // Timeouts of 64 passes and more, which take bit 6 of the count and above.
    task automatic test_long_timeout();
      pattern source;
      int expected [$];
      logic [31:0] flag_bit = 1 << FLAG_MATCH_TIMEOUT;
      round_trip = 3;
      fail_percent = 0;
      load_order_set();

      source = numbered_pattern();
      numbered(source, OP_MATCH_BEGIN, 0, 0, 64);
      numbered(source, OP_NEXT);
      numbered(source, OP_HALT);
      expected.delete();
      repeat (65) expected.push_back(10);
      expected.push_back(11);
      expected.push_back(12);
      match_plan = '{NEVER};
      check_order("one-vector match body, t = 64, no match", source, expected);
      expect_reg(REG_FLAGS, flag_bit, flag_bit, "MATCH_TIMEOUT after 65 passes");
      expect_reg(REG_ISSUE_COUNT, 77, '1, "ISSUE_COUNT after 65 passes of a one-vector body");
      clear_flags();

      source = numbered_pattern();
      numbered(source, OP_LOOP_BEGIN, 0, 0, 1);
      numbered(source, OP_MATCH_BEGIN, 0, 1, 71);
      numbered(source, OP_MATCH_END);
      numbered(source, OP_LOOP_END);
      numbered(source, OP_NEXT);
      numbered(source, OP_HALT);
      expected.delete();
      repeat (2) begin
        expected.push_back(10);
        repeat (72) begin
          expected.push_back(11);
          expected.push_back(12);
        end
        expected.push_back(13);
      end
      expected.push_back(14);
      expected.push_back(15);
      match_plan = '{NEVER, NEVER};
      check_order("two-vector match body, t = 71, in a loop of two passes", source, expected);
      expect_reg(REG_FLAGS, flag_bit, flag_bit, "MATCH_TIMEOUT after 72 replayed passes");
      clear_flags();
    endtask

    // REGS2 WINDOW TIMING SWEEPS
    // These print figures for the mutant proofs and check nothing. Each step fills the HALT of a one-vector
    // run d cycles before a timing-set write, so the write meets the last vector on its way out.
    task automatic test_busy_window_sweep();
      pattern tail;
      load_random_sets(0, 2, 16, 'h3E0);
      for (int d = 0; d < 30; d++) begin
        int request_edge;
        int ack_edge;
        logic [31:0] flags;
        logic [31:0] word;
        logic [31:0] data;
        bit acked;

        write_reg(REG_TSET + 45, 32'h1111_1111);
        write_reg(REG_FLAGS, 32'hFFFF);
        fill_enable = 0;
        tail = new_pattern(2);
        tail.halt(0);
        load_fill(tail);
        start_run();
        vec_cycles(20);
        fill_enable = 1;
        vec_cycles(d);

        fork
          reg_access(1, REG_TSET + 45, 32'h2222_2222, data, acked);
          begin
            @(posedge reg_req);
            request_edge = vec_edge;
            @(posedge reg_ack);
            ack_edge = vec_edge;
          end
        join

        finish_run();
        read_reg(REG_FLAGS, flags);
        read_reg(REG_TSET + 45, word);
        note($sformatf("sweep d %0d: reg_req edge %0d, reg_ack edge %0d, HALT on edge_code at edge %0d (req+%0d, ack%0d), ACCESS_ERROR %0d, word %h",
                       d, request_edge, ack_edge, last_out_edge, last_out_edge - request_edge, ack_edge - last_out_edge,
                       flags[3], word));
      end

      // The cases above raise reg_req at whatever reg_clk phase the run has left, and at 8.0 ns none of them puts
      // the strobe in the cycles just after the HALT issues. These place the falling reg_clk edge that raises reg_req
      // within a vec_clk period after the falling vec_clk edge d cycles past the fill, at eight phases each, and d of
      // -1 raises reg_req before the fill.
      for (int d = -1; d < 4; d++) begin
        for (int k = 0; k < 8; k++) begin
          real gap;   // rising reg_clk edge after a rising vec_clk edge
          realtime rise;
          realtime raised;
          realtime fill_at;
          int request_edge;
          int ack_edge;
          logic [31:0] flags;
          logic [31:0] word;
          logic [31:0] data;
          bit acked;

          gap = k + 0.45;
          write_reg(REG_TSET + 45, 32'h1111_1111);
          write_reg(REG_FLAGS, 32'hFFFF);
          fill_enable = 0;
          tail = new_pattern(2);
          tail.halt(0);
          load_fill(tail);
          start_run();
          vec_cycles(20);
          reg_phase(gap, 2 * REG_PERIOD, rise);
          if (rise < 0)
            continue;

          // fill d cycles ahead of reg_req
          raised = rise + REG_PERIOD / 2.0;
          fill_at = rise - gap + vec_period / 2.0;
          while (fill_at + vec_period < raised)
            fill_at += vec_period;
          fill_at -= d * vec_period;

          fork
            begin
              wait_vec_rise(fill_at - vec_period / 2.0);
              @(negedge vec_clk);
              fill_enable = 1;
            end
            begin
              #(rise - $realtime);
              reg_access(1, REG_TSET + 45, 32'h2222_2222, data, acked);
            end
            begin
              @(posedge reg_req);
              request_edge = vec_edge;
              if ($realtime < raised - 0.0005 || $realtime > raised + 0.0005)
                mismatch($sformatf("bench: reg_req rose at %0.3f ns, not at the placed %0.3f ns", $realtime, raised));
              @(posedge reg_ack);
              ack_edge = vec_edge;
            end
          join

          finish_run();
          read_reg(REG_FLAGS, flags);
          read_reg(REG_TSET + 45, word);
          note($sformatf("sweep d %0d, reg_clk %0.2f ns after vec_clk: reg_req edge %0d, reg_ack edge %0d, HALT on edge_code at edge %0d (req+%0d, ack%0d), ACCESS_ERROR %0d, word %h",
                         d, gap, request_edge, ack_edge, last_out_edge, last_out_edge - request_edge, ack_edge - last_out_edge,
                         flags[3], word));
        end
      end
    endtask

    // Reads and writes of the capture window alternate, with zero to two idle cycles between them.
    task automatic test_capture_write_sweep();
      for (int k = 0; k < 60; k++) begin
        realtime request_time;
        realtime ack_time;
        logic [31:0] data;
        bit acked;

        fork
          reg_access(k % 2, REG_CAPTURE + k, 32'hFFFF_FFFF, data, acked);
          begin
            @(posedge reg_req);
            request_time = $realtime;
            @(posedge reg_ack);
            ack_time = $realtime;
          end
        join

        note($sformatf("capture %s %0d: reg_ack %0.1f ns after reg_req", k % 2 ? "write" : "read", k, ack_time - request_time));
        vec_cycles(k % 3);
      end
    endtask

    // START HELD ACROSS REG_RST_N
    // The host holds a START that reg_ack has answered through a reg_rst_n pulse. The bridge takes the held
    // request again and answers it, but must not strobe it a second time, since reg_rst_n leaves the engine
    // as it was. A second strobe would start a run on the empty prefetch after the first one has halted.
    task automatic test_held_start();
      real offsets [3] = '{1.3, 9.7, 17.2};
      round_trip = 6;
      fail_percent = 0;
      wait_quiet();
      flush_prefetch();
      clear_flags();
      load_random_sets(0, 1, 16, 'h3E0);
      foreach (offsets[k]) begin
        pattern source = new_pattern(1);
        realtime released;
        realtime limit;
        bit first_ack;
        bit second_ack;
        logic [31:0] status;
        note($sformatf("START held through reg_rst_n %0d reg_clk cycles after its reg_ack", k));
        source.next(4);
        source.halt(0);
        load_fill(source);
        wait_preloaded();
        apply_beats(vec_edge);
        clear_run_figures();
        model.write(REG_CTRL, CTRL_START, 0);

        // handshake driven here, so that the host holds reg_req through the pulse
        wait (reg_issued == reg_served);
        @(negedge reg_clk);
        reg_we = 1;
        reg_addr = REG_CTRL;
        reg_wdata = CTRL_START;
        reg_req = 1;
        limit = $realtime + (ACK_CYCLES + 1) * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b1 && $realtime < limit);
        first_ack = reg_ack === 1'b1;
        repeat (k) @(negedge reg_clk);
        #(offsets[k]);
        reg_reset_pulse(3, offsets[k]);
        released = last_release;
        limit = released + 24 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b1 && $realtime < limit);
        second_ack = reg_ack === 1'b1;
        repeat (2) @(negedge reg_clk);
        reg_req = 0;
        limit = $realtime + 20 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b0 && $realtime < limit);
        if (!first_ack || !second_ack)
          mismatch($sformatf("START held through reg_rst_n: reg_ack %0d before the pulse and %0d after it", first_ack, second_ack));
        if (reg_ack !== 1'b0)
          mismatch("reg_ack stays high after reg_req fell");

        // one run of five vectors, halted
        vec_cycles(8);
        read_reg(REG_STATUS, status);
        if (status[STATUS_RUNNING] || !status[STATUS_HALTED]) begin
          mismatch($sformatf("STATUS after a START held through reg_rst_n: %h, a second run started", status));
          stop_run();
        end
        finish_run();
        check_registers();
        expect_reg(REG_ISSUE_COUNT, 5, '1, "ISSUE_COUNT after a START held through reg_rst_n");
      end
    endtask

    // DROPPED REQUEST AFTER A RESET
    // A read of DESKEW 3 that reg_rst_n meets is held past the release and dropped without reg_ack, at each
    // falling reg_clk edge from the release on. Once reg_ack is 0 and reg_req has been low for a reg_clk cycle,
    // the host reads USER. The bridge must finish the dropped read on its own and answer the new one with
    // USER, within 12 reg_clk cycles of its request or 24 of the release, whichever ends later.
    task automatic test_dropped_request();
      real offsets [4] = '{2.3, 7.9, 13.1, 19.6};
      int dropped = 0;
      write_reg(REG_DESKEW + 3, 10'h2A5);
      write_reg(REG_USER, 1);
      for (int k = 0; k < 16; k++) begin
        realtime released;
        realtime raised;
        realtime limit;
        bit answered = 0;
        logic [31:0] value;
        note($sformatf("read met by reg_rst_n and dropped %0d falling reg_clk edges after the release", k));

        // held read and the pulse
        wait (reg_issued == reg_served);
        @(negedge reg_clk);
        reg_we = 0;
        reg_addr = REG_DESKEW + 3;
        reg_req = 1;
        @(posedge reg_clk);
        #(offsets[k % 4]);
        reg_reset_pulse(2 + k % 2, offsets[(k + 1) % 4]);
        released = last_release;
        for (int edges = 0; edges < k && !answered; edges++) begin
          @(negedge reg_clk);
          answered = reg_ack === 1'b1;
        end
        if (!answered) begin
          @(negedge reg_clk);
          answered = reg_ack === 1'b1;
        end
        dropped += !answered;
        reg_req = 0;
        reg_addr = noise.next();
        limit = $realtime + 20 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b0 && $realtime < limit);
        if (reg_ack !== 1'b0)
          mismatch("reg_ack stays high after reg_req fell");

        // the next request
        reg_addr = REG_USER;
        reg_req = 1;
        raised = $realtime;
        limit = raised + ACK_CYCLES * REG_PERIOD;
        if (limit < released + 24 * REG_PERIOD)
          limit = released + 24 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b1 && $realtime < limit + REG_PERIOD);
        value = reg_rdata;
        if (reg_ack !== 1'b1)
          mismatch($sformatf("no reg_ack for a USER read raised after a read dropped %0d edges after reg_rst_n", k));
        else if (value !== model.read(REG_USER, 0))
          mismatch($sformatf("USER read raised after a read dropped %0d edges after reg_rst_n: %h, expected %h",
                             k, value, model.read(REG_USER, 0)));
        @(negedge reg_clk);
        reg_req = 0;
        limit = $realtime + 20 * REG_PERIOD;
        do @(negedge reg_clk);
        while (reg_ack !== 1'b0 && $realtime < limit);
        if (reg_ack !== 1'b0)
          mismatch("reg_ack stays high after reg_req fell");
      end
      note($sformatf("%0d of 16 reads dropped before reg_ack", dropped));
      if (dropped < 8)
        mismatch($sformatf("bench: only %0d reads were dropped before reg_ack", dropped));
    endtask

    // SEQUENCER STEPS
    // The vectors are numbered through the NRZ set of the issue order checks, so that edge_code names each of them.
    function automatic logic [31:0] expect_low_pins(int number);
      logic [31:0] pins = numbered_pins(number);
      for (int c = 0; c < CHANNELS; c++)
        pins[4*c +: 2] = 2'd1;
      return pins;
    endfunction

    function automatic int number_of(vector_t v);
      int number = 0;
      for (int c = 0; c < CHANNELS; c++)
        number |= int'(v[4*c + 2]) << c;
      return number;
    endfunction

    // NEXT vectors numbered from first on, closed by HALT
    function automatic pattern numbered_run(int first, int count, inout int numbers [$]);
      pattern source = new_pattern(1);
      numbers.delete();
      for (int k = 0; k < count; k++) begin
        push_vector(source, k == count - 1 ? OP_HALT : OP_NEXT, ORDER_SET, numbered_pins(first + k));
        numbers.push_back(first + k);
      end
      return source;
    endfunction

    task automatic start_recording();
      record_issues = 1;
      recorded_ids.delete();
      recorded_edges.delete();
    endtask

    function automatic int output_at(int port_edge);
      foreach (recorded_edges[k])
        if (recorded_edges[k] == port_edge)
          return k;
      return -1;
    endfunction

    function automatic int position_of(int number);
      foreach (recorded_ids[k])
        if (recorded_ids[k] == number)
          return k;
      return -1;
    endfunction

    // Repeated numbers are written once with their count.
    function automatic string order_text();
      string text = "";
      for (int k = 0; k < recorded_ids.size(); ) begin
        int count = 1;
        while (k + count < recorded_ids.size() && recorded_ids[k + count] == recorded_ids[k])
          count++;
        text = {text, count > 1 ? $sformatf(" v%0d x%0d", recorded_ids[k], count) : $sformatf(" v%0d", recorded_ids[k])};
        k += count;
      end
      return text;
    endfunction

    function automatic void check_numbers(string what, int expected [$]);
      bit same = recorded_ids.size() == expected.size();
      foreach (expected[k])
        if (same && recorded_ids[k] != expected[k])
          same = 0;
      if (!same)
        mismatch($sformatf("%s: issued%s, %0d vectors in all, %0d expected", what, order_text(), recorded_ids.size(), expected.size()));
    endfunction

    task automatic wait_outputs(input int count, input string what);
      int limit = vec_edge + 4000;
      while (run_outputs < count && vec_edge < limit)
        vec_cycles(1);
      if (run_outputs < count)
        mismatch($sformatf("%s: %0d vectors left on edge_code, %0d awaited", what, run_outputs, count));
    endtask

    task automatic expect_match_result(input string what, input bit matched, input bit timed_out);
      expect_reg(REG_STATUS, 32'(matched) << STATUS_LAST_MATCH, 1 << STATUS_LAST_MATCH, {what, ": STATUS.LAST_MATCH"});
      expect_reg(REG_FLAGS, 32'(timed_out) << FLAG_MATCH_TIMEOUT, 1 << FLAG_MATCH_TIMEOUT, {what, ": FLAGS.MATCH_TIMEOUT"});
    endtask

    // MATCH RESULT WHILE THE EXIT WAITS
    // At a round trip of 250 the in-flight queue is full before the first beat of a match loop returns, so the
    // vector after the body waits for room after the loop has ended. The loop's result must show from its end.

    // v0 is a one-vector match loop with every channel expecting low, v1 a BRANCH over v2 on a match.
    function automatic pattern match_exit_pattern(int passes);
      pattern source = new_pattern(1);
      push_vector(source, OP_MATCH_BEGIN, ORDER_SET, expect_low_pins(0), 1, 0, passes - 1);
      push_vector(source, OP_BRANCH, ORDER_SET, numbered_pins(1), 0, COND_MATCHED, 1);
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(2));
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(3));
      push_vector(source, OP_HALT, ORDER_SET, numbered_pins(4));
      return source;
    endfunction

    // Two match loops with a NEXT between them, numbered from 16.
    function automatic pattern two_loop_pattern(int first_passes, int second_passes);
      pattern source = new_pattern(1);
      push_vector(source, OP_MATCH_BEGIN, ORDER_SET, expect_low_pins(16), 1, 0, first_passes - 1);
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(17));
      push_vector(source, OP_MATCH_BEGIN, ORDER_SET, expect_low_pins(18), 1, 0, second_passes - 1);
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(19));
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(20));
      push_vector(source, OP_HALT, ORDER_SET, numbered_pins(21));
      return source;
    endfunction

    // Reads a register and checks that no vector left between the rise of reg_req and the rise of reg_ack.
    task automatic read_while_waiting(input int addr, input string what, output logic [31:0] data, output int request_edge);
      bit acked;
      int outputs_at_request;
      int outputs_at_ack;
      fork
        reg_access(0, addr, '0, data, acked);
        begin
          @(posedge reg_req);
          request_edge = vec_edge;
          outputs_at_request = run_outputs;
          @(posedge reg_ack);
          outputs_at_ack = run_outputs;
        end
      join
      if (!acked)
        mismatch($sformatf("bench: %s: read of %h cut by a reset", what, addr));
      if (outputs_at_ack != outputs_at_request)
        mismatch($sformatf("bench: %s: a vector left during the read of %h", what, addr));
    endtask

    task automatic test_match_end_stop();
      pattern source;
      logic [31:0] data;
      int request_edge;
      int last_issue;
      int expected [$];
      fail_percent = 0;
      wait_quiet();
      flush_prefetch();
      clear_flags();
      load_order_set();

      // timeout, then STOP while the vector after the body waits for room
      note("timed-out match loop stopped while the vector after its body waits for room");
      round_trip = MAX_ROUND_TRIP;
      source = match_exit_pattern(COMPARE_DEPTH);
      match_plan = '{NEVER};
      load_fill(source);
      wait_preloaded();
      start_run();
      wait_outputs(COMPARE_DEPTH, "timed-out loop");
      vec_cycles(60);
      if (run_outputs != COMPARE_DEPTH)
        mismatch($sformatf("bench: %0d vectors left before the STOP, the queue did not hold v1", run_outputs));
      stop_run();
      finish_run();
      if (run_outputs != COMPARE_DEPTH)
        mismatch($sformatf("timed-out loop stopped while v1 waits: %0d vectors issued, not %0d", run_outputs, COMPARE_DEPTH));
      expect_match_result("timed-out loop stopped while v1 waits for room", 0, 1);
      check_registers(0);
      clear_flags();
      flush_prefetch();

      // timeout, read back while the vector after the body waits
      note("flags read while the vector after a timed-out body waits for room");
      source = match_exit_pattern(COMPARE_DEPTH);
      match_plan = '{NEVER};
      load_fill(source);
      wait_preloaded();
      start_recording();
      start_run();
      wait_outputs(COMPARE_DEPTH, "timed-out loop");
      last_issue = last_out_edge - ISSUE_TO_EDGE;
      read_while_waiting(REG_FLAGS, "timed-out loop", data, request_edge);
      if (run_outputs != COMPARE_DEPTH)
        mismatch("bench: v1 left before the read of FLAGS");
      else if (!data[FLAG_MATCH_TIMEOUT])
        mismatch($sformatf("FLAGS read with reg_req raised %0d cycles after the last pass issued, while v1 waits for room: MATCH_TIMEOUT 0",
                           request_edge - last_issue));
      read_while_waiting(REG_STATUS, "timed-out loop", data, request_edge);
      if (run_outputs == COMPARE_DEPTH && (data[STATUS_LAST_MATCH] || !data[STATUS_RUNNING]))
        mismatch($sformatf("STATUS read while v1 waits for room after a timeout: %h, LAST_MATCH %0d, RUNNING %0d",
                           data, data[STATUS_LAST_MATCH], data[STATUS_RUNNING]));
      finish_run();
      record_issues = 0;
      expected.delete();
      repeat (COMPARE_DEPTH) expected.push_back(0);
      for (int number = 1; number <= 4; number++)
        expected.push_back(number);
      check_numbers("timed-out loop read while v1 waits", expected);
      check_registers(0);
      expect_match_result("timed-out loop, run to its HALT", 0, 1);
      clear_flags();
      flush_prefetch();

      // match while the vector after the body waits, then STOP
      // Pass m's beat comes one edge later than the round trip of the passes before it, so the edge before it samples
      // no beat and the first slot after the match finds the queue full. The STOP is written ahead cycles before the
      // matching beat, and each case is sorted by what left on edge_code around the beat's edge s.
      begin
        int match_pass = COMPARE_DEPTH / 2;
        int counts [4] = '{0, 0, 0, 0};
        string kinds [4] = '{"v1 issued", "stopped with v1 waiting", "cut before the beat", "stopped at the beat"};
        for (int ahead = 3; ahead <= 16; ahead++) begin
          string what = $sformatf("STOP written %0d cycles before a matching beat", ahead);
          int sample_edge;
          int kind;
          round_trip = MAX_ROUND_TRIP - 10;
          source = match_exit_pattern(2 * COMPARE_DEPTH + 41);
          match_plan = '{match_pass};
          load_fill(source);
          wait_preloaded();
          start_recording();
          apply_beats(vec_edge);
          clear_run_figures();
          fork
            write_reg(REG_CTRL, CTRL_START);
            begin
              int limit = vec_edge + 2000;
              while (run_outputs < match_pass - 1 && vec_edge < limit)
                @(posedge vec_clk);
              round_trip = MAX_ROUND_TRIP - 9;
            end
          join
          wait_outputs(match_pass, what);
          if (recorded_edges.size() < match_pass) begin
            stop_run();
            finish_run();
            record_issues = 0;
            flush_prefetch();
            continue;
          end
          sample_edge = recorded_edges[match_pass - 1] + round_trip;
          while (vec_edge < sample_edge - ahead)
            vec_cycles(1);
          stop_run();
          finish_run();
          record_issues = 0;

          // slot s issues at edge s and leaves on edge_code ISSUE_TO_EDGE later
          if (position_of(1) >= 0)
            kind = 0;
          else if (output_at(sample_edge + ISSUE_TO_EDGE) >= 0)
            kind = 1;
          else if (output_at(sample_edge + ISSUE_TO_EDGE - 1) < 0)
            kind = 2;
          else
            kind = 3;
          counts[kind]++;
          note($sformatf("%s: %s, beat sampled at edge %0d, last vector on edge_code at edge %0d", what, kinds[kind], sample_edge, last_out_edge));
          expect_reg(REG_ISSUE_COUNT, run_outputs, '1, {what, ": ISSUE_COUNT"});
          if (kind == 3)
            expect_reg(REG_FLAGS, 0, 1 << FLAG_MATCH_TIMEOUT, {what, ": FLAGS.MATCH_TIMEOUT"});
          else
            expect_match_result({what, ", ", kinds[kind]}, kind != 2, 0);
          clear_flags();
          flush_prefetch();
        end
        note($sformatf("STOP against a matching beat: %0d %s, %0d %s, %0d %s, %0d %s", counts[0], kinds[0], counts[1], kinds[1],
                       counts[2], kinds[2], counts[3], kinds[3]));
        if (counts[1] == 0)
          mismatch("bench: no STOP fell between a matching beat and the issue of v1");
      end

      // STOP cuts a match loop after one that matched, with its beats failing
      note("STOP cuts a match loop after a loop that matched");
      round_trip = MAX_ROUND_TRIP;
      source = two_loop_pattern(2 * COMPARE_DEPTH + 41, 2 * COMPARE_DEPTH + 41);
      match_plan = '{1, NEVER};
      load_fill(source);
      wait_preloaded();
      start_recording();
      start_run();
      wait_outputs(COMPARE_DEPTH + 12, "loop after a match");
      stop_run();
      if (position_of(18) < 0 || vec_edge >= recorded_edges[position_of(18)] + round_trip)
        mismatch("bench: the STOP came after the first beat of the loop that it should cut");
      finish_run();
      record_issues = 0;
      expect_match_result("match loop cut by STOP after a loop that matched", 1, 0);
      check_registers(0);
      clear_flags();
      flush_prefetch();

      // STOP cuts a match loop after one that timed out, with its beats passing
      note("STOP cuts a match loop after a loop that timed out");
      source = two_loop_pattern(4, 2 * COMPARE_DEPTH + 41);
      match_plan = '{NEVER, 1};
      load_fill(source);
      wait_preloaded();
      start_recording();
      start_run();
      wait_outputs(COMPARE_DEPTH, "loop after a timeout");
      expect_match_result("match loop after a loop that timed out", 0, 1);
      clear_flags();
      stop_run();
      if (position_of(18) < 0 || vec_edge >= recorded_edges[position_of(18)] + round_trip)
        mismatch("bench: the STOP came after the first beat of the loop that it should cut");
      finish_run();
      record_issues = 0;
      expect_match_result("match loop with passing beats cut by STOP", 0, 0);
      check_registers(0);
      clear_flags();
      flush_prefetch();
    endtask

    // MATCH_BEGIN AGAINST LATE TRANSFERS
    // A MATCH_BEGIN whose body and the two vectors after it are in the prefetch follows the vector before it at once,
    // whatever edge another transfer lands on. The vectors of late are held back until offset edges after the issue
    // of position critical of the expected order, then transferred one per edge, and tail follows 20 cycles later.
    // An idle cycle is allowed only before a vector transferred at most FILL_LATENCY cycles before its issue.
    task automatic late_fill_case(input string what, input pattern source, input pattern late, input pattern tail,
                                  input int expected [$], input int critical, input int offset, output int reached);
      int arrival [int];
      reached = 1 << 30;
      note(what);
      fill_enable = 1;
      load_fill(source);
      wait_preloaded();
      fill_enable = 0;
      load_fill(late);
      start_recording();
      apply_beats(vec_edge);
      clear_run_figures();
      fork
        write_reg(REG_CTRL, CTRL_START);
        begin
          int limit = vec_edge + 2000;
          int target;
          int sent;
          while (run_outputs == 0 && vec_edge < limit)
            @(posedge vec_clk);
          #1;

          // position p leaves on edge_code at first_out_edge + p while the run issues back to back
          target = first_out_edge + critical - ISSUE_TO_EDGE + offset;
          if (vec_edge >= target - 1)
            mismatch($sformatf("bench: %s: edge %0d for the transfer had passed", what, target));
          while (vec_edge < target - 1) begin
            @(posedge vec_clk);
            #1;
          end
          sent = transfers;
          fill_enable = 1;
          foreach (late.items[k]) begin
            wait (transfers > sent + k);
            arrival[number_of(late.items[k])] = vec_edge;
          end
        end
      join
      if (tail != null) begin
        int sent = transfers;
        vec_cycles(20);
        load_fill(tail);
        foreach (tail.items[k]) begin
          wait (transfers > sent + k);
          arrival[number_of(tail.items[k])] = vec_edge;
        end
      end
      finish_run();
      record_issues = 0;
      wait_fill_empty();
      check_registers(0);

      check_numbers(what, expected);
      for (int k = 1; k < recorded_edges.size(); k++) begin
        int gap = recorded_edges[k] - recorded_edges[k-1] - 1;
        int number = recorded_ids[k];
        if (gap > 0 && !(arrival.exists(number) && recorded_edges[k] - ISSUE_TO_EDGE - arrival[number] <= FILL_LATENCY))
          mismatch($sformatf("%s: %0d idle cycles before v%0d at position %0d (edge %0d), with no transfer of its own just before",
                             what, gap, number, k, recorded_edges[k]));
      end
      if (recorded_edges.size() > critical)
        reached = arrival[number_of(late.items[0])] - (recorded_edges[critical] - ISSUE_TO_EDGE);
      flush_prefetch();
    endtask

    task automatic test_match_fill_sweep();
      pattern source;
      pattern late;
      pattern tail;
      int expected [$];
      int reached;
      bit critical_seen;
      fail_percent = 0;
      wait_quiet();
      flush_prefetch();
      clear_flags();
      load_order_set();

      // a loop timed out after 41 passes, v1, then a one-vector MATCH_BEGIN with v3 and v4 behind it
      round_trip = 2;
      critical_seen = 0;
      for (int offset = -5; offset <= 5; offset++) begin
        source = new_pattern(1);
        push_vector(source, OP_MATCH_BEGIN, ORDER_SET, expect_low_pins(0), 1, 0, 40);
        push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(1));
        push_vector(source, OP_MATCH_BEGIN, ORDER_SET, numbered_pins(2), 0, 0, 0);
        push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(3));
        push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(4));
        late = new_pattern(1);
        push_vector(late, OP_NEXT, ORDER_SET, numbered_pins(5));
        tail = new_pattern(1);
        push_vector(tail, OP_HALT, ORDER_SET, numbered_pins(6));
        expected.delete();
        repeat (41) expected.push_back(0);
        for (int number = 1; number <= 6; number++)
          expected.push_back(number);
        match_plan = '{NEVER, NEVER};
        late_fill_case($sformatf("MATCH_BEGIN v2 after a timeout, v5 transferred %0d edges after the issue of v1", offset),
                       source, late, tail, expected, 41, offset, reached);
        if (reached == 0)
          critical_seen = 1;
      end
      if (!critical_seen)
        mismatch("bench: no transfer landed on the edge that issues v1");

      // a MATCH_BEGIN on the replayed pass of a counted loop, behind eight NEXT vectors, with the HALT and
      // then a NEXT and the HALT transferred late
      round_trip = 3;
      for (int pair = 0; pair < 2; pair++) begin
        critical_seen = 0;
        for (int offset = -5; offset <= 5; offset++) begin
          source = new_pattern(1);
          for (int number = 0; number < 8; number++)
            push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(number));
          push_vector(source, OP_LOOP_BEGIN, ORDER_SET, numbered_pins(8), 0, 0, 1);
          push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(9));
          push_vector(source, OP_MATCH_BEGIN, ORDER_SET, numbered_pins(10), 0, 0, 1);
          push_vector(source, OP_LOOP_END, ORDER_SET, numbered_pins(11));
          push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(12));
          late = new_pattern(1);
          if (pair)
            push_vector(late, OP_NEXT, ORDER_SET, numbered_pins(13));
          push_vector(late, OP_HALT, ORDER_SET, numbered_pins(13 + pair));
          expected.delete();
          for (int number = 0; number < 8; number++)
            expected.push_back(number);
          repeat (2) begin
            expected.push_back(8);
            expected.push_back(9);
            expected.push_back(10);
            expected.push_back(10);
            expected.push_back(11);
          end
          for (int number = 12; number <= 13 + pair; number++)
            expected.push_back(number);
          match_plan = '{NEVER, NEVER};
          late_fill_case($sformatf("MATCH_BEGIN v10 on the second pass, %0d transfers from %0d edges after the issue of v9",
                                   pair + 1, offset), source, late, null, expected, 14, offset, reached);
          if (reached == 0)
            critical_seen = 1;
        end
        if (!critical_seen)
          mismatch("bench: no transfer landed on the edge that issues v9 on the second pass");
      end
    endtask

    // START WITH FLUSH
    // FLUSH acts first while idle, so a START written with it runs only what the fill brings after the write.
    task automatic start_flush_run(input string what, input pattern next, input int numbers [$]);
      apply_beats(vec_edge);
      clear_run_figures();
      write_reg(REG_CTRL, CTRL_START | CTRL_FLUSH);
      vec_cycles(8);
      expect_reg(REG_STATUS, 32'h1, 32'h03FF_0001, {what, ": STATUS.RUNNING and PREFETCH_COUNT"});
      expect_reg(REG_FLAGS, 0, 1 << FLAG_PATTERN_ERROR, {what, ": PATTERN_ERROR"});
      expect_reg(REG_ISSUE_COUNT, 0, '1, {what, ": ISSUE_COUNT before the fill"});
      start_recording();
      load_fill(next);
      finish_run();
      record_issues = 0;
      wait_fill_empty();
      check_registers();
      check_numbers(what, numbers);
      expect_reg(REG_ISSUE_COUNT, numbers.size(), '1, {what, ": ISSUE_COUNT"});
    endtask

    function automatic pattern error_pattern();
      pattern source = new_pattern(1);
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(0));
      push_vector(source, 9, ORDER_SET, numbered_pins(1));
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(2));
      push_vector(source, OP_HALT, ORDER_SET, numbered_pins(3));
      return source;
    endfunction

    task automatic test_start_flush();
      pattern source;
      int numbers [$];
      round_trip = 4;
      fail_percent = 0;
      wait_quiet();
      flush_prefetch();
      clear_flags();
      load_order_set();

      // the offending vector of a pattern error is kept
      note("START with FLUSH after a pattern error");
      load_fill(error_pattern());
      wait_preloaded();
      start_run();
      finish_run();
      check_registers();
      expect_reg(REG_FLAGS, 1 << FLAG_PATTERN_ERROR, 1 << FLAG_PATTERN_ERROR, "PATTERN_ERROR of opcode 9");
      expect_reg(REG_ERROR_ADDR, 1, '1, "ERROR_ADDR of opcode 9");
      expect_reg(REG_STATUS, 3 << 16, 32'h03FF_0000, "PREFETCH_COUNT with the offending vector kept");
      clear_flags();
      source = numbered_run(32, 6, numbers);
      start_flush_run("START with FLUSH after a pattern error", source, numbers);
      flush_prefetch();

      // a MATCH_BEGIN that waited for its body is kept
      note("START with FLUSH after a STOP while MATCH_BEGIN waits for its body");
      source = new_pattern(1);
      push_vector(source, OP_NEXT, ORDER_SET, numbered_pins(16));
      push_vector(source, OP_MATCH_BEGIN, ORDER_SET, numbered_pins(17), 0, 1, 3);
      load_fill(source);
      wait_preloaded();
      start_run();
      vec_cycles(30);
      stop_run();
      finish_run();
      check_registers();
      expect_reg(REG_STATUS, 1 << 16, 32'h03FF_0001, "PREFETCH_COUNT with the waiting MATCH_BEGIN kept");
      expect_reg(REG_ISSUE_COUNT, 1, '1, "ISSUE_COUNT before MATCH_BEGIN waited");
      source = numbered_run(48, 6, numbers);
      start_flush_run("START with FLUSH after MATCH_BEGIN was kept", source, numbers);
      flush_prefetch();

      // STOP in the same write cancels the START but not the FLUSH
      note("START, STOP and FLUSH in one write after a pattern error");
      load_fill(error_pattern());
      wait_preloaded();
      start_run();
      finish_run();
      clear_flags();
      write_reg(REG_CTRL, CTRL_START | CTRL_STOP | CTRL_FLUSH);
      vec_cycles(8);
      expect_reg(REG_STATUS, 0, 32'h03FF_0001, "STATUS after START, STOP and FLUSH while idle");
      check_registers();
      source = numbered_run(64, 4, numbers);
      start_recording();
      run_pattern(source);
      record_issues = 0;
      check_numbers("START after START, STOP and FLUSH", numbers);
      flush_prefetch();
    endtask
