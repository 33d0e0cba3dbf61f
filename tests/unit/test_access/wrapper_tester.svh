// Wrapper serial port tester tasks
// The including bench declares tck and the test_ signals. Inputs change on
// the falling edge and test_wso is sampled just before the rising edge.

task automatic tester_idle(input int cycles);
  repeat (cycles) begin
    @(negedge tck);
    test_select_wir = 1'b0;
    test_shift_wr = 1'b0;
    test_capture_wr = 1'b0;
    test_update_wr = 1'b0;
    test_wsi = 1'b0;
  end
endtask

// Capture, shift in new bits and update, returning the captured bits
task automatic tester_scan(input logic select_wir, input int length,
                           input logic [31:0] data_in, output logic [31:0] data_out);
  data_out = '0;
  @(negedge tck);
  test_select_wir = select_wir;
  test_capture_wr = 1'b1;
  test_shift_wr = 1'b0;
  test_update_wr = 1'b0;
  for (int i = 0; i < length; i++) begin
    @(negedge tck);
    test_capture_wr = 1'b0;
    test_shift_wr = 1'b1;
    test_wsi = data_in[i];
    @(posedge tck);
    data_out[i] = test_wso;
  end
  @(negedge tck);
  test_shift_wr = 1'b0;
  test_update_wr = 1'b1;
  test_wsi = 1'b0;
  @(negedge tck);
  test_update_wr = 1'b0;
  test_select_wir = 1'b0;
endtask

task automatic tester_instruction(input logic [2:0] code);
  logic [31:0] unused;
  tester_scan(1'b1, 3, {29'b0, code}, unused);
endtask

task automatic tester_reset();
  @(negedge tck);
  test_wrst_n = 1'b0;
  repeat (2) @(negedge tck);
  test_wrst_n = 1'b1;
endtask
