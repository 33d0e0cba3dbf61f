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
  logic [4:0]  valid_pipe;
  logic [4:0]  first_pipe;
  logic [6:0]  lag_pipe [5];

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
      valid_pipe <= 5'd0;
      first_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], z_valid};
      first_pipe <= {first_pipe[3:0], z_valid && z_first};
    end
  end

  always_ff @(posedge clk) begin
    lag_pipe[0] <= lag;
    for (int stage = 1; stage < 5; stage++)
      lag_pipe[stage] <= lag_pipe[stage - 1];
  end

  typedef logic [49:0] factor_table_t [512];

  // Tabulate c, d - c and c + d for every conjugate twiddle c + jd of W(-k)
  function automatic factor_table_t factor_table();
    logic [31:0]        entry;
    logic signed [16:0] c;
    logic signed [16:0] d;
    for (int k = 0; k < 512; k++) begin
      entry = w512(9'(k));
      c = 17'($signed(entry[31:16]));
      d = -17'($signed(entry[15:0]));
      factor_table[k] = {c[15:0], 17'(d - c), 17'(c + d)};
    end
  endfunction

  localparam factor_table_t FACTORS = factor_table();

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    // Rotate each lane by W(-l' m), the conjugate table entry
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic signed [15:0] in_re;
      logic signed [15:0] in_im;
      logic signed [17:0] u_re;
      logic signed [17:0] u_im;

      always_ff @(posedge clk) begin
        in_re <= z_re[lane][16*branch +: 16];
        in_im <= z_im[lane][16*branch +: 16];
      end

      if (lane == 0) begin : g_unit
        // W(0) is 16384, so the rounded product is exactly z
        logic signed [15:0] held_re [2];
        logic signed [15:0] held_im [2];

        always_ff @(posedge clk) begin
          held_re[0] <= in_re;
          held_im[0] <= in_im;
          held_re[1] <= held_re[0];
          held_im[1] <= held_im[0];
          u_re <= 18'(held_re[1]);
          u_im <= 18'(held_im[1]);
        end
      end else begin : g_rotate_product
        logic [15:0]        entry_re;
        logic [16:0]        entry_diff;
        logic [16:0]        entry_sum;
        logic signed [15:0] w_re;
        logic signed [16:0] w_diff;
        logic signed [16:0] w_sum;
        logic signed [15:0] held_re;
        logic signed [15:0] held_im;
        logic signed [16:0] in_sum;
        logic signed [31:0] product_sum;
        logic signed [31:0] product_re;
        logic signed [31:0] product_im;
        logic signed [31:0] rounded_re;
        logic signed [31:0] rounded_im;

        // Look up the factors and form a + b a cycle ahead of the products
        assign {entry_re, entry_diff, entry_sum} = FACTORS[9'(lag_pipe[0] * lane)];

        always_ff @(posedge clk) begin
          w_re <= entry_re;
          w_diff <= entry_diff;
          w_sum <= entry_sum;
          held_re <= in_re;
          held_im <= in_im;
          in_sum <= 17'(in_re) + 17'(in_im);
        end

        // Multiply three times, for c (a + b), a (d - c) and b (c + d)
        // Only bits 31:14 of the sums are kept, so the products wrap at 32 bits.
        always_ff @(posedge clk) begin
          product_sum <= 32'(w_re * in_sum);
          product_re <= 32'(held_re * w_diff);
          product_im <= 32'(held_im * w_sum);
        end

        assign rounded_re = product_sum - product_im + 32'sd8192;
        assign rounded_im = product_sum + product_re + 32'sd8192;

        always_ff @(posedge clk) begin
          u_re <= rounded_re[31:14];
          u_im <= rounded_im[31:14];
        end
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

    always_ff @(posedge clk) begin
      sum_02_re <= 19'(g_lane[0].u_re) + 19'(g_lane[2].u_re);
      sum_02_im <= 19'(g_lane[0].u_im) + 19'(g_lane[2].u_im);
      diff_02_re <= 19'(g_lane[0].u_re) - 19'(g_lane[2].u_re);
      diff_02_im <= 19'(g_lane[0].u_im) - 19'(g_lane[2].u_im);
      sum_13_re <= 19'(g_lane[1].u_re) + 19'(g_lane[3].u_re);
      sum_13_im <= 19'(g_lane[1].u_im) + 19'(g_lane[3].u_im);
      diff_13_re <= 19'(g_lane[1].u_re) - 19'(g_lane[3].u_re);
      diff_13_im <= 19'(g_lane[1].u_im) - 19'(g_lane[3].u_im);
    end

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
      c_valid <= valid_pipe[4];
      c_first <= first_pipe[4];
    end
  end

  always_ff @(posedge clk) begin
    c_index <= lag_pipe[4];
    if (first_pipe[4])
      c_tag <= tag_hold;
  end

endmodule
