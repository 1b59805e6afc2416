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

    task automatic interrupted_access(input bit write, input int addr, input logic [31:0] data, input bit vector_reset,
                                      input int delay, input real offset, output bit acked, output logic [31:0] rdata,
                                      input pattern after = null);
      fork
        reg_access(write, addr, data, rdata, acked);
        begin
          @(posedge reg_req);
          repeat (delay) @(posedge reg_clk);
          #(offset);
          if (vector_reset)
            vec_reset_pulse(4, after);
          else
            reg_reset_pulse(3, 1.0 + offset);
        end
      join
    endtask

    // A write cut by a reset must land in full at its own word or not at all.
    task automatic cut_tset_write(input bit vector_reset, input int delay, input real offset);
      int word = 9 * CHANNELS + 3;
      logic [31:0] old_word = model.tset[word];
      logic [31:0] new_word = noise.next();
      logic [31:0] value;
      logic [31:0] rdata;
      bit acked;
      int neighbours [4] = '{-CHANNELS, -1, 1, CHANNELS};
      interrupted_access(1, REG_TSET + word, new_word, vector_reset, delay, offset, acked, rdata);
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
      if (first_out_edge - release_edge > COMPARE_DEPTH + 16)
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
      int unlisted [10] = '{'h008, 'h00F, 'h020, 'h0FF, 'h100, 'h1FF, 'h600, 'h7FF, 'h800, 'hFFF};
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
        load_random_deskew(40);
        if (run == 3)
          load_random_sets(2, 1, 0, 'h3FF);
        source.random_pattern(shapes.range(1500, 4000));
        note($sformatf("run %0d: %0d stream vectors, round trip %0d, fill idle %0d%%", run, source.size(), round_trip, fill_idle_percent));
        load_fill(source, shapes.below(source.size()), shapes.chance(50) ? shapes.range(5, 60) : 0);
        if (shapes.chance(50))
          wait_preloaded();
        start_run();
        if (run == 4) begin
          vec_cycles(shapes.range(50, 400));
          stop_run();
        end
        finish_run();
        wait_fill_empty();
        check_registers();
        note($sformatf("run %0d: %0d vectors issued, %0d idle cycles, %0d match exits", run, model.issue_count, gap_cycles, match_exits - exits_before));
        clear_flags();
        flush_prefetch();
      end
      fill_idle_percent = 0;
    endtask
