// Code multiply unit testbench

module acq_code_mult_tb;
  import acq_pkg::*;

  localparam int STIM_W = 88;
  localparam int OUT_W = 1 + 32 * BRANCHES;
  localparam int MAX_ROWS = 8192;
  localparam int NOTCH_DELAY = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 6.41;
  string vectors = "tests/unit/lane/vectors";

  logic [STIM_W-1:0] stim [0:MAX_ROWS];
  logic [OUT_W-1:0]  out_expected [0:MAX_ROWS];
  logic [3:0]        branches_expected [0:0];

  logic                  in_valid = 1'b0;
  logic                  in_first = 1'b0;
  logic [TAG_W-1:0]      in_tag = '0;
  logic [FFT_W-1:0]      in_re = '0;
  logic [FFT_W-1:0]      in_im = '0;
  logic                  notch;
  logic                  code_wr_valid = 1'b0;
  logic [7:0]            code_wr_addr = '0;
  logic [BRANCHES-1:0]   code_wr_mask = '0;
  logic [2*CODE_W-1:0]   code_wr_data = '0;
  logic                  code_wr_done;
  logic                  out_valid;
  logic                  out_first;
  logic [FFT_W*BRANCHES-1:0] out_re;
  logic [FFT_W*BRANCHES-1:0] out_im;
  logic                  bist_fail;

  int rows;
  int row_index = 0;
  int errors = 0;
  int out_index = 0;
  int writes_sent = 0;
  int writes_done = 0;
  logic [NOTCH_DELAY:1] notch_pipe = '0;
  logic [41:0] write_queue [$];
  logic write_outstanding = 1'b0;
  logic started = 1'b0;
  logic done = 1'b0;

  acq_code_mult dut (
    .clk(clk),
    .rst(rst),
    .lane_rst(rst),
    .test_mode(1'b0),
    .test_enable(1'b0),
    .quiet(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .notch(notch),
    .code_wr_valid(code_wr_valid),
    .code_wr_addr(code_wr_addr),
    .code_wr_mask(code_wr_mask),
    .code_wr_data(code_wr_data),
    .code_wr_done(code_wr_done),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_re(out_re),
    .out_im(out_im),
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
    $readmemh({vectors, "/code_mult_stim.hex"}, stim);
    $readmemh({vectors, "/code_mult_out.hex"}, out_expected);
    $readmemh({vectors, "/branches.hex"}, branches_expected);
    rows = int'(stim[0]);
    $display("code multiply: %0d cycles of stimulus from %s, %0d branches", rows, vectors, BRANCHES);
    if (int'(branches_expected[0]) != BRANCHES) begin
      $error("code multiply: vectors are for %0d branches", branches_expected[0]);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always #(period_ns / 2.0) clk = !clk;

  // Release reset and start the stimulus
  initial begin
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    started <= 1'b1;
  end

  // Apply one stimulus row a cycle, and the notch five cycles after its bin
  // The notch pipe is loaded on the same edge as in_valid, so it is one stage longer.
  always @(posedge clk) begin
    if (started && !done) begin
      logic [STIM_W-1:0] word;
      word = stim[row_index + 1];
      in_valid <= word[0];
      in_first <= word[1];
      in_tag <= word[10:2];
      in_re <= word[11 +: FFT_W];
      in_im <= word[27 +: FFT_W];
      notch_pipe <= {notch_pipe[NOTCH_DELAY-1:1], word[43]};
      rst <= word[87];
      if (word[44])
        write_queue.push_back(word[86:45]);
      if (row_index + 1 == rows)
        done <= 1'b1;
      row_index <= row_index + 1;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      notch_pipe <= {notch_pipe[NOTCH_DELAY-1:1], 1'b0};
    end
  end

  assign notch = notch_pipe[NOTCH_DELAY];

  // Send queued code writes, one credit at a time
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

  // Check every product in order
  always @(posedge clk) begin
    if (out_valid) begin
      logic [OUT_W-1:0] expected;
      logic [OUT_W-1:0] seen;
      expected = out_expected[out_index + 1];
      seen[0] = out_first;
      for (int b = 0; b < BRANCHES; b++) begin
        seen[32*b+1 +: 16] = 16'($signed(out_re[FFT_W*b +: FFT_W]));
        seen[32*b+17 +: 16] = 16'($signed(out_im[FFT_W*b +: FFT_W]));
      end
      if (seen !== expected) begin
        $error("code multiply: output %0d is %h, expected %h", out_index, seen, expected);
        errors++;
      end
      if (out_first)
        $display("code multiply: symbol starts at output %0d", out_index);
      out_index++;
    end else if (out_first !== 1'b0 && !rst) begin
      $error("code multiply: out_first without out_valid");
      errors++;
    end
  end

  // Finish when the stimulus and the write queue have drained
  initial begin
    wait (done);
    wait (write_queue.size() == 0 && !write_outstanding);
    repeat (20) @(posedge clk);
    if (out_index != int'(out_expected[0])) begin
      $error("code multiply: saw %0d outputs, expected %0d", out_index, out_expected[0]);
      errors++;
    end
    if (writes_done != writes_sent) begin
      $error("code multiply: %0d writes sent, %0d done", writes_sent, writes_done);
      errors++;
    end
    $display("code multiply: %0d outputs, %0d code writes checked, %0d errors", out_index, writes_done, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ns * 20000);
    $error("code multiply: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
