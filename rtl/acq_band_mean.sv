// Notch threshold from the band mean

module acq_band_mean (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             clear,
  input  logic             issue,

  input  logic             sum_valid,
  input  logic [3:0][38:0] sum,
  input  logic [7:0]       notch_k,

  output logic             thr_valid,
  output logic             thr_stale,
  output logic [31:0]      thr
);

  logic [3:0]  valid_pipe;
  logic [38:0] sum_hold [4];
  logic [7:0]  k_hold;
  logic [40:0] total;
  logic [7:0]  multiple;
  logic [44:0] part_low;
  logic [44:0] part_high;
  logic [48:0] product;
  logic [3:0]  stage_load;
  logic [3:0]  stage_clk;
  logic [1:0]  owed;
  logic [1:0]  stale;
  logic [1:0]  stale_now;
  logic        leaving;
  logic        dropping;

  // Run the sums through a clear
  always_ff @(posedge clk) begin
    if (rst)
      valid_pipe <= 4'd0;
    else
      valid_pipe <= {valid_pipe[2:0], sum_valid};
  end

  // Count the thresholds owed from each symbol's issue until its threshold leaves
  // The thresholds still owed at a clear are stale. The last of them is dropped as it leaves,
  // and the ones before it return marked stale, since the stopped dwell's last symbol needs them.
  assign leaving = valid_pipe[3];
  assign stale_now = clear ? owed : stale;
  assign dropping = leaving && (stale_now == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      stale <= '0;
      thr_valid <= 1'b0;
      thr_stale <= 1'b0;
    end else begin
      owed <= owed + 2'(issue) - 2'(leaving);
      stale <= stale_now - 2'(leaving && (stale_now != '0));
      thr_valid <= leaving && !dropping;
      thr_stale <= leaving && (stale_now > 2'd1);
    end
  end

  // Clock each stage only when the sums reach it
  // The sums come once a symbol, so the stages hold in between. Each stage keeps its load
  // condition too, so it loads exactly as the gate allows when the gate is open for test.
  assign stage_load = {valid_pipe[2:0], sum_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    acq_clock_gate u_gate (
      .clk,
      .enable(stage_load[stage]),
      .test_enable,
      .gated_clk(stage_clk[stage])
    );
  end

  // Register the lane sums as they arrive from the lanes
  always_ff @(posedge stage_clk[0]) begin
    if (sum_valid) begin
      for (int lane = 0; lane < 4; lane++)
        sum_hold[lane] <= sum[lane];
      k_hold <= notch_k;
    end
  end

  // Add the lane sums
  always_ff @(posedge stage_clk[1]) begin
    if (valid_pipe[0]) begin
      total <= (41'(sum_hold[0]) + 41'(sum_hold[1])) + (41'(sum_hold[2]) + 41'(sum_hold[3]));
      multiple <= k_hold;
    end
  end

  // Multiply by K in two nibbles
  always_ff @(posedge stage_clk[2]) begin
    if (valid_pipe[1]) begin
      part_low <= total * multiple[3:0];
      part_high <= total * multiple[7:4];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    if (valid_pipe[2])
      product <= (49'(part_high) << 4) + 49'(part_low);
  end

  // Scale by 2^-11 and saturate
  always_ff @(posedge clk) begin
    if (leaving && !dropping)
      thr <= (product[48:43] != 6'd0) ? 32'hFFFF_FFFF : product[42:11];
    else if (clear)
      thr <= 32'd0;
  end

endmodule
