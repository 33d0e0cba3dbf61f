// Output wrapper boundary cell

module acq_wbc_out #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         extest,
  input  logic [W-1:0] core,
  output logic [W-1:0] q
);

  // Hold the shifted-in value in external test
  always_ff @(posedge clk) begin
    if (!extest)
      q <= core;
  end

endmodule
