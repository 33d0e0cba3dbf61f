// Start, stop and dump control at the top's ports

`timescale 1ns / 1ps

module acq_top_control_tb;

  localparam int RESET_CYCLES = 20;
  localparam int BEATS = 128;
  localparam int GAP_CYCLES = 27;
  localparam int PERIOD = BEATS + GAP_CYCLES;
  localparam int DRAIN_CYCLES = 1200;
  localparam int REPORT_WAIT = 8000;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int DUMP_WORDS = 513;

  localparam logic [7:0] TYPE_DWELL = 8'h81;
  localparam logic [7:0] TYPE_DUMP = 8'h83;
  localparam logic [7:0] TYPE_STATUS = 8'h84;

  localparam logic [31:0] CMD_START = 32'h0100_0000;
  localparam logic [31:0] CMD_STOP = 32'h0200_0000;
  localparam logic [31:0] CMD_DUMP = 32'h0700_0000;
  localparam logic [31:0] CMD_STATUS = 32'h0800_0000;
  localparam logic [7:0]  REG_DWELL_LEN = 8'h00;
  localparam logic [7:0]  REG_FP_WINDOW = 8'h04;

  localparam int FLAG_STOPPED = 17;

  // Cycle figures that the timing run expects, each counted from the edge at which the
  // port takes the command's last word (a positive offset means the command comes later)
  localparam int STOP_BEFORE_BEAT0 = 2;
  localparam int STOP_LAST_TAG_OFFSET = 0;
  localparam int START_LAST_TLAST_OFFSET [2] = '{-4, 0};
  localparam int RUNNING_CLEAR_GAP = 3;
  localparam int RUNNING_CLEAR_TAG = 3;
  localparam int REPORT_AFTER_DONE = 135;
  localparam int REPORT_FIFO_TO_PORT = 3;
  localparam int FP_WINDOWS [3] = '{1, 32, 128};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic [63:0] smp_tdata = '0;
  logic        smp_tlast = 1'b0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tready;
  logic [31:0] cmd_tdata = '0;
  logic        cmd_tlast = 1'b0;
  logic        rpt_tvalid;
  logic        rpt_tready = 1'b1;
  logic [31:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_symbol_done;
  logic        test_wso;
  logic        test_wrst_n = 1'b0;
  logic [7:0]  test_scan_out;

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .smp_tvalid(smp_tvalid),
    .smp_tready(smp_tready),
    .smp_tdata(smp_tdata),
    .smp_tlast(smp_tlast),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(rpt_tready),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .rpt_symbol_done(rpt_symbol_done),
    .test_wsi(1'b0),
    .test_wso(test_wso),
    .test_select_wir(1'b0),
    .test_shift_wr(1'b0),
    .test_capture_wr(1'b0),
    .test_update_wr(1'b0),
    .test_wrst_n(test_wrst_n),
    .test_scan_en(1'b0),
    .test_scan_in(8'h00),
    .test_scan_out(test_scan_out)
  );

  real   period_ns = 6.41;
  string run_name = "";
  int    errors = 0;
  int    cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    forever #20.0 tck = !tck;
  end

  // Events seen at the ports, by the edge at which they happen
  int          symbols_done = 0;
  int          done_cycles [$];
  int          packet_words = 0;
  logic [7:0]  packet_type = '0;
  logic [7:0]  packet_branch = '0;
  int          packet_cycle = 0;
  logic [31:0] payload [$];
  int          dwell_numbers [$];
  int          dwell_flags [$];
  int          dwell_symbols [$];
  int          dwell_port_cycles [$];
  int          dumps = 0;
  logic [31:0] dump_payload [DUMP_WORDS];
  int          statuses = 0;
  logic [31:0] status_words [6];

  // Watched inside the core: dwell headers entering the report FIFO and status bit 0
  int          fifo_dwell_cycles [$];
  bit          fifo_at_header = 1'b1;
  logic        running_seen = 1'b0;
  int          running_fall = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (rpt_symbol_done === 1'b1) begin
        symbols_done++;
        done_cycles.push_back(cycle);
      end

      if (dut.u_control.u_report.u_fifo.wr_valid === 1'b1) begin
        if (fifo_at_header && dut.u_control.u_report.u_fifo.wr_data[31:24] == TYPE_DWELL)
          fifo_dwell_cycles.push_back(cycle);
        fifo_at_header = dut.u_control.u_report.u_fifo.wr_data[32];
      end

      // The bit read at this edge was set by the edge before
      if (running_seen && dut.u_control.status_words[5][0] !== 1'b1)
        running_fall = cycle - 1;
      running_seen = dut.u_control.status_words[5][0] === 1'b1;

      if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
        if (packet_words == 0) begin
          packet_type = rpt_tdata[31:24];
          packet_branch = rpt_tdata[23:16];
          packet_cycle = cycle;
        end else begin
          payload.push_back(rpt_tdata);
        end
        packet_words++;
        if (rpt_tlast === 1'b1) begin
          if (packet_type == TYPE_DWELL && packet_branch == 8'd0) begin
            dwell_numbers.push_back(int'(payload[0][15:0]));
            dwell_flags.push_back(int'(payload[0][31:16]));
            dwell_symbols.push_back(int'(payload[5]));
            dwell_port_cycles.push_back(packet_cycle);
            $display("cycle %0d: dwell report %0d, %0d symbols, flags %h", cycle, payload[0][15:0],
                     payload[5], payload[0][31:16]);
          end else if (packet_type == TYPE_DUMP) begin
            if (packet_words != DUMP_WORDS + 1) begin
              $error("cycle %0d: dump report of %0d words", cycle, packet_words);
              errors++;
            end else begin
              for (int index = 0; index < DUMP_WORDS; index++)
                dump_payload[index] = payload[index];
            end
            dumps++;
            $display("cycle %0d: dump report, status %h", cycle, payload[payload.size() - 1]);
          end else if (packet_type == TYPE_STATUS) begin
            for (int index = 0; index < 6; index++)
              status_words[index] = payload[index];
            statuses++;
            $display("cycle %0d: status report, %0d symbols, dwells %h, framing %0d, state %h", cycle,
                     payload[0], payload[1], payload[4], payload[5]);
          end
          packet_words = 0;
          payload.delete();
        end
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("control bench %s: %s", run_name, message);
      errors++;
    end
  endtask

  // Every task below starts and ends on a falling edge, where inputs change
  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Send one command word and return the edge at which the port took it
  task automatic send_word(input logic [31:0] data, input bit last, output int taken_at);
    bit taken;
    cmd_tvalid = 1'b1;
    cmd_tdata = data;
    cmd_tlast = last;
    do begin
      taken = cmd_tready === 1'b1;
      taken_at = cycle + 1;
      @(negedge clk);
    end while (!taken);
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
  endtask

  task automatic command(input logic [31:0] data);
    int taken_at;
    send_word(data, 1'b1, taken_at);
  endtask

  // Have the port take a one-word command at the given edge
  task automatic command_at(input int edge_number, input logic [31:0] data);
    int taken_at;
    check(cycle + 1 <= edge_number, $sformatf("command %h planned for edge %0d at edge %0d", data, edge_number,
                                              cycle + 1));
    while (cycle + 1 < edge_number)
      @(negedge clk);
    send_word(data, 1'b1, taken_at);
    check(taken_at == edge_number, $sformatf("command %h taken at edge %0d, planned for %0d", data, taken_at,
                                             edge_number));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    int taken_at;
    send_word(32'h0300_0002, 1'b0, taken_at);
    send_word({24'd0, address}, 1'b0, taken_at);
    send_word(value, 1'b1, taken_at);
  endtask

  // Send a symbol with its tlast on the given beat, then idle to the next symbol's beat 0
  logic [63:0] sample_word = 64'h0123_4567_89ab_cdef;

  task automatic send_symbol(input int last_beat);
    for (int beat = 0; beat <= last_beat; beat++) begin
      sample_word = {sample_word[62:0], sample_word[63] ^ sample_word[62] ^ sample_word[60] ^ sample_word[59]};
      smp_tvalid = 1'b1;
      smp_tdata = sample_word;
      smp_tlast = (beat == last_beat);
      check(smp_tready === 1'b1, "sample port not ready");
      @(negedge clk);
    end
    smp_tvalid = 1'b0;
    smp_tlast = 1'b0;
    idle(PERIOD - last_beat - 1);
  endtask

  task automatic send_symbols(input int count);
    repeat (count) send_symbol(BEATS - 1);
  endtask

  // Edge at which a symbol's beat is taken, for symbols sent from the next edge
  function automatic int plan(input int origin, input int symbol, input int beat);
    return origin + symbol * PERIOD + beat;
  endfunction

  task automatic get_status();
    int count_before;
    count_before = statuses;
    command(CMD_STATUS);
    for (int waited = 0; waited < REPORT_WAIT && statuses == count_before; waited++)
      @(negedge clk);
    check(statuses != count_before, "no status report");
  endtask

  task automatic get_dump();
    int count_before;
    count_before = dumps;
    command(CMD_DUMP);
    for (int waited = 0; waited < REPORT_WAIT && dumps == count_before; waited++)
      @(negedge clk);
    check(dumps != count_before, "no dump report");
  endtask

  task automatic wait_dump(input int count_before);
    for (int waited = 0; waited < REPORT_WAIT && dumps == count_before; waited++)
      @(negedge clk);
    check(dumps != count_before, "no dump report");
  endtask

  function automatic int dump_differences(input logic [31:0] reference [DUMP_WORDS]);
    int count;
    count = 0;
    for (int index = 0; index < DUMP_WORDS - 1; index++)
      if (dump_payload[index] !== reference[index])
        count++;
    return count;
  endfunction

  // Item: a stop right after one that discarded a symbol at its beat 0
  task automatic run_stop_beat0();
    int origin;
    $display("control bench: stop 2 cycles before beat 0, start, stop 6 cycles after the next tlast");
    write_register(REG_DWELL_LEN, 32'd5);
    command(CMD_START);
    origin = cycle + 1;
    fork
      send_symbols(7);
      begin
        command_at(plan(origin, 4, 0) - 2, CMD_STOP);
        command_at(plan(origin, 5, 50), CMD_START);
        command_at(plan(origin, 5, 127) + 6, CMD_STOP);
      end
    join
    idle(DRAIN_CYCLES);
    get_status();
    $display("control bench: %0d symbols done, %0d dwell reports", symbols_done, dwell_numbers.size());
    check(status_words[0] == 32'd3, $sformatf("%0d symbols accepted, expected 3", status_words[0]));
    check(symbols_done == 3, $sformatf("rpt_symbol_done pulsed %0d times, expected 3", symbols_done));
    check(dwell_numbers.size() == 0, "a dwell was reported");
    check(status_words[1] == {16'd1, 16'd0}, $sformatf("dwells word %h, expected one abandoned", status_words[1]));
    check(status_words[5][0] == 1'b0, "status bit 0 set after the stops");
  endtask

  // Item: a start during the stopped symbol's last beats
  task automatic run_start_tail();
    int origin;
    int stop_beats [6] = '{100, 100, 100, 100, 110, 120};
    int start_delays [6] = '{1, 5, 10, 20, 10, 5};
    int expected;
    write_register(REG_DWELL_LEN, 32'd1);
    expected = 0;
    for (int trial = 0; trial < 6; trial++) begin
      $display("control bench: stop at beat %0d, start %0d cycles later", stop_beats[trial], start_delays[trial]);
      command(CMD_START);
      origin = cycle + 1;
      fork
        send_symbols(5);
        begin
          command_at(plan(origin, 2, stop_beats[trial]), CMD_STOP);
          command_at(plan(origin, 2, stop_beats[trial]) + start_delays[trial], CMD_START);
          command_at(plan(origin, 4, 127) + 5, CMD_STOP);
        end
      join
      expected += 4;
      idle(DRAIN_CYCLES);
      check(dwell_numbers.size() == expected, $sformatf("%0d dwell reports, expected %0d", dwell_numbers.size(),
                                                        expected));
    end

    $display("control bench: stop at beat 100, status, start 20 cycles later");
    command(CMD_START);
    origin = cycle + 1;
    fork
      send_symbols(4);
      begin
        command_at(plan(origin, 2, 100), CMD_STOP);
        command_at(plan(origin, 2, 101), CMD_STATUS);
        command_at(plan(origin, 2, 120), CMD_START);
        command_at(plan(origin, 3, 127) + 5, CMD_STOP);
      end
    join
    expected += 3;
    check(statuses == 1, "no status report");
    check(status_words[5][0] == 1'b0, "status bit 0 set after the stop, before beat 127");
    idle(DRAIN_CYCLES);
    check(dwell_numbers.size() == expected, $sformatf("%0d dwell reports, expected %0d", dwell_numbers.size(),
                                                      expected));
    get_status();
    check(status_words[0] == 32'(expected), $sformatf("%0d symbols accepted, expected %0d", status_words[0],
                                                      expected));
    check(status_words[5][0] == 1'b0, "status bit 0 set at the end");
    for (int index = 0; index < dwell_numbers.size(); index++)
      check(dwell_numbers[index] == index, $sformatf("dwell report %0d numbered %0d", index, dwell_numbers[index]));
  endtask

  // Item: a dump after abandoned dwells
  task automatic run_dump_abandoned();
    int origin;
    int differences;
    logic [31:0] reference [DUMP_WORDS];

    $display("control bench: dwell 0 of one symbol finishes, dump");
    write_register(REG_DWELL_LEN, 32'd1);
    command(CMD_START);
    send_symbols(2);
    command(CMD_STOP);
    idle(DRAIN_CYCLES);
    get_dump();
    reference = dump_payload;
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set on the first dump");

    $display("control bench: dwell 1 of three abandoned after one symbol");
    write_register(REG_DWELL_LEN, 32'd3);
    command(CMD_START);
    origin = cycle + 1;
    fork
      send_symbols(2);
      command_at(plan(origin, 1, 110), CMD_STOP);
    join
    idle(DRAIN_CYCLES);

    $display("control bench: dwell 2 open after one symbol, dump");
    command(CMD_START);
    send_symbols(2);
    idle(DRAIN_CYCLES);
    get_dump();
    differences = dump_differences(reference);
    check(differences == 0, $sformatf("dump with dwell 2 open differs from dwell 0 in %0d bins", differences));
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set with dwell 2 open");

    $display("control bench: dwell 2 abandoned, dump while stopped");
    command(CMD_STOP);
    idle(DRAIN_CYCLES);
    get_dump();
    differences = dump_differences(reference);
    check(differences == 0, $sformatf("dump after two abandoned dwells differs from dwell 0 in %0d bins",
                                      differences));
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set after two abandoned dwells");

    $display("control bench: dwell 3 of one symbol finishes, dump");
    write_register(REG_DWELL_LEN, 32'd1);
    command(CMD_START);
    send_symbols(2);
    command(CMD_STOP);
    idle(DRAIN_CYCLES);
    get_dump();
    differences = dump_differences(reference);
    check(differences != 0, "dump after dwell 3 still holds dwell 0");
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set after dwell 3");
    get_status();
    check(status_words[1] == {16'd2, 16'd2}, $sformatf("dwells word %h, expected 2 abandoned and 2 finished",
                                                       status_words[1]));
    check(dwell_numbers.size() == 2, $sformatf("%0d dwell reports, expected 2", dwell_numbers.size()));
    if (dwell_numbers.size() == 2)
      check(dwell_numbers[0] == 0 && dwell_numbers[1] == 3,
            $sformatf("dwells reported as %0d and %0d, expected 0 and 3", dwell_numbers[0], dwell_numbers[1]));
  endtask

  // Item: a dump racing a dwell that writes the other half, then one that writes the dumped half
  task automatic run_dump_half();
    int origin;
    int count_before;
    int differences;
    logic [31:0] reference [DUMP_WORDS];

    $display("control bench: dwells 0 and 1 of two symbols, stop after the last tag, dump");
    write_register(REG_DWELL_LEN, 32'd2);
    command(CMD_START);
    origin = cycle + 1;
    fork
      send_symbols(5);
      command_at(plan(origin, 4, 110), CMD_STOP);
    join
    idle(DRAIN_CYCLES);
    get_dump();
    reference = dump_payload;
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set on the first dump");

    $display("control bench: dump held behind rpt_tready, start, dwell 2 writes the other half");
    rpt_tready = 1'b0;
    count_before = dumps;
    command(CMD_DUMP);
    command(CMD_START);
    send_symbols(3);
    command(CMD_STOP);
    rpt_tready = 1'b1;
    wait_dump(count_before);
    differences = dump_differences(reference);
    check(differences == 0, $sformatf("held dump differs from dwell 1 in %0d bins", differences));
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set by a dwell that wrote the other half");
    idle(DRAIN_CYCLES);

    $display("control bench: dump held behind rpt_tready, start, dwell 4 writes the dumped half");
    rpt_tready = 1'b0;
    count_before = dumps;
    command(CMD_DUMP);
    command(CMD_START);
    send_symbols(4);
    rpt_tready = 1'b1;
    wait_dump(count_before);
    check(dump_payload[DUMP_WORDS - 1] == 32'd1, "status bit 0 clear with dwell 4 writing the dumped half");
    command(CMD_STOP);
    idle(DRAIN_CYCLES);
    get_status();
    check(status_words[1][15:0] == 16'd4, $sformatf("%0d dwells finished, expected 4", status_words[1][15:0]));
  endtask

  // A dump before any dwell has finished reads the half that dwell 0 wrote
  task automatic run_dump_first();
    int origin;
    $display("control bench: dump after reset, no dwell begun");
    get_dump();
    check(dump_payload[DUMP_WORDS - 1] == 32'd0, "status bit 0 set with no dwell begun");
    $display("control bench: dwell 0 abandoned after one symbol, dump");
    write_register(REG_DWELL_LEN, 32'd3);
    command(CMD_START);
    origin = cycle + 1;
    fork
      send_symbols(2);
      command_at(plan(origin, 1, 110), CMD_STOP);
    join
    idle(DRAIN_CYCLES);
    get_dump();
    check(dump_payload[DUMP_WORDS - 1] == 32'd1, "status bit 0 clear with dwell 0 written into the dumped half");
  endtask

  // A stop before the tag of a symbol that a framing fault then drops
  task automatic run_stop_fault();
    int origin;
    $display("control bench: stop before the tag of a dwell's second symbol, which ends early");
    write_register(REG_DWELL_LEN, 32'd3);
    command(CMD_START);
    origin = cycle + 1;
    fork
      begin
        send_symbols(2);
        send_symbol(60);
        send_symbols(2);
      end
      command_at(plan(origin, 2, 40), CMD_STOP);
    join
    idle(DRAIN_CYCLES);
    get_status();
    check(status_words[0] == 32'd1, $sformatf("%0d symbols accepted, expected 1", status_words[0]));
    check(status_words[1] == {16'd1, 16'd0}, $sformatf("dwells word %h, expected one abandoned", status_words[1]));
    check(status_words[4] == 32'd1, $sformatf("%0d framing errors, expected 1", status_words[4]));
    check(status_words[5][0] == 1'b0, "status bit 0 set after the fault");

    $display("control bench: stop before the tag of a dwell's first symbol, which ends early");
    command(CMD_START);
    origin = cycle + 1;
    fork
      begin
        send_symbols(1);
        send_symbol(60);
        send_symbols(2);
      end
      command_at(plan(origin, 1, 40), CMD_STOP);
    join
    idle(DRAIN_CYCLES);
    get_status();
    check(status_words[0] == 32'd1, $sformatf("%0d symbols accepted, expected 1", status_words[0]));
    check(status_words[1] == {16'd1, 16'd0}, $sformatf("dwells word %h, expected one abandoned", status_words[1]));
    check(status_words[4] == 32'd2, $sformatf("%0d framing errors, expected 2", status_words[4]));
    check(status_words[5][0] == 1'b0, "status bit 0 set after the fault");
    check(dwell_numbers.size() == 0, "a dwell was reported");
    check(symbols_done == 1, $sformatf("rpt_symbol_done pulsed %0d times, expected 1", symbols_done));
  endtask

  // Timing of start, stop, status bit 0 and the dwell report
  task automatic run_timing();
    int origin;
    int count_before;
    int symbols_before;
    int abandoned_before;
    int reports_before;
    int threshold;
    int taken;
    int stop_at;
    int tag_at;
    int offset;
    int delay;
    int latency_min;
    int latency_max;

    // Stop against beat 0: symbol 2 is taken only if the stop comes late enough
    write_register(REG_DWELL_LEN, 32'd8);
    threshold = -1;
    for (int lead = 5; lead >= 0; lead--) begin
      get_status();
      symbols_before = int'(status_words[0]);
      command(CMD_START);
      origin = cycle + 1;
      fork
        send_symbols(4);
        command_at(plan(origin, 2, 0) - lead, CMD_STOP);
      join
      idle(DRAIN_CYCLES);
      get_status();
      taken = int'(status_words[0]) - symbols_before;
      $display("control bench: stop %0d cycles before beat 0, %0d symbols taken", lead, taken);
      check(taken == 1 || taken == 2, $sformatf("%0d symbols taken", taken));
      if (taken == 1)
        threshold = lead;
      check(status_words[5][0] == 1'b0, "status bit 0 set after the stop");
    end
    $display("FIGURE stop_before_beat0_cycles %0d", threshold);
    check(threshold == STOP_BEFORE_BEAT0, $sformatf("a stop ends acquisition before a beat 0 that comes %0d or more cycles after it, expected %0d", threshold, STOP_BEFORE_BEAT0));

    // Stop against the tag: symbol 2 closes the dwell only if the stop comes before its tag
    threshold = 99;
    for (offset = -3; offset <= 3; offset++) begin
      reports_before = dwell_numbers.size();
      get_status();
      abandoned_before = int'(status_words[1][31:16]);
      command(CMD_START);
      origin = cycle + 1;
      fork
        send_symbols(4);
        command_at(plan(origin, 2, 96) + offset, CMD_STOP);
      join
      idle(DRAIN_CYCLES);
      get_status();
      if (dwell_numbers.size() == reports_before + 1) begin
        check(dwell_symbols[reports_before] == 2, $sformatf("stopped dwell of %0d symbols",
                                                            dwell_symbols[reports_before]));
        check(dwell_flags[reports_before][FLAG_STOPPED - 16], "dwell not flagged stopped short");
        threshold = offset;
        $display("control bench: stop %0d cycles after beat 96, dwell closed by that symbol", offset);
      end else begin
        check(int'(status_words[1][31:16]) == abandoned_before + 1, "dwell neither reported nor abandoned");
        $display("control bench: stop %0d cycles after beat 96, dwell abandoned", offset);
      end
    end
    $display("FIGURE stop_last_tag_offset_cycles %0d", threshold);
    check(threshold == STOP_LAST_TAG_OFFSET, $sformatf("the last stop to close the dwell came %0d cycles after beat 96, expected %0d", threshold, STOP_LAST_TAG_OFFSET));

    // Start against a tlast, while stopped and while capture takes the last tagged symbol's tail
    write_register(REG_DWELL_LEN, 32'd1);
    for (int tail = 0; tail < 2; tail++) begin
      threshold = 99;
      for (offset = -6; offset <= 3; offset++) begin
        get_status();
        symbols_before = int'(status_words[0]);
        if (tail != 0)
          command(CMD_START);
        origin = cycle + 1;
        fork
          send_symbols(5);
          begin
            if (tail != 0)
              command_at(plan(origin, 2, 100), CMD_STOP);
            command_at(plan(origin, 2, 127) + offset, CMD_START);
            command_at(plan(origin, 4, 127) + 5, CMD_STOP);
          end
        join
        idle(DRAIN_CYCLES);
        get_status();
        taken = int'(status_words[0]) - symbols_before - ((tail != 0) ? 2 : 0);
        $display("control bench: start %0d cycles after the tlast of a %s symbol, %0d symbols after it taken",
                 offset, (tail != 0) ? "stopped" : "discarded", taken);
        check(taken == 1 || taken == 2, $sformatf("%0d symbols taken", taken));
        if (taken == 2)
          threshold = offset;
      end
      $display("FIGURE start_last_tlast_offset_cycles_%s %0d", (tail != 0) ? "tail" : "stopped", threshold);
      check(threshold == START_LAST_TLAST_OFFSET[tail], $sformatf("the last start to take the next symbol came %0d cycles after the tlast, expected %0d",
                                                                  threshold, START_LAST_TLAST_OFFSET[tail]));
    end

    // Status bit 0 after a stop in a gap, after a tag and before a tag
    for (int where = 0; where < 3; where++) begin
      command(CMD_START);
      origin = cycle + 1;
      stop_at = (where == 0) ? plan(origin, 2, 140) : plan(origin, 2, (where == 1) ? 100 : 50);
      tag_at = plan(origin, 2, 96);
      running_fall = -1;
      count_before = statuses;
      fork
        send_symbols(4);
        begin
          command_at(stop_at, CMD_STOP);
          command_at(stop_at + 1, CMD_STATUS);
        end
      join
      idle(DRAIN_CYCLES);
      check(statuses == count_before + 1, "no status report");
      delay = (where == 2) ? running_fall - tag_at : running_fall - stop_at;
      $display("control bench: stop %s, status bit 0 clear %0d cycles after %s, %s in the status taken next",
               (where == 0) ? "in a gap" : ((where == 1) ? "at beat 100" : "at beat 50"), delay,
               (where == 2) ? "beat 96" : "the stop", status_words[5][0] ? "set" : "clear");
      check(running_fall >= 0, "status bit 0 never cleared");
      if (where == 2) begin
        $display("FIGURE running_clear_after_beat96_cycles %0d", delay);
        check(delay == RUNNING_CLEAR_TAG, $sformatf("bit 0 cleared %0d cycles after beat 96", delay));
        check(status_words[5][0] == 1'b1, "status bit 0 clear before the tag");
      end else begin
        $display("FIGURE running_clear_after_stop_cycles %0d", delay);
        check(delay == RUNNING_CLEAR_GAP, $sformatf("bit 0 cleared %0d cycles after the stop", delay));
        check(status_words[5][0] == 1'b0, "status bit 0 set in the status after the stop");
      end
    end

    // Dwell report against the dwell's last rpt_symbol_done
    for (int window = 0; window < 3; window++) begin
      write_register(REG_FP_WINDOW, 32'(FP_WINDOWS[window]));
      done_cycles.delete();
      fifo_dwell_cycles.delete();
      dwell_port_cycles.delete();
      command(CMD_START);
      send_symbols(9);
      command(CMD_STOP);
      idle(DRAIN_CYCLES);
      check(done_cycles.size() == 8 && fifo_dwell_cycles.size() == 8,
            $sformatf("%0d symbols done and %0d dwell reports", done_cycles.size(), fifo_dwell_cycles.size()));
      latency_min = 1 << 30;
      latency_max = 0;
      for (int index = 0; index < done_cycles.size() && index < fifo_dwell_cycles.size(); index++) begin
        delay = fifo_dwell_cycles[index] - done_cycles[index];
        latency_min = (delay < latency_min) ? delay : latency_min;
        latency_max = (delay > latency_max) ? delay : latency_max;
      end
      $display("FIGURE dwell_report_after_done_cycles_window_%0d %0d to %0d", FP_WINDOWS[window], latency_min,
               latency_max);
      check(latency_max == REPORT_AFTER_DONE && latency_min == REPORT_AFTER_DONE,
            $sformatf("dwell report entered the FIFO %0d to %0d cycles after rpt_symbol_done with FP_WINDOW %0d",
                      latency_min, latency_max, FP_WINDOWS[window]));
      check(dwell_port_cycles.size() == fifo_dwell_cycles.size(), "dwell reports missing at the port");
      for (int index = 0; index < dwell_port_cycles.size() && index < fifo_dwell_cycles.size(); index++) begin
        delay = dwell_port_cycles[index] - fifo_dwell_cycles[index];
        check(delay == REPORT_FIFO_TO_PORT, $sformatf("dwell header left the port %0d cycles after entering the FIFO",
                                                      delay));
      end
    end
    $display("FIGURE dwell_report_fifo_to_port_cycles %0d", delay);
  endtask

  initial begin
    void'($value$plusargs("run=%s", run_name));
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    test_wrst_n <= 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    $display("control bench: run %s from cycle %0d", run_name, cycle);

    case (run_name)
      "stop_beat0": run_stop_beat0();
      "start_tail": run_start_tail();
      "dump_abandoned": run_dump_abandoned();
      "dump_half": run_dump_half();
      "dump_first": run_dump_first();
      "stop_fault": run_stop_fault();
      "timing": run_timing();
      default: begin
        $error("control bench: unknown run '%s'", run_name);
        errors++;
      end
    endcase

    $display("control bench: run %s ended at cycle %0d with %0d errors", run_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("control bench: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
