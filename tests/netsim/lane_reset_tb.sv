// Lane netlist reset test

`timescale 1ns / 1ps

module lane_reset_tb;

  import acq_pkg::*;

  localparam real PERIOD_NS = 6.41;
  localparam int RESET_CYCLES = 16;
  localparam int KNOWN_FROM = 3;
  localparam int WATCH_CYCLES = 400;

  // Ports
  logic                       clk = 1'b0;
  logic                       lane_rst = 1'b1;
  logic                       in_valid = 1'b0;
  logic                       in_first = 1'b0;
  logic [TAG_W-1:0]           in_tag = '0;
  logic [Y_W-1:0]             in_re = '0;
  logic [Y_W-1:0]             in_im = '0;
  logic                       thr_valid = 1'b0;
  logic [THR_W-1:0]           thr = '0;
  wire                        sum_valid;
  wire  [SUM_W-1:0]           sum;
  wire                        out_valid;
  wire                        out_first;
  wire  [TAG_W-1:0]           out_tag;
  wire  [IFFT_W*BRANCHES-1:0] out_re;
  wire  [IFFT_W*BRANCHES-1:0] out_im;
  logic                       code_wr_valid = 1'b0;
  wire                        code_wr_done;
  logic [7:0]                 code_wr_addr = '0;
  logic [BRANCHES-1:0]        code_wr_mask = '0;
  logic [2*CODE_W-1:0]        code_wr_data = '0;
  logic                       dump_req = 1'b0;
  logic [7:0]                 dump_addr = '0;
  wire                        dump_valid;
  wire  [POW_W-1:0]           dump_data;
  logic                       test_mode = 1'b0;
  logic                       wbc_intest = 1'b0;
  logic                       wbc_extest = 1'b0;
  logic                       scan_en = 1'b0;
  logic [LANE_CHAINS-1:0]     scan_in = '0;
  wire  [LANE_CHAINS-1:0]     scan_out;
  logic                       quiet = 1'b0;
  logic                       bist_en = 1'b0;
  logic                       bist_men = 1'b0;
  logic                       bist_wen = 1'b0;
  logic                       bist_ren = 1'b0;
  logic [7:0]                 bist_addr = '0;
  logic [1:0]                 bist_data = '0;
  logic                       bist_cmp = 1'b0;
  logic [1:0]                 bist_expect = '0;
  logic                       bist_clear = 1'b0;
  wire  [1:0]                 bist_fail;

  acq_lane dut (.*);

  initial begin
    #1;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int failures = 0;
  int cycle = 0;
  bit watching = 1'b0;

  // Check the strobes at every clk edge while watching
  always @(posedge clk) begin
    cycle++;
    if (watching && $isunknown({out_valid, out_first, sum_valid, code_wr_done, dump_valid, scan_out})) begin
      failures++;
      if (failures <= 8)
        $display("ERROR cycle %0d: out_valid %b out_first %b sum_valid %b code_wr_done %b dump_valid %b scan_out %b",
                 cycle, out_valid, out_first, sum_valid, code_wr_done, dump_valid, scan_out);
    end
  end

  initial begin
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      $display("lane_rst left out, which must fail");
      lane_rst = 1'b0;
    end

    // Watch from the third cycle of lane_rst
    repeat (KNOWN_FROM) @(posedge clk);
    @(negedge clk);
    watching = 1'b1;
    repeat (RESET_CYCLES - KNOWN_FROM) @(posedge clk);
    @(negedge clk);
    lane_rst = 1'b0;
    $display("%0.1f ns: lane_rst held %0d cycles, strobes watched from its cycle %0d", $realtime, RESET_CYCLES,
             KNOWN_FROM);
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;
    $display("%0.1f ns: out_valid %b out_first %b sum_valid %b code_wr_done %b dump_valid %b scan_out %b after %0d idle cycles",
             $realtime, out_valid, out_first, sum_valid, code_wr_done, dump_valid, scan_out, WATCH_CYCLES);

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d unknown samples", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
