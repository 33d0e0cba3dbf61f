// Split status counter

module acq_status_counter #(
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  // The upper half takes the carry one cycle late, so no carry chain is
  // longer than 16 bits. The output adds a pending carry back in.
  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low} + 17'(step);

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      low <= low_sum[15:0];
      carry <= low_sum[16];
      high <= high + 16'(carry);
    end
  end

  assign count = {high + 16'(carry), low};

endmodule
