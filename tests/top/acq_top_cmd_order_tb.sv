// Command order at the command port

`timescale 1ns / 1ps

module acq_top_cmd_order_tb;

  localparam int RESET_CYCLES = 20;
  localparam int GAP_CYCLES = 27;
  localparam int SYMBOL_CYCLES = 155;
  localparam int TAG_BEAT = 96;
  localparam int LATENCY = 398;
  localparam int DRAIN_CYCLES = 800;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int DUMP_WORDS = 514;
  localparam int LOADS = 30;

  // Command timing at the port
  // Each figure is the latest cycle, counted from a port event, in which the
  // port can accept the command's last word and still have it act before that
  // event: a stop before a beat 0 (the symbol is not taken) or before a tag
  // (the symbol in progress closes the dwell), a start before a tlast (which
  // then ends the discard), a swap or register write before the tag of a
  // dwell's first symbol (that dwell takes it). Reports enter the report FIFO
  // REPORT_FIFO cycles after the cycle that accepts the word asking for them.
  localparam int STOP_BEAT0 = -2;
  localparam int STOP_TAG = 0;
  localparam int START_TLAST = -4;
  localparam int SWAP_TAG = -1;
  localparam int WRITE_TAG = -1;
  localparam int REPORT_FIFO = 5;
  localparam int SWEEP_FROM = -8;
  localparam int SWEEP_TO = 8;

  localparam logic [31:0] CMD_START = 32'h0100_0000;
  localparam logic [31:0] CMD_STOP = 32'h0200_0000;
  localparam logic [31:0] CMD_SWAP = 32'h0600_0000;
  localparam logic [31:0] CMD_DUMP = 32'h0700_0000;
  localparam logic [31:0] CMD_STATUS = 32'h0800_0000;
  localparam logic [31:0] CMD_BAD = 32'hFF00_0000;
  localparam logic [7:0] TYPE_DWELL = 8'h81;
  localparam logic [7:0] TYPE_REGISTER = 8'h82;
  localparam logic [7:0] TYPE_DUMP = 8'h83;
  localparam logic [7:0] TYPE_STATUS = 8'h84;
  localparam logic [7:0] TYPE_ERROR = 8'h85;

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
  string run_name = "swap_swap";
  int    errors = 0;
  int    cycle = 0;

  // Port history of the current segment
  int          beat0 [$];
  int          done_cycle [$];
  logic [31:0] send_data [$];
  bit          send_last [$];
  int          accept_cycle [$];
  int          packet_type [$];
  int          packet_length [$];
  int          packet_header_cycle [$];
  logic [31:0] packet_word1 [$];
  logic [31:0] packet_word2 [$];
  logic [31:0] packet_final [$];
  int          fifo_header_cycle [$];

  bit          fifo_after_last = 1'b1;
  int          packet_words = 0;
  logic [31:0] payload [$];
  int          header_cycle = 0;
  bit          streaming = 1'b0;
  bit          stream_busy = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("run=%s", run_name));
    #1;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    forever #20.0 tck = !tck;
  end

  function automatic void fail(input string message);
    $error("cmd order: %s", message);
    errors++;
  endfunction

  // Record the port's transfers at each edge
  always @(posedge clk) begin
    cycle++;
    if (cmd_tvalid && cmd_tready === 1'b1) begin
      accept_cycle.push_back(cycle);
      void'(send_data.pop_front());
      void'(send_last.pop_front());
    end
    if (rpt_symbol_done === 1'b1)
      done_cycle.push_back(cycle);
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
        packet_length.push_back(packet_words);
        packet_header_cycle.push_back(header_cycle);
        packet_word1.push_back((payload.size() > 1) ? payload[1] : 32'd0);
        packet_word2.push_back((payload.size() > 2) ? payload[2] : 32'd0);
        packet_final.push_back(payload[payload.size() - 1]);
        packet_words = 0;
        payload.delete();
      end
    end
  end

  // Present queued command words, after the tasks of this edge have queued theirs
  always @(negedge clk) begin
    #0.1;
    if (send_data.size() != 0) begin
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
  initial begin
    logic [63:0] word;
    word = 64'h0123_4567_89ab_cdef;
    forever begin
      @(negedge clk);
      if (streaming) begin
        stream_busy = 1'b1;
        for (int beat = 0; beat < 128; beat++) begin
          word = {word[62:0], word[63] ^ word[62] ^ word[60] ^ word[59]};
          smp_tvalid = 1'b1;
          smp_tdata = word;
          smp_tlast = (beat == 127);
          @(negedge clk);
          if (beat == 0)
            beat0.push_back(cycle);
        end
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

  function automatic int queue_word(input logic [31:0] data, input bit last);
    send_data.push_back(data);
    send_last.push_back(last);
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

  // Predict the port cycle of beat 0 of symbol index
  function automatic int beat0_of(input int index);
    if (index < beat0.size())
      return beat0[index];
    return beat0[beat0.size() - 1] + (index - beat0.size() + 1) * SYMBOL_CYCLES;
  endfunction

  task automatic wait_symbols(input int count);
    while (beat0.size() < count)
      @(negedge clk);
  endtask

  // Reset the core with the sample stream idle and clear the history
  task automatic begin_segment(input int dwell_length);
    streaming = 1'b0;
    while (stream_busy)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    rpt_tready = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    beat0.delete();
    done_cycle.delete();
    accept_cycle.delete();
    packet_type.delete();
    packet_length.delete();
    packet_header_cycle.delete();
    packet_word1.delete();
    packet_word2.delete();
    packet_final.delete();
    fifo_header_cycle.delete();
    fifo_after_last = 1'b1;
    write_register(8'h00, 32'(dwell_length));
  endtask

  // Start in the middle of symbol 0, so that symbol 1 is the first taken
  task automatic start_running(output int first);
    int accepted;
    streaming = 1'b1;
    wait_symbols(1);
    wait_cycle(beat0[0] + 40);
    send(CMD_START, 1'b1, accepted);
    first = 1;
  endtask

  // Stop the stream and wait for the pipeline and the reports
  task automatic drain();
    streaming = 1'b0;
    while (stream_busy)
      @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // Symbols whose rpt_symbol_done came, by index
  task automatic taken_symbols(output int taken[$]);
    taken.delete();
    foreach (done_cycle[pulse]) begin
      int found;
      found = -1;
      foreach (beat0[index])
        if (done_cycle[pulse] - (beat0[index] + 127) == LATENCY)
          found = index;
      if (found < 0)
        fail($sformatf("rpt_symbol_done at cycle %0d matches no symbol", done_cycle[pulse]));
      else
        taken.push_back(found);
    end
  endtask

  // Check the outcome of a stop against the cycle that accepted it
  // The symbols from first up to the last one that began before the stop acted
  // must be taken, nothing after. A dwell left open is reported stopped short
  // when the stop came before its last symbol's tag, else abandoned.
  task automatic check_stop(input string label, input int first, input int stop_cycle, input int dwell_length);
    int taken[$];
    int last;
    int count;
    int reports;
    int expected_reports;
    bit before_tag;
    taken_symbols(taken);
    last = first - 1;
    while (stop_cycle - beat0_of(last + 1) > STOP_BEAT0)
      last++;
    count = last - first + 1;
    if (taken.size() != count || (count > 0 && (taken[0] != first || taken[taken.size() - 1] != last)))
      fail($sformatf("%s: stop accepted at cycle %0d, expected symbols %0d to %0d, %0d taken (%0d to %0d)", label,
                     stop_cycle, first, last, taken.size(), (taken.size() != 0) ? taken[0] : -1,
                     (taken.size() != 0) ? taken[taken.size() - 1] : -1));
    else
      $display("cmd order: %s: stop accepted at cycle %0d, %0d cycles after beat 0 of symbol %0d, symbols %0d to %0d taken",
               label, stop_cycle, stop_cycle - beat0_of(last), last, first, last);

    // Dwell reports, when the host read them all
    before_tag = (stop_cycle - (beat0_of(last) + TAG_BEAT) <= STOP_TAG);
    expected_reports = count / dwell_length + ((before_tag && (count % dwell_length != 0)) ? 1 : 0);
    reports = 0;
    foreach (packet_type[index]) begin
      if (packet_type[index] == TYPE_DWELL) begin
        int symbols;
        bit short;
        symbols = int'(packet_final[index]);
        short = packet_word1[index][17];
        reports++;
        if (reports <= count / dwell_length) begin
          if (symbols != dwell_length || short)
            fail($sformatf("%s: dwell report %0d of %0d symbols, stopped short %0b, expected %0d whole", label,
                           reports, symbols, short, dwell_length));
        end else if (symbols != count % dwell_length || !short)
          fail($sformatf("%s: last dwell report of %0d symbols, stopped short %0b, expected %0d stopped short",
                         label, symbols, short, count % dwell_length));
        else
          $display("cmd order: %s: last dwell of %0d symbols reported stopped short", label, symbols);
      end
    end
    if (reports != expected_reports)
      fail($sformatf("%s: %0d dwell reports, expected %0d", label, reports, expected_reports));
  endtask

  // Input 1: a swap that waits for the dwell boundary, a swap or a one-word code load, then a stop
  task automatic run_swap(input bit with_load);
    int first;
    int swap_cycle;
    int second_cycle;
    int stop_cycle;
    int second;
    int swap_index;
    int stop_index;
    int boundary;
    string label;
    label = with_load ? "swap, code load, stop" : "swap, swap, stop";
    begin_segment(8);
    start_running(first);
    wait_symbols(first + 4);
    wait_cycle(beat0_of(first + 3) + TAG_BEAT + 70);
    swap_index = queue_word(CMD_SWAP, 1'b1);
    if (with_load) begin
      void'(queue_word(32'h0500_0002, 1'b0));
      void'(queue_word(32'h0000_0000, 1'b0));
      second = queue_word(32'h1234_5678, 1'b1);
    end else
      second = queue_word(CMD_SWAP, 1'b1);
    stop_index = queue_word(CMD_STOP, 1'b1);
    wait_accept(swap_index, 100, swap_cycle);
    wait_accept(stop_index, 3000, stop_cycle);
    second_cycle = accept_cycle[second];
    repeat (3 * SYMBOL_CYCLES) @(negedge clk);
    drain();

    // The waiting word holds the port until the swap has applied at the next dwell
    boundary = beat0_of(first + 8) + TAG_BEAT;
    $display("cmd order: %s: swap accepted at cycle %0d, waiting word at %0d, stop at %0d, dwell boundary at %0d",
             label, swap_cycle, second_cycle, stop_cycle, boundary);
    if (second_cycle < boundary)
      fail($sformatf("%s: word behind the pending swap accepted at cycle %0d, before the dwell boundary at %0d",
                     label, second_cycle, boundary));
    check_stop(label, first, stop_cycle, 8);
  endtask

  // The same swap with the stop straight behind it
  task automatic run_swap_stop();
    int first;
    int stop_cycle;
    int stop_index;
    int taken[$];
    begin_segment(8);
    start_running(first);
    wait_symbols(first + 4);
    wait_cycle(beat0_of(first + 3) + TAG_BEAT + 70);
    void'(queue_word(CMD_SWAP, 1'b1));
    stop_index = queue_word(CMD_STOP, 1'b1);
    wait_accept(stop_index, 100, stop_cycle);
    repeat (3 * SYMBOL_CYCLES) @(negedge clk);
    drain();
    check_stop("swap, stop", first, stop_cycle, 8);
    taken_symbols(taken);
    if (taken.size() != 5)
      fail($sformatf("swap, stop: %0d symbols taken, expected 5", taken.size()));
  endtask

  function automatic int dump_reports();
    int count;
    count = 0;
    foreach (packet_type[index])
      count += (packet_type[index] == TYPE_DUMP);
    return count;
  endfunction

  // Input 2: two dumps while the host holds the reports, then a stop
  task automatic run_dumps();
    int first;
    int dump_index;
    int stop_index;
    int dump_cycle;
    int stop_cycle;
    int ready_cycle;
    int dumps;
    begin_segment(3);
    start_running(first);
    wait_symbols(first + 10);
    rpt_tready = 1'b0;
    ready_cycle = cycle + 3000;
    void'(queue_word(CMD_DUMP, 1'b1));
    dump_index = queue_word(CMD_DUMP, 1'b1);
    repeat (20) @(negedge clk);
    stop_index = queue_word(CMD_STOP, 1'b1);
    wait_cycle(ready_cycle);
    rpt_tready = 1'b1;
    wait_accept(stop_index, 20000, stop_cycle);
    dump_cycle = accept_cycle[dump_index];
    repeat (3 * SYMBOL_CYCLES) @(negedge clk);
    drain();
    for (int waited = 0; waited < 20000 && dump_reports() < 2; waited++)
      @(negedge clk);
    $display("cmd order: dumps: second dump accepted at cycle %0d, stop at %0d, rpt_tready high from %0d", dump_cycle,
             stop_cycle, ready_cycle);
    if (dump_cycle <= ready_cycle)
      fail($sformatf("dumps: second dump accepted at cycle %0d while the first waited for report space", dump_cycle));
    dumps = dump_reports();
    foreach (packet_type[index])
      if (packet_type[index] == TYPE_DUMP && packet_length[index] != DUMP_WORDS)
        fail($sformatf("dumps: dump of %0d words", packet_length[index]));
    if (dumps != 2)
      fail($sformatf("dumps: %0d dump reports, expected 2", dumps));
    check_stop_symbols("dumps", first, stop_cycle);
  endtask

  // Check only the symbols taken, where the host dropped reports
  task automatic check_stop_symbols(input string label, input int first, input int stop_cycle);
    int taken[$];
    int last;
    taken_symbols(taken);
    last = first - 1;
    while (stop_cycle - beat0_of(last + 1) > STOP_BEAT0)
      last++;
    if (taken.size() != last - first + 1 || (taken.size() != 0 && (taken[0] != first || taken[taken.size() - 1] != last)))
      fail($sformatf("%s: stop accepted at cycle %0d, expected symbols %0d to %0d, %0d taken", label,
                     stop_cycle, first, last, taken.size()));
    else
      $display("cmd order: %s: stop accepted at cycle %0d, symbols %0d to %0d taken", label, stop_cycle, first, last);
  endtask

  // Input 3: code loads of 30 to 110 words while acquisition runs, each followed by a stop
  task automatic run_load_stop();
    int first;
    int length;
    int phase;
    int stop_index;
    int stop_cycle;
    int errors_before;
    for (int load = 0; load < LOADS; load++) begin
      length = 30 + (load * 29) % 81;
      phase = (load * 47) % SYMBOL_CYCLES;
      errors_before = errors;
      begin_segment(8);
      start_running(first);
      wait_symbols(first + 1);
      wait_cycle(beat0_of(first) + phase);
      void'(queue_word(32'h0500_0000 | 32'(length + 1), 1'b0));
      void'(queue_word(32'((load * 13) % 512), 1'b0));
      for (int index = 0; index < length; index++)
        void'(queue_word(32'hC0DE_0000 + 32'(index), index == length - 1));
      stop_index = queue_word(CMD_STOP, 1'b1);
      wait_accept(stop_index, 20000, stop_cycle);
      repeat (3 * SYMBOL_CYCLES) @(negedge clk);
      drain();
      check_stop($sformatf("load %0d of %0d words", load, length), first, stop_cycle, 8);
      if (errors != errors_before)
        $display("cmd order: load %0d of %0d words from phase %0d failed", load, length, phase);
    end
  endtask

  // Further case: status requests and a malformed packet that wait for report space, then a stop
  task automatic run_reports();
    int first;
    int stop_index;
    int stop_cycle;
    int statuses;
    int faults;
    for (int offset = 0; offset < 24; offset += 3) begin
      begin_segment(8);
      start_running(first);
      wait_symbols(first + 2);
      wait_cycle(beat0_of(first + 2) - 30 + offset);
      for (int index = 0; index < 4; index++)
        void'(queue_word(CMD_STATUS, 1'b1));
      void'(queue_word(CMD_BAD, 1'b1));
      stop_index = queue_word(CMD_STOP, 1'b1);
      wait_accept(stop_index, 200, stop_cycle);
      repeat (3 * SYMBOL_CYCLES) @(negedge clk);
      drain();
      statuses = 0;
      faults = 0;
      foreach (packet_type[index]) begin
        statuses += (packet_type[index] == TYPE_STATUS);
        faults += (packet_type[index] == TYPE_ERROR);
      end
      if (statuses != 4 || faults != 1)
        fail($sformatf("reports: %0d status and %0d error reports, expected 4 and 1", statuses, faults));
      check_stop($sformatf("reports from offset %0d", offset), first, stop_cycle, 8);
    end
  endtask

  // Find the latest offset of a sweep that acted before its event, and check it
  task automatic sweep_figure(input string name, input bit acted_first[$], input int expected);
    int latest;
    int count;
    latest = SWEEP_FROM - 1;
    count = 0;
    foreach (acted_first[index])
      if (acted_first[index]) begin
        latest = SWEEP_FROM + index;
        count++;
      end
    $display("FIGURE %s %0d", name, latest);
    if (count != latest - SWEEP_FROM + 1)
      fail($sformatf("timing: %s does not change once across the sweep", name));
    if (latest != expected)
      fail($sformatf("timing: %s is %0d, expected %0d", name, latest, expected));
  endtask

  // Measure the command timing at the port and check it against the figures above
  task automatic run_timing();
    int first;
    int index;
    int accepted;
    int taken[$];
    bit acted_first[$];
    int report_fifo;
    int error_fifo;
    int read_fifo;
    int first_accept;
    int last_accept;

    // Stop against beat 0
    acted_first.delete();
    for (int offset = SWEEP_FROM; offset <= SWEEP_TO; offset++) begin
      begin_segment(8);
      start_running(first);
      wait_symbols(first + 2);
      wait_cycle(beat0_of(first + 2) + offset - 1);
      send(CMD_STOP, 1'b1, accepted);
      if (accepted != beat0_of(first + 2) + offset)
        fail($sformatf("timing: stop accepted at cycle %0d, not at once", accepted));
      drain();
      taken_symbols(taken);
      $display("cmd order: timing: stop %0d cycles after beat 0, %0d symbols taken", offset, taken.size());
      acted_first.push_back(taken.size() == 2);
    end
    sweep_figure("stop_before_beat0", acted_first, STOP_BEAT0);

    // Stop against the tag of the symbol in progress, in a dwell left open
    acted_first.delete();
    for (int offset = SWEEP_FROM; offset <= SWEEP_TO; offset++) begin
      begin_segment(8);
      start_running(first);
      wait_symbols(first + 2);
      wait_cycle(beat0_of(first + 1) + TAG_BEAT + offset - 1);
      send(CMD_STOP, 1'b1, accepted);
      drain();
      $display("cmd order: timing: stop %0d cycles after the tag beat, %0d dwell reports", offset, packet_type.size());
      acted_first.push_back(packet_type.size() == 1);
    end
    sweep_figure("stop_before_tag", acted_first, STOP_TAG);

    // Start against the tlast that ends the discard
    acted_first.delete();
    for (int offset = SWEEP_FROM; offset <= SWEEP_TO; offset++) begin
      begin_segment(8);
      streaming = 1'b1;
      wait_symbols(1);
      wait_cycle(beat0[0] + 127 + offset - 1);
      send(CMD_START, 1'b1, accepted);
      wait_symbols(4);
      wait_cycle(beat0_of(3) + 10);
      send(CMD_STOP, 1'b1, accepted);
      drain();
      taken_symbols(taken);
      $display("cmd order: timing: start %0d cycles after a tlast, first symbol taken %0d", offset,
               (taken.size() != 0) ? taken[0] : -1);
      acted_first.push_back(taken.size() != 0 && taken[0] == 1);
    end
    sweep_figure("start_before_tlast", acted_first, START_TLAST);

    // DWELL_LEN write against the first tag of the second dwell
    acted_first.delete();
    for (int offset = SWEEP_FROM; offset <= SWEEP_TO; offset++) begin
      int lengths[$];
      begin_segment(4);
      start_running(first);
      wait_symbols(first + 4);
      wait_cycle(beat0_of(first + 4) + TAG_BEAT + offset - 3);
      send(32'h0300_0002, 1'b0, accepted);
      send(32'h0000_0000, 1'b0, accepted);
      send(32'h0000_0005, 1'b1, accepted);
      wait_symbols(first + 12);
      wait_cycle(beat0_of(first + 11) + 10);
      send(CMD_STOP, 1'b1, accepted);
      drain();
      foreach (packet_type[packet])
        if (packet_type[packet] == TYPE_DWELL)
          lengths.push_back(int'(packet_final[packet]));
      $display("cmd order: timing: write %0d cycles after the tag beat, second dwell of %0d symbols", offset,
               (lengths.size() >= 2) ? lengths[1] : -1);
      acted_first.push_back(lengths.size() >= 2 && lengths[1] == 5);
    end
    sweep_figure("write_before_tag", acted_first, WRITE_TAG);

    // Swap against the first tag of the second dwell, seen on the code half
    acted_first.delete();
    for (int offset = SWEEP_FROM; offset <= SWEEP_TO; offset++) begin
      logic half;
      begin_segment(4);
      start_running(first);
      wait_symbols(first + 4);
      half = dut.u_control.code_half;
      wait_cycle(beat0_of(first + 4) + TAG_BEAT + offset - 1);
      send(CMD_SWAP, 1'b1, accepted);
      wait_cycle(beat0_of(first + 4) + TAG_BEAT + 20);
      $display("cmd order: timing: swap %0d cycles after the tag beat, code half %0b to %0b", offset, half,
               dut.u_control.code_half);
      acted_first.push_back(dut.u_control.code_half != half);
      send(CMD_STOP, 1'b1, accepted);
      drain();
    end
    sweep_figure("swap_before_tag", acted_first, SWAP_TAG);

    // Reports into the FIFO, with nothing else pending
    begin_segment(8);
    repeat (50) @(negedge clk);
    fifo_header_cycle.delete();
    send(CMD_STATUS, 1'b1, accepted);
    repeat (30) @(negedge clk);
    report_fifo = (fifo_header_cycle.size() != 0) ? fifo_header_cycle[0] - accepted : -1;
    fifo_header_cycle.delete();
    send(32'h0400_0001, 1'b0, accepted);
    send(32'h0000_000F, 1'b1, accepted);
    repeat (30) @(negedge clk);
    read_fifo = (fifo_header_cycle.size() != 0) ? fifo_header_cycle[0] - accepted : -1;
    fifo_header_cycle.delete();
    send(CMD_BAD, 1'b1, accepted);
    repeat (30) @(negedge clk);
    error_fifo = (fifo_header_cycle.size() != 0) ? fifo_header_cycle[0] - accepted : -1;
    $display("FIGURE status_report_fifo_cycles %0d", report_fifo);
    $display("FIGURE register_report_fifo_cycles %0d", read_fifo);
    $display("FIGURE error_report_fifo_cycles %0d", error_fifo);
    if (report_fifo != REPORT_FIFO || read_fifo != REPORT_FIFO || error_fifo != REPORT_FIFO)
      fail($sformatf("timing: reports enter the FIFO %0d, %0d and %0d cycles after their words, not %0d", report_fifo,
                     read_fifo, error_fifo, REPORT_FIFO));

    // Code load rate with acquisition stopped
    void'(queue_word(32'h0500_0201, 1'b0));
    void'(queue_word(32'h0000_0000, 1'b0));
    first_accept = accept_cycle.size() + send_data.size();
    for (int bin = 0; bin < 512; bin++)
      index = queue_word(32'h0001_0001 * 32'(bin), bin == 511);
    wait_accept(index, 20000, last_accept);
    first_accept = accept_cycle[first_accept];
    $display("FIGURE code_load_cycles_per_512_words %0d", last_accept - first_accept + 1);
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    test_wrst_n = 1'b1;
    $display("cmd order: run %s", run_name);
    case (run_name)
      "swap_swap": begin
        run_swap(1'b0);
        run_swap_stop();
      end
      "swap_load": run_swap(1'b1);
      "dumps": run_dumps();
      "load_stop": run_load_stop();
      "reports": run_reports();
      "timing": run_timing();
      default: fail($sformatf("unknown run %s", run_name));
    endcase
    $display("cmd order: run %s, %0d errors", run_name, errors);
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
