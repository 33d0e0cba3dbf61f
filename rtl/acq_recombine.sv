// Lag recombination

module acq_recombine
  import acq_pkg::BRANCHES;
(
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic                                   z_valid,
  input  logic                                   z_first,
  input  logic [8:0]                             z_tag,
  input  logic [3:0][16*BRANCHES-1:0]            z_re,
  input  logic [3:0][16*BRANCHES-1:0]            z_im,

  output logic                                   c_valid,
  output logic                                   c_first,
  output logic [8:0]                             c_tag,
  output logic [6:0]                             c_index,
  output logic [BRANCHES-1:0][3:0][15:0]         c_re,
  output logic [BRANCHES-1:0][3:0][15:0]         c_im
);

  import acq_twiddle_pkg::w512;

  logic [6:0]  lag_count;
  logic [6:0]  lag;
  logic [8:0]  tag_hold;
  logic [2:0]  valid_pipe;
  logic [2:0]  first_pipe;
  logic [6:0]  lag_pipe [3];

  logic [3:0][31:0] twiddle;

  // Number the lags from the first-sample strobe
  assign lag = z_first ? 7'd0 : lag_count;

  always_ff @(posedge clk) begin
    if (rst)
      lag_count <= 7'd0;
    else if (z_valid)
      lag_count <= lag + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (z_valid && z_first)
      tag_hold <= z_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= 3'd0;
      first_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], z_valid};
      first_pipe <= {first_pipe[1:0], z_valid && z_first};
    end
  end

  always_ff @(posedge clk) begin
    lag_pipe[0] <= lag;
    lag_pipe[1] <= lag_pipe[0];
    lag_pipe[2] <= lag_pipe[1];
  end

  // Look up W(l' m) with the input register
  for (genvar lane = 0; lane < 4; lane++) begin : g_twiddle
    always_ff @(posedge clk) begin
      twiddle[lane] <= w512(9'(lag * lane));
    end
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    // Rotate each lane by W(-l' m), the conjugate table entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic signed [15:0] in_re;
      logic signed [15:0] in_im;
      logic signed [15:0] w_re;
      logic signed [15:0] w_im;
      logic signed [24:0] re_re_low;
      logic signed [23:0] re_re_high;
      logic signed [24:0] im_im_low;
      logic signed [23:0] im_im_high;
      logic signed [24:0] re_im_low;
      logic signed [23:0] re_im_high;
      logic signed [24:0] im_re_low;
      logic signed [23:0] im_re_high;
      logic signed [32:0] product_re;
      logic signed [32:0] product_im;
      logic signed [17:0] u_re;
      logic signed [17:0] u_im;

      always_ff @(posedge clk) begin
        in_re <= z_re[lane][16*branch +: 16];
        in_im <= z_im[lane][16*branch +: 16];
      end

      assign w_re = twiddle[lane][31:16];
      assign w_im = twiddle[lane][15:0];

      always_ff @(posedge clk) begin
        re_re_low <= in_re * $signed({1'b0, w_re[7:0]});
        re_re_high <= in_re * $signed(w_re[15:8]);
        im_im_low <= in_im * $signed({1'b0, w_im[7:0]});
        im_im_high <= in_im * $signed(w_im[15:8]);
        re_im_low <= in_re * $signed({1'b0, w_im[7:0]});
        re_im_high <= in_re * $signed(w_im[15:8]);
        im_re_low <= in_im * $signed({1'b0, w_re[7:0]});
        im_re_high <= in_im * $signed(w_re[15:8]);
      end

      assign product_re = ((33'(re_re_high) + 33'(im_im_high)) <<< 8) + 33'(re_re_low) + 33'(im_im_low) + 33'sd8192;
      assign product_im = ((33'(im_re_high) - 33'(re_im_high)) <<< 8) + 33'(im_re_low) - 33'(re_im_low) + 33'sd8192;

      always_ff @(posedge clk) begin
        u_re <= product_re[31:14];
        u_im <= product_im[31:14];
      end
    end

    // Combine the lanes with j^(r m) as one radix-4 butterfly
    logic signed [18:0] sum_02_re;
    logic signed [18:0] sum_02_im;
    logic signed [18:0] diff_02_re;
    logic signed [18:0] diff_02_im;
    logic signed [18:0] sum_13_re;
    logic signed [18:0] sum_13_im;
    logic signed [18:0] diff_13_re;
    logic signed [18:0] diff_13_im;
    logic signed [19:0] lag_re [4];
    logic signed [19:0] lag_im [4];

    assign sum_02_re = 19'(g_lane[0].u_re) + 19'(g_lane[2].u_re);
    assign sum_02_im = 19'(g_lane[0].u_im) + 19'(g_lane[2].u_im);
    assign diff_02_re = 19'(g_lane[0].u_re) - 19'(g_lane[2].u_re);
    assign diff_02_im = 19'(g_lane[0].u_im) - 19'(g_lane[2].u_im);
    assign sum_13_re = 19'(g_lane[1].u_re) + 19'(g_lane[3].u_re);
    assign sum_13_im = 19'(g_lane[1].u_im) + 19'(g_lane[3].u_im);
    assign diff_13_re = 19'(g_lane[1].u_re) - 19'(g_lane[3].u_re);
    assign diff_13_im = 19'(g_lane[1].u_im) - 19'(g_lane[3].u_im);

    assign lag_re[0] = 20'(sum_02_re) + 20'(sum_13_re);
    assign lag_im[0] = 20'(sum_02_im) + 20'(sum_13_im);
    assign lag_re[1] = 20'(diff_02_re) - 20'(diff_13_im);
    assign lag_im[1] = 20'(diff_02_im) + 20'(diff_13_re);
    assign lag_re[2] = 20'(sum_02_re) - 20'(sum_13_re);
    assign lag_im[2] = 20'(sum_02_im) - 20'(sum_13_im);
    assign lag_re[3] = 20'(diff_02_re) + 20'(diff_13_im);
    assign lag_im[3] = 20'(diff_02_im) - 20'(diff_13_re);

    // Scale by 1/4 and keep 16 bits
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_out
      always_ff @(posedge clk) begin
        c_re[branch][quarter] <= lag_re[quarter][17:2];
        c_im[branch][quarter] <= lag_im[quarter][17:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
    end else begin
      c_valid <= valid_pipe[2];
      c_first <= first_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    c_index <= lag_pipe[2];
    if (first_pipe[2])
      c_tag <= tag_hold;
  end

endmodule
