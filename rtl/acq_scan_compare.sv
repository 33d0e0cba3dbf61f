// Scan response compare

module acq_scan_compare
  import acq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   compare_enable,
  input  logic                                   scan_en,
  input  logic [LANES-1:0][LANE_CHAINS-1:0]      lane_scan_out,
  output logic [LANES-2:0][LANE_CHAINS-1:0]      mismatch
);

  // Flag any shift cycle where a lane differs from lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else if (!compare_enable) begin
      mismatch <= '0;
    end else if (scan_en) begin
      for (int lane = 1; lane < LANES; lane++)
        mismatch[lane-1] <= mismatch[lane-1] | (lane_scan_out[lane] ^ lane_scan_out[0]);
    end
  end

endmodule
