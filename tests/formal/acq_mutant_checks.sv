// Mutant equivalence checks

// Clock gate of the accumulation clock, frozen against its mutant
module acq_acc_gate_check (
  input logic gate_enable,
  input logic test_enable
);

  logic frozen;
  logic mutated;

  // Form the enable that the cell latches, as written and as mutated
  assign frozen = gate_enable || test_enable;
`ifdef BAD_GATE
  assign mutated = 1'b0 || test_enable;
`else
  assign mutated = gate_enable || 1'b0;
`endif

  always_comb assert (frozen == mutated);

endmodule

// Capture bank write data, frozen against its mutant
module acq_bank_data_check (
  input logic        rd_en,
  input logic        buffer_valid,
  input logic        wr_en,
  input logic [63:0] sram_wr_data,
  input logic        macro_write,
  input logic        scan_capture
);

  logic [63:0] mutated;

  // Force bit 7 low in the branch that the mutant changes
  always_comb begin
    mutated = sram_wr_data;
`ifdef BAD_DATA
    if (!rd_en && !buffer_valid && wr_en)
      mutated[7] = 1'b0;
`else
    if (rd_en)
      mutated[7] = 1'b0;
`endif
  end

  // The macro takes A_DIN only on a write, and the wrapper's read register takes it in scan
  always_comb assert (!(macro_write || scan_capture) || (mutated == sram_wr_data));

endmodule

// Invariants of the instruction sequencer that carry the induction
module acq_test_seq_check (
  input logic       core_hold,
  input logic       test_mode,
  input logic       bist_mode,
  input logic [1:0] state,
  input logic [1:0] applied
);

  // Check that the modes follow the applied instruction and hold the core
  always_comb begin
    assert (state != 2'd3);
    assert (test_mode == ((applied == 2'd1) || (applied == 2'd2)));
    assert (bist_mode == (applied == 2'd3));
    assert ((state == 2'd0) || core_hold);
    assert ((state != 2'd0) || (core_hold == (applied != 2'd0)));
  end

endmodule

// Core reset behind the sequencer's hold
module acq_core_reset_check (
  input logic       core_rst,
  input logic       test_mode,
  input logic       bist_mode,
  input logic [1:0] state,
  input logic       window_count,
  input logic       read_active
);

  // Check that the core is in reset whenever a test mode or its settling needs it
  always_comb begin
    assert (!(test_mode || bist_mode) || core_rst);
    assert (!((state == 2'd1) && window_count) || core_rst);
    assert ((state != 2'd2) || core_rst);
    assert (!test_mode || !read_active);
  end

endmodule

// Start from a core reset
module acq_reset_start (
  input logic clk,
  input logic rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

endmodule

bind acq_top acq_acc_gate_check u_acc_gate_check (
  .gate_enable(u_acc_gate.enable),
  .test_enable(u_acc_gate.test_enable)
);

bind acq_capture_bank acq_bank_data_check u_bank_data_check (
  .rd_en(rd_en),
  .buffer_valid(buffer_valid),
  .wr_en(wr_en),
  .sram_wr_data(sram_wr_data),
  .macro_write(u_sram.en && u_sram.men_allow && u_sram.we),
  .scan_capture(u_sram.test_mode)
);

bind acq_top acq_reset_start u_reset_start (
  .clk(clk),
  .rst_n(rst_n)
);

bind acq_test_seq acq_test_seq_check u_test_seq_check (
  .core_hold(core_hold),
  .test_mode(test_mode),
  .bist_mode(bist_mode),
  .state(state),
  .applied(applied)
);

bind acq_top acq_core_reset_check u_core_reset_check (
  .core_rst(core_rst),
  .test_mode(test_mode),
  .bist_mode(bist_mode),
  .state(u_test_seq.state),
  .window_count(u_test_seq.window_count),
  .read_active(u_capture.read_active)
);
