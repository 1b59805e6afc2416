`timescale 1ns / 1ps

module reset_sim_tb;

  logic         vec_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         vec_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         clocks_on = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  wire          fill_ready;
  wire  [255:0] edge_code;
  wire          edge_valid;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  int           vec_samples;
  int           reg_samples;
  int           unknowns;

  // Data buses are left unknown while their valid or request is low, so that no control output can depend on them.
  batiste_fmt dut (
    .vec_clk      (vec_clk),
    .vec_rst_n    (vec_rst_n),
    .fill_valid   (1'b0),
    .fill_data    ({64{1'bx}}),
    .fill_ready   (fill_ready),
    .edge_code    (edge_code),
    .edge_valid   (edge_valid),
    .strobe_data  ({16{1'bx}}),
    .strobe_valid (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // TIMING-SET SRAM PINS
  // The script generates this module from the netlist, with one slice per macro under u_formatter.
  wire [3:0]   sram_men;
  wire [3:0]   sram_wen;
  wire [3:0]   sram_ren;
  wire [23:0]  sram_addr;
  wire [255:0] sram_din;
  wire [255:0] sram_bm;

  tset_sram_pins sram_pins (
    .men  (sram_men),
    .wen  (sram_wen),
    .ren  (sram_ren),
    .addr (sram_addr),
    .din  (sram_din),
    .bm   (sram_bm)
  );

  // CLOCKS
  always #4.25 if (clocks_on) vec_clk = ~vec_clk;
  always #12.5 if (clocks_on) reg_clk = ~reg_clk;

  // CHECKS
  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      $display("UNKNOWN %0t %s %b", $realtime, name, value);
    end
  endfunction

  task automatic check_vec_side();
    check("fill_ready", fill_ready);
    check("edge_valid", edge_valid);
    for (int chain = 0; chain < 7; chain++) begin
      check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    vec_samples++;
  endtask

  task automatic check_reg_side();
    check("reg_ack", reg_ack);
    check("scan_out[7]", scan_out[7]);
    reg_samples++;
  endtask

  always @(negedge vec_clk) check_vec_side();
  always @(negedge reg_clk) check_reg_side();

  // EDGE CHECKS
  // Every change is stored with its time and judged at the next falling edge of its clock, when the rising
  // edge before it is known for certain. Control pins may change only at a rising edge. Address, data and
  // mask may also change between edges, but only while the macro is not enabled for the edge that follows.
  typedef struct {
    realtime at;
    int      macro;
    string   pin;
  } change_t;

  bit          timing = 1'b0;
  string       phase_name = "power-up";
  realtime     last_vec_rise = 0;
  realtime     last_reg_rise = 0;
  change_t     control_changes [$];
  change_t     data_changes [$];
  realtime     ack_changes [$];
  logic [3:0]  men_seen;
  logic [3:0]  wen_seen;
  logic [3:0]  ren_seen;
  logic [23:0] addr_seen;
  logic [255:0] din_seen;
  logic [255:0] bm_seen;
  logic [3:0]  men_at_fall;
  int          pin_changes;
  int          faults;

  always @(posedge vec_clk) last_vec_rise = $realtime;
  always @(posedge reg_clk) last_reg_rise = $realtime;

  function automatic void control_change(int macro, string pin);
    change_t change;
    change.at = $realtime;
    change.macro = macro;
    change.pin = pin;
    control_changes.push_back(change);
  endfunction

  function automatic void data_change(int macro, string pin);
    change_t change;
    change.at = $realtime;
    change.macro = macro;
    change.pin = pin;
    data_changes.push_back(change);
  endfunction

  always @(sram_men, sram_wen, sram_ren) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (timing && sram_men[macro] !== men_seen[macro]) control_change(macro, "A_MEN");
      if (timing && sram_wen[macro] !== wen_seen[macro]) control_change(macro, "A_WEN");
      if (timing && sram_ren[macro] !== ren_seen[macro]) control_change(macro, "A_REN");
    end
    men_seen = sram_men;
    wen_seen = sram_wen;
    ren_seen = sram_ren;
  end

  always @(sram_addr, sram_din, sram_bm) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (timing && sram_addr[6*macro +: 6] !== addr_seen[6*macro +: 6]) data_change(macro, "A_ADDR");
      if (timing && sram_din[64*macro +: 64] !== din_seen[64*macro +: 64]) data_change(macro, "A_DIN");
      if (timing && sram_bm[64*macro +: 64] !== bm_seen[64*macro +: 64]) data_change(macro, "A_BM");
    end
    addr_seen = sram_addr;
    din_seen = sram_din;
    bm_seen = sram_bm;
  end

  always @(reg_ack)
    if (timing && reg_rst_n === 1'b1)
      ack_changes.push_back($realtime);

  function automatic void fault(realtime at, string pin, realtime rise, string clock);
    faults++;
    $display("EDGE %0.3f %s %0.3f %s | %s", at, pin, at - rise, clock, phase_name);
  endfunction

  // A change before the last rising edge belongs to the cycle that edge closed.
  always @(negedge vec_clk) begin
    foreach (control_changes[k]) begin
      pin_changes++;
      if (control_changes[k].at != last_vec_rise)
        fault(control_changes[k].at, $sformatf("%0d.%s", control_changes[k].macro, control_changes[k].pin),
              control_changes[k].at > last_vec_rise ? last_vec_rise : last_vec_rise - 8.5, "vec_clk");
    end
    foreach (data_changes[k]) begin
      int macro = data_changes[k].macro;
      bit enabled = data_changes[k].at > last_vec_rise ? sram_men[macro] : men_at_fall[macro];
      pin_changes++;
      if (data_changes[k].at != last_vec_rise && enabled !== 1'b0)
        fault(data_changes[k].at, $sformatf("%0d.%s", macro, data_changes[k].pin),
              data_changes[k].at > last_vec_rise ? last_vec_rise : last_vec_rise - 8.5, "vec_clk");
    end
    control_changes.delete();
    data_changes.delete();
    men_at_fall = sram_men;
  end

  always @(negedge reg_clk) begin
    foreach (ack_changes[k]) begin
      pin_changes++;
      if (ack_changes[k] != last_reg_rise)
        fault(ack_changes[k], "reg_ack", ack_changes[k] > last_reg_rise ? last_reg_rise : last_reg_rise - 25.0, "reg_clk");
    end
    ack_changes.delete();
  end

  // WRITE STROBES
  int sram_writes;

  always @(posedge vec_clk) begin
    #0.1;
    if (|(sram_men & sram_wen))
      sram_writes++;
  end

  // REGISTER PORT
  // A write of one timing-set word. A reset of either side ends it without an acknowledge.
  int tset_word = 0;

  function automatic bit in_reset();
    return !vec_rst_n || !reg_rst_n;
  endfunction

  task automatic release_bus();
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic write_tset(input int hold = 0);
    int waited = 0;
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = 12'h200 + 12'(tset_word % 512);
    reg_wdata = 32'h5A5A_0000 ^ (tset_word * 32'h0001_0203);
    tset_word += 9;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && !in_reset() && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    repeat (hold) begin
      if (!in_reset())
        @(negedge reg_clk);
    end
    release_bus();
    waited = 0;
    while ((reg_ack !== 1'b0 || in_reset()) && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    repeat (2) @(negedge reg_clk);
  endtask

  // RESET PULSES
  task automatic pulse(input bit vector_side, input int reg_cycles);
    if (vector_side)
      vec_rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    repeat (reg_cycles) @(posedge reg_clk);
    #3.37;
    vec_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  function automatic string reset_name(bit vector_side);
    return vector_side ? "vec_rst_n" : "reg_rst_n";
  endfunction

  // A reset a set time after the request rises, somewhere in the access.
  task automatic reset_in_access(input bit vector_side, input real delay);
    fork
      write_tset();
      begin
        @(posedge reg_req);
        #(delay);
        pulse(vector_side, 2);
      end
    join
  endtask

  // A reset a set time after the vec_clk edge that raises a write strobe at one of the macros.
  int strobes_cut;

  task automatic reset_in_strobe(input bit vector_side, input real offset);
    fork
      write_tset();
      begin
        int waited = 0;
        @(posedge vec_clk);
        #0.1;
        while (!(|(sram_men & sram_wen)) && waited < 80) begin
          @(posedge vec_clk);
          #0.1;
          waited++;
        end
        #(offset - 0.1);
        if (|(sram_men & sram_wen))
          strobes_cut++;
        pulse(vector_side, 2);
      end
    join
  endtask

  // vec_rst_n a set time after a rising reg_clk edge while reg_ack is 1.
  int acks_cut;

  task automatic reset_at_ack(input real offset);
    fork
      write_tset(8);
      begin
        int waited = 0;
        while (reg_ack !== 1'b1 && waited < 40) begin
          @(negedge reg_clk);
          waited++;
        end
        @(posedge reg_clk);
        #(offset);
        if (reg_ack === 1'b1)
          acks_cut++;
        pulse(1, 3);
      end
    join
  endtask

  task automatic phase(input string name);
    phase_name = name;
    $display("PHASE %0t %s", $realtime, name);
  endtask

  // RESET SEQUENCE
  // Both resets are asserted at time 0 on an all-X state, and the outputs are sampled once before any clock edge,
  // because the asynchronous assertion alone must clear them. The releases fall between clock edges.
  real strobe_offsets [4] = '{0.7, 2.9, 5.3, 7.6};
  real ack_offsets [5] = '{0.45, 6.35, 12.85, 19.9, 24.2};

  initial begin
    #5;
    $display("PHASE %0t asserted", $realtime);
    check_vec_side();
    check_reg_side();
    clocks_on = 1'b1;
    #200.3;
    vec_rst_n = 1'b1;
    $display("PHASE %0t vec_rst_n released", $realtime);
    #61.1;
    reg_rst_n = 1'b1;
    $display("PHASE %0t reg_rst_n released", $realtime);
    #1100;

    // Each reset alone, in the middle of timing-set writes and of an acknowledge. Every pin of the timing-set
    // macros and reg_ack is timed against its own clock from here on.
    men_seen = sram_men;
    wen_seen = sram_wen;
    ren_seen = sram_ren;
    addr_seen = sram_addr;
    din_seen = sram_din;
    bm_seen = sram_bm;
    men_at_fall = sram_men;
    timing = 1'b1;
    phase("timing-set writes");
    repeat (4) write_tset();

    for (int side = 0; side < 2; side++) begin
      phase($sformatf("%s alone in timing-set writes", reset_name(side)));
      foreach (strobe_offsets[k])
        reset_in_strobe(side, strobe_offsets[k]);
      for (int step = 0; step < 14; step++)
        reset_in_access(side, 3.13 + 11.3 * step);
      repeat (2) write_tset();
    end

    phase("vec_rst_n alone with reg_ack at 1");
    foreach (ack_offsets[k])
      reset_at_ack(ack_offsets[k]);
    repeat (2) write_tset();
    timing = 1'b0;
    repeat (4) @(negedge reg_clk);

    $display("RESET DONE vec_samples=%0d reg_samples=%0d unknowns=%0d sram_writes=%0d strobes_cut=%0d acks_cut=%0d pin_changes=%0d faults=%0d",
             vec_samples, reg_samples, unknowns, sram_writes, strobes_cut, acks_cut, pin_changes, faults);
    $finish;
  end

endmodule
