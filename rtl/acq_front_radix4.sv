// Front radix-4 stage

module acq_front_radix4 (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   x_valid,
  input  logic                   x_first,
  input  logic [3:0][15:0]       x,
  input  logic [8:0]             tag,

  output logic                   lane_valid,
  output logic                   lane_first,
  output logic [8:0]             lane_tag,
  output logic [3:0][11:0]       lane_re,
  output logic [3:0][11:0]       lane_im
);

  import acq_twiddle_pkg::w512;

  logic [6:0]  sample_count;
  logic [6:0]  sample_index;
  logic [8:0]  tag_hold;
  logic [2:0]  valid_pipe;
  logic [2:0]  first_pipe;

  logic signed [7:0]       in_re [4];
  logic signed [7:0]       in_im [4];
  logic [3:0][31:0]        twiddle_1;
  logic [3:0][31:0]        twiddle_2;

  // Number the samples from the first-sample strobe
  assign sample_index = x_first ? 7'd0 : sample_count;

  always_ff @(posedge clk) begin
    if (rst)
      sample_count <= 7'd0;
    else if (x_valid)
      sample_count <= sample_index + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (x_valid && x_first)
      tag_hold <= tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 3'd0;
      first_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], x_valid};
      first_pipe <= {first_pipe[1:0], x_valid && x_first};
    end
  end

  // Register the samples and look up W(n m)
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_input
    always_ff @(posedge clk) begin
      in_re[quarter] <= x[quarter][7:0];
      in_im[quarter] <= x[quarter][15:8];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_twiddle
    always_ff @(posedge clk) begin
      twiddle_1[lane] <= w512(9'(sample_index * lane));
      twiddle_2[lane] <= twiddle_1[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [9:0]  s_re;
    logic signed [9:0]  s_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [18:0] re_re_low;
    logic signed [18:0] re_re_high;
    logic signed [18:0] im_im_low;
    logic signed [18:0] im_im_high;
    logic signed [18:0] re_im_low;
    logic signed [18:0] re_im_high;
    logic signed [18:0] im_re_low;
    logic signed [18:0] im_re_high;
    logic signed [27:0] product_re;
    logic signed [27:0] product_im;
    logic signed [28:0] rounded_re;
    logic signed [28:0] rounded_im;

    // Rotate quarter r by (-j)^(r m)
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_rotate
      localparam int TURN = (quarter * lane) % 4;
      logic signed [9:0] term_re;
      logic signed [9:0] term_im;

      if (TURN == 0) begin : g_one
        assign term_re = 10'(in_re[quarter]);
        assign term_im = 10'(in_im[quarter]);
      end else if (TURN == 1) begin : g_minus_j
        assign term_re = 10'(in_im[quarter]);
        assign term_im = -10'(in_re[quarter]);
      end else if (TURN == 2) begin : g_minus_one
        assign term_re = -10'(in_re[quarter]);
        assign term_im = -10'(in_im[quarter]);
      end else begin : g_plus_j
        assign term_re = -10'(in_im[quarter]);
        assign term_im = 10'(in_re[quarter]);
      end
    end

    // Sum the four rotated samples
    always_ff @(posedge clk) begin
      s_re <= (g_rotate[0].term_re + g_rotate[1].term_re) + (g_rotate[2].term_re + g_rotate[3].term_re);
      s_im <= (g_rotate[0].term_im + g_rotate[1].term_im) + (g_rotate[2].term_im + g_rotate[3].term_im);
    end

    // Form the twiddle products in byte halves of W
    assign w_re = twiddle_2[lane][31:16];
    assign w_im = twiddle_2[lane][15:0];

    always_ff @(posedge clk) begin
      re_re_low <= s_re * $signed({1'b0, w_re[7:0]});
      re_re_high <= s_re * $signed(w_re[15:8]);
      im_im_low <= s_im * $signed({1'b0, w_im[7:0]});
      im_im_high <= s_im * $signed(w_im[15:8]);
      re_im_low <= s_re * $signed({1'b0, w_im[7:0]});
      re_im_high <= s_re * $signed(w_im[15:8]);
      im_re_low <= s_im * $signed({1'b0, w_re[7:0]});
      im_re_high <= s_im * $signed(w_re[15:8]);
    end

    // Combine, double and round
    assign product_re = ((28'(re_re_high) - 28'(im_im_high)) <<< 8) + 28'(re_re_low) - 28'(im_im_low);
    assign product_im = ((28'(re_im_high) + 28'(im_re_high)) <<< 8) + 28'(re_im_low) + 28'(im_re_low);
    assign rounded_re = (29'(product_re) <<< 1) + 29'sd8192;
    assign rounded_im = (29'(product_im) <<< 1) + 29'sd8192;

    always_ff @(posedge clk) begin
      lane_re[lane] <= rounded_re[25:14];
      lane_im[lane] <= rounded_im[25:14];
    end
  end

  // Align the strobes and the tag with the output
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane_valid <= valid_pipe[2];
      lane_first <= first_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (first_pipe[2])
      lane_tag <= tag_hold;
  end

endmodule
