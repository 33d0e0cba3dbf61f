// Band mean testbench

module tb_acq_band_mean;

  localparam int LATENCY = 5;
  localparam int MAX_CASES = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic             clear = 1'b0;
  logic             issue = 1'b0;
  logic             sum_valid = 1'b0;
  logic [3:0][38:0] sum = '0;
  logic [7:0]       notch_k = '0;
  logic             thr_valid;
  logic             thr_stale;
  logic [31:0]      thr;

  acq_band_mean dut (
    .clk      (clk),
    .rst      (rst),
    .test_enable(1'b0),
    .clear    (clear),
    .issue    (issue),
    .sum_valid(sum_valid),
    .sum      (sum),
    .notch_k  (notch_k),
    .thr_valid(thr_valid),
    .thr_stale(thr_stale),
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
  int clear_runs = 0;
  bit streaming = 1'b1;

  typedef struct {
    int          at;
    logic [31:0] value;
    logic        stale;
  } return_t;

  return_t returns [$];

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

    // Send the first half back to back and the rest with gaps, each sum with its symbol's issue
    for (int index = 0; index < cases; index++) begin
      issue <= 1'b1;
      sum_valid <= 1'b1;
      {notch_k, sum} <= stimulus[index][163:0];
      @(posedge clk);
      if (index >= cases / 2) begin
        issue <= 1'b0;
        sum_valid <= 1'b0;
        sum <= 'x;
        notch_k <= 'x;
        repeat (index % 7) @(posedge clk);
      end
    end
    issue <= 1'b0;
    sum_valid <= 1'b0;
    sum <= 'x;
    notch_k <= 'x;
    repeat (10) @(posedge clk);
    streaming = 1'b0;

    // Clear from before the first owed sum to after its threshold, with one and two thresholds owed
    $display("tb_acq_band_mean: clears around the sums of one and two owed thresholds");
    for (int owed = 1; owed <= 2; owed++)
      for (int offset = -3; offset <= 7; offset++)
        clear_around(owed, offset);
    finish_run();
  end

  // Issue symbols, clear at an offset from the first one's sum and check what returns
  // A threshold still owed at the clear is stale: the last one is dropped and any before it
  // returns marked stale. The first threshold leaves 4 cycles after its sum, so a clear up to
  // then still finds it owed.
  task automatic clear_around(input int owed, input int offset);
    int first_sum;
    bit first_owed;

    repeat (owed) begin
      issue <= 1'b1;
      @(posedge clk);
    end
    issue <= 1'b0;
    repeat (4) @(posedge clk);
    returns.delete();
    for (int step = -3; step <= 12; step++) begin
      clear <= (step == offset);
      sum_valid <= (step == 0) || (owed == 2 && step == 10);
      {notch_k, sum} <= (step == 0) ? stimulus[1][163:0] : stimulus[2][163:0];
      if (step == 0)
        first_sum = cycle + 1;
      @(posedge clk);
    end
    clear <= 1'b0;
    sum_valid <= 1'b0;
    repeat (10) @(posedge clk);
    clear_runs++;

    first_owed = offset <= 4;
    if (!first_owed) begin
      if (returns.size() < 1 || returns[0].at != first_sum + LATENCY || returns[0].value !== expected[1]
          || returns[0].stale !== 1'b0) begin
        strobe_errors++;
        $error("tb_acq_band_mean: %0d owed, clear at %0d: the first threshold did not return fresh on time",
               owed, offset);
      end
      if (returns.size() != 1) begin
        strobe_errors++;
        $error("tb_acq_band_mean: %0d owed, clear at %0d: %0d thresholds returned, expected 1", owed, offset,
               returns.size());
      end
    end else if (owed == 2) begin
      if (returns.size() != 1 || returns[0].at != first_sum + LATENCY || returns[0].value !== expected[1]
          || returns[0].stale !== 1'b1) begin
        strobe_errors++;
        $error("tb_acq_band_mean: 2 owed, clear at %0d: %0d returned, expected the first one stale",
               offset, returns.size());
      end
    end else if (returns.size() != 0) begin
      strobe_errors++;
      $error("tb_acq_band_mean: 1 owed, clear at %0d: %0d thresholds returned, expected none", offset,
             returns.size());
    end
    // The clear leaves the threshold at zero unless a stale one returned after it
    if (thr !== ((first_owed && owed == 2) ? expected[1] : 32'd0)) begin
      strobe_errors++;
      $error("tb_acq_band_mean: %0d owed, clear at %0d: threshold %h left after the clear", owed, offset, thr);
    end
  endtask

  // Check each threshold and its latency
  always @(posedge clk) begin
    if (!rst && sum_valid && streaming)
      sent_cycle.push_back(cycle);
    if (!rst && cycle > 0 && !streaming && thr_valid === 1'b1)
      returns.push_back('{cycle, thr, thr_stale});
    if (!rst && cycle > 0 && streaming && thr_valid !== 1'b0) begin
      if (thr_valid !== 1'b1 || thr_stale !== 1'b0 || sent_cycle.size() == 0) begin
        strobe_errors++;
        $error("tb_acq_band_mean: unexpected thr_valid %b, thr_stale %b", thr_valid, thr_stale);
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
    if (checked != cases || clear_runs != 22) begin
      strobe_errors++;
      $error("tb_acq_band_mean: %0d thresholds and %0d clear runs, expected %0d and 22", checked, clear_runs,
             cases);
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
