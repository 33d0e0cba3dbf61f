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

  logic [6:0]  index_hold;

  logic signed [7:0]       in_re [4];
  logic signed [7:0]       in_im [4];

  typedef logic [49:0] factor_table_t [512];

  // Tabulate c, d - c and c + d for every twiddle c + jd
  function automatic factor_table_t factor_table();
    logic [31:0]        entry;
    logic signed [16:0] c;
    logic signed [16:0] d;
    for (int k = 0; k < 512; k++) begin
      entry = w512(9'(k));
      c = 17'($signed(entry[31:16]));
      d = 17'($signed(entry[15:0]));
      factor_table[k] = {c[15:0], 17'(d - c), 17'(c + d)};
    end
  endfunction

  localparam factor_table_t FACTORS = factor_table();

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

  // Register the samples and n
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_input
    always_ff @(posedge clk) begin
      in_re[quarter] <= x[quarter][7:0];
      in_im[quarter] <= x[quarter][15:8];
    end
  end

  always_ff @(posedge clk) begin
    index_hold <= sample_index;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [9:0]  s_re;
    logic signed [9:0]  s_im;
    logic signed [9:0]  next_re;
    logic signed [9:0]  next_im;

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
    assign next_re = (g_rotate[0].term_re + g_rotate[1].term_re) + (g_rotate[2].term_re + g_rotate[3].term_re);
    assign next_im = (g_rotate[0].term_im + g_rotate[1].term_im) + (g_rotate[2].term_im + g_rotate[3].term_im);

    always_ff @(posedge clk) begin
      s_re <= next_re;
      s_im <= next_im;
    end

    if (lane == 0) begin : g_unit
      // W(0) is 16384, so the rounded product is exactly 2 s
      logic signed [9:0] held_re;
      logic signed [9:0] held_im;

      always_ff @(posedge clk) begin
        held_re <= s_re;
        held_im <= s_im;
        lane_re[lane] <= {held_re[9], held_re, 1'b0};
        lane_im[lane] <= {held_im[9], held_im, 1'b0};
      end
    end else begin : g_rotate_product
      logic [15:0]        entry_re;
      logic [16:0]        entry_diff;
      logic [16:0]        entry_sum;
      logic signed [15:0] w_re;
      logic signed [16:0] w_diff;
      logic signed [16:0] w_sum;
      logic signed [10:0] s_sum;
      logic signed [24:0] product_sum;
      logic signed [24:0] product_re;
      logic signed [24:0] product_im;
      logic signed [25:0] rounded_re;
      logic signed [25:0] rounded_im;

      // Look up W(n m) and form a + b a cycle ahead of the products
      assign {entry_re, entry_diff, entry_sum} = FACTORS[9'(index_hold * lane)];

      always_ff @(posedge clk) begin
        w_re <= entry_re;
        w_diff <= entry_diff;
        w_sum <= entry_sum;
        s_sum <= 11'(next_re) + 11'(next_im);
      end

      // Multiply three times, for c (a + b), a (d - c) and b (c + d)
      // Only bits 24:13 of the sums are kept, so the products wrap at 25 bits.
      always_ff @(posedge clk) begin
        product_sum <= 25'(w_re * s_sum);
        product_re <= 25'(s_re * w_diff);
        product_im <= 25'(s_im * w_sum);
      end

      // Combine, double and round
      assign rounded_re = (26'(product_sum - product_im) <<< 1) + 26'sd8192;
      assign rounded_im = (26'(product_sum + product_re) <<< 1) + 26'sd8192;

      always_ff @(posedge clk) begin
        lane_re[lane] <= rounded_re[25:14];
        lane_im[lane] <= rounded_im[25:14];
      end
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
