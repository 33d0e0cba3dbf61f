// Top netlist reset test

`timescale 1ns / 1ps

module top_reset_tb;

  import acq_pkg::*;

  localparam real CLK_PERIOD_NS = 6.41;
  localparam int SETTLE_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;

  `include "top_ports.svh"

  int failures = 0;
  int unknown_cycles = 0;
  bit watching = 1'b0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 8)
      $display("ERROR %s", message);
  endfunction

  // Check the control outputs at every clk edge while watching
  always @(posedge clk) begin
    if (watching && $isunknown({smp_tready, cmd_tready, rpt_tvalid, rpt_tlast, rpt_symbol_done, test_scan_out})) begin
      unknown_cycles++;
      fail($sformatf("%0.1f ns: smp_tready %b cmd_tready %b rpt_tvalid %b rpt_tlast %b rpt_symbol_done %b test_scan_out %b",
                     $realtime, smp_tready, cmd_tready, rpt_tvalid, rpt_tlast, rpt_symbol_done, test_scan_out));
    end
  end

  always @(posedge tck) begin
    if (watching && $isunknown(test_wso)) begin
      unknown_cycles++;
      fail($sformatf("%0.1f ns: test_wso %b", $realtime, test_wso));
    end
  end

  initial begin
    int fault;

    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    apply_resets();

    // Watch the idle design after the resets
    repeat (SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 1'b1;
    $display("%0.1f ns: watching the control outputs for %0d clk cycles", $realtime, WATCH_CYCLES);
    repeat (WATCH_CYCLES / 2) @(posedge clk);

    // Drive smp_tready unknown for one cycle, which must fail
    if (fault == 1) begin
      @(negedge clk);
      force dut.smp_tready = 1'bx;
      $display("%0.1f ns: smp_tready forced unknown for one cycle", $realtime);
      @(negedge clk);
      release dut.smp_tready;
    end

    repeat (WATCH_CYCLES / 2) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;
    $display("%0.1f ns: smp_tready %b cmd_tready %b rpt_tvalid %b rpt_tlast %b rpt_symbol_done %b test_wso %b test_scan_out %b",
             $realtime, smp_tready, cmd_tready, rpt_tvalid, rpt_tlast, rpt_symbol_done, test_wso, test_scan_out);
    if (smp_tready !== 1'b1 || cmd_tready !== 1'b1)
      fail("the ports did not become ready after the resets");

    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors, %0d unknown samples", failures, unknown_cycles);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
