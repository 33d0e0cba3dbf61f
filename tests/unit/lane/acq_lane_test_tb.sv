// Lane test features testbench

module acq_lane_test_tb;
  import acq_pkg::*;

  logic clk = 1'b0;
  logic lane_rst = 1'b1;
  real  period_ns = 6.41;
  int   errors = 0;

  logic                       in_valid = 1'b0;
  logic                       in_first = 1'b0;
  logic [TAG_W-1:0]           in_tag = '0;
  logic [Y_W-1:0]             in_re = '0;
  logic [Y_W-1:0]             in_im = '0;
  logic                       thr_valid = 1'b0;
  logic [THR_W-1:0]           thr = '0;
  logic                       sum_valid;
  logic [SUM_W-1:0]           sum;
  logic                       out_valid;
  logic                       out_first;
  logic [TAG_W-1:0]           out_tag;
  logic [IFFT_W*BRANCHES-1:0] out_re;
  logic [IFFT_W*BRANCHES-1:0] out_im;
  logic                       code_wr_valid = 1'b0;
  logic                       code_wr_done;
  logic [7:0]                 code_wr_addr = '0;
  logic [BRANCHES-1:0]        code_wr_mask = '1;
  logic [2*CODE_W-1:0]        code_wr_data = '0;
  logic                       dump_req = 1'b0;
  logic [7:0]                 dump_addr = '0;
  logic                       dump_valid;
  logic [POW_W-1:0]           dump_data;
  logic                       test_mode = 1'b0;
  logic                       wbc_intest = 1'b0;
  logic                       wbc_extest = 1'b0;
  logic [LANE_CHAINS-1:0]     scan_out;
  logic                       quiet = 1'b0;
  logic                       bist_en = 1'b0;
  logic                       bist_men = 1'b0;
  logic                       bist_wen = 1'b0;
  logic                       bist_ren = 1'b0;
  logic [7:0]                 bist_addr = '0;
  logic [1:0]                 bist_data = '0;
  logic                       bist_cmp = 1'b0;
  logic [1:0]                 bist_expect = '0;
  logic                       bist_clear = 1'b1;
  logic [1:0]                 bist_fail;

  int out_seen = 0;
  int sum_seen = 0;
  int done_seen = 0;
  int dump_seen = 0;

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
    .dump_req(dump_req),
    .dump_addr(dump_addr),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .test_mode(test_mode),
    .wbc_intest(wbc_intest),
    .wbc_extest(wbc_extest),
    .scan_en(1'b0),
    .scan_in('1),
    .scan_out(scan_out),
    .quiet(quiet),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  always #(period_ns / 2.0) clk = !clk;

  // Count what leaves the lane
  always @(posedge clk) begin
    if (out_valid === 1'b1)
      out_seen++;
    if (sum_valid === 1'b1)
      sum_seen++;
    if (code_wr_done === 1'b1)
      done_seen++;
    if (dump_valid === 1'b1)
      dump_seen++;
    if (scan_out !== '0) begin
      $error("lane test: scan_out is %b", scan_out);
      errors++;
    end
  end

  // Drive one fresh symbol of a tone into the ports
  task automatic send_symbol();
    for (int n = 0; n < SYMBOL_BEATS; n++) begin
      in_valid <= 1'b1;
      in_first <= (n == 0);
      in_tag <= TAG_W'((1 << TAG_DWELL_FIRST) | (1 << TAG_FRESH) | (3 << TAG_ALPHA_LSB));
      in_re <= Y_W'(n * 16);
      in_im <= Y_W'(-n * 8);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
  endtask

  task automatic expect_counts(string step, int outs, int sums, int dones, int dumps);
    if (out_seen != outs || sum_seen != sums || done_seen != dones || dump_seen != dumps) begin
      $error("lane test: %s saw %0d outputs, %0d sums, %0d writes done, %0d dumps; expected %0d, %0d, %0d, %0d",
             step, out_seen, sum_seen, done_seen, dump_seen, outs, sums, dones, dumps);
      errors++;
    end else begin
      $display("lane test: %s ok", step);
    end
  endtask

  // Issue one BIST operation on both lane memories
  // The BIST bus changes on the falling edge, away from the macros' own clock mux.
  task automatic bist_op(input logic quiet_now, input logic write, input logic [7:0] address,
                         input logic [1:0] pattern);
    @(negedge clk);
    quiet = quiet_now;
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_data = pattern;
    @(negedge clk);
    quiet = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic bist_compare(input logic [1:0] expected);
    @(negedge clk);
    bist_expect = expected;
    bist_cmp = 1'b1;
    @(negedge clk);
    bist_cmp = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    repeat (6) @(posedge clk);
    lane_rst <= 1'b0;
    bist_clear <= 1'b0;
    repeat (4) @(posedge clk);

    // Hold the input cells: nothing reaches the core
    $display("lane test: internal test holds the inputs");
    wbc_intest <= 1'b1;
    @(posedge clk);
    send_symbol();
    code_wr_valid <= 1'b1;
    dump_req <= 1'b1;
    @(posedge clk);
    code_wr_valid <= 1'b0;
    dump_req <= 1'b0;
    repeat (400) @(posedge clk);
    expect_counts("internal test", 0, 0, 0, 0);
    wbc_intest <= 1'b0;
    repeat (2) @(posedge clk);

    // Pass a symbol, a code write and a dump normally
    $display("lane test: normal operation");
    send_symbol();
    code_wr_valid <= 1'b1;
    @(posedge clk);
    code_wr_valid <= 1'b0;
    repeat (400) @(posedge clk);
    dump_req <= 1'b1;
    @(posedge clk);
    dump_req <= 1'b0;
    repeat (10) @(posedge clk);
    expect_counts("normal operation", 128, 1, 1, 1);

    // Hold the output cells in the middle of a symbol's output
    $display("lane test: external test holds the outputs");
    send_symbol();
    wait (out_first === 1'b1);
    repeat (10) @(posedge clk);
    wbc_extest <= 1'b1;
    repeat (2) @(posedge clk);
    begin
      logic [IFFT_W*BRANCHES-1:0] held_re;
      held_re = out_re;
      repeat (200) begin
        @(posedge clk);
        if (out_valid !== 1'b1 || out_re !== held_re || sum_valid !== 1'b0) begin
          $error("lane test: output cells moved in external test");
          errors++;
          break;
        end
      end
    end
    wbc_extest <= 1'b0;
    repeat (5) @(posedge clk);

    // Check both memories through the BIST bus
    $display("lane test: memory BIST");
    bist_en <= 1'b1;
    @(posedge clk);
    bist_op(1'b0, 1'b1, 8'd5, 2'b01);
    bist_op(1'b0, 1'b0, 8'd5, 2'b00);
    bist_compare(2'b01);
    if (bist_fail !== 2'b00) begin
      $error("lane test: BIST fail %b on a good read", bist_fail);
      errors++;
    end
    bist_op(1'b0, 1'b0, 8'd5, 2'b00);
    bist_compare(2'b10);
    if (bist_fail !== 2'b11) begin
      $error("lane test: BIST fail %b on a bad read, expected 11", bist_fail);
      errors++;
    end
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    @(negedge clk);
    if (bist_fail !== 2'b00) begin
      $error("lane test: BIST fail %b after clear", bist_fail);
      errors++;
    end

    // A quiet lane writes nothing
    bist_op(1'b1, 1'b1, 8'd5, 2'b10);
    bist_op(1'b0, 1'b0, 8'd5, 2'b00);
    bist_compare(2'b01);
    if (bist_fail !== 2'b00) begin
      $error("lane test: BIST fail %b, a quiet write went through", bist_fail);
      errors++;
    end

    // Check that a read under quiet leaves the read registers as they were
    bist_op(1'b0, 1'b1, 8'd6, 2'b10);
    bist_op(1'b0, 1'b0, 8'd5, 2'b00);
    bist_op(1'b1, 1'b0, 8'd6, 2'b00);
    bist_compare(2'b01);
    if (bist_fail !== 2'b00) begin
      $error("lane test: BIST fail %b, a quiet read reached a macro", bist_fail);
      errors++;
    end else begin
      $display("lane test: memory BIST ok");
    end
    bist_en <= 1'b0;

    $display("lane test: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ns * 5000);
    $error("lane test: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
