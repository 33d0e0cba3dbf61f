// Lane netlist scan test

`timescale 1ns / 1ps

module lane_scan_tb;

  import acq_pkg::*;

  localparam int CHAINS = LANE_CHAINS;
  localparam real PERIOD_NS = 40.0;

  // Ports
  logic                      clk = 1'b0;
  logic                      lane_rst = 1'b1;
  logic                      in_valid = 1'b0;
  logic                      in_first = 1'b0;
  logic [TAG_W-1:0]          in_tag = '0;
  logic [Y_W-1:0]            in_re = '0;
  logic [Y_W-1:0]            in_im = '0;
  logic                      thr_valid = 1'b0;
  logic [THR_W-1:0]          thr = '0;
  wire                       sum_valid;
  wire  [SUM_W-1:0]          sum;
  wire                       out_valid;
  wire                       out_first;
  wire  [TAG_W-1:0]          out_tag;
  wire  [IFFT_W*BRANCHES-1:0] out_re;
  wire  [IFFT_W*BRANCHES-1:0] out_im;
  logic                      code_wr_valid = 1'b0;
  wire                       code_wr_done;
  logic [7:0]                code_wr_addr = '0;
  logic [BRANCHES-1:0]       code_wr_mask = '0;
  logic [2*CODE_W-1:0]       code_wr_data = '0;
  logic                      dump_req = 1'b0;
  logic [7:0]                dump_addr = '0;
  wire                       dump_valid;
  wire  [POW_W-1:0]          dump_data;
  logic                      test_mode = 1'b1;
  logic                      wbc_intest = 1'b1;
  logic                      wbc_extest = 1'b0;
  wire                       scan_en;
  wire  [CHAINS-1:0]         scan_in;
  wire  [CHAINS-1:0]         scan_out;
  logic                      quiet = 1'b0;
  logic                      bist_en = 1'b0;
  logic                      bist_men = 1'b0;
  logic                      bist_wen = 1'b0;
  logic                      bist_ren = 1'b0;
  logic [7:0]                bist_addr = '0;
  logic [1:0]                bist_data = '0;
  logic                      bist_cmp = 1'b0;
  logic [1:0]                bist_expect = '0;
  logic                      bist_clear = 1'b0;
  wire  [1:0]                bist_fail;

  acq_lane dut (.*);

  // Scan access
  logic [CHAINS-1:0] chain_in;
  logic              scan_enable = 1'b0;
  wire  [CHAINS-1:0] chain_out = scan_out;

  assign scan_in = chain_in;
  assign scan_en = scan_enable;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("ERROR %s", message);
  endfunction

  `include "scan_shift.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    int limit;
    int extra;
    int length[CHAINS];
    int longest;
    int fault;

    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    if (!$value$plusargs("chain_limit=%d", limit))
      limit = 4096;
    if (!$value$plusargs("extra_bits=%d", extra))
      extra = 512;
    chain_in = '0;
    prbs_seed(16'hACE1);

    // Reset the lane in test mode
    repeat (4) @(posedge clk);
    @(negedge clk);
    lane_rst <= 1'b0;
    $display("%0.1f ns: lane reset released, test mode and internal test held", $realtime);

    // Cut chain 1 at its input, which must fail
    if (fault == 1) begin
      force dut.scan_in_net_1 = 1'b0;
      $display("forcing the input of chain 1 low");
    end

    // Check every chain end to end
    measure_chains(limit, extra, length);
    longest = 0;
    foreach (length[c])
      longest = (length[c] > longest) ? length[c] : longest;

    // Capture twice, each time unloading the last response
    if (longest > 0) begin
      load_unload(longest, "load");
      for (int pattern = 0; pattern < 2; pattern++) begin
        capture_cycle();
        load_unload(longest, $sformatf("unload %0d", pattern));
      end
    end

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
