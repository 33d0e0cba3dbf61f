// Wrapper serial port tasks

  // Drive one tck cycle of the wrapper port
  task automatic wrapper_cycle(input bit select, input bit shift, input bit capture, input bit update, input bit data);
    @(negedge tck);
    test_select_wir <= select;
    test_shift_wr <= shift;
    test_capture_wr <= capture;
    test_update_wr <= update;
    test_wsi <= data;
    @(posedge tck);
  endtask

  // Shift and update the instruction register, least significant bit first
  task automatic load_instruction(input logic [2:0] instruction);
    for (int i = 0; i < 3; i++)
      wrapper_cycle(1'b1, 1'b1, 1'b0, 1'b0, instruction[i]);
    wrapper_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    $display("%0.1f ns: wrapper instruction %0d loaded", $realtime, instruction);
  endtask

  // Capture the data register in force and shift a new value in while the captured one comes out
  task automatic access_data_register(input int width, input logic [31:0] value_in, input bit update,
                                      output logic [31:0] value_out);
    value_out = '0;
    wrapper_cycle(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    for (int i = 0; i < width; i++) begin
      @(negedge tck);
      test_capture_wr <= 1'b0;
      test_shift_wr <= 1'b1;
      test_wsi <= value_in[i];
      @(posedge tck);
      value_out[i] = test_wso;
    end
    wrapper_cycle(1'b0, 1'b0, 1'b0, update, 1'b0);
    wrapper_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask
