// Lane netlist reset test

`timescale 1ns / 1ps

module lane_reset_tb;

  import acq_pkg::*;

  localparam real PERIOD_NS = 6.41;
  localparam int RESET_CYCLES = 16;
  localparam int KNOWN_FROM = 3;
  localparam int WATCH_CYCLES = 400;
  localparam int DUMP_RETURN = 4;
  localparam int DUMP_WAIT = 8;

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
  bit quiet_strobes = 1'b0;
  int rise_cycle = 0;
  int dump_returns = 0;
  int dump_return_cycle = 0;

  // Offer one dump request, registered at the next edge, and return that edge's number
  task automatic request_dump(input bit at_once, output int registered);
    if (!at_once)
      @(negedge clk);
    dump_req = 1'b1;
    dump_addr = 8'h11;
    @(negedge clk);
    dump_req = 1'b0;
    registered = cycle;
  endtask

  // Check the strobes at every clk edge while watching
  always @(posedge clk) begin
    cycle++;
    if (watching && $isunknown({out_valid, out_first, sum_valid, code_wr_done, dump_valid, scan_out})) begin
      failures++;
      if (failures <= 8)
        $display("ERROR cycle %0d: out_valid %b out_first %b sum_valid %b code_wr_done %b dump_valid %b scan_out %b",
                 cycle, out_valid, out_first, sum_valid, code_wr_done, dump_valid, scan_out);
    end

    // Count the dump words
    if (dump_valid === 1'b1) begin
      dump_returns++;
      dump_return_cycle = cycle;
    end

    // Check that the strobes are low from the second edge after lane_rst rises
    // The reset copies are set at once, so the counters clear at the first edge and the port
    // registers at the second. A copy that loads lane_rst at an edge is one edge late here. The
    // values sampled at an edge are those that the edge before left.
    if (quiet_strobes && cycle > rise_cycle + 2 && {out_valid, sum_valid, dump_valid} !== 3'b000) begin
      failures++;
      if (failures <= 8)
        $display("ERROR cycle %0d: out_valid %b sum_valid %b dump_valid %b after edge %0d of lane_rst",
                 cycle, out_valid, sum_valid, dump_valid, cycle - 1 - rise_cycle);
    end
  end

  // Offer a dump and check that one word returns a fixed number of edges after the request is registered
  task automatic check_dump(input string label, input bit at_once, input int count, input int edges);
    int registered;
    int returns_before;
    returns_before = dump_returns;
    request_dump(at_once, registered);
    repeat (DUMP_WAIT) @(posedge clk);
    @(negedge clk);
    if (dump_returns - returns_before != count || dump_return_cycle - registered != edges) begin
      failures++;
      $display("ERROR dump with %s: %0d words, the last at edge %0d after its request, expected %0d at edge %0d", label,
               dump_returns - returns_before, dump_return_cycle - registered, count, edges);
    end else
      $display("%0.1f ns: dump with %s returned at edge %0d after its request", $realtime, label, edges);
  endtask

  initial begin
    bit skip_reset;
    int fault;
    int registered;
    int dumps_before;

    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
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

    // Time a dump without a reset
    check_dump("no reset", 1'b0, 1, DUMP_RETURN);

    // Raise lane_rst between the dump's first and second edges, and hold it for 16 cycles as rst_n
    // The dump must never return. With the fault, lane_rst rises one edge later than the bench counts.
    request_dump(1'b0, registered);
    @(posedge clk);
    #(PERIOD_NS / 4.0);
    rise_cycle = cycle;
    quiet_strobes = 1'b1;
    dumps_before = dump_returns;
    if (fault == 1) begin
      $display("lane_rst raised one edge late, which must fail");
      @(posedge clk);
      #(PERIOD_NS / 4.0);
    end
    lane_rst = 1'b1;
    $display("%0.1f ns: lane_rst raised after edge %0d, with the dump registered at edge %0d in flight", $realtime,
             rise_cycle, registered);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    quiet_strobes = 1'b0;
    if (dump_returns != dumps_before) begin
      failures++;
      $display("ERROR the dump in flight returned at edge %0d, %0d edges after lane_rst rose", dump_return_cycle,
               dump_return_cycle - rise_cycle);
    end else
      $display("%0.1f ns: the dump in flight was dropped, strobes low from the second edge of lane_rst", $realtime);

    // Release lane_rst with a dump offered in the first cycle after it, which returns as usual
    lane_rst = 1'b0;
    check_dump("first cycle after lane_rst", 1'b1, 1, DUMP_RETURN);

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
