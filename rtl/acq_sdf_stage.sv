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
  input  logic             test_enable,
  input  logic             test_mode,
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
  localparam int SEGMENT = HALF > 8 ? 8 : HALF;
  localparam int SEGMENTS = HALF / SEGMENT;

  logic [6:0]       in_count;
  logic [6:0]       in_position;
  logic [6:0]       out_count;
  logic             armed;
  logic             armed_next;
  logic             butterfly;
  logic             rotate;
  logic [1:0]       epoch;
  logic [1:0]       epoch_now;
  logic             spaced;
  logic             spaced_now;
  logic [FFT_W-1:0] chain_re [SEGMENTS+1];
  logic [FFT_W-1:0] chain_im [SEGMENTS+1];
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

  // Count cycles since the last symbol start in 128-cycle epochs
  // The count since in_first is {epoch, in_position} up to 255; epoch 2 means 256 or more.
  // spaced tells that the last two in_first strobes were a whole symbol period or more apart.
  // Both start as after a long idle time, so nothing before the first symbol counts as live.
  assign epoch_now = in_first ? 2'd0 : epoch;
  assign spaced_now = in_first ? (epoch == 2'd2 || (epoch == 2'd1 && in_count >= 7'(SYMBOL_GAP))) : spaced;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 2'd2;
      spaced <= 1'b1;
    end else begin
      if (in_position == 7'd127 && epoch_now != 2'd2)
        epoch <= epoch_now + 2'd1;
      else
        epoch <= epoch_now;
      spaced <= spaced_now;
    end
  end

  // Form sum and difference one bit wider
  assign head_re = chain_re[SEGMENTS];
  assign head_im = chain_im[SEGMENTS];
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

  // Shift the delay line in segments, each behind its own clock gate
  // Word i of the line loads the word written i cycles before. A segment is stopped only on
  // cycles when every word it would load was written in an input gap: after the 128 live
  // inputs of the last symbol (late), or before the last in_first and after the live inputs
  // of a symbol that started a whole period or more earlier (early). Such words reach the
  // output only in its gap, so no valid output changes. The gate stays open in reset, so a
  // reset flushes the line as before. In test mode the lanes are held in reset, so there the
  // reset leaves the gate alone, and scan capture clocks each segment through its own enable.
  // The gate opens for scan shift alone.
  assign chain_re[0] = feed_re;
  assign chain_im[0] = feed_im;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int FIRST = segment * SEGMENT;
    localparam int LAST = FIRST + SEGMENT - 1;

    logic             late;
    logic             early;
    logic             segment_clk;
    logic [FFT_W-1:0] line_re [SEGMENT];
    logic [FFT_W-1:0] line_im [SEGMENT];

    assign late = epoch_now == 2'd2 || (epoch_now == 2'd1 && in_position >= 7'(LAST));
    assign early = epoch_now == 2'd0 && in_position < 7'(FIRST) && spaced_now
                && (LAST <= SYMBOL_GAP || in_position >= 7'(LAST - SYMBOL_GAP));

    acq_clock_gate u_gate (
      .clk,
      .enable((rst && !test_mode) || !(late || early)),
      .test_enable,
      .gated_clk(segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      line_re[0] <= chain_re[segment];
      line_im[0] <= chain_im[segment];
      for (int index = 1; index < SEGMENT; index++) begin
        line_re[index] <= line_re[index-1];
        line_im[index] <= line_im[index-1];
      end
    end

    assign chain_re[segment+1] = line_re[SEGMENT-1];
    assign chain_im[segment+1] = line_im[SEGMENT-1];
  end

endmodule
