// Lane clock gate schedule and reset flush testbench
//
// Checks every clock gate of the lane at every edge against the specification's schedule
// (section "Clocks and resets"), through probes bound to the gate cells, and checks at the ports
// that a reset flushes the whole datapath: in reset every gated register is clocked and every
// stage passes its input through, so the lane is a delay line of its latency (282 cycles) from
// in_re and in_im to out_re and out_im. Every code word of the half in use holds 2048, so the
// code multiply passes its input, (x 2048) >>> 11 being x.

`timescale 1ns / 1ps

module acq_lane_gate_tb;
  import acq_pkg::*;

  localparam int LATENCY = 282;
  localparam int FLUSH_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 12000;
  localparam int PRINTS = 8;
  // 18 segment gates and 3 twiddle gates a transform, and the five of the excision and code multiply
  localparam int LANE_GATES = 5 + 21 * (1 + BRANCHES);
  localparam int OUT_W = IFFT_W * BRANCHES;

  logic                    clk = 1'b0;
  logic                    lane_rst = 1'b1;
  real                     period_ns = 6.41;
  logic                    in_valid = 1'b0;
  logic                    in_first = 1'b0;
  logic [TAG_W-1:0]        in_tag = '0;
  logic [Y_W-1:0]          in_re = '0;
  logic [Y_W-1:0]          in_im = '0;
  logic                    thr_valid = 1'b0;
  logic [THR_W-1:0]        thr = '1;
  logic                    sum_valid;
  logic [SUM_W-1:0]        sum;
  logic                    out_valid;
  logic                    out_first;
  logic [TAG_W-1:0]        out_tag;
  logic [OUT_W-1:0]        out_re;
  logic [OUT_W-1:0]        out_im;
  logic                    code_wr_valid = 1'b0;
  logic                    code_wr_done;
  logic [7:0]              code_wr_addr = '0;
  logic [BRANCHES-1:0]     code_wr_mask = '1;
  logic [2*CODE_W-1:0]     code_wr_data = '0;
  logic                    dump_valid;
  logic [POW_W-1:0]        dump_data;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [LANE_CHAINS-1:0]  scan_out;
  logic [1:0]              bist_fail;

  acq_lane dut (
    .clk(clk),
    .lane_rst(lane_rst),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .thr_valid(thr_valid),
    .thr(thr),
    .sum_valid(sum_valid),
    .sum(sum),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_tag(out_tag),
    .out_re(out_re),
    .out_im(out_im),
    .code_wr_valid(code_wr_valid),
    .code_wr_done(code_wr_done),
    .code_wr_addr(code_wr_addr),
    .code_wr_mask(code_wr_mask),
    .code_wr_data(code_wr_data),
    .dump_req(1'b0),
    .dump_addr(8'd0),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .test_mode(test_mode),
    .wbc_intest(1'b0),
    .wbc_extest(1'b0),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(scan_out),
    .quiet(1'b0),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(8'd0),
    .bist_data(2'd0),
    .bist_cmp(1'b0),
    .bist_expect(2'd0),
    .bist_clear(1'b1),
    .bist_fail(bist_fail)
  );

  always #(period_ns / 2.0) clk = !clk;

  acq_gate_pkg::lane_gates model = new();

  int  errors = 0;
  int  cycle = 0;
  int  gate_checks = 0;
  int  gate_errors = 0;
  int  port_checks = 0;
  int  port_errors = 0;
  bit  flush_check = 1'b0;
  int  flush_start = 0;
  bit  finished = 1'b0;

  // The samples at the ports before each edge, by the edge's number
  logic [Y_W-1:0] sent_re [int];
  logic [Y_W-1:0] sent_im [int];

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == PRINTS + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // Check each gate's edge against the schedule, a quarter period after the edge
  // The bench changes the inputs on the falling edge, so at the rising edge they are those that
  // the edge takes.
  always @(posedge clk) begin
    realtime edge_time;
    bit      was_ready;
    bit      pin_rst;
    bit      pin_start;
    bit      pin_thr;
    bit      pin_write;
    bit      pin_test;
    bit      pin_scan;
    edge_time = $realtime;
    pin_rst = lane_rst;
    pin_start = in_valid && in_first;
    pin_thr = thr_valid;
    pin_write = code_wr_valid;
    pin_test = test_mode;
    pin_scan = scan_en;
    sent_re[cycle] = in_re;
    sent_im[cycle] = in_im;
    #(period_ns / 4.0);
    was_ready = model.ready();
    model.clock(pin_rst, pin_start, pin_thr, pin_write, pin_test, pin_scan);
    if (was_ready && !finished) begin
      foreach (model.expected[name]) begin
        bit passed;
        if (!acq_gate_pkg::clock_time.exists(name) || acq_gate_pkg::clock_time[name] != edge_time) begin
          fail($sformatf("gate %s saw no clock edge", name));
          continue;
        end
        passed = acq_gate_pkg::gated_time.exists(name) && acq_gate_pkg::gated_time[name] == edge_time;
        gate_checks++;
        if (passed !== model.expected[name]) begin
          gate_errors++;
          fail($sformatf("gate %s %s the edge; the schedule %s it (reset %b, test mode %b, scan %b)", name,
                         acq_gate_pkg::edge_word(passed), acq_gate_pkg::schedule_word(model.expected[name]),
                         pin_rst, pin_test, pin_scan));
        end
      end
    end
    cycle++;
  end

  // In a long reset, each output is the input of LATENCY cycles before, scaled into the transform
  // At a falling edge the output is the one after edge cycle - 1, and the input LATENCY cycles
  // before it is the one that edge cycle - LATENCY took. Inputs taken from the reset's third edge
  // on are checked: the words ahead of them were formed before the reset, and one edge is margin.
  always @(negedge clk) begin
    logic signed [IFFT_W-1:0] scaled_re;
    logic signed [IFFT_W-1:0] scaled_im;
    logic [OUT_W-1:0]         want_re;
    logic [OUT_W-1:0]         want_im;
    if (flush_check && cycle - LATENCY > flush_start + 1) begin
      scaled_re = $signed(sent_re[cycle - LATENCY]);
      scaled_im = $signed(sent_im[cycle - LATENCY]);
      want_re = {BRANCHES{scaled_re <<< FFT_IN_SHIFT}};
      want_im = {BRANCHES{scaled_im <<< FFT_IN_SHIFT}};
      port_checks++;
      if (out_re !== want_re || out_im !== want_im) begin
        port_errors++;
        fail($sformatf("in reset the output is %h %h, expected the input of %0d cycles before, %h %h",
                       out_re, out_im, LATENCY, want_re, want_im));
      end
    end
  end

  // Drive one symbol of random samples, and the gap after it with other random samples
  // Inputs change on the falling edge, clear of the lane's own edge, and each task leaves the
  // bench at a falling edge.
  task automatic send_symbol(input int spacing);
    for (int n = 0; n < spacing; n++) begin
      in_valid = n < SYMBOL_BEATS;
      in_first = n == 0;
      in_tag = TAG_W'((1 << TAG_DWELL_FIRST) | (1 << TAG_FRESH) | (3 << TAG_ALPHA_LSB));
      in_re = Y_W'($urandom_range(0, 1023) - 512);
      in_im = Y_W'($urandom_range(0, 1023) - 512);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      in_re = Y_W'($urandom_range(0, 1023) - 512);
      in_im = Y_W'($urandom_range(0, 1023) - 512);
      @(negedge clk);
    end
  endtask

  task automatic reset_lane(input int cycles);
    lane_rst = 1'b1;
    idle(cycles);
    lane_rst = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (8) @(negedge clk);
    lane_rst = 1'b0;
    @(negedge clk);

    // Load every code word of half 0 with 2048, so the code multiply passes its input
    $display("lane gates: code load");
    for (int k = 0; k < LANE_POINTS; k++) begin
      code_wr_valid = 1'b1;
      code_wr_addr = 8'(k);
      code_wr_data = {16'd0, 16'd2048};
      @(negedge clk);
    end
    code_wr_valid = 1'b0;
    idle(20);

    // Symbols a full period apart, further, closer (not spaced) and after a long gap
    $display("lane gates: symbols at 155, 200, 140 and 300 cycles");
    send_symbol(SYMBOL_PERIOD);
    send_symbol(200);
    send_symbol(140);
    thr_valid = 1'b1;
    idle(1);
    thr_valid = 1'b0;
    send_symbol(300);
    send_symbol(SYMBOL_PERIOD);
    idle(320);

    // A reset while a symbol is in both transforms, then a long idle time
    $display("lane gates: reset with a symbol in flight");
    send_symbol(200);
    reset_lane(12);
    idle(300);
    send_symbol(SYMBOL_PERIOD);
    send_symbol(SYMBOL_PERIOD);
    idle(320);

    // A long reset passes the inputs through the whole datapath
    $display("lane gates: reset flush");
    lane_rst = 1'b1;
    flush_check = 1'b1;
    flush_start = cycle;
    idle(FLUSH_CYCLES);
    flush_check = 1'b0;
    lane_rst = 1'b0;
    idle(20);
    send_symbol(SYMBOL_PERIOD);
    send_symbol(SYMBOL_PERIOD);

    // Test mode holds the lane in reset, where the reset leaves the gates to their enables
    $display("lane gates: test mode and scan shift");
    send_symbol(200);
    lane_rst = 1'b1;
    test_mode = 1'b1;
    idle(10);
    scan_en = 1'b1;
    idle(6);
    scan_en = 1'b0;
    idle(6);
    test_mode = 1'b0;
    idle(6);
    lane_rst = 1'b0;
    idle(20);
    send_symbol(SYMBOL_PERIOD);
    idle(320);

    finished = 1'b1;
    $display("lane gates: %0d gate edges checked against the schedule, %0d wrong", gate_checks, gate_errors);
    $display("lane gates: %0d outputs checked in reset, %0d wrong", port_checks, port_errors);
    if (acq_gate_pkg::clock_time.size() != LANE_GATES)
      fail($sformatf("%0d gates probed, expected %0d", acq_gate_pkg::clock_time.size(), LANE_GATES));
    if (port_checks < FLUSH_CYCLES - LATENCY - 4)
      fail($sformatf("%0d outputs checked in reset, expected %0d", port_checks, FLUSH_CYCLES - LATENCY - 4));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
