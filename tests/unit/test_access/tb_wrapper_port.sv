// Wrapper serial port testbench

module tb_wrapper_port;
  import acq_pkg::*;

  localparam int FAIL_W = 10;
  localparam int STATUS_W = 12 + 1 + FAIL_W;

  logic                tck = 1'b0;
  logic                test_wrst_n = 1'b0;
  logic                test_wsi = 1'b0;
  logic                test_select_wir = 1'b0;
  logic                test_shift_wr = 1'b0;
  logic                test_capture_wr = 1'b0;
  logic                test_update_wr = 1'b0;
  logic                test_wso;
  logic [WIR_W-1:0]    wir;
  logic                compare_enable;
  logic [STATUS_W-1:0] status = '0;
  int                  errors = 0;

  acq_wrapper_port #(.FAIL_W(FAIL_W)) dut (.*);

  always #100 tck = !tck;

  `include "wrapper_tester.svh"

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Check that test_wso moves only on the falling edge
  always @(posedge tck) begin
    logic launched;
    launched = test_wso;
    #5;
    check(test_wso == launched, "test_wso changed after a rising edge");
  end

  initial begin
    logic [31:0] captured;

    $display("wrapper port: reset");
    repeat (3) @(negedge tck);
    test_wrst_n = 1'b1;
    tester_idle(2);
    check(wir == WIR_BYPASS, "instruction not bypass after reset");
    check(compare_enable == 1'b0, "compare enable set after reset");

    $display("wrapper port: bypass register delays by one bit");
    tester_scan(1'b0, 8, 32'h0000_00b5, captured);
    check(captured[7:0] == 8'h6a, $sformatf("bypass returned %h", captured[7:0]));

    $display("wrapper port: instruction update and read back");
    tester_scan(1'b1, 3, {29'b0, WIR_MBIST}, captured);
    check(captured[2:0] == WIR_BYPASS, "instruction register did not capture bypass");
    check(wir == WIR_MBIST, "instruction not updated to memory BIST");
    tester_scan(1'b1, 3, {29'b0, WIR_MBIST}, captured);
    check(captured[2:0] == WIR_MBIST, "instruction register did not capture memory BIST");

    $display("wrapper port: instruction holds until update");
    @(negedge tck);
    test_select_wir = 1'b1;
    test_shift_wr = 1'b1;
    test_wsi = 1'b0;
    repeat (3) @(negedge tck);
    test_shift_wr = 1'b0;
    check(wir == WIR_MBIST, "instruction changed during shift");
    tester_idle(1);

    $display("wrapper port: BIST status register");
    status[22:11] = 12'hfff;
    status[10] = 1'b1;
    status[9:0] = 10'h2a5;
    tester_idle(3);
    tester_scan(1'b0, 11, 32'h0, captured);
    check(captured[0] == 1'b1, "done not captured");
    check(captured[10:1] == 10'h2a5, $sformatf("fail flags captured as %h", captured[10:1]));
    check(compare_enable == 1'b0, "BIST register wrote the compare enable");
    check(wir == WIR_MBIST, "data register update changed the instruction");

    $display("wrapper port: scan register and compare enable");
    tester_instruction(WIR_INTEST);
    check(wir == WIR_INTEST, "instruction not updated to internal test");
    status[22:11] = 12'ha5c;
    tester_idle(3);
    tester_scan(1'b0, 13, 32'h1000, captured);
    check(captured[11:0] == 12'ha5c, $sformatf("mismatch flags captured as %h", captured[11:0]));
    check(captured[12] == 1'b0, "compare enable read back set");
    check(compare_enable == 1'b1, "compare enable not written");
    tester_instruction(WIR_EXTEST);
    tester_scan(1'b0, 13, 32'h1000, captured);
    check(captured[12] == 1'b1, "compare enable read back clear");
    check(compare_enable == 1'b1, "compare enable lost in external test");

    $display("wrapper port: compare enable only updates in its own register");
    @(negedge tck);
    test_shift_wr = 1'b1;
    test_wsi = 1'b0;
    repeat (13) @(negedge tck);
    test_shift_wr = 1'b0;
    tester_instruction(WIR_BYPASS);
    tester_scan(1'b0, 4, 32'h0, captured);
    check(compare_enable == 1'b1, "bypass update wrote the compare enable");
    tester_instruction(WIR_MBIST);
    tester_scan(1'b0, 11, 32'h0, captured);
    check(compare_enable == 1'b1, "BIST register update wrote the compare enable");

    $display("wrapper port: unknown instruction acts as bypass");
    tester_instruction(3'd6);
    tester_scan(1'b0, 8, 32'h0000_0033, captured);
    check(captured[7:0] == 8'h66, $sformatf("instruction 6 returned %h", captured[7:0]));
    check(compare_enable == 1'b1, "compare enable written in bypass");

    $display("wrapper port: wrapper reset");
    tester_instruction(WIR_MBIST);
    tester_reset();
    check(wir == WIR_BYPASS, "instruction not bypass after wrapper reset");
    check(compare_enable == 1'b0, "compare enable not cleared by wrapper reset");
    tester_instruction(WIR_INTEST);
    status[22:11] = '0;
    tester_idle(3);
    tester_scan(1'b0, 13, 32'h0, captured);
    check(captured[12:0] == 13'h0, "scan register not cleared");

    if (errors == 0)
      $display("wrapper port: PASS");
    else
      $error("wrapper port: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
