// Scan shift tasks

  // Shift state, shared with the bench around these tasks
  int          shift_count = 0;
  logic [15:0] prbs_state[CHAINS];

  // Advance a 16-bit Galois LFSR
  function automatic logic [15:0] prbs_next(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // Seed every chain's sequence apart from the others
  task automatic prbs_seed(input logic [15:0] seed);
    for (int c = 0; c < CHAINS; c++)
      prbs_state[c] = seed ^ (16'h1357 * (c + 1));
  endtask

  // Shift one cycle: sample the outputs, then drive the next bits
  task automatic shift_cycle(output logic [CHAINS-1:0] seen, output logic [CHAINS-1:0] sent);
    @(negedge clk);
    seen = chain_out;
    for (int c = 0; c < CHAINS; c++) begin
      prbs_state[c] = prbs_next(prbs_state[c]);
      sent[c] = prbs_state[c][0];
    end
    scan_enable <= 1'b1;
    chain_in <= sent;
    @(posedge clk);
    shift_count++;
  endtask

  // Shift a sequence longer than any chain, then find each chain's length
  // as the one delay at which its output repeats its input bit for bit.
  task automatic measure_chains(input int limit, input int extra, output int length[CHAINS]);
    logic [CHAINS-1:0] seen[];
    logic [CHAINS-1:0] sent[];
    int                total;
    bit                match;

    total = limit + extra;
    seen = new[total];
    sent = new[total];
    $display("%0.1f ns: shifting %0d bits into %0d chains", $realtime, total, CHAINS);
    for (int n = 0; n < total; n++) begin
      shift_cycle(seen[n], sent[n]);
      if (n % 1000 == 999)
        $display("%0.1f ns: %0d bits shifted", $realtime, n + 1);
    end

    // Match output n against input n - delay
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      for (int delay = 1; delay <= limit && length[c] == 0; delay++) begin
        match = 1'b1;
        for (int n = delay; n < total && match; n++)
          match = (seen[n][c] === sent[n - delay][c]);
        if (match)
          length[c] = delay;
      end
      if (length[c] == 0)
        fail($sformatf("chain %0d: output repeats its input at no delay up to %0d", c, limit));
      else
        $display("chain %0d: %0d flops, %0d bits came out intact", c, length[c], total - length[c]);
    end
  endtask

  // Shift a new load in while the last response comes out, and check that
  // the response carries no unknown bit
  task automatic load_unload(input int cycles, input string label);
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] sent;
    int                unknown[CHAINS];

    for (int c = 0; c < CHAINS; c++)
      unknown[c] = 0;
    for (int n = 0; n < cycles; n++) begin
      shift_cycle(seen, sent);
      for (int c = 0; c < CHAINS; c++)
        if (seen[c] !== 1'b0 && seen[c] !== 1'b1)
          unknown[c]++;
    end
    for (int c = 0; c < CHAINS; c++)
      if (unknown[c] != 0)
        fail($sformatf("%s: chain %0d shifted out %0d unknown bits", label, c, unknown[c]));
    $display("%0.1f ns: %s, %0d cycles shifted", $realtime, label, cycles);
  endtask

  // Pulse one capture cycle with the scan enable low
  task automatic capture_cycle();
    @(negedge clk);
    scan_enable <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_enable <= 1'b1;
    $display("%0.1f ns: one capture cycle", $realtime);
  endtask
