// Top netlist scan test

`timescale 1ns / 1ps

module top_scan_tb;

  import acq_pkg::*;

  localparam real CLK_PERIOD_NS = 40.0;
  localparam int CHAINS = LANE_CHAINS + TOP_CHAINS;
  localparam int FLAG_BITS = (LANES - 1) * LANE_CHAINS;
  localparam int SCAN_REGISTER_BITS = FLAG_BITS + 1;
  localparam int FAULT_LANE = 2;

  `include "top_ports.svh"

  // Scan access: lane 0's chains on 3:0, the top's own on 7:4
  logic [CHAINS-1:0] chain_in = '0;
  logic              scan_enable = 1'b0;
  wire  [CHAINS-1:0] chain_out = test_scan_out;

  assign test_scan_in = chain_in;
  assign test_scan_en = scan_enable;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("ERROR %s", message);
  endfunction

  `include "wrapper_port.svh"
  `include "scan_shift.svh"

  // Set the compare enable, keeping the flags as captured
  task automatic enable_compare();
    logic [31:0] value;
    access_data_register(SCAN_REGISTER_BITS, 32'(1) << FLAG_BITS, 1'b1, value);
    $display("%0.1f ns: compare enable written", $realtime);
  endtask

  initial begin
    int          limit;
    int          extra;
    int          fault;
    string       expect_text;
    bit          expect_fault;
    int          length[CHAINS];
    int          longest;
    logic [31:0] value;
    logic [FLAG_BITS-1:0] flags;
    logic [FLAG_BITS-1:0] fault_mask;

    if (!$value$plusargs("chain_limit=%d", limit))
      limit = 4096;
    if (!$value$plusargs("extra_bits=%d", extra))
      extra = 512;
    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    expect_fault = (fault != 0);
    if ($value$plusargs("expect=%s", expect_text))
      expect_fault = (expect_text == "fault");
    if (expect_fault)
      $display("fault %0d injected, expecting compare flags of lane %0d alone", fault, FAULT_LANE);
    else
      $display("fault %0d injected, expecting clear compare flags", fault);
    prbs_seed(16'h5EED);

    // Enter internal test
    apply_resets();
    repeat (8) @(posedge clk);
    load_instruction(WIR_INTEST);
    repeat (64) @(posedge clk);
    if (smp_tready !== 1'b0 || cmd_tready !== 1'b0)
      fail($sformatf("ready outputs %b %b in internal test", smp_tready, cmd_tready));

    // Check every chain end to end, and start comparing once the chains are full
    fork
      measure_chains(limit, extra, length);
      begin
        wait (shift_count == limit);
        enable_compare();
      end
    join
    longest = 0;
    foreach (length[c])
      longest = (length[c] > longest) ? length[c] : longest;

    // Load, capture twice, and unload, with a difference forced into one lane's load
    if (longest > 0) begin
      if (fault == 1) begin
        force dut.\g_lane[2].u_lane .scan_in_net_2 = 1'b1;
        $display("%0.1f ns: forcing lane %0d's chain 2 input high during the load", $realtime, FAULT_LANE);
      end
      load_unload(longest, "load");
      release dut.\g_lane[2].u_lane .scan_in_net_2;
      for (int pattern = 0; pattern < 2; pattern++) begin
        capture_cycle();
        load_unload(longest, $sformatf("unload %0d", pattern));
      end
    end

    // Read the sticky flags
    @(negedge clk);
    scan_enable <= 1'b0;
    repeat (8) @(posedge clk);
    access_data_register(SCAN_REGISTER_BITS, 32'(1) << FLAG_BITS, 1'b0, value);
    flags = value[FLAG_BITS-1:0];
    $display("%0.1f ns: scan register %b, compare enable %b, flags %b", $realtime, value[SCAN_REGISTER_BITS-1:0],
             value[FLAG_BITS], flags);
    if (value[FLAG_BITS] !== 1'b1)
      fail("compare enable did not read back as set");
    fault_mask = {LANE_CHAINS{1'b1}} << ((FAULT_LANE - 1) * LANE_CHAINS);
    if ($isunknown(flags))
      fail($sformatf("compare flags unknown: %b", flags));
    else if (!expect_fault && flags != '0)
      fail($sformatf("compare flags set on a good netlist: %b", flags));
    else if (expect_fault && ((flags & fault_mask) == '0 || (flags & ~fault_mask) != '0))
      fail($sformatf("compare flags %b, expected only lane %0d's (%b)", flags, FAULT_LANE, fault_mask));
    else
      $display("compare flags as expected");

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
