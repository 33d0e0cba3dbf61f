// Clock gate cell for the sequencer proofs

// Pass the clock through
// The registers behind the dump sequencer's gates keep their load conditions, so an open gate
// loads them exactly as the gate does, and the proof needs no second clock.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  assign GCLK = CLK;
endmodule
