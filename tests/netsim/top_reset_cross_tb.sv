// Top netlist resets across the instruction transfer

`timescale 1ns / 1ps

module top_reset_cross_tb;

  import acq_pkg::*;

  localparam real CLK_PERIOD_NS = 6.41;
  localparam int TRANSFER_CYCLES = 12;
  localparam int READY_LIMIT = 60;
  localparam int HOLD_WATCH = 100;
  localparam logic [2:0] INTEST = 3'd1;
  localparam logic [2:0] BYPASS = 3'd0;

  `include "top_ports.svh"

  int failures = 0;
  int unknown_cycles = 0;
  bit watching = 1'b0;
  int ready_worst = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 16)
      $display("ERROR %s", message);
  endfunction

  `include "wrapper_port.svh"

  // Check the control outputs at every clk edge, and the ports while rst_n is low
  always @(posedge clk) begin
    if (watching && $isunknown({smp_tready, cmd_tready, rpt_tvalid, rpt_symbol_done})) begin
      unknown_cycles++;
      fail($sformatf("%0.1f ns: smp_tready %b cmd_tready %b rpt_tvalid %b rpt_symbol_done %b", $realtime, smp_tready,
                     cmd_tready, rpt_tvalid, rpt_symbol_done));
    end
    if (watching && !rst_n && (smp_tready !== 1'b0 || cmd_tready !== 1'b0))
      fail($sformatf("%0.1f ns: smp_tready %b cmd_tready %b while rst_n is low", $realtime, smp_tready, cmd_tready));
  end

  // Capture the instruction register and shift it out
  task automatic read_instruction(output logic [2:0] value);
    wrapper_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 3; i++) begin
      @(negedge tck);
      test_capture_wr <= 1'b0;
      test_shift_wr <= 1'b1;
      @(posedge tck);
      value[i] = test_wso;
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // Wait for both ports to be ready and stay ready, and return the cycles taken
  task automatic wait_ready(input string label, output int cycles);
    cycles = 0;
    while ((smp_tready !== 1'b1 || cmd_tready !== 1'b1) && cycles <= READY_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles > READY_LIMIT)
      fail($sformatf("%s: ports not ready within %0d clk cycles", label, READY_LIMIT));
    if (cycles > ready_worst)
      ready_worst = cycles;
    repeat (8) begin
      @(posedge clk);
      if (smp_tready !== 1'b1 || cmd_tready !== 1'b1)
        fail($sformatf("%s: ports fell again after becoming ready", label));
    end
  endtask

  // Apply rst_n, test_wrst_n or both for their minimum lengths, from a clk falling edge
  task automatic apply_at(input bit core, input bit wrapper);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (wrapper)
      test_wrst_n = 1'b0;
    fork
      if (wrapper) begin
        repeat (WRAPPER_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        test_wrst_n = 1'b1;
      end
      if (core) begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // Load internal test from bypass and apply the resets a number of clk cycles after the update edge
  task automatic trial(input string kind, input bit core, input bit wrapper, input int offset, input bit skip_bypass);
    logic [2:0] expected;
    logic [2:0] value;
    int         cycles;
    string      label;

    label = $sformatf("%s at cycle %0d of the transfer", kind, offset);
    fork
      load_instruction(INTEST);
      begin
        @(posedge tck iff (test_select_wir && test_update_wr));
        repeat (offset) @(posedge clk);
        apply_at(core, wrapper);
      end
    join

    // Expect bypass at once after test_wrst_n, and internal test kept after rst_n alone
    expected = wrapper ? BYPASS : INTEST;
    if (expected == BYPASS)
      wait_ready(label, cycles);
    read_instruction(value);
    if (value !== expected)
      fail($sformatf("%s: instruction register reads %b, expected %b", label, value, expected));

    // Keep the core held while internal test stays in force, then return to bypass
    if (expected == INTEST) begin
      repeat (HOLD_WATCH) begin
        @(posedge clk);
        if (smp_tready !== 1'b0 || cmd_tready !== 1'b0)
          fail($sformatf("%s: smp_tready %b cmd_tready %b with internal test in force", label, smp_tready,
                         cmd_tready));
      end
      if (skip_bypass)
        $display("%0.1f ns: bypass load left out, which must fail", $realtime);
      else
        load_instruction(BYPASS);
      wait_ready(label, cycles);
    end
    $display("%0.1f ns: %s: instruction %0d, ports ready after %0d clk cycles", $realtime, label, value, cycles);
  endtask

  initial begin
    int fault;
    int cycles;

    if (!$value$plusargs("fault=%d", fault))
      fault = 0;
    apply_resets();
    watching = 1'b1;
    wait_ready("first reset", cycles);

    // Sweep each reset alone and both together over the transfer
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      trial("rst_n", 1'b1, 1'b0, offset, fault == 1 && offset == TRANSFER_CYCLES - 1);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      trial("test_wrst_n", 1'b0, 1'b1, offset, 1'b0);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      trial("both resets", 1'b1, 1'b1, offset, 1'b0);

    watching = 1'b0;
    $display("%0.1f ns: %0d trials, ports ready at most %0d clk cycles after the last reset or bypass load", $realtime,
             3 * TRANSFER_CYCLES, ready_worst);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors, %0d unknown samples", failures, unknown_cycles);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
