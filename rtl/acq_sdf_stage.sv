// Radix-2 SDF butterfly stage

module acq_sdf_stage
  import acq_pkg::*;
#(
  parameter int HALF = 64,
  parameter int ROTATE = 0,
  parameter logic [6:0] ROTATE_MASK = 7'd0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_first,
  input  logic [FFT_W-1:0] in_re,
  input  logic [FFT_W-1:0] in_im,
  output logic             out_first,
  output logic [6:0]       out_position,
  output logic [FFT_W-1:0] out_re,
  output logic [FFT_W-1:0] out_im
);

  // ROTATE: 0 none, 1 multiply by -j, 2 multiply by +j
  localparam int SPAN_BIT = $clog2(HALF);

  logic [6:0]       in_count;
  logic [6:0]       in_position;
  logic [6:0]       out_count;
  logic             armed;
  logic             armed_next;
  logic             butterfly;
  logic             rotate;
  logic [FFT_W-1:0] line_re [HALF];
  logic [FFT_W-1:0] line_im [HALF];
  logic [FFT_W-1:0] head_re;
  logic [FFT_W-1:0] head_im;
  logic [FFT_W:0]   sum_re;
  logic [FFT_W:0]   sum_im;
  logic [FFT_W:0]   diff_re;
  logic [FFT_W:0]   diff_im;
  logic [FFT_W-1:0] turned_re;
  logic [FFT_W-1:0] turned_im;
  logic [FFT_W-1:0] feed_re;
  logic [FFT_W-1:0] feed_im;

  // Track input and output positions
  // The output strobe is registered from the next count, so the next stage's control starts at a flop.
  assign in_position = in_first ? 7'd0 : in_count;
  assign armed_next = in_first || (armed && !out_first);
  assign out_position = out_first ? 7'd0 : out_count;
  assign butterfly = in_position[SPAN_BIT];
  assign rotate = ROTATE != 0 && (out_position & ROTATE_MASK) == ROTATE_MASK;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= 7'd0;
      out_count <= 7'd0;
      armed <= 1'b0;
      out_first <= 1'b0;
    end else begin
      in_count <= in_position + 7'd1;
      out_count <= out_position + 7'd1;
      armed <= armed_next;
      out_first <= armed_next && in_position == 7'(HALF - 1);
    end
  end

  // Form sum and difference one bit wider
  assign head_re = line_re[HALF-1];
  assign head_im = line_im[HALF-1];
  assign sum_re = {head_re[FFT_W-1], head_re} + {in_re[FFT_W-1], in_re};
  assign sum_im = {head_im[FFT_W-1], head_im} + {in_im[FFT_W-1], in_im};
  assign diff_re = {head_re[FFT_W-1], head_re} - {in_re[FFT_W-1], in_re};
  assign diff_im = {head_im[FFT_W-1], head_im} - {in_im[FFT_W-1], in_im};

  // Rotate the stored word on its way out
  always_comb begin
    turned_re = head_re;
    turned_im = head_im;
    if (rotate && ROTATE == 1) begin
      turned_re = head_im;
      turned_im = -head_re;
    end
    if (rotate && ROTATE == 2) begin
      turned_re = -head_im;
      turned_im = head_re;
    end
  end

  // Select the stage output and the word fed back
  assign out_re = butterfly ? sum_re[FFT_W:1] : turned_re;
  assign out_im = butterfly ? sum_im[FFT_W:1] : turned_im;
  assign feed_re = butterfly ? diff_re[FFT_W:1] : in_re;
  assign feed_im = butterfly ? diff_im[FFT_W:1] : in_im;

  // Shift the delay line every cycle
  always_ff @(posedge clk) begin
    line_re[0] <= feed_re;
    line_im[0] <= feed_im;
    for (int index = 1; index < HALF; index++) begin
      line_re[index] <= line_re[index-1];
      line_im[index] <= line_im[index-1];
    end
  end

endmodule
