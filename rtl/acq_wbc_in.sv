// Input wrapper boundary cell

module acq_wbc_in #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         intest,
  input  logic [W-1:0] pin,
  output logic [W-1:0] q
);

  // Hold the shifted-in value in internal test
  always_ff @(posedge clk) begin
    if (!intest)
      q <= pin;
  end

endmodule
