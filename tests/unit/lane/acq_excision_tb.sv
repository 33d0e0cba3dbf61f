// Excision unit testbench

module acq_excision_tb;
  import acq_pkg::*;

  localparam int STIM_W = 53;
  localparam int MAX_ROWS = 8192;
  localparam int THR_DELAY = 16;
  localparam int NOTCH_DELAY = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  real  period_ns = 6.41;
  string vectors = "tests/unit/lane/vectors";

  logic [STIM_W-1:0] stim [0:MAX_ROWS];
  logic [15:0]       notch_expected [0:MAX_ROWS];
  logic [39:0]       sum_expected [0:63];
  logic [35:0]       thr_list [0:63];
  logic [31:0]       dump_expected [0:1023];

  logic              in_valid = 1'b0;
  logic              in_first = 1'b0;
  logic [TAG_W-1:0]  in_tag = '0;
  logic [FFT_W-1:0]  in_re = '0;
  logic [FFT_W-1:0]  in_im = '0;
  logic              thr_valid = 1'b0;
  logic [THR_W-1:0]  thr = '0;
  logic              dump_req = 1'b0;
  logic [7:0]        dump_addr = '0;
  logic              notch;
  logic              sum_valid;
  logic [SUM_W-1:0]  sum;
  logic              dump_valid;
  logic [POW_W-1:0]  dump_data;
  logic              bist_fail;

  int rows;
  int row_index = 0;
  int errors = 0;
  int notch_index = 0;
  int sum_index = 0;
  int dump_index = 0;
  int thr_countdown = 0;
  logic [NOTCH_DELAY:1] bin_pipe = '0;
  logic [7:0] dump_queue [$];
  logic dump_outstanding = 1'b0;
  logic started = 1'b0;
  logic done = 1'b0;

  acq_excision dut (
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
    .thr_valid(thr_valid),
    .thr(thr),
    .notch(notch),
    .sum_valid(sum_valid),
    .sum(sum),
    .dump_req(dump_req),
    .dump_addr(dump_addr),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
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
    $readmemh({vectors, "/excision_stim.hex"}, stim);
    $readmemh({vectors, "/excision_notch.hex"}, notch_expected);
    $readmemh({vectors, "/excision_sum.hex"}, sum_expected);
    $readmemh({vectors, "/excision_thr.hex"}, thr_list);
    $readmemh({vectors, "/excision_dump.hex"}, dump_expected);
    rows = int'(stim[0]);
    $display("excision: %0d cycles of stimulus from %s", rows, vectors);
  end

  always #(period_ns / 2.0) clk = !clk;

  // Release reset and start the stimulus
  initial begin
    repeat (6) @(posedge clk);
    rst <= 1'b0;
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
      in_re <= word[11 +: FFT_W];
      in_im <= word[27 +: FFT_W];
      rst <= word[52];
      if (word[43])
        dump_queue.push_back(word[51:44]);
      if (row_index + 1 == rows)
        done <= 1'b1;
      row_index <= row_index + 1;
    end else begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end
  end

  // Issue queued dump requests, one credit at a time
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

  // Return each threshold a fixed time after its sum, as the top does at the limit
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

  // Check the notch decision of every bin
  always @(posedge clk) begin
    bin_pipe <= {bin_pipe[NOTCH_DELAY-1:1], in_valid};
    if (bin_pipe[NOTCH_DELAY]) begin
      if (notch !== notch_expected[notch_index + 1][0]) begin
        $error("excision: bin %0d notch %b, expected %b", notch_index, notch, notch_expected[notch_index + 1][0]);
        errors++;
      end
      notch_index++;
    end else if (notch !== 1'b0 && !rst) begin
      $error("excision: notch high outside a bin");
      errors++;
    end
  end

  // Check the band sums
  always @(posedge clk) begin
    if (sum_valid) begin
      if (sum !== sum_expected[sum_index + 1][SUM_W-1:0]) begin
        $error("excision: sum %0d is %h, expected %h", sum_index, sum, sum_expected[sum_index + 1]);
        errors++;
      end else begin
        $display("excision: symbol %0d sum %h ok", sum_index, sum);
      end
      sum_index++;
    end
  end

  // Check the dumps
  always @(posedge clk) begin
    if (dump_valid) begin
      if (dump_data !== dump_expected[dump_index + 1]) begin
        $error("excision: dump %0d is %h, expected %h", dump_index, dump_data, dump_expected[dump_index + 1]);
        errors++;
      end
      dump_index++;
    end
  end

  // Finish when the stimulus and the dump queue have drained
  initial begin
    wait (done);
    wait (dump_queue.size() == 0 && !dump_outstanding);
    repeat (40) @(posedge clk);
    if (notch_index != int'(notch_expected[0]) || sum_index != int'(sum_expected[0])
        || dump_index != int'(dump_expected[0])) begin
      $error("excision: saw %0d bins, %0d sums, %0d dumps; expected %0d, %0d, %0d",
             notch_index, sum_index, dump_index, notch_expected[0], sum_expected[0], dump_expected[0]);
      errors++;
    end
    $display("excision: %0d bins, %0d sums, %0d dumps checked, %0d errors", notch_index, sum_index, dump_index, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(period_ns * 20000);
    $error("excision: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
