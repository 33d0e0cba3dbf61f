// Dump sequencer request counter against its mutant

module acq_dump_start_check (
  input logic       clk,
  input logic       rst,
  input logic       idle,
  input logic       reading,
  input logic       request_now,
  input logic [9:0] request_bin
);

  logic       started = 1'b0;
  logic [9:0] mutated;

  // The proof reads the sequencer without assertions, since read_slang cannot take
  // its SVA, so the script adds the assumption and the assertion on these wires.
  (* keep *) logic reset_first;
  (* keep *) logic agree;

  // Start from a reset
  always_ff @(posedge clk)
    started <= 1'b1;

  assign reset_first = started || rst;

  // Count requests as the mutant does, with the idle clear taken without a start
  always_ff @(posedge clk) begin
    if (rst)
      mutated <= '0;
`ifdef BAD_START
    else if (idle || reading)
      mutated <= '0;
`else
    else if (idle)
      mutated <= '0;
`endif
    else if (request_now)
      mutated <= mutated + 10'd1;
  end

  // The counter is read only outside IDLE, so it must agree there
  assign agree = !started || rst || ((!request_now || !idle) && (idle || (mutated == request_bin)));

endmodule

bind acq_dump acq_dump_start_check u_dump_start_check (
  .clk(clk),
  .rst(rst),
  .idle(state == IDLE),
  .reading(state == READ),
  .request_now(request_now),
  .request_bin(request_bin)
);
