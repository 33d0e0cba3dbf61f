// Interface figures at the top's ports

`timescale 1ns / 1ps

module acq_top_figures_tb;

  localparam int RESET_CYCLES = 20;
  localparam int GAP_CYCLES = 27;
  localparam int SYMBOL_CYCLES = 155;
  localparam int TAG_BEAT = 96;
  localparam int LATENCY = 398;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int DUMP_WORDS = 514;

  // Code load cut by instruction 1
  // A code word accepted CUT_SAFE_* or more cycles before the first cycle in
  // which both tready outputs are low for the change is written; one accepted
  // CUT_SAFE_* - 1 cycles before can be lost, and one accepted CUT_WRITTEN_*
  // cycles before can still be written.
  localparam int CUT_WORDS = 400;
  localparam int CUT_SAFE_STOPPED = 6;
  localparam int CUT_WRITTEN_STOPPED = 6;
  localparam int CUT_SAFE_RUNNING = 133;
  localparam int CUT_WRITTEN_RUNNING = 6;
  localparam int CUT_LOADS_STOPPED = 64;
  localparam int CUT_LOADS_RUNNING = 36;
  localparam int CUT_FINE = 10;

  // Rising clk edge after the release of rst_n that each tready output rises at
  // It is high just after that edge, so the first transfer is at the next one.
  localparam int SMP_READY_EDGE = 8;
  localparam int CMD_READY_EDGE = 9;

  // Register set freed by a dwell's report
  // A dwell whose first tag beat is accepted at the sample port SET_FREE or more
  // cycles after the last rpt_symbol_done of the set's last dwell takes a
  // staged write; the header of that dwell's report enters the report FIFO
  // SET_HEADER_FIFO cycles after the same pulse and leaves on rpt_tdata
  // SET_HEADER_PORT cycles after it.
  localparam int SET_FREE = 132;
  localparam int SET_HEADER_FIFO = 135;
  localparam int SET_HEADER_PORT = 138;
  localparam int SET_SWEEP = 6;

  // Dump length from the command's acceptance to its status word, and dwell reports dropped
  localparam int DUMP_STOPPED = 909;
  localparam int DUMP_RUNNING_MIN = 5265;
  localparam int DUMP_RUNNING_MAX = 5396;
  localparam int DUMP_DROPPED_MIN = 7;
  localparam int DUMP_DROPPED_MAX = 7;
  localparam int DUMPS = 6;

  localparam logic [31:0] CMD_START = 32'h0100_0000;
  localparam logic [31:0] CMD_STOP = 32'h0200_0000;
  localparam logic [31:0] CMD_DUMP = 32'h0700_0000;
  localparam logic [31:0] CMD_STATUS = 32'h0800_0000;
  localparam logic [7:0] TYPE_DWELL = 8'h81;
  localparam logic [7:0] TYPE_DUMP = 8'h83;
  localparam logic [7:0] TYPE_STATUS = 8'h84;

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
  logic        test_wsi = 1'b0;
  logic        test_wso;
  logic        test_select_wir = 1'b0;
  logic        test_shift_wr = 1'b0;
  logic        test_capture_wr = 1'b0;
  logic        test_update_wr = 1'b0;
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
    .test_wsi(test_wsi),
    .test_wso(test_wso),
    .test_select_wir(test_select_wir),
    .test_shift_wr(test_shift_wr),
    .test_capture_wr(test_capture_wr),
    .test_update_wr(test_update_wr),
    .test_wrst_n(test_wrst_n),
    .test_scan_en(1'b0),
    .test_scan_in(8'h00),
    .test_scan_out(test_scan_out)
  );

  real   period_ns = 6.41;
  string run_name = "reset";
  int    errors = 0;
  int    cycle = 0;

  // Port history of the current segment
  int          beat0 [$];
  int          done_cycle [$];
  logic [31:0] send_data [$];
  bit          send_last [$];
  int          send_pause [$];
  int          accept_cycle [$];
  int          packet_type [$];
  int          packet_end_cycle [$];
  int          packet_header_cycle [$];
  logic [31:0] packet_word1 [$];
  logic [31:0] packet_word3 [$];
  logic [31:0] packet_final [$];
  int          fifo_header_cycle [$];

  bit          fifo_after_last = 1'b1;
  int          packet_words = 0;
  logic [31:0] payload [$];
  int          header_cycle = 0;
  bit          beat_taken = 1'b0;

  // Sample stream control
  bit          streaming = 1'b0;
  bit          stream_busy = 1'b0;
  int          symbols_sent = 0;
  int          late_symbol = -1;
  int          late_cycles = 0;

  // First cycle with both tready outputs low while watch_hold is set
  bit          watch_hold = 1'b0;
  int          hold_cycle = -1;
  bit          hold_cmd_high = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("run=%s", run_name));
    #1;
    forever #(period_ns / 2.0) clk = !clk;
  end

  function automatic void fail(input string message);
    $error("figures: %s", message);
    errors++;
  endfunction

  // Record the port's transfers at each edge
  always @(posedge clk) begin
    cycle++;
    if (cmd_tvalid && cmd_tready === 1'b1) begin
      accept_cycle.push_back(cycle);
      void'(send_data.pop_front());
      void'(send_last.pop_front());
      void'(send_pause.pop_front());
    end
    if (rpt_symbol_done === 1'b1)
      done_cycle.push_back(cycle);
    beat_taken = smp_tvalid && smp_tready === 1'b1;
    if (watch_hold && hold_cycle < 0 && smp_tready === 1'b0) begin
      hold_cycle = cycle;
      hold_cmd_high = (cmd_tready !== 1'b0);
    end
    if (dut.u_control.u_report.u_fifo.wr_valid === 1'b1) begin
      if (fifo_after_last)
        fifo_header_cycle.push_back(cycle);
      fifo_after_last = dut.u_control.u_report.u_fifo.wr_data[32];
    end
    if (rst_n && rpt_tvalid === 1'b1 && rpt_tready) begin
      if (packet_words == 0)
        header_cycle = cycle;
      payload.push_back(rpt_tdata);
      packet_words++;
      if (rpt_tlast === 1'b1) begin
        packet_type.push_back(int'(payload[0][31:24]));
        packet_end_cycle.push_back(cycle);
        packet_header_cycle.push_back(header_cycle);
        packet_word1.push_back((payload.size() > 1) ? payload[1] : 32'd0);
        packet_word3.push_back((payload.size() > 3) ? payload[3] : 32'd0);
        packet_final.push_back(payload[payload.size() - 1]);
        packet_words = 0;
        payload.delete();
      end
    end
  end

  // Present queued command words, each after its pause
  always @(negedge clk) begin
    #0.1;
    if (send_data.size() != 0 && send_pause[0] > 0) begin
      send_pause[0]--;
      cmd_tvalid = 1'b0;
      cmd_tdata = '0;
      cmd_tlast = 1'b0;
    end else if (send_data.size() != 0) begin
      cmd_tvalid = 1'b1;
      cmd_tdata = send_data[0];
      cmd_tlast = send_last[0];
    end else begin
      cmd_tvalid = 1'b0;
      cmd_tdata = '0;
      cmd_tlast = 1'b0;
    end
  end

  // Send symbols of 128 beats, one every 155 cycles, while streaming is on
  // A symbol whose index is late_symbol waits late_cycles more. A beat that
  // the port refuses ends the symbol, which only happens in a hold.
  initial begin
    logic [63:0] word;
    word = 64'h0123_4567_89ab_cdef;
    forever begin
      @(negedge clk);
      if (streaming) begin
        stream_busy = 1'b1;
        if (symbols_sent == late_symbol)
          repeat (late_cycles) @(negedge clk);
        for (int beat = 0; beat < 128; beat++) begin
          word = {word[62:0], word[63] ^ word[62] ^ word[60] ^ word[59]};
          smp_tvalid = 1'b1;
          smp_tdata = word;
          smp_tlast = (beat == 127);
          @(negedge clk);
          if (!beat_taken)
            break;
          if (beat == 0)
            beat0.push_back(cycle);
        end
        symbols_sent++;
        smp_tvalid = 1'b0;
        smp_tlast = 1'b0;
        repeat (GAP_CYCLES - 1) @(negedge clk);
        stream_busy = 1'b0;
      end
    end
  end

  // Port helpers
  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(negedge clk);
  endtask

  function automatic int queue_word(input logic [31:0] data, input bit last, input int pause = 0);
    send_data.push_back(data);
    send_last.push_back(last);
    send_pause.push_back(pause);
    return accept_cycle.size() + send_data.size() - 1;
  endfunction

  task automatic wait_accept(input int index, input int limit, output int accepted);
    int waited;
    waited = 0;
    while (accept_cycle.size() <= index && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (accept_cycle.size() <= index) begin
      fail($sformatf("command word %0d not accepted within %0d cycles", index, limit));
      accepted = -1;
    end else
      accepted = accept_cycle[index];
  endtask

  task automatic send(input logic [31:0] data, input bit last, output int accepted);
    int index;
    index = queue_word(data, last);
    wait_accept(index, 20000, accepted);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    int accepted;
    send(32'h0300_0002, 1'b0, accepted);
    send({24'd0, address}, 1'b0, accepted);
    send(value, 1'b1, accepted);
  endtask

  function automatic int beat0_of(input int index);
    if (index < beat0.size())
      return beat0[index];
    return beat0[beat0.size() - 1] + (index - beat0.size() + 1) * SYMBOL_CYCLES;
  endfunction

  task automatic wait_symbols(input int count);
    while (beat0.size() < count)
      @(negedge clk);
  endtask

  task automatic wait_packets(input int count, input int limit);
    int waited;
    waited = 0;
    while (packet_type.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (packet_type.size() < count)
      fail($sformatf("%0d report packets after %0d cycles, expected %0d", packet_type.size(), limit, count));
  endtask

  // Reset the core with the sample stream idle and clear the history
  task automatic begin_segment();
    streaming = 1'b0;
    while (stream_busy)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    rpt_tready = 1'b1;
    send_data.delete();
    send_last.delete();
    send_pause.delete();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    beat0.delete();
    done_cycle.delete();
    accept_cycle.delete();
    packet_type.delete();
    packet_end_cycle.delete();
    packet_header_cycle.delete();
    packet_word1.delete();
    packet_word3.delete();
    packet_final.delete();
    fifo_header_cycle.delete();
    fifo_after_last = 1'b1;
    symbols_sent = 0;
    late_symbol = -1;
    late_cycles = 0;
  endtask

  // Start in the middle of symbol 0, so that symbol 1 is the first taken
  task automatic start_running();
    int accepted;
    streaming = 1'b1;
    wait_symbols(1);
    wait_cycle(beat0[0] + 40);
    send(CMD_START, 1'b1, accepted);
  endtask

  task automatic stop_and_drain();
    int accepted;
    send(CMD_STOP, 1'b1, accepted);
    streaming = 1'b0;
    while (stream_busy)
      @(negedge clk);
    repeat (800) @(negedge clk);
  endtask

  // Drive the wrapper serial port with tck pulses of 20 ns high and low
  task automatic tck_pulse();
    #10.0 tck = 1'b1;
    #10.0 tck = 1'b0;
  endtask

  // Shift an instruction in, then update it at the given time after the falling clk edge of a cycle
  task automatic load_instruction(input logic [2:0] code, input int update_cycle, input real phase_ns);
    test_select_wir = 1'b1;
    test_shift_wr = 1'b1;
    for (int i = 0; i < 3; i++) begin
      test_wsi = code[i];
      tck_pulse();
    end
    test_shift_wr = 1'b0;
    test_wsi = 1'b0;
    test_update_wr = 1'b1;
    wait_cycle(update_cycle);
    #(phase_ns);
    tck = 1'b1;
    #10.0 tck = 1'b0;
    test_update_wr = 1'b0;
    test_select_wir = 1'b0;
  endtask

  // Read a word of a lane's code memory model
  function automatic logic [31:0] code_memory(input int lane, input int address);
    case (lane)
      0: return dut.g_lane[0].u_lane.u_code_mult.u_code.g_narrow.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.g_lane[1].u_lane.u_code_mult.u_code.g_narrow.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.g_lane[2].u_lane.u_code_mult.u_code.g_narrow.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default:
        return dut.g_lane[3].u_lane.u_code_mult.u_code.g_narrow.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // Figure 1: code load cut by instruction 1
  int cut_lost_max [2];
  int cut_written_min [2];
  int cut_count [2];

  task automatic cut_load(input bit running, input bit pauses, input int load, input int start_phase,
                          input int update_offset, input real phase_ns, output int lost_max);
    int          start_bin;
    int          first_word;
    int          load_start;
    int          bin;
    int          lane;
    int          address;
    int          distance;
    int          accepted_words;
    int          lost;
    int          written_min;
    logic [31:0] data;
    logic [31:0] old_word [4][128];
    logic [31:0] value;

    begin_segment();
    for (int l = 0; l < 4; l++)
      for (int a = 0; a < 128; a++)
        old_word[l][a] = code_memory(l, 128 + a);
    if (running) begin
      start_running();
      wait_symbols(2);
      wait_cycle(beat0[1] + start_phase);
    end

    // Queue the load, then update instruction 1 into it
    start_bin = (load * 53) % 512;
    load_start = cycle;
    void'(queue_word(32'h0500_0000 | 32'(CUT_WORDS + 1), 1'b0));
    void'(queue_word(32'(start_bin), 1'b0));
    first_word = accept_cycle.size() + send_data.size();
    for (int index = 0; index < CUT_WORDS; index++)
      void'(queue_word({16'(load + 1), 16'(index)}, index == CUT_WORDS - 1,
                       (pauses && ((index * 37 + load) % 11 < 3)) ? 1 + index % 6 : 0));
    hold_cycle = -1;
    watch_hold = 1'b1;
    load_instruction(3'd1, load_start + update_offset, phase_ns);
    while (hold_cycle < 0)
      @(negedge clk);
    watch_hold = 1'b0;
    send_data.delete();
    send_last.delete();
    send_pause.delete();
    streaming = 1'b0;
    if (hold_cmd_high)
      fail($sformatf("cut load %0d: cmd_tready high in the first cycle of the hold", load));

    // Return to bypass and wait for the ports
    repeat (30) @(negedge clk);
    load_instruction(3'd0, cycle + 12, 0.0);
    for (int waited = 0; waited < 100 && smp_tready !== 1'b1; waited++)
      @(negedge clk);
    if (smp_tready !== 1'b1)
      fail($sformatf("cut load %0d: smp_tready low 100 cycles after the return to bypass", load));

    // Sort the words into written and lost by the cycles from acceptance to the hold
    lost = 0;
    accepted_words = 0;
    lost_max = -1;
    written_min = 1 << 30;
    for (int index = 0; index < CUT_WORDS; index++) begin
      bin = (start_bin + index) % 512;
      lane = bin % 4;
      address = bin / 4;
      data = {16'(load + 1), 16'(index)};
      value = code_memory(lane, 128 + address);
      if (first_word + index >= accept_cycle.size()) begin
        if (value !== old_word[lane][address])
          fail($sformatf("cut load %0d: word %0d never accepted, but its bin holds %h", load, index, value));
        continue;
      end
      accepted_words++;
      distance = hold_cycle - accept_cycle[first_word + index];
      if (value === data) begin
        if (distance < written_min)
          written_min = distance;
      end else begin
        lost++;
        if (value !== old_word[lane][address])
          fail($sformatf("cut load %0d: lost word %0d left %h in its bin, not the old %h", load, index, value,
                         old_word[lane][address]));
        if (distance > lost_max)
          lost_max = distance;
      end
    end
    $display("figures: cut load %0d (%s%s): load from phase %0d, update at +%0d cycles and %0.2f ns, hold at cycle %0d, %0d words accepted, %0d lost, nearest written %0d and farthest lost %0d cycles before the hold",
             load, running ? "running" : "stopped", pauses ? ", host pausing" : "", start_phase, update_offset, phase_ns,
             hold_cycle, accepted_words, lost, written_min, lost_max);
    if (accepted_words < 8)
      fail($sformatf("cut load %0d: only %0d words accepted before the cut", load, accepted_words));
    if (lost_max > cut_lost_max[running])
      cut_lost_max[running] = lost_max;
    if (written_min < cut_written_min[running])
      cut_written_min[running] = written_min;
    cut_count[running]++;
  endtask

  // Spread the cuts over the load, then sweep one cycle at a time around the
  // farthest loss found, with the stream at the same phase
  task automatic run_cut(input bit running);
    int loads;
    int load;
    int lost_max;
    int worst[2];
    int worst_offset[2];
    int worst_start[2];
    string mode;
    cut_lost_max[running] = -1;
    cut_written_min[running] = 1 << 30;
    cut_count[running] = 0;
    loads = running ? CUT_LOADS_RUNNING : CUT_LOADS_STOPPED;
    load = 0;
    for (int pauses = 0; pauses < 2; pauses++) begin
      worst[pauses] = -1;
      for (int step = 0; step < loads; step++) begin
        int start_phase;
        int offset;
        start_phase = running ? (load * 41) % SYMBOL_CYCLES : 0;
        if (running)
          offset = 200 + step * 97;
        else
          offset = 20 + step * (pauses ? 19 : 13);
        cut_load(running, pauses, load, start_phase, offset, real'((load * 37) % 64) / 10.0, lost_max);
        if (lost_max > worst[pauses]) begin
          worst[pauses] = lost_max;
          worst_offset[pauses] = offset;
          worst_start[pauses] = start_phase;
        end
        load++;
      end
    end
    if (running)
      for (int pauses = 0; pauses < 2; pauses++) begin
        int base;
        base = 2 * SYMBOL_CYCLES + (worst_offset[pauses] % SYMBOL_CYCLES);
        for (int delta = -CUT_FINE; delta <= CUT_FINE; delta++)
          for (int half = 0; half < 2; half++) begin
            cut_load(running, pauses, load, worst_start[pauses], base + delta, half ? 3.2 : 0.0, lost_max);
            load++;
          end
      end
    mode = running ? "running" : "stopped";
    $display("FIGURE cut_%s_safe_cycles %0d", mode, cut_lost_max[running] + 1);
    $display("FIGURE cut_%s_written_cycles %0d", mode, cut_written_min[running]);
    if (cut_lost_max[running] + 1 != (running ? CUT_SAFE_RUNNING : CUT_SAFE_STOPPED))
      fail($sformatf("cut %s: words accepted %0d cycles before the hold can be lost, expected the bound %0d", mode,
                     cut_lost_max[running], running ? CUT_SAFE_RUNNING : CUT_SAFE_STOPPED));
    if (cut_written_min[running] != (running ? CUT_WRITTEN_RUNNING : CUT_WRITTEN_STOPPED))
      fail($sformatf("cut %s: latest word written %0d cycles before the hold, expected %0d", mode,
                     cut_written_min[running], running ? CUT_WRITTEN_RUNNING : CUT_WRITTEN_STOPPED));
  endtask

  // Figure 2: rising edge after the release of rst_n at which the ports become ready
  task automatic run_reset();
    real offsets[$] = '{0.05, 0.4, 1.0, 1.6, 2.2, 3.0, 3.2, 3.6, 4.4, 5.2, 6.0, 6.36};
    int lengths[$] = '{1, 3, 20};
    int smp_edge;
    int cmd_edge;
    int smp_range[2];
    int cmd_range[2];
    smp_range = '{1 << 30, 0};
    cmd_range = '{1 << 30, 0};
    foreach (lengths[l])
      foreach (offsets[o]) begin
        @(posedge clk);
        #0.1 rst_n = 1'b0;
        repeat (lengths[l]) @(posedge clk);
        #(offsets[o]);
        if (smp_tready !== 1'b0 || cmd_tready !== 1'b0)
          fail($sformatf("reset: tready %b/%b before the release", smp_tready, cmd_tready));
        rst_n = 1'b1;
        smp_edge = 0;
        cmd_edge = 0;
        for (int edge_index = 1; edge_index <= 40 && (smp_edge == 0 || cmd_edge == 0); edge_index++) begin
          @(posedge clk);
          #0.05;
          if (smp_edge == 0 && smp_tready === 1'b1)
            smp_edge = edge_index;
          if (cmd_edge == 0 && cmd_tready === 1'b1)
            cmd_edge = edge_index;
        end
        $display("figures: reset of %0d edges released %0.2f ns after a rising edge: smp_tready rises at edge %0d, cmd_tready at edge %0d",
                 lengths[l], offsets[o], smp_edge, cmd_edge);
        if (smp_edge == 0 || cmd_edge == 0)
          fail($sformatf("reset: tready %b/%b 40 edges after the release", smp_tready, cmd_tready));
        smp_range[0] = (smp_edge < smp_range[0]) ? smp_edge : smp_range[0];
        smp_range[1] = (smp_edge > smp_range[1]) ? smp_edge : smp_range[1];
        cmd_range[0] = (cmd_edge < cmd_range[0]) ? cmd_edge : cmd_range[0];
        cmd_range[1] = (cmd_edge > cmd_range[1]) ? cmd_edge : cmd_range[1];
        repeat (5) @(posedge clk);
      end
    $display("FIGURE reset_smp_tready_edge %0d to %0d", smp_range[0], smp_range[1]);
    $display("FIGURE reset_cmd_tready_edge %0d to %0d", cmd_range[0], cmd_range[1]);
    if (smp_range[0] != SMP_READY_EDGE || smp_range[1] != SMP_READY_EDGE)
      fail($sformatf("reset: smp_tready rises at edges %0d to %0d, expected %0d", smp_range[0], smp_range[1],
                     SMP_READY_EDGE));
    if (cmd_range[0] != CMD_READY_EDGE || cmd_range[1] != CMD_READY_EDGE)
      fail($sformatf("reset: cmd_tready rises at edges %0d to %0d, expected %0d", cmd_range[0], cmd_range[1],
                     CMD_READY_EDGE));
  endtask

  // Figure 3: the register set freed by a dwell's report
  // Dwells of length symbols run on set 1. A write of the same length moves the
  // next dwell onto set 0, then a write of DWELL_LEN 3 waits for set 1. The
  // first symbol of the dwell after that is delayed so that its tag beat comes
  // a swept number of cycles after the last rpt_symbol_done of set 1's last dwell.
  task automatic set_trial(input int length, input int target, output bit landed, output int header_after,
                           output int port_after);
    int first;
    int moved;
    int accepted;
    int last_done;
    int tag_cycle;
    int header;
    int lengths[$];
    int sets[$];

    begin_segment();
    write_register(8'h00, 32'(length));
    start_running();
    first = 1;

    // Move to set 0 at the dwell that begins with symbol moved
    moved = first + 2 * length;
    wait_symbols(moved);
    wait_cycle(beat0_of(moved - 1) + TAG_BEAT + 20);
    write_register(8'h00, 32'(length));

    // Stage DWELL_LEN 3 once that dwell has taken set 0, and delay the next dwell
    late_symbol = moved + length;
    late_cycles = 0;
    wait_symbols(moved + 1);
    wait_cycle(beat0_of(moved) + TAG_BEAT + 10);
    last_done = beat0_of(moved - 1) + 127 + LATENCY;
    late_cycles = target - (beat0_of(moved + length) + TAG_BEAT - last_done);
    if (late_cycles < 0)
      fail($sformatf("set: tag at %0d cycles after the last rpt_symbol_done cannot be reached", target));
    write_register(8'h00, 32'd3);
    wait_symbols(moved + length + 1);
    tag_cycle = beat0[moved + length] + TAG_BEAT;
    wait_symbols(moved + length + 9);
    stop_and_drain();

    // Find the dwell reports by set and length
    foreach (packet_type[index])
      if (packet_type[index] == TYPE_DWELL) begin
        lengths.push_back(int'(packet_final[index]));
        sets.push_back(int'(packet_word1[index][18]));
      end
    if (done_cycle.size() < moved)
      fail($sformatf("set: %0d rpt_symbol_done pulses", done_cycle.size()));
    last_done = done_cycle[moved - 2];
    header = -1;
    foreach (fifo_header_cycle[index])
      if (header < 0 && fifo_header_cycle[index] > last_done)
        header = fifo_header_cycle[index];
    header_after = header - last_done;
    port_after = -1;
    foreach (packet_header_cycle[index])
      if (port_after < 0 && packet_header_cycle[index] > last_done)
        port_after = packet_header_cycle[index] - last_done;
    if (lengths.size() < 4)
      fail($sformatf("set: %0d dwell reports", lengths.size()));
    else begin
      int before_move;
      before_move = (moved - first) / length;
      if (sets[before_move - 1] != 1 || sets[before_move] != 0 || lengths[before_move] != length)
        fail($sformatf("set: dwell %0d on set %0d of %0d symbols after the first write, expected set 0 and %0d",
                       before_move, sets[before_move], lengths[before_move], length));
      landed = (lengths[before_move + 1] == 3);
      $display("figures: set: dwells of %0d, tag beat %0d cycles after the last rpt_symbol_done (%0d), next dwell of %0d symbols on set %0d, header into the FIFO after %0d and at the port after %0d cycles",
               length, tag_cycle - last_done, target, lengths[before_move + 1], sets[before_move + 1], header_after,
               port_after);
      if (tag_cycle - last_done != target)
        fail($sformatf("set: tag beat at %0d cycles, not %0d", tag_cycle - last_done, target));
    end
  endtask

  task automatic run_set();
    bit landed;
    int header_after;
    int port_after;
    for (int length = 1; length <= 2; length++) begin
      int first_landed;
      first_landed = -1;
      for (int target = SET_FREE - SET_SWEEP; target <= SET_FREE + SET_SWEEP; target++) begin
        set_trial(length, target, landed, header_after, port_after);
        if (landed && first_landed < 0)
          first_landed = target;
        if (!landed && first_landed >= 0)
          fail($sformatf("set: dwells of %0d, write missed at %0d cycles after landing at %0d", length, target,
                         first_landed));
        if (header_after != SET_HEADER_FIFO || port_after != SET_HEADER_PORT)
          fail($sformatf("set: header into the FIFO %0d and at the port %0d cycles after the last rpt_symbol_done, expected %0d and %0d",
                         header_after, port_after, SET_HEADER_FIFO, SET_HEADER_PORT));
      end
      $display("FIGURE set_free_dwell_%0d_cycles %0d", length, first_landed);
      $display("FIGURE set_header_fifo_dwell_%0d_cycles %0d", length, header_after);
      $display("FIGURE set_header_port_dwell_%0d_cycles %0d", length, port_after);
      if (first_landed != SET_FREE)
        fail($sformatf("set: dwells of %0d take the write from %0d cycles, expected %0d", length, first_landed,
                       SET_FREE));
    end
  endtask

  // Figure 4: dump length and dwell reports dropped per dump
  task automatic read_status(output logic [31:0] dropped);
    int accepted;
    int earlier;
    earlier = packet_type.size();
    send(CMD_STATUS, 1'b1, accepted);
    for (int waited = 0; waited < 2000; waited++) begin
      @(negedge clk);
      foreach (packet_type[index])
        if (index >= earlier && packet_type[index] == TYPE_STATUS) begin
          dropped = packet_word3[index];
          return;
        end
    end
    fail("status report missing");
    dropped = '1;
  endtask

  task automatic timed_dump(output int length);
    int accepted;
    int earlier;
    earlier = packet_type.size();
    send(CMD_DUMP, 1'b1, accepted);
    length = -1;
    for (int waited = 0; waited < 20000 && length < 0; waited++) begin
      @(negedge clk);
      foreach (packet_type[index])
        if (index >= earlier && packet_type[index] == TYPE_DUMP)
          length = packet_end_cycle[index] - accepted;
    end
    if (length < 0)
      fail("dump report missing");
  endtask

  task automatic run_dump();
    int length;
    int shortest;
    int longest;
    int dropped_least;
    int dropped_most;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;

    // Acquisition stopped, after a few dwells
    begin_segment();
    write_register(8'h00, 32'd1);
    start_running();
    wait_symbols(4);
    stop_and_drain();
    for (int dump = 0; dump < 3; dump++) begin
      timed_dump(length);
      $display("figures: dump with acquisition stopped takes %0d cycles", length);
      if (length != DUMP_STOPPED)
        fail($sformatf("dump: %0d cycles with acquisition stopped, expected %0d", length, DUMP_STOPPED));
      repeat (50) @(negedge clk);
    end
    $display("FIGURE dump_stopped_cycles %0d", length);

    // Symbols every 155 cycles, the dump sent at several phases
    shortest = 1 << 30;
    longest = 0;
    dropped_least = 1 << 30;
    dropped_most = 0;
    for (int dwell_length = 4; dwell_length >= 1; dwell_length -= 3) begin
      for (int dump = 0; dump < DUMPS; dump++) begin
        int dropped;
        begin_segment();
        write_register(8'h00, 32'(dwell_length));
        start_running();
        wait_symbols(10);
        wait_cycle(beat0[9] + (dump * 131) % (SYMBOL_CYCLES * dwell_length));
        read_status(dropped_before);
        timed_dump(length);
        read_status(dropped_after);
        dropped = int'(dropped_after - dropped_before);
        stop_and_drain();
        $display("figures: dump with DWELL_LEN %0d while running takes %0d cycles, %0d dwell reports dropped",
                 dwell_length, length, dropped);
        if (length < shortest)
          shortest = length;
        if (length > longest)
          longest = length;
        if (dwell_length == 4) begin
          if (dropped < dropped_least)
            dropped_least = dropped;
          if (dropped > dropped_most)
            dropped_most = dropped;
        end
      end
    end
    $display("FIGURE dump_running_cycles %0d to %0d", shortest, longest);
    $display("FIGURE dump_dropped_dwell_len_4 %0d to %0d", dropped_least, dropped_most);
    if (shortest != DUMP_RUNNING_MIN || longest != DUMP_RUNNING_MAX)
      fail($sformatf("dump: %0d to %0d cycles while running, expected %0d to %0d", shortest, longest,
                     DUMP_RUNNING_MIN, DUMP_RUNNING_MAX));
    if (dropped_least != DUMP_DROPPED_MIN || dropped_most != DUMP_DROPPED_MAX)
      fail($sformatf("dump: %0d to %0d dwell reports dropped, expected %0d to %0d", dropped_least, dropped_most,
                     DUMP_DROPPED_MIN, DUMP_DROPPED_MAX));
  endtask

  // Reset the wrapper with tck running, since test_wrst_n starts low without an edge
  initial begin
    repeat (2) tck_pulse();
    repeat (RESET_CYCLES) @(negedge clk);
    test_wrst_n = 1'b1;
    rst_n = 1'b1;
    $display("figures: run %s", run_name);
    case (run_name)
      "cut_stopped": run_cut(1'b0);
      "cut_running": run_cut(1'b1);
      "reset": run_reset();
      "set": run_set();
      "dump": run_dump();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    $display("figures: run %s, %0d errors", run_name, errors);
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
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
