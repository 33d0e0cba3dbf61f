// Capture testbench

module tb_acq_capture;

  localparam int ISSUE_DELAY = 2;
  localparam int LATENCY = 3;

  typedef enum int {
    NORMAL,
    EARLY_LAST,
    MISSING,
    NO_LAST
  } kind_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic             run = 1'b0;
  logic             resync = 1'b0;
  logic             smp_valid = 1'b0;
  logic [63:0]      smp_data = '0;
  logic             smp_last = 1'b0;
  logic             beat_96 = 1'b0;
  logic             symbol_begin;
  logic             issue;
  logic             frame_error;
  logic             frame_error_late;
  logic             x_valid;
  logic             x_first;
  logic [3:0][15:0] x;
  logic [3:0]       bist_fail;

  acq_capture dut (
    .clk             (clk),
    .rst             (rst),
    .run             (run),
    .resync          (resync),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .symbol_begin    (symbol_begin),
    .issue           (issue),
    .frame_error     (frame_error),
    .frame_error_late(frame_error_late),
    .x_valid         (x_valid),
    .x_first         (x_first),
    .x               (x),
    .test_mode       (1'b0),
    .quiet           (1'b0),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (6'd0),
    .bist_data       (2'd0),
    .bist_cmp        (1'b0),
    .bist_expect     (2'd0),
    .bist_clear      (rst),
    .bist_fail       (bist_fail)
  );

  // Expected symbols and framing faults, in order
  logic [63:0] beat_store [64][128];
  int          good_beats [64];
  int          next_symbol = 0;
  int          expected_symbols [$];
  int          expected_errors [$];
  int          issue_cycles [$];
  int          issue_due [$];
  int          expected_begins = 0;

  int cycle = 0;
  int symbols_checked = 0;
  int samples_checked = 0;
  int mismatches = 0;
  int event_errors = 0;
  int begins = 0;
  int errors_seen = 0;
  int out_index = 128;
  int out_symbol = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic idle(int cycles);
    smp_valid <= 1'b0;
    smp_last <= 1'b0;
    beat_96 <= 1'b0;
    smp_data <= 'x;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic beat(logic [63:0] data, logic last);
    smp_valid <= 1'b1;
    smp_data <= data;
    smp_last <= last;
    @(posedge clk);
  endtask

  // Send one symbol after gap idle cycles, with an optional fault at beat fault_beat
  // Expectations are queued first, because the checks run while it is sent.
  task automatic send(kind_t kind, int fault_beat, int gap, bit enters, int error);
    int id;
    id = next_symbol % 64;
    next_symbol++;
    good_beats[id] = 128;
    if (enters)
      expected_symbols.push_back(id);
    if (error >= 0)
      expected_errors.push_back(error);
    idle(gap);
    for (int index = 0; index < 128; index++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      beat_store[id][index] = data;
      if (kind == MISSING && index == fault_beat) begin
        good_beats[id] = fault_beat;
        idle(1);
      end
      if (kind == EARLY_LAST && index == fault_beat) begin
        good_beats[id] = fault_beat;
        beat(data, 1'b1);
        break;
      end
      beat_96 <= enters && (index == 96);
      beat(data, (index == 127) && (kind != NO_LAST));
    end
    idle(0);
  endtask

  // Send a symbol that must pass
  task automatic good(int gap, kind_t kind = NORMAL);
    expected_begins++;
    send(kind, 0, gap, 1'b1, -1);
  endtask

  // Send a symbol that must be dropped, with the fault seen before beat 96
  task automatic dropped(kind_t kind, int fault_beat, int gap);
    if (kind != NORMAL && fault_beat > 0)
      expected_begins++;
    send(kind, fault_beat, gap, 1'b0, 0);
  endtask

  // Send a symbol whose fault comes after issue, so it still enters the pipeline
  task automatic late(kind_t kind, int fault_beat, int gap);
    expected_begins++;
    send(kind, fault_beat, gap, 1'b1, 1);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    run <= 1'b1;
    @(posedge clk);

    $display("tb_acq_capture: beats before the first tlast are discarded");
    for (int index = 0; index < 60; index++)
      beat({$urandom, $urandom}, index == 59);

    $display("tb_acq_capture: ten symbols every 155 cycles, then longer gaps");
    for (int index = 0; index < 10; index++)
      good(27);
    if ($test$plusargs("corrupt")) begin
      $display("tb_acq_capture: one expected sample flipped");
      beat_store[9][31][0] = !beat_store[9][31][0];
    end
    good(60);
    good(300);
    good(27, NO_LAST);
    good(27);

    $display("tb_acq_capture: tlast on beats 50, 0 and 96");
    dropped(EARLY_LAST, 50, 27);
    good(27);
    dropped(EARLY_LAST, 50, 27);
    dropped(NORMAL, 0, 26);
    good(27);
    dropped(EARLY_LAST, 0, 27);
    good(27);
    dropped(EARLY_LAST, 96, 27);
    good(27);

    $display("tb_acq_capture: missing beats 60 and 96");
    dropped(MISSING, 60, 27);
    good(27);
    dropped(MISSING, 96, 27);
    good(27);

    $display("tb_acq_capture: missing beats 97 and 110, after issue");
    late(MISSING, 97, 27);
    good(27);
    late(MISSING, 110, 27);
    good(27);

    $display("tb_acq_capture: tlast on beat 100, then a symbol that would overlap the read-out");
    late(EARLY_LAST, 100, 27);
    dropped(NORMAL, 0, 27);
    good(27);
    good(27);

    $display("tb_acq_capture: beat 0 after 26 idle cycles");
    dropped(NORMAL, 0, 26);
    good(27);

    $display("tb_acq_capture: beat 0 58 and 59 cycles after the issue of a symbol cut short");
    late(EARLY_LAST, 100, 27);
    dropped(NORMAL, 0, 53);
    good(27);
    late(EARLY_LAST, 100, 27);
    good(54);
    good(27);

    $display("tb_acq_capture: symbols while run is low, then resync in mid-symbol");
    idle(100);
    run <= 1'b0;
    send(NORMAL, 0, 27, 1'b0, -1);
    idle(10);
    run <= 1'b1;
    resync <= 1'b1;
    for (int index = 64; index < 128; index++) begin
      beat({$urandom, $urandom}, index == 127);
      resync <= 1'b0;
    end
    good(27);
    good(27);

    // A stop ends the symbol in progress quietly, with no framing fault
    $display("tb_acq_capture: run drops in mid-symbol");
    idle(27);
    expected_begins++;
    for (int index = 0; index < 40; index++)
      beat({$urandom, $urandom}, 1'b0);
    run <= 1'b0;
    for (int index = 40; index < 128; index++)
      beat({$urandom, $urandom}, index == 127);
    idle(5);
    run <= 1'b1;
    resync <= 1'b1;
    @(posedge clk);
    resync <= 1'b0;
    send(NORMAL, 0, 27, 1'b0, -1);
    for (int index = 0; index < 5; index++)
      good(27);

    idle(300);
    finish_run();
  end

  // Check the strobes, the framing faults and the sample stream
  always @(posedge clk) begin
    if (!rst && cycle > 0) begin
      if (symbol_begin === 1'b1)
        begins++;
      if (smp_valid && beat_96)
        issue_due.push_back(cycle + ISSUE_DELAY);
      if (issue === 1'b1) begin
        issue_cycles.push_back(cycle);
        if (issue_due.size() == 0 || issue_due[0] != cycle) begin
          event_errors++;
          $error("tb_acq_capture: issue at cycle %0d, expected %0d cycles after beat 96", cycle, ISSUE_DELAY);
        end
        if (issue_due.size() != 0)
          void'(issue_due.pop_front());
      end
      if (frame_error === 1'b1) begin
        errors_seen++;
        if (expected_errors.size() == 0) begin
          event_errors++;
          $error("tb_acq_capture: unexpected framing error at cycle %0d", cycle);
        end else begin
          int late_expected;
          late_expected = expected_errors.pop_front();
          if (frame_error_late !== 1'(late_expected)) begin
            event_errors++;
            $error("tb_acq_capture: framing error late %b, expected %0d", frame_error_late, late_expected);
          end
        end
      end else if (frame_error_late !== 1'b0) begin
        event_errors++;
        $error("tb_acq_capture: frame_error_late without frame_error");
      end

      if (x_valid === 1'b1) begin
        if (x_first === 1'b1) begin
          int issued;
          if (out_index != 128 || expected_symbols.size() == 0 || issue_cycles.size() == 0) begin
            event_errors++;
            $error("tb_acq_capture: unexpected x_first at cycle %0d", cycle);
          end else begin
            out_symbol = expected_symbols.pop_front();
            issued = issue_cycles.pop_front();
            out_index = 0;
            symbols_checked++;
            if (cycle - issued != LATENCY) begin
              event_errors++;
              $error("tb_acq_capture: x_first %0d cycles after issue, expected %0d", cycle - issued, LATENCY);
            end
          end
        end
        if (out_index >= 128) begin
          event_errors++;
          $error("tb_acq_capture: sample outside a symbol at cycle %0d", cycle);
        end else begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            int beat_index;
            beat_index = 32 * quarter + out_index / 4;
            if (beat_index < good_beats[out_symbol]) begin
              samples_checked++;
              if (x[quarter] !== beat_store[out_symbol][beat_index][16*(out_index%4) +: 16]) begin
                mismatches++;
                if (mismatches <= 10)
                  $error("tb_acq_capture: symbol %0d n %0d quarter %0d got %h expected %h", symbols_checked - 1,
                         out_index, quarter, x[quarter], beat_store[out_symbol][beat_index][16*(out_index%4) +: 16]);
              end
            end
          end
          out_index++;
        end
      end else if (x_first !== 1'b0 || x_valid !== 1'b0) begin
        event_errors++;
        $error("tb_acq_capture: strobes %b %b", x_valid, x_first);
      end else if (out_index != 128 && out_index != 0) begin
        event_errors++;
        $error("tb_acq_capture: gap after %0d samples", out_index);
      end
      if (bist_fail !== 4'b0000) begin
        event_errors++;
        $error("tb_acq_capture: bist_fail %b", bist_fail);
      end
    end
  end

  task automatic finish_run();
    int passed;
    if (expected_symbols.size() != 0 || expected_errors.size() != 0 || issue_due.size() != 0
        || out_index != 128) begin
      event_errors++;
      $error("tb_acq_capture: %0d symbols and %0d framing errors never came", expected_symbols.size(),
             expected_errors.size());
    end
    if (begins != expected_begins) begin
      event_errors++;
      $error("tb_acq_capture: %0d symbol_begin pulses, expected %0d", begins, expected_begins);
    end
    $display("tb_acq_capture: %0d symbols, %0d samples checked, %0d mismatches", symbols_checked,
             samples_checked, mismatches);
    $display("tb_acq_capture: %0d framing errors, %0d event errors", errors_seen, event_errors);
    passed = (mismatches == 0) + (event_errors == 0);
    $display("tb_acq_capture: %0d passed, %0d failed", passed, 2 - passed);
    if (passed != 2)
      $error("tb_acq_capture: FAILED");
    $finish;
  endtask

endmodule
