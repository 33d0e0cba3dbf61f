// Two-port 256x32 SRAM wrapper

module acq_sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        quiet,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_data,
  input  logic        bist_cmp,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] bist_pattern;
  logic [31:0] bist_golden;
  logic        men_allow;

  // Expand the two-bit BIST background into a word
  assign bist_pattern = {32{bist_data[1]}} ^ (bist_data[0] ? 32'h5555_5555 : 32'h0);
  assign bist_golden = {32{bist_expect[1]}} ^ (bist_expect[0] ? 32'h5555_5555 : 32'h0);

  // Keep the macro disabled in scan and while an instruction change settles
  assign men_allow = !test_mode && !quiet;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(wr_en && men_allow),
    .A_WEN(wr_en),
    .A_REN(1'b0),
    .A_ADDR(wr_addr),
    .A_DIN(wr_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men && bist_wen && men_allow),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_pattern),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(rd_en && men_allow),
    .B_WEN(1'b0),
    .B_REN(rd_en),
    .B_ADDR(rd_addr),
    .B_DIN(32'h0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM(32'h0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_men && bist_ren && men_allow),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(32'h0),
    .B_BIST_BM(32'h0)
  );

  // Register read data at the macro pins
  // In scan the register captures the write data, because the macro is off.
  always_ff @(posedge clk) begin
    if (test_mode)
      rd_data <= wr_data;
    else
      rd_data <= b_dout;
  end

  // Compare BIST reads beside the macro
  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (bist_cmp && (rd_data != bist_golden))
      bist_fail <= 1'b1;
  end

endmodule
