// Instruction change sequencer testbench

module tb_test_seq;
  import acq_pkg::*;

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

  logic [2:0] code_list [6] = '{WIR_INTEST, WIR_EXTEST, WIR_MBIST, 3'd5, WIR_INTEST, WIR_BYPASS};

  int errors = 0;
  int bist_starts = 0;
  int bist_entries = 0;
  int core_releases = 0;

  acq_test_seq dut (.*);

  always #16 clk = !clk;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  // Watch the quiet window around every mode switch
  logic [3:0] mode_now;
  logic [3:0] mode_last = '0;
  logic       quiet_last = 1'b0;
  logic       quiet_before_last = 1'b0;
  logic       start_last = 1'b0;
  logic       hold_last = 1'b1;
  logic       bist_mode_last = 1'b0;
  int         quiet_after = 0;

  assign mode_now = {test_mode, wbc_intest, wbc_extest, bist_mode};

  always @(negedge clk) begin
    if (rst_n) begin
      if (mode_now != mode_last) begin
        check(quiet_last && quiet_before_last, "fewer than two quiet cycles before a mode switch");
        quiet_after = 2;
      end
      if (quiet_after > 0) begin
        check(quiet, "fewer than two quiet cycles after a mode switch");
        quiet_after--;
      end
      check(!quiet || core_hold, "quiet without core hold");
      check(!(test_mode || bist_mode) || core_hold, "test instruction in force without core hold");
      check(!(wbc_intest && wbc_extest), "both boundary modes set");
      check(test_mode == (wbc_intest || wbc_extest), "test mode disagrees with the boundary modes");
      if (bist_start) begin
        check(bist_mode && !quiet, "BIST start outside memory BIST or inside the quiet window");
        check(!start_last, "BIST start longer than one cycle");
        bist_starts++;
      end
      if (bist_mode && !bist_mode_last)
        bist_entries++;
      if (hold_last && !core_hold)
        core_releases++;
    end
    mode_last = mode_now;
    quiet_before_last = quiet_last;
    quiet_last = quiet;
    start_last = bist_start;
    hold_last = core_hold;
    bist_mode_last = bist_mode;
  end

  // Change the instruction with a skew between its bits
  task automatic set_instruction(input logic [WIR_W-1:0] code, input int skew);
    for (int i = 0; i < WIR_W; i++) begin
      wir[i] = code[i];
      repeat (skew) #1;
    end
  endtask

  task automatic expect_steady(input logic [WIR_W-1:0] code);
    logic is_scan;
    is_scan = (code == WIR_INTEST) || (code == WIR_EXTEST);
    check(!quiet, $sformatf("quiet still high in instruction %0d", code));
    check(core_hold == (code inside {WIR_INTEST, WIR_EXTEST, WIR_MBIST}),
          $sformatf("core hold wrong in instruction %0d", code));
    check(test_mode == is_scan, $sformatf("test mode wrong in instruction %0d", code));
    check(wbc_intest == (code == WIR_INTEST), $sformatf("internal test wrong in instruction %0d", code));
    check(wbc_extest == (code == WIR_EXTEST), $sformatf("external test wrong in instruction %0d", code));
    check(bist_mode == (code == WIR_MBIST), $sformatf("BIST mode wrong in instruction %0d", code));
  endtask

  initial begin
    int          starts_before;
    int          seed;
    int          gap;
    logic [2:0]  code;
    logic [2:0]  steady_code;

    $display("test sequencer: reset with memory BIST selected");
    wir = WIR_MBIST;
    repeat (20) @(posedge clk);
    #5 rst_n = 1'b1;
    repeat (3) begin
      @(negedge clk);
      check(core_hold, "core released during reset entry");
    end
    repeat (20) @(posedge clk);
    expect_steady(WIR_MBIST);
    check(bist_starts == 1, $sformatf("%0d BIST starts after reset entry", bist_starts));
    check(core_releases == 0, "core released while memory BIST was selected");

    $display("test sequencer: wrapper reset in memory BIST");
    set_instruction(WIR_BYPASS, 0);
    @(negedge clk);
    repeat (3) @(negedge clk);
    check(core_hold && quiet, "hold and quiet not raised on the change");
    repeat (20) @(posedge clk);
    expect_steady(WIR_BYPASS);
    check(core_releases == 1, "core not released after leaving memory BIST");

    $display("test sequencer: each instruction in turn");
    foreach (code_list[i]) begin
      starts_before = bist_starts;
      set_instruction(code_list[i], 5);
      repeat (24) @(posedge clk);
      expect_steady(code_list[i]);
      if (code_list[i] == WIR_MBIST)
        check(bist_starts == starts_before + 1, "no BIST start on entry to memory BIST");
      else
        check(bist_starts == starts_before, "BIST start outside memory BIST");
    end

    $display("test sequencer: short glitch on the instruction");
    set_instruction(WIR_INTEST, 0);
    @(posedge clk);
    #3 set_instruction(WIR_BYPASS, 0);
    repeat (24) @(posedge clk);
    expect_steady(WIR_BYPASS);

    $display("test sequencer: reset in bypass");
    rst_n = 1'b0;
    set_instruction(WIR_BYPASS, 0);
    repeat (20) @(posedge clk);
    #5 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    expect_steady(WIR_BYPASS);

    $display("test sequencer: reset while the instruction bits arrive apart");
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    wir = WIR_MBIST & 3'b001;
    #5 rst_n = 1'b1;
    @(posedge clk);
    #5 wir = WIR_MBIST;
    for (int n = 0; n < 20; n++) begin
      @(negedge clk);
      check(!test_mode && !wbc_intest, "internal test applied from a partly arrived instruction");
      check(core_hold, "core released during reset entry");
    end
    expect_steady(WIR_MBIST);
    set_instruction(WIR_BYPASS, 0);
    repeat (24) @(posedge clk);
    expect_steady(WIR_BYPASS);

    $display("test sequencer: random changes with skew");
    seed = 7;
    steady_code = WIR_BYPASS;
    for (int n = 0; n < 400; n++) begin
      code = 3'($urandom(seed + n) % 8);
      gap = 1 + ($urandom(seed + 1000 + n) % 14);
      set_instruction(code, $urandom(seed + 2000 + n) % 24);
      repeat (gap) @(posedge clk);
      repeat ($urandom(seed + 3000 + n) % 30) #1;
      if (n % 10 == 9) begin
        repeat (24) @(posedge clk);
        expect_steady(code);
      end
    end
    set_instruction(WIR_BYPASS, 0);
    repeat (24) @(posedge clk);
    expect_steady(WIR_BYPASS);
    check(bist_starts <= bist_entries, "more BIST starts than entries");
    $display("test sequencer: %0d memory BIST entries, %0d starts", bist_entries, bist_starts);

    if (errors == 0)
      $display("test sequencer: PASS");
    else
      $error("test sequencer: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
