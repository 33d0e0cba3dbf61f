// Threshold after a start and dwell reports behind a slow dump

`timescale 1ns / 1ps

module acq_top_threshold_report_tb;

  localparam int RESET_CYCLES = 20;
  localparam int GAP_CYCLES = 27;
  localparam int SLOW_READ = 12;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam logic [7:0] TYPE_DWELL = 8'h81;
  localparam logic [7:0] TYPE_REGISTER = 8'h82;
  localparam logic [7:0] TYPE_DUMP = 8'h83;
  localparam logic [7:0] TYPE_STATUS = 8'h84;
  localparam logic [31:0] CMD_START = 32'h0100_0000;
  localparam logic [31:0] CMD_STOP = 32'h0200_0000;
  localparam logic [31:0] CMD_DUMP = 32'h0700_0000;
  localparam logic [31:0] CMD_STATUS = 32'h0800_0000;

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
  string run_name = "threshold";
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

  always @(posedge clk)
    cycle++;

  task automatic fail(input string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  // Report packets as the host takes them
  typedef struct {
    logic [7:0]  kind;
    int          number;
    logic [31:0] value;
    int          first_cycle;
    int          last_cycle;
  } packet_t;

  int          packet_words = 0;
  int          packet_first = 0;
  logic [7:0]  packet_type = '0;
  logic [31:0] packet_payload [$];
  packet_t     packets [$];
  logic [31:0] status_words [$];
  int          status_count = 0;
  bit          dump_started = 1'b0;
  int          dumps_done = 0;

  always @(posedge clk) begin
    if (rst_n && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      if (packet_words == 0) begin
        packet_type = rpt_tdata[31:24];
        packet_first = cycle;
        if (packet_type == TYPE_DUMP) begin
          dump_started = 1'b1;
          $display("cycle %0d: dump header", cycle);
        end
      end else begin
        packet_payload.push_back(rpt_tdata);
      end
      packet_words++;
      if (rpt_tlast === 1'b1) begin
        packet_t packet;
        packet.kind = packet_type;
        packet.number = -1;
        packet.value = '0;
        packet.first_cycle = packet_first;
        packet.last_cycle = cycle;
        case (packet_type)
          TYPE_DWELL: begin
            packet.number = int'(packet_payload[0][15:0]);
            packet.value = packet_payload[5];
          end
          TYPE_REGISTER: begin
            packet.number = int'(packet_payload[0]);
            packet.value = packet_payload[1];
            $display("cycle %0d: register report %0d = %0d", cycle, packet.number, packet.value);
          end
          TYPE_DUMP: begin
            packet.value = packet_payload[packet_payload.size() - 1];
            dump_started = 1'b0;
            dumps_done++;
            $display("cycle %0d: dump of %0d words, status %h", cycle, packet_words, packet.value);
          end
          TYPE_STATUS: begin
            status_words = packet_payload;
            status_count++;
          end
          default: fail($sformatf("unexpected report type %h", packet_type));
        endcase
        packets.push_back(packet);
        packet_words = 0;
        packet_payload.delete();
      end
    end
  end

  // Read report words at full speed or on one cycle in SLOW_READ
  bit slow_host = 1'b0;

  always @(negedge clk)
    rpt_tready <= !slow_host || (cycle % SLOW_READ == 0);

  // Send symbols of 128 beats and a 27-cycle gap while symbols are owed
  // Inputs change and ready is sampled on the falling edge, clear of the core's own edge.
  int symbols_owed = 0;
  int symbols_sent = 0;
  int beat_now = -1;
  int beat_96_cycle = -1;
  int last_cycle = -1;

  initial begin
    logic [63:0] word;
    bit          taken;
    word = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    forever begin
      while (symbols_owed == 0)
        @(negedge clk);
      for (int beat = 0; beat < 128; beat++) begin
        word = {word[62:0], word[63] ^ word[62] ^ word[60] ^ word[59]};
        smp_tvalid = 1'b1;
        smp_tdata = word;
        smp_tlast = (beat == 127);
        do begin
          taken = smp_tready === 1'b1;
          @(negedge clk);
        end while (!taken);
        beat_now = beat;
        if (beat == 96)
          beat_96_cycle = cycle;
        smp_tvalid = 1'b0;
        smp_tlast = 1'b0;
      end
      last_cycle = cycle;
      beat_now = -1;
      symbols_sent++;
      symbols_owed--;
      repeat (GAP_CYCLES) @(negedge clk);
    end
  end

  // Send one command word and wait for it to be taken
  task automatic send_word(input logic [31:0] data, input bit last);
    bit taken;
    @(negedge clk);
    cmd_tvalid = 1'b1;
    cmd_tdata = data;
    cmd_tlast = last;
    do begin
      taken = cmd_tready === 1'b1;
      @(negedge clk);
    end while (!taken);
    cmd_tvalid = 1'b0;
    cmd_tlast = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_word(32'h0300_0002, 1'b0);
    send_word({24'd0, address}, 1'b0);
    send_word(value, 1'b1);
  endtask

  task automatic read_register(input logic [7:0] address);
    send_word(32'h0400_0001, 1'b0);
    send_word({24'd0, address}, 1'b1);
  endtask

  // Ask for a status report and return its state bits
  task automatic read_state(output logic [31:0] state);
    int count;
    count = status_count;
    send_word(CMD_STATUS, 1'b1);
    while (status_count == count)
      @(posedge clk);
    state = status_words[5];
  endtask

  task automatic wait_symbols(input int count);
    while (symbols_sent < count)
      @(negedge clk);
  endtask

  task automatic wait_beat(input int beat);
    while (beat_now != beat)
      @(negedge clk);
  endtask

  // Count thresholds returned to the lanes since the last clear
  int thresholds = 0;

  always @(posedge clk) begin
    if (dut.thr_clear === 1'b1)
      thresholds = 0;
    else if (dut.thr_valid === 1'b1)
      thresholds++;
  end

  // Start after the stopped symbol's beat 96 and check the thresholds returned before a fresh sum
  // The start comes in the gap, so the next symbol only ends the discard and the one after it is
  // the first fresh symbol. A start within 123 cycles of the stopped symbol's beat 96 comes before
  // its predecessor's sum, whose threshold still serves the stopped symbol: that one threshold
  // returns, and neither it nor any other sets status bit 3.
  task automatic threshold_after_start(input int delay, input int symbols_before, input int stale);
    logic [31:0] state;
    int          stopped_96;
    int          polls;

    $display("threshold: start %0d cycles after beat 96 of a stopped symbol, %0d symbols before it",
             delay, symbols_before);
    send_word(CMD_START, 1'b1);
    symbols_owed = symbols_before + 2;
    wait_symbols(symbols_sent + symbols_before + 1);
    if (symbols_before > 2) begin
      read_state(state);
      if (!state[3])
        fail("status bit 3 clear while acquisition runs with notching on");
    end

    // Stop before the tag of the last symbol, which then ends its dwell
    wait_beat(40);
    send_word(CMD_STOP, 1'b1);
    wait_symbols(symbols_sent + 1);
    stopped_96 = beat_96_cycle;
    while (cycle < stopped_96 + delay)
      @(negedge clk);
    send_word(CMD_START, 1'b1);
    $display("cycle %0d: start accepted, %0d cycles after beat 96 at cycle %0d", cycle, cycle - stopped_96,
             stopped_96);

    // Poll while no fresh symbol has been sent
    polls = 0;
    while (cycle < stopped_96 + 700) begin
      read_state(state);
      polls++;
      if (state[3])
        fail($sformatf("status bit 3 set %0d cycles after beat 96 with no fresh symbol since the start",
                       cycle - stopped_96));
      repeat (40) @(negedge clk);
    end
    if (thresholds != stale)
      fail($sformatf("%0d thresholds returned to the lanes since the start, before any fresh symbol, expected %0d",
                     thresholds, stale));
    $display("threshold: %0d status reads up to cycle %0d, %0d thresholds since the clear", polls, cycle, thresholds);

    // Send the discarded symbol and the fresh one, whose sum must set the bit
    symbols_owed = 2;
    wait_symbols(symbols_sent + 1);
    read_state(state);
    if (state[3] || thresholds != stale)
      fail("threshold valid before the fresh symbol");
    wait_symbols(symbols_sent + 1);
    repeat (600) @(negedge clk);
    read_state(state);
    if (!state[3] || thresholds != stale + 1)
      fail($sformatf("status bit 3 is %0d and %0d thresholds after the fresh symbol, expected 1 and %0d",
                     state[3], thresholds, stale + 1));

    send_word(CMD_STOP, 1'b1);
    repeat (1500) @(negedge clk);
  endtask

  task automatic run_threshold();
    int delays [5] = '{60, 150, 190, 230, 320};
    write_register(8'h00, 32'd2);
    foreach (delays[i])
      threshold_after_start(delays[i], 4, (delays[i] < 123) ? 1 : 0);

    // The stopped symbol is itself the first fresh symbol of its start
    threshold_after_start(190, 0, 0);
  endtask

  // Dump while dwells finish and check the reports that follow the dump
  // A slow host reads one word in SLOW_READ from the dump command until four reports have followed
  // the dump, so the FIFO is full when the dump's status word enters it.
  task automatic dump_while_running(input int dwell_length, input bit slow, input bit with_commands);
    int first;
    int dwells;
    int dump_index;
    int expected_number;
    int dumps;

    $display("report: dump with dwells of %0d symbols, %s host%s", dwell_length, slow ? "slow" : "fast",
             with_commands ? ", a register read and a status request during the dump" : "");
    write_register(8'h00, 32'(dwell_length));
    first = packets.size();
    send_word(CMD_START, 1'b1);
    symbols_owed = 1000;
    dwells = 0;
    while (dwells < 2) begin
      @(posedge clk);
      dwells = 0;
      for (int index = first; index < packets.size(); index++)
        dwells += (packets[index].kind == TYPE_DWELL);
    end

    dumps = dumps_done;
    slow_host = slow;
    send_word(CMD_DUMP, 1'b1);
    if (with_commands) begin
      while (!dump_started)
        @(posedge clk);
      repeat (200) @(negedge clk);
      read_register(8'h01);
      send_word(CMD_STATUS, 1'b1);
    end
    while (dumps_done == dumps)
      @(posedge clk);
    dump_index = packets.size() - 1;
    while (packets.size() < dump_index + 4)
      @(posedge clk);
    slow_host = 1'b0;

    expected_number = -1;
    for (int index = 0; index < dump_index; index++)
      if (packets[index].kind == TYPE_DWELL)
        expected_number = packets[index].number + 1;
    $display("report: dump read from cycle %0d to %0d", packets[dump_index].first_cycle,
             packets[dump_index].last_cycle);
    if (packets[dump_index + 1].kind != TYPE_DWELL || packets[dump_index + 1].number != expected_number)
      fail($sformatf("the report after the dump is type %h number %0d, expected dwell %0d",
                     packets[dump_index + 1].kind, packets[dump_index + 1].number, expected_number));
    else
      $display("report: dwell %0d follows the dump's status word", expected_number);

    // The first command report waits for the dump and then finds room only if the host keeps up
    if (with_commands) begin
      for (int index = dump_index + 1; index < packets.size(); index++)
        if (packets[index].kind == TYPE_STATUS)
          fail("the second command report made during the dump was not dropped");
      if (!slow) begin
        if (packets[dump_index + 2].kind != TYPE_REGISTER || packets[dump_index + 2].value != 32'd32)
          fail($sformatf("the report after the waiting dwell is type %h, expected the register report of 32",
                         packets[dump_index + 2].kind));
        else
          $display("report: the register report follows the waiting dwell report");
      end else begin
        for (int index = dump_index + 1; index < packets.size(); index++)
          if (packets[index].kind == TYPE_REGISTER)
            fail("the register report found room in a full FIFO");
      end
    end

    send_word(CMD_STOP, 1'b1);
    symbols_owed = 0;
    repeat (2500) @(negedge clk);
  endtask

  // Check that every dwell number is reported, dropped and counted, or abandoned
  task automatic check_drops(input int commands_dropped);
    logic [31:0] state;
    int          highest;
    int          missing;
    int          abandoned;
    int          last;

    read_state(state);
    highest = -1;
    last = -1;
    missing = 0;
    foreach (packets[index])
      if (packets[index].kind == TYPE_DWELL) begin
        if (packets[index].number <= last)
          fail($sformatf("dwell %0d reported after dwell %0d", packets[index].number, last));
        missing += packets[index].number - last - 1;
        last = packets[index].number;
      end
    abandoned = int'(status_words[1][31:16]);
    $display("report: %0d dwell numbers missing, %0d dwells abandoned, %0d reports counted as dropped", missing,
             abandoned, status_words[2]);
    if (missing == abandoned)
      fail("no dwell was dropped behind the waiting one, so the dump held nothing");
    if (status_words[2] != 32'(missing - abandoned + commands_dropped))
      fail($sformatf("%0d reports counted as dropped, expected %0d", status_words[2],
                     missing - abandoned + commands_dropped));
  endtask

  task automatic run_report();
    dump_while_running(1, 1'b1, 1'b0);
    dump_while_running(3, 1'b1, 1'b0);
    dump_while_running(1, 1'b0, 1'b1);
    dump_while_running(1, 1'b1, 1'b1);
    check_drops(3);
  endtask

  initial begin
    void'($value$plusargs("run=%s", run_name));
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    test_wrst_n <= 1'b1;
    repeat (20) @(posedge clk);

    case (run_name)
      "threshold": run_threshold();
      "report": run_report();
      default: fail($sformatf("unknown run %s", run_name));
    endcase

    $display("%s bench: %0d errors", run_name, errors);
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
    $error("watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
