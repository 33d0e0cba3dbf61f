// Lane forward transform, 128 points

module acq_fft128
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [FFT_W-1:0] in_re,
  input  logic [FFT_W-1:0] in_im,
  output logic             out_valid,
  output logic             out_first,
  output logic [FFT_W-1:0] out_re,
  output logic [FFT_W-1:0] out_im
);

  logic             stage0_first;
  logic [6:0]       stage0_position;
  logic [FFT_W-1:0] stage0_re;
  logic [FFT_W-1:0] stage0_im;
  logic             stage1_first;
  logic [6:0]       stage1_position;
  logic [FFT_W-1:0] stage1_re;
  logic [FFT_W-1:0] stage1_im;
  logic             twiddle1_first;
  logic [FFT_W-1:0] twiddle1_re;
  logic [FFT_W-1:0] twiddle1_im;
  logic             stage2_first;
  logic [6:0]       stage2_position;
  logic [FFT_W-1:0] stage2_re;
  logic [FFT_W-1:0] stage2_im;
  logic             stage3_first;
  logic [6:0]       stage3_position;
  logic [FFT_W-1:0] stage3_re;
  logic [FFT_W-1:0] stage3_im;
  logic             twiddle3_first;
  logic [FFT_W-1:0] twiddle3_re;
  logic [FFT_W-1:0] twiddle3_im;
  logic             stage4_first;
  logic [6:0]       stage4_position;
  logic [FFT_W-1:0] stage4_re;
  logic [FFT_W-1:0] stage4_im;
  logic             stage5_first;
  logic [6:0]       stage5_position;
  logic [FFT_W-1:0] stage5_re;
  logic [FFT_W-1:0] stage5_im;
  logic             twiddle5_first;
  logic [FFT_W-1:0] twiddle5_re;
  logic [FFT_W-1:0] twiddle5_im;
  logic             stage6_first;
  logic [6:0]       stage6_position;
  logic [FFT_W-1:0] stage6_re;
  logic [FFT_W-1:0] stage6_im;
  logic             start;
  logic             last_position;

  // Take a symbol only with its valid strobe
  assign start = in_valid && in_first;

  // Stages 0 and 1, then W(4 n3 (k1 + 2 k2))
  // Both stages are combinational from the ports, so the inputs must come straight from registers.
  acq_sdf_stage #(.HALF(64), .ROTATE(1), .ROTATE_MASK(7'd96)) u_stage0 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(start),
    .in_re(in_re),
    .in_im(in_im),
    .out_first(stage0_first),
    .out_position(stage0_position),
    .out_re(stage0_re),
    .out_im(stage0_im)
  );

  acq_sdf_stage #(.HALF(32), .ROTATE(0), .ROTATE_MASK(7'd0)) u_stage1 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(stage0_first),
    .in_re(stage0_re),
    .in_im(stage0_im),
    .out_first(stage1_first),
    .out_position(stage1_position),
    .out_re(stage1_re),
    .out_im(stage1_im)
  );

  acq_twiddle_mult #(.HALF(32), .CONJUGATE(1'b0)) u_twiddle1 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(stage1_first),
    .in_position(stage1_position),
    .in_re(stage1_re),
    .in_im(stage1_im),
    .out_first(twiddle1_first),
    .out_re(twiddle1_re),
    .out_im(twiddle1_im)
  );

  // Stages 2 and 3, then W(16 n3 (k1 + 2 k2))
  acq_sdf_stage #(.HALF(16), .ROTATE(1), .ROTATE_MASK(7'd24)) u_stage2 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(twiddle1_first),
    .in_re(twiddle1_re),
    .in_im(twiddle1_im),
    .out_first(stage2_first),
    .out_position(stage2_position),
    .out_re(stage2_re),
    .out_im(stage2_im)
  );

  acq_sdf_stage #(.HALF(8), .ROTATE(0), .ROTATE_MASK(7'd0)) u_stage3 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(stage2_first),
    .in_re(stage2_re),
    .in_im(stage2_im),
    .out_first(stage3_first),
    .out_position(stage3_position),
    .out_re(stage3_re),
    .out_im(stage3_im)
  );

  acq_twiddle_mult #(.HALF(8), .CONJUGATE(1'b0)) u_twiddle3 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(stage3_first),
    .in_position(stage3_position),
    .in_re(stage3_re),
    .in_im(stage3_im),
    .out_first(twiddle3_first),
    .out_re(twiddle3_re),
    .out_im(twiddle3_im)
  );

  // Stages 4 and 5, then W(64 n3 (k1 + 2 k2))
  acq_sdf_stage #(.HALF(4), .ROTATE(1), .ROTATE_MASK(7'd6)) u_stage4 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(twiddle3_first),
    .in_re(twiddle3_re),
    .in_im(twiddle3_im),
    .out_first(stage4_first),
    .out_position(stage4_position),
    .out_re(stage4_re),
    .out_im(stage4_im)
  );

  acq_sdf_stage #(.HALF(2), .ROTATE(0), .ROTATE_MASK(7'd0)) u_stage5 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(stage4_first),
    .in_re(stage4_re),
    .in_im(stage4_im),
    .out_first(stage5_first),
    .out_position(stage5_position),
    .out_re(stage5_re),
    .out_im(stage5_im)
  );

  acq_twiddle_mult #(.HALF(2), .CONJUGATE(1'b0)) u_twiddle5 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(stage5_first),
    .in_position(stage5_position),
    .in_re(stage5_re),
    .in_im(stage5_im),
    .out_first(twiddle5_first),
    .out_re(twiddle5_re),
    .out_im(twiddle5_im)
  );

  // Stage 6
  acq_sdf_stage #(.HALF(1), .ROTATE(0), .ROTATE_MASK(7'd0)) u_stage6 (
    .clk,
    .rst,
    .test_enable,
    .test_mode,
    .in_first(twiddle5_first),
    .in_re(twiddle5_re),
    .in_im(twiddle5_im),
    .out_first(stage6_first),
    .out_position(stage6_position),
    .out_re(stage6_re),
    .out_im(stage6_im)
  );

  // Register the output and hold valid for 128 positions
  always_ff @(posedge clk) begin
    out_re <= stage6_re;
    out_im <= stage6_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_first <= 1'b0;
      out_valid <= 1'b0;
      last_position <= 1'b0;
    end else begin
      out_first <= stage6_first;
      out_valid <= stage6_first || (out_valid && !last_position);
      last_position <= stage6_position == 7'd127;
    end
  end

endmodule
