// Twiddle multiplier between SDF stage pairs

module acq_twiddle_mult
  import acq_pkg::*;
#(
  parameter int HALF = 32,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             test_mode,
  input  logic             in_first,
  input  logic [6:0]       in_position,
  input  logic [FFT_W-1:0] in_re,
  input  logic [FFT_W-1:0] in_im,
  output logic             out_first,
  output logic [FFT_W-1:0] out_re,
  output logic [FFT_W-1:0] out_im
);

  localparam int SPAN_BIT = $clog2(HALF);
  localparam int STEP = 128 / HALF;
  localparam int PRODUCT_W = FFT_W + TW_FRAC;
  localparam int OPERAND_W = FFT_W + 2;

  typedef logic [49:0] factor_table_t [128];

  // Index W(STEP n3 (k1 + 2 k2)) by position
  function automatic logic [8:0] twiddle_index(input logic [6:0] position);
    return 9'(STEP * (32'(position) % HALF) *
              (32'(position[SPAN_BIT+1]) + 2 * 32'(position[SPAN_BIT])));
  endfunction

  // Tabulate c, d - c and c + d of the twiddle c + jd at every position
  function automatic factor_table_t factor_table();
    logic [31:0]        entry;
    logic signed [16:0] c;
    logic signed [16:0] d;
    for (int p = 0; p < 128; p++) begin
      entry = acq_twiddle_pkg::w512(twiddle_index(7'(p)));
      c = 17'($signed(entry[31:16]));
      d = CONJUGATE ? -17'($signed(entry[15:0])) : 17'($signed(entry[15:0]));
      factor_table[p] = {c[15:0], 17'(d - c), 17'(c + d)};
    end
  endfunction

  localparam factor_table_t FACTORS = factor_table();

  logic [1:0]         hold_first;
  logic [1:0]         epoch;
  logic [1:0]         epoch_now;
  logic               idle;
  logic               data_clk;
  logic signed [FFT_W-1:0] data_re;
  logic signed [FFT_W-1:0] data_im;

  // Stop the pipeline once the symbol's last input has left it
  // The count since in_first is {epoch, in_position}, with epoch 2 for 256 or more. From 130
  // cycles on, the three stages hold only words of the input gap, which reach no valid output.
  // The gate stays open in reset, as the delay lines' gates do.
  assign epoch_now = in_first ? 2'd0 : epoch;
  assign idle = epoch_now == 2'd2 || (epoch_now == 2'd1 && in_position >= 7'd2);

  always_ff @(posedge clk) begin
    if (rst)
      epoch <= 2'd2;
    else if (in_position == 7'd127 && epoch_now != 2'd2)
      epoch <= epoch_now + 2'd1;
    else
      epoch <= epoch_now;
  end

  acq_clock_gate u_gate (
    .clk,
    .enable((rst && !test_mode) || !idle),
    .test_enable,
    .gated_clk(data_clk)
  );

  // Register the operands
  always_ff @(posedge data_clk) begin
    data_re <= in_re;
    data_im <= in_im;
  end

  if (HALF == 2) begin : g_eighth
    // Only W(0), W(64), W(128) and W(192) occur here, so every product is a
    // shift by 14 or a multiply by the table's 11585 = 16384 / sqrt 2.
    localparam logic signed [OPERAND_W-1:0] DIAGONAL = OPERAND_W'(11585);

    logic [8:0]                    index;
    logic [1:0]                    quadrant;
    logic                          diagonal;
    logic signed [OPERAND_W-1:0]   operand_re;
    logic signed [OPERAND_W-1:0]   operand_im;
    logic signed [PRODUCT_W-1:0]   rounded_re;
    logic signed [PRODUCT_W-1:0]   rounded_im;

    // Register the quadrant of the incoming position's twiddle
    assign index = twiddle_index(in_position);

    always_ff @(posedge data_clk) begin
      quadrant <= index[7:6];
    end

    // Rotate and sum the parts into the operands of each output part
    // Negate before rounding, because the rounding of a negated product differs on ties.
    always_ff @(posedge data_clk) begin
      diagonal <= quadrant[0];
      case ({CONJUGATE, quadrant})
        3'b0_01: begin
          operand_re <= OPERAND_W'(data_re) + OPERAND_W'(data_im);
          operand_im <= OPERAND_W'(data_im) - OPERAND_W'(data_re);
        end
        3'b0_10: begin
          operand_re <= OPERAND_W'(data_im);
          operand_im <= -OPERAND_W'(data_re);
        end
        3'b0_11: begin
          operand_re <= OPERAND_W'(data_im) - OPERAND_W'(data_re);
          operand_im <= -OPERAND_W'(data_re) - OPERAND_W'(data_im);
        end
        3'b1_01: begin
          operand_re <= OPERAND_W'(data_re) - OPERAND_W'(data_im);
          operand_im <= OPERAND_W'(data_re) + OPERAND_W'(data_im);
        end
        3'b1_10: begin
          operand_re <= -OPERAND_W'(data_im);
          operand_im <= OPERAND_W'(data_re);
        end
        3'b1_11: begin
          operand_re <= -OPERAND_W'(data_re) - OPERAND_W'(data_im);
          operand_im <= OPERAND_W'(data_re) - OPERAND_W'(data_im);
        end
        default: begin
          operand_re <= OPERAND_W'(data_re);
          operand_im <= OPERAND_W'(data_im);
        end
      endcase
    end

    // Scale by 11585 on the diagonals and round half up at 2^14
    assign rounded_re = PRODUCT_W'(operand_re * DIAGONAL) + PRODUCT_W'(1 << (TW_FRAC - 1));
    assign rounded_im = PRODUCT_W'(operand_im * DIAGONAL) + PRODUCT_W'(1 << (TW_FRAC - 1));

    always_ff @(posedge data_clk) begin
      out_re <= diagonal ? rounded_re[PRODUCT_W-1:TW_FRAC] : operand_re[FFT_W-1:0];
      out_im <= diagonal ? rounded_im[PRODUCT_W-1:TW_FRAC] : operand_im[FFT_W-1:0];
    end
  end else begin : g_general
    // Multiply three times, for c (a + b), a (d - c) and b (c + d)
    // Only the top FFT_W bits of the sums are kept, so the products wrap at PRODUCT_W bits.
    logic [TW_W-1:0]             entry_re;
    logic signed [TW_W:0]        factor_re;
    logic signed [TW_W:0]        factor_diff;
    logic signed [TW_W:0]        factor_sum;
    logic signed [FFT_W:0]       data_sum;
    logic signed [PRODUCT_W-1:0] product_sum;
    logic signed [PRODUCT_W-1:0] product_re;
    logic signed [PRODUCT_W-1:0] product_im;
    logic signed [PRODUCT_W-1:0] rounded_re;
    logic signed [PRODUCT_W-1:0] rounded_im;

    // Look the factors up a cycle ahead of the multiply
    always_ff @(posedge data_clk) begin
      {entry_re, factor_diff, factor_sum} <= FACTORS[in_position];
    end

    assign factor_re = (TW_W+1)'($signed(entry_re));
    assign data_sum = (FFT_W+1)'(data_re) + (FFT_W+1)'(data_im);

    always_ff @(posedge data_clk) begin
      product_sum <= PRODUCT_W'(factor_re * data_sum);
      product_re <= PRODUCT_W'(data_re * factor_diff);
      product_im <= PRODUCT_W'(data_im * factor_sum);
    end

    // Add and round half up at 2^14
    // W(0) needs no bypass, because (16384 a + 2^13) >>> 14 is a. A result beyond FFT_W bits wraps.
    assign rounded_re = product_sum - product_im + PRODUCT_W'(1 << (TW_FRAC - 1));
    assign rounded_im = product_sum + product_re + PRODUCT_W'(1 << (TW_FRAC - 1));

    always_ff @(posedge data_clk) begin
      out_re <= rounded_re[PRODUCT_W-1:TW_FRAC];
      out_im <= rounded_im[PRODUCT_W-1:TW_FRAC];
    end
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
