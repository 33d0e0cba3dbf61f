// Instruction bits one clk edge apart

module tb_test_seq_bypass;
  import acq_pkg::*;

  localparam int SETTLE_CYCLES = 24;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIR_W-1:0] wir = WIR_BYPASS;
  logic             core_hold;
  logic             quiet;
  logic             test_mode;
  logic             wbc_intest;
  logic             wbc_extest;
  logic             bist_mode;
  logic             bist_start;

  logic [2:0] bypass_codes [5] = '{3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
  logic [2:0] test_codes [3] = '{WIR_INTEST, WIR_EXTEST, WIR_MBIST};

  int errors = 0;
  int cycle = 0;
  int mixed_seen = 0;
  int hold_cycles = 0;
  bit watch_bypass = 1'b0;

  acq_test_seq dut (.*);

  always #16 clk = !clk;

  always @(posedge clk)
    cycle++;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  // Watch the core while the instruction moves between bypass codes
  always @(negedge clk) begin
    if (rst_n && watch_bypass) begin
      if (core_hold || quiet)
        hold_cycles++;
      if (dut.wir_sync inside {WIR_INTEST, WIR_EXTEST, WIR_MBIST})
        mixed_seen++;
    end
  end

  // Change the instruction with the late bits one clk edge behind the others
  // The bits change half a cycle before an edge, so each group is sampled at its own edge.
  task automatic set_apart(input logic [WIR_W-1:0] code, input logic [WIR_W-1:0] late);
    @(negedge clk);
    wir = (code & ~late) | (wir & late);
    @(negedge clk);
    wir = code;
  endtask

  task automatic expect_steady(input logic [WIR_W-1:0] code);
    bit bypass;
    bypass = !(code inside {WIR_INTEST, WIR_EXTEST, WIR_MBIST});
    check(!quiet, $sformatf("quiet still high in instruction %0d", code));
    check(core_hold == !bypass, $sformatf("core hold wrong in instruction %0d", code));
    check(test_mode == (code inside {WIR_INTEST, WIR_EXTEST}), $sformatf("test mode wrong in instruction %0d", code));
    check(wbc_intest == (code == WIR_INTEST), $sformatf("internal test wrong in instruction %0d", code));
    check(wbc_extest == (code == WIR_EXTEST), $sformatf("external test wrong in instruction %0d", code));
    check(bist_mode == (code == WIR_MBIST), $sformatf("BIST mode wrong in instruction %0d", code));
  endtask

  // Count rising clk edges from an instruction change until the core is released
  task automatic time_release(input logic [WIR_W-1:0] code, input int offset, output int edges);
    @(posedge clk);
    #(offset);
    wir = code;
    edges = 0;
    while (core_hold) begin
      @(posedge clk);
      edges++;
      #1;
    end
  endtask

  // Count rising clk edges from an instruction change until the core is held
  task automatic time_hold(input logic [WIR_W-1:0] code, input int offset, output int edges);
    @(posedge clk);
    #(offset);
    wir = code;
    edges = 0;
    while (!core_hold) begin
      @(posedge clk);
      edges++;
      #1;
    end
  endtask

  initial begin
    int entry_edges;
    int changes;
    int holds;
    int edges;
    int shortest;
    int longest;
    logic [2:0] from;
    logic [2:0] to;
    logic [2:0] diff;

    $display("test sequencer bypass: reset in bypass");
    repeat (10) @(posedge clk);
    #5 rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    expect_steady(WIR_BYPASS);

    // Move between every pair of bypass codes, at once and with each group of changing bits late
    $display("test sequencer bypass: changes between bypass codes with bits one edge apart");
    changes = 0;
    watch_bypass = 1'b1;
    foreach (bypass_codes[i]) begin
      set_apart(bypass_codes[i], '0);
      repeat (8) @(posedge clk);
      foreach (bypass_codes[j]) begin
        from = bypass_codes[i];
        to = bypass_codes[j];
        diff = from ^ to;
        if (diff == '0)
          continue;
        for (int late = 0; late < 8; late++) begin
          if (((3'(late) & ~diff) != '0) || ((late != 0) && (3'(late) == diff)))
            continue;
          holds = hold_cycles;
          set_apart(to, 3'(late));
          repeat (8) @(posedge clk);
          set_apart(from, 3'(late));
          repeat (8) @(posedge clk);
          changes += 2;
          if (hold_cycles != holds)
            $display("test sequencer bypass: %0d to %0d and back with bits %b late held the core %0d cycles",
                     from, to, 3'(late), hold_cycles - holds);
        end
      end
    end
    set_apart(WIR_BYPASS, '0);
    repeat (8) @(posedge clk);
    watch_bypass = 1'b0;
    $display("test sequencer bypass: %0d changes, a mixed test code on %0d cycles, core held %0d cycles",
             changes, mixed_seen, hold_cycles);
    check(mixed_seen > 0, "no change showed a mixed test code, so the bench exercised nothing");
    check(hold_cycles == 0, $sformatf("core held or quiet for %0d cycles between bypass codes", hold_cycles));
    expect_steady(WIR_BYPASS);

    // Enter and leave each test instruction from each bypass code with bits apart
    $display("test sequencer bypass: changes between bypass and the test instructions");
    foreach (bypass_codes[i]) begin
      foreach (test_codes[j]) begin
        from = bypass_codes[i];
        to = test_codes[j];
        set_apart(from, '0);
        repeat (SETTLE_CYCLES) @(posedge clk);
        expect_steady(from);
        diff = from ^ to;
        for (int late = 0; late < 8; late++) begin
          if (((3'(late) & ~diff) != '0) || ((late != 0) && (3'(late) == diff)))
            continue;
          set_apart(to, 3'(late));
          repeat (SETTLE_CYCLES) @(posedge clk);
          expect_steady(to);
          set_apart(from, 3'(late));
          repeat (SETTLE_CYCLES) @(posedge clk);
          expect_steady(from);
        end
      end
    end

    // Time the return to bypass from the instruction change, over the phase of the change
    $display("test sequencer bypass: cycles from the change to the release of the core");
    shortest = 1000;
    longest = 0;
    foreach (test_codes[j]) begin
      for (int offset = 1; offset < 32; offset += 3) begin
        time_hold(test_codes[j], offset, entry_edges);
        repeat (SETTLE_CYCLES) @(posedge clk);
        expect_steady(test_codes[j]);
        time_release(WIR_BYPASS, offset, edges);
        shortest = (edges < shortest) ? edges : shortest;
        longest = (edges > longest) ? edges : longest;
        repeat (SETTLE_CYCLES) @(posedge clk);
        expect_steady(WIR_BYPASS);
      end
    end
    $display("test sequencer bypass: core released at rising edge %0d to %0d after the change", shortest, longest);
    $display("test sequencer bypass: core held at rising edge %0d after a change from bypass", entry_edges);

    if (errors == 0) begin
      $display("test sequencer bypass: PASS");
      $display("BENCH PASS");
    end else begin
      $error("test sequencer bypass: FAIL, %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (40000) @(posedge clk);
    $error("test sequencer bypass: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
