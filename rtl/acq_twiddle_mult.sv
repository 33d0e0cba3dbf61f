// Twiddle multiplier between SDF stage pairs

module acq_twiddle_mult #(
  parameter int HALF = 32,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_first,
  input  logic [6:0]  in_position,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_first,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int SPAN_BIT = $clog2(HALF);
  localparam int STEP = 128 / HALF;

  logic [8:0]         index;
  logic [31:0]        entry;
  logic [1:0]         hold_first;
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  // Look up W(STEP n3 (k1 + 2 k2)) for the incoming position
  always_comb begin
    index = 9'(STEP * (32'(in_position) % HALF) *
               (32'(in_position[SPAN_BIT+1]) + 2 * 32'(in_position[SPAN_BIT])));
  end
  assign entry = acq_twiddle_pkg::w512(index);

  // Register the operands
  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    factor_re <= entry[31:16];
    factor_im <= CONJUGATE ? -entry[15:0] : entry[15:0];
  end

  // Multiply
  always_ff @(posedge clk) begin
    product_rr <= data_re * factor_re;
    product_ii <= data_im * factor_im;
    product_ri <= data_re * factor_im;
    product_ir <= data_im * factor_re;
  end

  // Add and round half up at 2^14
  // W(0) needs no bypass, because (16384 a + 2^13) >>> 14 is a. A result beyond 16 bits wraps.
  assign product_re = product_rr - product_ii + 32'sd8192;
  assign product_im = product_ri + product_ir + 32'sd8192;

  always_ff @(posedge clk) begin
    out_re <= product_re[29:14];
    out_im <= product_im[29:14];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_first <= 2'b00;
      out_first <= 1'b0;
    end else begin
      hold_first <= {hold_first[0], in_first};
      out_first <= hold_first[1];
    end
  end

endmodule
