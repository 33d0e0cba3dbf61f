// Single-port 64x64 SRAM wrapper

module acq_sram_1p_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        quiet,

  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic        bist_cmp,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] dout;
  logic [63:0] bist_pattern;
  logic [63:0] bist_golden;
  logic        men_allow;

  // Expand the two-bit BIST background into a word
  assign bist_pattern = {64{bist_data[1]}} ^ (bist_data[0] ? 64'h5555_5555_5555_5555 : 64'h0);
  assign bist_golden = {64{bist_expect[1]}} ^ (bist_expect[0] ? 64'h5555_5555_5555_5555 : 64'h0);

  // Keep the macro disabled in scan and while an instruction change settles
  assign men_allow = !test_mode && !quiet;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en && men_allow),
    .A_WEN(we),
    .A_REN(!we),
    .A_ADDR(addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men && men_allow),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_pattern),
    .A_BIST_BM({64{1'b1}})
  );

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
