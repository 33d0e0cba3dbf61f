// Lane clock gates inside the top
//
// Checks every clock gate of the four lanes at every lane clock edge, through probes bound to
// the gate cells: each lane's delay-line segments, twiddle pipelines and datapath pipelines
// against the specification's schedule (section "Clocks and resets"), and every gate of lanes 1
// to 3 against the same gate of lane 0, since the lanes take the same controls on the same
// edges. The lanes' inputs are not ports of the top, so the bench places each symbol's first
// lane input by the latency table (section "Latency": the first lane input comes 9 cycles after
// beat 96 at the port), and takes lane_rst from smp_tready, which leaves the same register stage
// inverted.

`timescale 1ns / 1ps

module acq_top_gate_tb;
  import acq_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_EDGES = 8;
  localparam int LANE_START = 9;
  localparam int WATCHDOG_CYCLES = 12000;
  localparam int PRINTS = 8;
  localparam int LANE_GATES = 47;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic [63:0] smp_tdata = '0;
  logic        smp_tlast = 1'b0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tready;
  logic [31:0] cmd_tdata = '0;
  logic        cmd_tlast = 1'b0;
  logic        rpt_tvalid;
  logic [31:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_symbol_done;
  logic        test_wso;
  logic        test_wrst_n = 1'b0;
  logic [7:0]  test_scan_out;

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .smp_tvalid(smp_tvalid),
    .smp_tready(smp_tready),
    .smp_tdata(smp_tdata),
    .smp_tlast(smp_tlast),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(1'b1),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_symbol_done(rpt_symbol_done),
    .test_wsi(1'b0),
    .test_wso(test_wso),
    .test_select_wir(1'b0),
    .test_shift_wr(1'b0),
    .test_capture_wr(1'b0),
    .test_update_wr(1'b0),
    .test_wrst_n(test_wrst_n),
    .test_scan_en(1'b0),
    .test_scan_in(8'h00),
    .test_scan_out(test_scan_out)
  );

  real period_ns = 6.41;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    forever #20.0 tck = !tck;
  end

  acq_gate_pkg::lane_gates model [4];

  int  errors = 0;
  int  cycle = 0;
  int  gate_checks = 0;
  int  gate_errors = 0;
  int  lane_checks = 0;
  int  lane_errors = 0;
  int  lane_edges = 0;
  bit  finished = 1'b0;
  bit  lane_start [int];
  bit  discard_next = 1'b1;
  int  symbols_in = 0;

  // The lane inputs held during each cycle
  bit  pin_rst;
  bit  pin_start;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == PRINTS + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic string lane_gate(input int lane, input string name);
    return $sformatf("g_lane[%0d].u_lane.%s", lane, name);
  endfunction

  initial
    foreach (model[m])
      model[m] = new();

  // Sample the lane inputs a quarter period before the edge that takes them
  // The bench changes rst_n on the falling edge, and smp_tready falls with it at once.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    pin_rst = smp_tready !== 1'b1;
    pin_start = lane_start.exists(cycle);
  end

  // Check each lane's gates a quarter period after each edge
  // Checks start SETTLE_EDGES edges into the first reset: from a random start, rst_n low from
  // time 0 sets the reset synchronizer only at the first edge, and the lanes' held controls
  // take a few edges more.
  always @(posedge clk) begin
    realtime edge_time;
    string   probe;
    bit      was_ready;
    bit      clocked [4];
    bit      passed;
    edge_time = $realtime;
    #(period_ns / 4.0);
    foreach (model[m]) begin
      probe = lane_gate(m, "u_fft.u_stage0.g_segment[0].u_gate");
      clocked[m] = acq_gate_pkg::clock_time.exists(probe) && acq_gate_pkg::clock_time[probe] == edge_time;
      if (!clocked[m])
        continue;
      was_ready = model[m].ready();
      model[m].clock(pin_rst, pin_start, 1'b0, 1'b0, 1'b0, 1'b0);
      if (m == 0)
        lane_edges++;
      if (!was_ready || finished || cycle < SETTLE_EDGES)
        continue;

      // Against the schedule; the threshold and code write gates load on top controls the bench does not see
      foreach (model[m].expected[name]) begin
        if (name == "u_excision.u_threshold_gate" || name == "u_code_mult.u_write_gate")
          continue;
        probe = lane_gate(m, name);
        if (!acq_gate_pkg::clock_time.exists(probe) || acq_gate_pkg::clock_time[probe] != edge_time) begin
          fail($sformatf("gate %s saw no clock edge", probe));
          continue;
        end
        passed = acq_gate_pkg::gated_time.exists(probe) && acq_gate_pkg::gated_time[probe] == edge_time;
        gate_checks++;
        if (passed !== model[m].expected[name]) begin
          gate_errors++;
          fail($sformatf("gate %s %s the edge; the schedule %s it (lane reset %b)", probe,
                         acq_gate_pkg::edge_word(passed), acq_gate_pkg::schedule_word(model[m].expected[name]), pin_rst));
        end
      end
    end

    // Against lane 0, gate by gate
    if (!finished && cycle >= SETTLE_EDGES && clocked[0] && model[0].ready()) begin
      foreach (model[0].expected[name]) begin
        bit first_passed;
        probe = lane_gate(0, name);
        first_passed = acq_gate_pkg::gated_time.exists(probe) && acq_gate_pkg::gated_time[probe] == edge_time;
        for (int m = 1; m < 4; m++) begin
          probe = lane_gate(m, name);
          passed = acq_gate_pkg::clock_time.exists(probe) && acq_gate_pkg::clock_time[probe] == edge_time
                && acq_gate_pkg::gated_time.exists(probe) && acq_gate_pkg::gated_time[probe] == edge_time;
          lane_checks++;
          if (!clocked[m] || passed != first_passed) begin
            lane_errors++;
            fail($sformatf("gate %s %s the edge, and lane 0's %s it", probe, acq_gate_pkg::edge_word(passed),
                           acq_gate_pkg::edge_word(first_passed)));
          end
        end
      end
    end
    cycle++;
  end

  // Send one command word and wait for it to be taken
  task automatic send_word(input logic [31:0] data, input bit last);
    bit taken;
    @(negedge clk);
    cmd_tvalid = 1'b1;
    cmd_tdata = data;
    cmd_tlast = last;
    do begin
      taken = cmd_tready === 1'b1;
      @(negedge clk);
    end while (!taken);
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
  endtask

  // Send one symbol of 128 beats and a gap, and place its first lane input
  // Inputs change and ready is sampled on the falling edge, clear of the core's own edge. After
  // a start or a reset the capture drops beats until a tlast has passed, so the first symbol is lost.
  task automatic send_symbol(input int gap);
    bit taken;
    @(negedge clk);
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      smp_tvalid = 1'b1;
      smp_tdata = {$urandom, $urandom};
      smp_tlast = beat == SYMBOL_BEATS - 1;
      do begin
        taken = smp_tready === 1'b1;
        if (taken && beat == 96 && !discard_next)
          lane_start[cycle + LANE_START] = 1'b1;
        @(negedge clk);
      end while (!taken);
    end
    smp_tvalid = 1'b0;
    smp_tlast = 1'b0;
    if (!discard_next)
      symbols_in++;
    discard_next = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  task automatic start();
    send_word(32'h0300_0002, 1'b0);
    send_word(32'h0000_0000, 1'b0);
    send_word(32'h0000_0001, 1'b1);
    send_word(32'h0100_0000, 1'b1);
    discard_next = 1'b1;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    test_wrst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Symbols a full period apart, further, and after a long gap
    $display("top gates: symbols at 155, 200 and 300 cycles");
    start();
    send_symbol(SYMBOL_GAP);
    send_symbol(SYMBOL_GAP);
    send_symbol(200 - SYMBOL_BEATS);
    send_symbol(SYMBOL_GAP);
    send_symbol(300 - SYMBOL_BEATS);
    send_symbol(SYMBOL_GAP);

    // A reset while a symbol is in the lanes' transforms, then a start and more symbols
    $display("top gates: reset with a symbol in flight");
    send_symbol(150);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    discard_next = 1'b1;
    repeat (300) @(negedge clk);
    start();
    send_symbol(SYMBOL_GAP);
    send_symbol(SYMBOL_GAP);
    send_symbol(SYMBOL_GAP);
    repeat (500) @(negedge clk);
    send_word(32'h0200_0000, 1'b1);
    repeat (50) @(negedge clk);

    finished = 1'b1;
    $display("top gates: %0d symbols into the lanes, %0d lane clock edges", symbols_in, lane_edges);
    $display("top gates: %0d gate edges checked against the schedule, %0d wrong", gate_checks, gate_errors);
    $display("top gates: %0d gate edges checked against lane 0, %0d different", lane_checks, lane_errors);
    for (int m = 0; m < 4; m++) begin
      int    probed;
      string prefix;
      probed = 0;
      prefix = lane_gate(m, "");
      foreach (acq_gate_pkg::clock_time[name])
        if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
          probed++;
      if (probed != LANE_GATES)
        fail($sformatf("%0d gates probed in lane %0d, expected %0d", probed, m, LANE_GATES));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
