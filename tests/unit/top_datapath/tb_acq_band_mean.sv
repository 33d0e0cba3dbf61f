// Band mean testbench

module tb_acq_band_mean;

  localparam int LATENCY = 5;
  localparam int MAX_CASES = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic             clear = 1'b0;
  logic             sum_valid = 1'b0;
  logic [3:0][38:0] sum = '0;
  logic [7:0]       notch_k = '0;
  logic             thr_valid;
  logic [31:0]      thr;

  acq_band_mean dut (
    .clk      (clk),
    .rst      (rst),
    .test_enable(1'b0),
    .clear    (clear),
    .sum_valid(sum_valid),
    .sum      (sum),
    .notch_k  (notch_k),
    .thr_valid(thr_valid),
    .thr      (thr)
  );

  logic [31:0]  meta [6];
  logic [167:0] stimulus [MAX_CASES];
  logic [31:0]  expected [MAX_CASES];
  int           cases;

  int cycle = 0;
  int sent_cycle [$];
  int checked = 0;
  int mismatches = 0;
  int strobe_errors = 0;
  int cleared = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Load the vectors and drive the sums
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/top_datapath/vectors";
    meta[2] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/bm_in.hex"}, stimulus);
    $readmemh({folder, "/bm_out.hex"}, expected);
    if ($isunknown(meta[2]) || meta[2] == 0 || meta[2] > MAX_CASES) begin
      $error("tb_acq_band_mean: no vectors in %s", folder);
      $finish;
    end
    cases = meta[2];
    $display("tb_acq_band_mean: %0d cases from %s", cases, folder);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // Send the first half back to back and the rest with gaps
    for (int index = 0; index < cases; index++) begin
      sum_valid <= 1'b1;
      {notch_k, sum} <= stimulus[index][163:0];
      @(posedge clk);
      if (index >= cases / 2) begin
        sum_valid <= 1'b0;
        sum <= 'x;
        notch_k <= 'x;
        repeat (index % 7) @(posedge clk);
      end
    end
    sum_valid <= 1'b0;
    sum <= 'x;
    notch_k <= 'x;
    repeat (10) @(posedge clk);

    // Clear while a sum is in flight, which must then return nothing
    $display("tb_acq_band_mean: clear with a sum in flight");
    sum_valid <= 1'b1;
    {notch_k, sum} <= stimulus[0][163:0];
    @(posedge clk);
    sum_valid <= 1'b0;
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    repeat (10) @(posedge clk);
    if (thr !== 32'd0) begin
      strobe_errors++;
      $error("tb_acq_band_mean: threshold %h after clear", thr);
    end
    finish_run();
  end

  // Check each threshold and its latency
  always @(posedge clk) begin
    if (!rst && sum_valid && !clear) begin
      sent_cycle.push_back(cycle);
    end
    if (clear) begin
      cleared += sent_cycle.size();
      sent_cycle.delete();
    end
    if (!rst && cycle > 0 && thr_valid !== 1'b0) begin
      if (thr_valid !== 1'b1 || sent_cycle.size() == 0) begin
        strobe_errors++;
        $error("tb_acq_band_mean: unexpected thr_valid %b", thr_valid);
      end else begin
        int sent;
        sent = sent_cycle.pop_front();
        if (cycle - sent != LATENCY) begin
          strobe_errors++;
          $error("tb_acq_band_mean: latency %0d, expected %0d", cycle - sent, LATENCY);
        end
        if (checked < cases) begin
          if (thr !== expected[checked]) begin
            mismatches++;
            $error("tb_acq_band_mean: case %0d got %h expected %h", checked, thr, expected[checked]);
          end
        end
        checked++;
      end
    end
  end

  task automatic finish_run();
    int passed;
    if (checked != cases || cleared != 1) begin
      strobe_errors++;
      $error("tb_acq_band_mean: %0d thresholds, %0d cleared, expected %0d and 1", checked, cleared, cases);
    end
    $display("tb_acq_band_mean: %0d thresholds checked, %0d mismatches, %0d strobe errors",
             checked, mismatches, strobe_errors);
    passed = (mismatches == 0) + (strobe_errors == 0);
    $display("tb_acq_band_mean: %0d passed, %0d failed", passed, 2 - passed);
    if (passed != 2)
      $error("tb_acq_band_mean: FAILED");
    $finish;
  endtask

endmodule
