// Lane partition unit testbench

module acq_lane_unit_tb;
  import acq_pkg::*;

  localparam int STIM_W = 88;
  localparam int OUT_W = 10 + 32 * BRANCHES;
  localparam int MAX_ROWS = 8192;
  localparam int THR_DELAY = 14;

  logic clk = 1'b0;
  logic lane_rst = 1'b1;
  real  period_ns = 6.41;
  string vectors = "tests/unit/lane/vectors";

  logic [STIM_W-1:0] stim [0:MAX_ROWS];
  logic [OUT_W-1:0]  out_expected [0:MAX_ROWS];
  logic [39:0]       sum_expected [0:63];
  logic [35:0]       thr_list [0:63];
  logic [31:0]       dump_expected [0:1023];
  logic [3:0]        branches_expected [0:0];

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
  logic [BRANCHES-1:0]        code_wr_mask = '0;
  logic [2*CODE_W-1:0]        code_wr_data = '0;
  logic                       dump_req = 1'b0;
  logic [7:0]                 dump_addr = '0;
  logic                       dump_valid;
  logic [POW_W-1:0]           dump_data;
  logic [LANE_CHAINS-1:0]     scan_out;
  logic [1:0]                 bist_fail;

  int rows;
  int row_index = 0;
  int errors = 0;
  int out_index = 0;
  int sum_index = 0;
  int dump_index = 0;
  int thr_countdown = 0;
  int writes_sent = 0;
  int writes_done = 0;
  longint cycle = 0;
  longint first_in_cycle [$];
  longint latency = -1;
  logic [41:0] write_queue [$];
  logic [7:0] dump_queue [$];
  logic write_outstanding = 1'b0;
  logic dump_outstanding = 1'b0;
  logic started = 1'b0;
  logic done = 1'b0;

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
    .test_mode(1'b0),
    .wbc_intest(1'b0),
    .wbc_extest(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .quiet(1'b0),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr('0),
    .bist_data('0),
    .bist_cmp(1'b0),
    .bist_expect('0),
    .bist_clear(1'b1),
    .bist_fail(bist_fail)
  );

  // Load the vectors
  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("period_ns=%f", period_ns));
    $readmemh({vectors, "/lane_stim.hex"}, stim);
    $readmemh({vectors, "/lane_out.hex"}, out_expected);
    $readmemh({vectors, "/lane_sum.hex"}, sum_expected);
    $readmemh({vectors, "/lane_thr.hex"}, thr_list);
    $readmemh({vectors, "/lane_dump.hex"}, dump_expected);
    $readmemh({vectors, "/branches.hex"}, branches_expected);
    rows = int'(stim[0]);
    $display("lane: %0d cycles of stimulus from %s, %0d branches", rows, vectors, BRANCHES);
    if (int'(branches_expected[0]) != BRANCHES) begin
      $error("lane: vectors are for %0d branches", branches_expected[0]);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always #(period_ns / 2.0) clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Release reset and start the stimulus
  initial begin
    repeat (6) @(posedge clk);
    lane_rst <= 1'b0;
    started <= 1'b1;
  end

  // Apply one stimulus row a cycle
  always @(posedge clk) begin
    if (started && !done) begin
      logic [STIM_W-1:0] word;
      word = stim[row_index + 1];
      in_valid <= word[0];
      in_first <= word[1];
      in_tag <= word[10:2];
      in_re <= word[22:11];
      in_im <= word[34:23];
      lane_rst <= word[87];
      if (word[0] && word[1])
        first_in_cycle.push_back(cycle + 1);
      if (word[35])
        write_queue.push_back(word[77:36]);
      if (word[78])
        dump_queue.push_back(word[86:79]);
      if (row_index + 1 == rows)
        done <= 1'b1;
      row_index <= row_index + 1;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end
  end

  // Send queued code writes and dump requests, one credit each
  always @(posedge clk) begin
    code_wr_valid <= 1'b0;
    code_wr_addr <= 8'($urandom);
    code_wr_mask <= BRANCHES'($urandom);
    code_wr_data <= $urandom;
    if (code_wr_done) begin
      write_outstanding <= 1'b0;
      writes_done++;
    end
    if (!write_outstanding && !code_wr_valid && write_queue.size() > 0) begin
      logic [41:0] entry;
      entry = write_queue.pop_front();
      code_wr_valid <= 1'b1;
      code_wr_addr <= entry[7:0];
      code_wr_mask <= entry[8 +: BRANCHES];
      code_wr_data <= entry[41:10];
      write_outstanding <= 1'b1;
      writes_sent++;
    end
  end

  always @(posedge clk) begin
    dump_req <= 1'b0;
    dump_addr <= 8'($urandom);
    if (dump_valid)
      dump_outstanding <= 1'b0;
    if (!dump_outstanding && !dump_req && dump_queue.size() > 0) begin
      dump_req <= 1'b1;
      dump_addr <= dump_queue.pop_front();
      dump_outstanding <= 1'b1;
    end
  end

  // Return each threshold at the latest time the top may
  always @(posedge clk) begin
    thr_valid <= 1'b0;
    if (thr_countdown == 1) begin
      thr_valid <= thr_list[sum_index][32];
      thr <= thr_list[sum_index][31:0];
    end
    if (thr_countdown > 0)
      thr_countdown <= thr_countdown - 1;
    if (sum_valid)
      thr_countdown <= THR_DELAY - 1;
  end

  // Check every output word in order
  always @(posedge clk) begin
    if (out_valid) begin
      logic [OUT_W-1:0] expected;
      logic [OUT_W-1:0] seen;
      expected = out_expected[out_index + 1];
      seen[0] = out_first;
      seen[9:1] = out_first ? out_tag : '0;
      for (int b = 0; b < BRANCHES; b++) begin
        seen[32*b+10 +: 16] = out_re[IFFT_W*b +: IFFT_W];
        seen[32*b+26 +: 16] = out_im[IFFT_W*b +: IFFT_W];
      end
      if (seen !== expected) begin
        $error("lane: output %0d is %h, expected %h", out_index, seen, expected);
        errors++;
      end
      if (out_first) begin
        if (first_in_cycle.size() == 0) begin
          $error("lane: output symbol without an input symbol");
          errors++;
        end else begin
          longint now;
          now = cycle - first_in_cycle.pop_front();
          if (latency >= 0 && now != latency) begin
            $error("lane: latency %0d cycles, earlier symbols took %0d", now, latency);
            errors++;
          end
          latency = now;
          $display("lane: symbol at output %0d, tag %h, latency %0d cycles", out_index, out_tag, now);
        end
      end
      out_index++;
    end else if (out_first !== 1'b0 && !lane_rst) begin
      $error("lane: out_first without out_valid");
      errors++;
    end
  end

  // Check the band sums and the dumps
  always @(posedge clk) begin
    if (sum_valid) begin
      if (sum !== sum_expected[sum_index + 1][SUM_W-1:0]) begin
        $error("lane: sum %0d is %h, expected %h", sum_index, sum, sum_expected[sum_index + 1]);
        errors++;
      end
      sum_index++;
    end
  end

  always @(posedge clk) begin
    if (dump_valid) begin
      if (dump_data !== dump_expected[dump_index + 1]) begin
        $error("lane: dump %0d is %h, expected %h", dump_index, dump_data, dump_expected[dump_index + 1]);
        errors++;
      end
      dump_index++;
    end
  end

  always @(posedge clk) begin
    if (scan_out !== '0 || (!lane_rst && bist_fail !== 2'b00)) begin
      $error("lane: scan_out %b, bist_fail %b outside test", scan_out, bist_fail);
      errors++;
    end
  end

  // Finish when the stimulus and the queues have drained
  initial begin
    wait (done);
    wait (write_queue.size() == 0 && !write_outstanding && dump_queue.size() == 0 && !dump_outstanding);
    repeat (300) @(posedge clk);
    if (out_index != int'(out_expected[0]) || sum_index != int'(sum_expected[0])
        || dump_index != int'(dump_expected[0]) || writes_done != writes_sent) begin
      $error("lane: saw %0d outputs, %0d sums, %0d dumps, %0d of %0d writes done; expected %0d, %0d, %0d",
             out_index, sum_index, dump_index, writes_done, writes_sent,
             out_expected[0], sum_expected[0], dump_expected[0]);
      errors++;
    end
    $display("lane: %0d outputs, %0d sums, %0d dumps, %0d code writes checked, %0d errors",
             out_index, sum_index, dump_index, writes_done, errors);
    $display("FIGURE lane_latency_cycles %0d", latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ns * 20000);
    $error("lane: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
