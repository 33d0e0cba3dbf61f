// Code spectrum SRAM wrapper

module acq_sram_1p_code
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      quiet,

  input  logic                      en,
  input  logic                      we,
  input  logic [BRANCHES-1:0]       we_branch,
  input  logic [7:0]                addr,
  input  logic [32*BRANCHES-1:0]    wr_data,
  output logic [32*BRANCHES-1:0]    rd_data,

  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [7:0]                bist_addr,
  input  logic [1:0]                bist_data,
  input  logic                      bist_cmp,
  input  logic [1:0]                bist_expect,
  input  logic                      bist_clear,
  output logic                      bist_fail
);

  localparam int W = 32 * BRANCHES;

  logic [W-1:0] dout;
  logic [W-1:0] bit_mask;
  logic [W-1:0] bist_pattern;
  logic [W-1:0] bist_golden;
  logic         men_allow;

  // Expand the two-bit BIST background into a word
  assign bist_pattern = {W{bist_data[1]}} ^ (bist_data[0] ? {(W/2){2'b01}} : {W{1'b0}});
  assign bist_golden = {W{bist_expect[1]}} ^ (bist_expect[0] ? {(W/2){2'b01}} : {W{1'b0}});

  // Write only the addressed branch
  always_comb begin
    for (int b = 0; b < BRANCHES; b++)
      bit_mask[32*b +: 32] = {32{we_branch[b]}};
  end

  // Keep the macro disabled in scan and while an instruction change settles
  assign men_allow = !test_mode && !quiet;

  if (BRANCHES == 1) begin : g_narrow
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(en && men_allow),
      .A_WEN(we),
      .A_REN(!we),
      .A_ADDR(addr),
      .A_DIN(wr_data),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(bit_mask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men && men_allow),
      .A_BIST_WEN(bist_wen),
      .A_BIST_REN(bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_pattern),
      .A_BIST_BM({W{1'b1}})
    );
  end else begin : g_wide
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(en && men_allow),
      .A_WEN(we),
      .A_REN(!we),
      .A_ADDR(addr),
      .A_DIN(wr_data),
      .A_DLY(1'b1),
      .A_DOUT(dout),
      .A_BM(bit_mask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_en),
      .A_BIST_MEN(bist_men && men_allow),
      .A_BIST_WEN(bist_wen),
      .A_BIST_REN(bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN(bist_pattern),
      .A_BIST_BM({W{1'b1}})
    );
  end

  // Register read data at the macro pins
  // In scan the register captures the write data, because the macro is off.
  always_ff @(posedge clk) begin
    if (test_mode)
      rd_data <= wr_data;
    else
      rd_data <= dout;
  end

  // Compare BIST reads beside the macro
  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_cmp && (rd_data != bist_golden))
      bist_fail <= 1'b1;
  end

endmodule
