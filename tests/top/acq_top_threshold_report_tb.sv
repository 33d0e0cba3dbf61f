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
  logic [5:0][31:0] dwell_reports [$];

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
            logic [5:0][31:0] words;
            packet.number = int'(packet_payload[0][15:0]);
            packet.value = packet_payload[5];
            for (int index = 0; index < 6; index++)
              words[index] = packet_payload[index];
            dwell_reports.push_back(words);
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

  // Shape a symbol as strong or weak noise or as a preamble with a tone
  // A queued kind is taken at the symbol's first beat, and each kind restarts its own noise, so
  // every symbol of one kind is the same. Without a queued kind the stream runs on.
  typedef enum int {KIND_STREAM, KIND_STRONG, KIND_WEAK, KIND_PREAMBLE} kind_t;

  localparam real PREAMBLE_GAIN = 2.0;
  localparam int  CODE_LEVEL = 32767;

  kind_t             symbol_kinds [$];
  logic [31:0]       noise = '0;
  logic signed [7:0] preamble_re [512];
  logic signed [7:0] preamble_im [512];
  logic [31:0]       code_words [512];

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    return result ^ (result << 5);
  endfunction

  function automatic logic signed [7:0] clip_sample(input real value);
    int rounded;
    rounded = $rtoi((value < 0.0) ? value - 0.5 : value + 0.5);
    if (rounded > 127)
      rounded = 127;
    if (rounded < -127)
      rounded = -127;
    return 8'(rounded);
  endfunction

  // Make a preamble of one QPSK point a bin and the code that matches it
  task automatic make_preamble();
    real         cosine [512];
    int          quarter [512];
    logic [31:0] phases;
    real         sum_re;
    real         sum_im;
    phases = 32'h0bad_cafe;
    for (int angle = 0; angle < 512; angle++)
      cosine[angle] = $cos(2.0 * 3.141592653589793 * real'(angle) / 512.0);
    for (int bin = 0; bin < 512; bin++) begin
      phases = next_noise(phases);
      quarter[bin] = int'(phases[1:0]);
      case (quarter[bin])
        0: code_words[bin] = {16'sd0, 16'(CODE_LEVEL)};
        1: code_words[bin] = {16'(-CODE_LEVEL), 16'sd0};
        2: code_words[bin] = {16'sd0, 16'(-CODE_LEVEL)};
        default: code_words[bin] = {16'(CODE_LEVEL), 16'sd0};
      endcase
    end
    for (int sample = 0; sample < 512; sample++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int bin = 0; bin < 512; bin++) begin
        int angle;
        angle = (bin * sample + 128 * quarter[bin]) % 512;
        sum_re += cosine[angle];
        sum_im += cosine[(angle + 384) % 512];
      end
      preamble_re[sample] = clip_sample(PREAMBLE_GAIN * sum_re);
      preamble_im[sample] = clip_sample(PREAMBLE_GAIN * sum_im);
    end
  endtask

  function automatic logic signed [7:0] tone_part(input int phase);
    logic signed [7:0] wave [8] = '{8'sd24, 8'sd17, 8'sd0, -8'sd17, -8'sd24, -8'sd17, 8'sd0, 8'sd17};
    return wave[phase % 8];
  endfunction

  task automatic shaped_beat(input kind_t kind, input int beat, output logic [63:0] word);
    logic signed [7:0] part_re;
    logic signed [7:0] part_im;
    int                sample;
    for (int lane = 0; lane < 4; lane++) begin
      sample = 4 * beat + lane;
      if (kind == KIND_PREAMBLE) begin
        part_re = clip_sample(real'(preamble_re[sample]) + real'(tone_part(sample)));
        part_im = clip_sample(real'(preamble_im[sample]) + real'(tone_part(sample + 6)));
      end else begin
        noise = next_noise(noise);
        part_re = noise[7:0];
        part_im = noise[15:8];
        if (kind == KIND_WEAK) begin
          part_re = part_re >>> 4;
          part_im = part_im >>> 4;
        end
      end
      word[16 * lane +: 16] = {part_im, part_re};
    end
  endtask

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
    kind_t       kind;
    word = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    forever begin
      while (symbols_owed == 0)
        @(negedge clk);
      kind = KIND_STREAM;
      if (symbol_kinds.size() != 0)
        kind = symbol_kinds.pop_front();
      noise = (kind == KIND_STRONG) ? 32'h1357_9bdf : 32'h2468_ace1;
      for (int beat = 0; beat < 128; beat++) begin
        if (kind == KIND_STREAM)
          word = {word[62:0], word[63] ^ word[62] ^ word[60] ^ word[59]};
        else
          shaped_beat(kind, beat, word);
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

  // Follow the stopped dwell's last symbol, the start and the thresholds edge by edge
  // The values are those before each rising edge, and every edge is counted in this block, so the
  // distances between events are exact.
  localparam int STOPPED_FIRST_DELAY = 40;
  localparam int STOPPED_LAST_DELAY = 300;
  localparam int STOPPED_STEP = 10;
  localparam int STOPPED_WINDOW = 20;
  localparam int STOPPED_REFERENCE_DELAY = 500;
  localparam int STOPPED_SPAN = 400;
  localparam longint THRESHOLD_MAX = 64'hFFFF_FFFF;
  localparam logic [7:0] STOPPED_NOTCH_K = 8'd4;

  typedef struct {
    int     edge_at;
    longint value;
  } event_t;

  bit          watch_stopped = 1'b0;
  int          edge_count = 0;
  int          beat_seen = 0;
  int          beat_96_edge = -1;
  int          start_edge = -1;
  int          clear_edge = -1;
  event_t      sum_events [$];
  event_t      threshold_events [$];
  longint      threshold_due = -1;
  bit          seen_forbidden = 1'b0;
  bit          fresh_issued = 1'b0;
  bit          fresh_summed = 1'b0;
  bit          seen_expected = 1'b0;
  logic [3:0]  lane_first_before = '0;

  logic [3:0]                     lane_first;
  logic [3:0]                     lane_thr_seen;
  logic [3:0][31:0]               lane_threshold;
  logic [3:0][acq_pkg::TAG_W-1:0] lane_tag;

  for (genvar m = 0; m < 4; m++) begin : g_lane_probe
    assign lane_first[m] = dut.g_lane[m].u_lane.u_excision.first_pipe[4]
                        && dut.g_lane[m].u_lane.u_excision.valid_pipe[4];
    assign lane_thr_seen[m] = dut.g_lane[m].u_lane.u_excision.thr_seen;
    assign lane_threshold[m] = dut.g_lane[m].u_lane.u_excision.threshold;
    assign lane_tag[m] = dut.g_lane[m].u_lane.u_excision.tag_held;
  end

  always @(posedge clk) begin
    if (watch_stopped) begin
      // Note the stream's beat 96 and the start
      if (smp_tvalid === 1'b1 && smp_tready === 1'b1) begin
        if (beat_seen == 96)
          beat_96_edge = edge_count;
        beat_seen = (smp_tlast === 1'b1) ? 0 : beat_seen + 1;
      end
      if (cmd_tvalid === 1'b1 && cmd_tready === 1'b1 && cmd_tdata == CMD_START)
        start_edge = edge_count;

      // Work out each threshold from the four lane sums as they reach the top
      if (dut.sum_valid[0] === 1'b1) begin
        longint total;
        total = 0;
        for (int lane = 0; lane < 4; lane++)
          total += longint'(dut.sum[lane]);
        threshold_due = (total * longint'(STOPPED_NOTCH_K)) >> 11;
        if (threshold_due > THRESHOLD_MAX)
          threshold_due = THRESHOLD_MAX;
        sum_events.push_back('{edge_count, threshold_due});
      end
      if (dut.thr_valid === 1'b1)
        threshold_events.push_back('{edge_count, longint'(dut.thr)});

      // Check each lane's threshold at the first bin of a notched symbol that is not fresh
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_first[lane] === 1'b1 && !lane_first_before[lane] && lane_tag[lane][acq_pkg::TAG_NOTCH_EN]
            && !lane_tag[lane][acq_pkg::TAG_FRESH]) begin
          if (lane_thr_seen[lane] !== 1'b1 || longint'(lane_threshold[lane]) != threshold_due)
            fail($sformatf("lane %0d compares a symbol (tag %b) with threshold %0d, seen %b, expected %0d from the last sums",
                           lane, lane_tag[lane], lane_threshold[lane], lane_thr_seen[lane], threshold_due));
        end
      end
      lane_first_before = lane_first;

      // Keep status bit 3 low from the clear until the first fresh symbol's threshold
      // A miss is reported once for each clear.
      if (seen_forbidden && dut.threshold_seen !== 1'b0) begin
        fail($sformatf("threshold valid %0d edges after the clear, before the fresh symbol's threshold",
                       edge_count - clear_edge));
        seen_forbidden = 1'b0;
      end
      if (seen_expected && dut.threshold_seen !== 1'b1)
        fail("threshold valid still low after the fresh symbol's threshold");
      seen_expected = 1'b0;
      if (dut.thr_clear === 1'b1) begin
        clear_edge = edge_count;
        seen_forbidden = 1'b1;
        fresh_issued = 1'b0;
        fresh_summed = 1'b0;
      end else if (seen_forbidden) begin
        if (fresh_summed && dut.thr_valid === 1'b1) begin
          seen_forbidden = 1'b0;
          seen_expected = 1'b1;
        end
        if (fresh_issued && dut.sum_valid[0] === 1'b1)
          fresh_summed = 1'b1;
        if (dut.issue === 1'b1)
          fresh_issued = 1'b1;
      end
    end
    edge_count++;
  end

  // Load the preamble's code into branch 0 and make it active
  task automatic load_preamble_code();
    logic [31:0] state;
    send_word(32'h0500_0201, 1'b0);
    send_word(32'h0000_0000, 1'b0);
    for (int bin = 0; bin < 512; bin++)
      send_word(code_words[bin], bin == 511);
    send_word(32'h0600_0000, 1'b1);
    do
      read_state(state);
    while (state[1]);
  endtask

  // Send a dwell of a preamble, strong noise, weak noise and a preamble, stopped in its last symbol
  // The first symbol after the start only ends the discard.
  task automatic send_stopped_dwell();
    int base;
    base = symbols_sent;
    symbol_kinds = '{KIND_STREAM, KIND_PREAMBLE, KIND_STRONG, KIND_WEAK, KIND_PREAMBLE};
    symbols_owed = 5;
    wait_symbols(base + 4);
    wait_beat(40);
    send_word(CMD_STOP, 1'b1);
    wait_symbols(base + 5);
  endtask

  // Check the thresholds of the stopped dwell's last two symbols around the start
  // The first of the two always returns. The last one's returns only if it did so before the clear.
  task automatic check_stopped_thresholds(input int beat_96, input int delay);
    event_t sums [$];
    int     first_returns;
    int     last_returns;
    int     others;

    foreach (sum_events[index])
      if (sum_events[index].edge_at > beat_96 && sum_events[index].edge_at < beat_96 + STOPPED_SPAN)
        sums.push_back(sum_events[index]);
    if (sums.size() != 2) begin
      fail($sformatf("%0d lane sums within %0d edges of the stopped symbol's beat 96, expected 2", sums.size(),
                     STOPPED_SPAN));
      return;
    end
    first_returns = 0;
    last_returns = 0;
    others = 0;
    foreach (threshold_events[index]) begin
      event_t returned;
      returned = threshold_events[index];
      if (returned.edge_at > beat_96 && returned.edge_at < beat_96 + STOPPED_SPAN) begin
        if (returned.value == sums[0].value && returned.edge_at > sums[0].edge_at
            && first_returns == 0)
          first_returns++;
        else if (returned.value == sums[1].value && returned.edge_at > sums[1].edge_at
                 && returned.edge_at <= clear_edge)
          last_returns++;
        else
          others++;
      end
    end
    $display("trial: start at +%0d, clear at +%0d, sums at +%0d and +%0d, thresholds %0d and %0d returned",
             delay, clear_edge - beat_96, sums[0].edge_at - beat_96, sums[1].edge_at - beat_96, first_returns,
             last_returns);
    if (first_returns != 1)
      fail($sformatf("start at +%0d: the stopped symbol's predecessor's threshold returned %0d times", delay,
                     first_returns));
    if (others != 0)
      fail($sformatf("start at +%0d: %0d other thresholds returned, the last symbol's after the clear among them",
                     delay, others));
  endtask

  // Tell whether a start's clear falls near the return of either threshold that the stopped dwell owes
  // The lane sums reach the top 125 and 280 edges after the stopped symbol's beat 96, and the clear
  // comes 4 edges after the start, so every start within STOPPED_WINDOW edges of either is tried.
  function automatic bit near_return(input int delay);
    return (delay >= 125 - STOPPED_WINDOW && delay <= 125 + STOPPED_WINDOW)
        || (delay >= 280 - STOPPED_WINDOW && delay <= 280 + STOPPED_WINDOW);
  endfunction

  // Stop a dwell in its last symbol, start again across the window and check each stopped dwell
  task automatic run_stopped_dwell();
    int        delays [$];
    bit        covered [int];
    int        beat_96;
    int        target;
    int        first;
    int        mismatches;
    logic [5:0][31:0] reference;

    watch_stopped = 1'b1;
    write_register(8'h00, 32'd4);
    write_register(8'h01, 32'(STOPPED_NOTCH_K));
    write_register(8'h02, 32'd1);
    write_register(8'h05, 32'd1);
    make_preamble();
    load_preamble_code();
    $display("stopped dwell: code loaded, starts from +%0d to +%0d after the stopped symbol's beat 96",
             STOPPED_FIRST_DELAY, STOPPED_LAST_DELAY);

    first = dwell_reports.size();
    delays.push_back(STOPPED_REFERENCE_DELAY);
    for (int delay = STOPPED_FIRST_DELAY; delay <= STOPPED_LAST_DELAY; delay++)
      if (delay % STOPPED_STEP == 0 || near_return(delay))
        delays.push_back(delay);

    send_word(CMD_START, 1'b1);
    send_stopped_dwell();
    foreach (delays[index]) begin
      beat_96 = beat_96_edge;
      target = beat_96 + delays[index] - 1;
      while (edge_count < target)
        @(negedge clk);
      send_word(CMD_START, 1'b1);
      covered[start_edge - beat_96] = 1'b1;
      if (start_edge - beat_96 != delays[index])
        fail($sformatf("start accepted at +%0d, asked for +%0d", start_edge - beat_96, delays[index]));
      send_stopped_dwell();
      check_stopped_thresholds(beat_96, start_edge - beat_96);
    end

    // Let the last dwell report out, then compare every stopped dwell's report with the first one
    repeat (1000) @(negedge clk);
    if (dwell_reports.size() != first + delays.size() + 1) begin
      fail($sformatf("%0d dwell reports, expected %0d", dwell_reports.size() - first, delays.size() + 1));
    end else begin
      reference = dwell_reports[first];
      $display("stopped dwell: reference report flags %h, peak lag %0d energy %0d, first path lag %0d energy %0d, %0d symbols",
               reference[0][31:16], reference[1], reference[2], reference[3], reference[4], reference[5]);
      mismatches = 0;
      for (int index = 1; index <= delays.size(); index++) begin
        logic [5:0][31:0] words;
        words = dwell_reports[first + index];
        if (words[0][31:16] != reference[0][31:16] || words[5:1] != reference[5:1]) begin
          mismatches++;
          fail($sformatf("dwell %0d stopped before a start at +%0d: peak lag %0d energy %0d, first path lag %0d energy %0d",
                         words[0][15:0], (index < delays.size()) ? delays[index] : -1, words[1], words[2], words[3],
                         words[4]));
        end
      end
      $display("stopped dwell: %0d of %0d stopped dwell reports differ from the reference", mismatches,
               delays.size());
    end
    foreach (delays[index])
      if (!covered.exists(delays[index]))
        fail($sformatf("no start at +%0d", delays[index]));
    watch_stopped = 1'b0;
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
      "stopped_dwell": run_stopped_dwell();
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
  // The stopped dwell run starts once for each edge of its window, so it has a longer limit.
  initial begin
    int limit;
    #1;
    limit = (run_name == "stopped_dwell") ? 8 * WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    repeat (limit) @(posedge clk);
    $error("watchdog after %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
