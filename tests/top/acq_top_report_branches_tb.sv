// Dwell reports made as a dump ends

`timescale 1ns / 1ps

module acq_top_report_branches_tb;

  import acq_pkg::BRANCHES;

  localparam int RESET_CYCLES = 20;
  localparam int GAP_CYCLES = 27;
  localparam int REPORT_DELAY = 135;
  localparam int STOP_WORDS = 300;
  localparam int DUMP_WORDS = 514;
  localparam int SLOW_WORDS = 30;
  localparam int SETTLE_CYCLES = 800;
  localparam int SLOW_READ = 12;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam logic [7:0] TYPE_DWELL = 8'h81;
  localparam logic [7:0] TYPE_REGISTER = 8'h82;
  localparam logic [7:0] TYPE_DUMP = 8'h83;
  localparam logic [7:0] TYPE_STATUS = 8'h84;
  localparam logic [31:0] CMD_START = 32'h0100_0000;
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
  string run_name = "after_dump";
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

  // Watch the ports and the report FIFO on the falling edge, so every probe sees the same cycle
  // Note each symbol's rpt_symbol_done, which with one-symbol dwells is its dwell's end
  int done_cycles [$];

  always @(negedge clk)
    if (rst_n && rpt_symbol_done === 1'b1)
      done_cycles.push_back(cycle);

  // Note the cycle in which each packet's first and last words enter the report FIFO
  // The rule on dwells that finish during a dump is stated on FIFO entry, which the ports do not show.
  logic        entry_open = 1'b0;
  logic [31:0] entry_header = '0;
  int          entry_words = 0;
  int          entry_first = 0;
  int          dump_entries [$];
  int          status_entries [$];
  int          dwell_entries [int];

  always @(negedge clk) begin
    if (rst_n && dut.u_control.u_report.fifo_write === 1'b1) begin
      if (entry_words == 0) begin
        entry_header = dut.u_control.u_report.fifo_word[31:0];
        entry_first = cycle;
        if (entry_header[31:24] == TYPE_DUMP)
          dump_entries.push_back(cycle);
      end
      if (entry_words == 1 && entry_header[31:24] == TYPE_DWELL && entry_header[23:16] == 8'd0)
        dwell_entries[int'(dut.u_control.u_report.fifo_word[15:0])] = entry_first;
      entry_words++;
      if (dut.u_control.u_report.fifo_word[32] === 1'b1) begin
        if (entry_header[31:24] == TYPE_DUMP)
          status_entries.push_back(cycle);
        entry_words = 0;
      end
    end
  end

  // Note what the search gave each dwell, to compare with its reports
  logic [BRANCHES-1:0][8:0]  search_peak_lag [int];
  logic [BRANCHES-1:0][31:0] search_peak_energy [int];

  always @(negedge clk)
    if (rst_n && dut.u_control.u_report.dwell_valid === 1'b1) begin
      search_peak_lag[int'(dut.u_control.u_report.dwell_number)] = dut.u_control.u_report.peak_lag;
      search_peak_energy[int'(dut.u_control.u_report.dwell_number)] = dut.u_control.u_report.peak_energy;
    end

  // Collect report packets as the host takes them, one a cycle
  typedef struct {
    logic [7:0]  kind;
    int          branch;
    int          number;
    logic [31:0] payload [$];
  } packet_t;

  int          packet_words = 0;
  logic [31:0] packet_header = '0;
  logic [31:0] packet_payload [$];
  packet_t     packets [$];
  int          dump_words_out = 0;
  bit          dump_open = 1'b0;

  always @(negedge clk) begin
    if (rst_n && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      if (packet_words == 0) begin
        packet_header = rpt_tdata;
        dump_open = (rpt_tdata[31:24] == TYPE_DUMP);
      end else begin
        packet_payload.push_back(rpt_tdata);
      end
      packet_words++;
      if (dump_open)
        dump_words_out++;
      if (rpt_tlast === 1'b1) begin
        packet_t packet;
        packet.kind = packet_header[31:24];
        packet.branch = int'(packet_header[23:16]);
        packet.number = (packet.kind == TYPE_DWELL) ? int'(packet_payload[0][15:0]) : -1;
        packet.payload = packet_payload;
        packets.push_back(packet);
        dump_open = 1'b0;
        packet_words = 0;
        packet_payload.delete();
      end
    end
  end

  // Read report words at full rate or on one cycle in SLOW_READ
  bit slow_host = 1'b0;
  int results_during = 0;
  int results_behind = 0;
  int results_after = 0;
  int results_dropped = 0;

  always @(posedge clk)
    rpt_tready <= !slow_host || (cycle % SLOW_READ == 0);

  // Send symbols of 128 beats and a 27-cycle gap while symbols are owed
  // Inputs change and ready is sampled on the falling edge, clear of the core's own edge.
  int symbols_owed = 0;
  int symbols_sent = 0;
  int beat_now = -1;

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
        smp_tvalid = 1'b0;
        smp_tlast = 1'b0;
      end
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

  // Ask for a status report and return its dropped count
  task automatic read_dropped(output int dropped);
    int count;
    count = packets.size();
    send_word(CMD_STATUS, 1'b1);
    forever begin
      @(posedge clk);
      if (packets.size() > count && packets[packets.size() - 1].kind == TYPE_STATUS)
        break;
    end
    dropped = int'(packets[packets.size() - 1].payload[2]);
  endtask

  // Run one dump into the end of the stream and check every dwell report around it
  // The stream ends with the symbol in progress once STOP_WORDS of the dump have left, and one more
  // symbol follows hold cycles later, so the dump's last reads run at full rate and hold moves
  // the last dwell's report against the dump's status word cycle by cycle.
  task automatic dump_into_end(input int hold, input bit slow, input bit with_read);
    int first_packet;
    int first_dwell;
    int last_dwell;
    int dropped_before;
    int dropped_after;
    int dump_entry;
    int status_entry;
    int held;
    int lost;
    int missing;
    int due;
    int offset;
    int next_packet;
    int found [int];

    read_dropped(dropped_before);
    first_packet = packets.size();
    first_dwell = done_cycles.size();
    symbols_owed = 1000;

    // Dump once two dwells have finished
    while (done_cycles.size() < first_dwell + 2)
      @(negedge clk);
    dump_words_out = 0;
    send_word(CMD_DUMP, 1'b1);
    if (with_read) begin
      while (dump_words_out < 100)
        @(negedge clk);
      read_register(8'h01);
    end

    // End the stream, then send the last symbol
    while (dump_words_out < STOP_WORDS)
      @(negedge clk);
    symbols_owed = (beat_now >= 0) ? 1 : 0;
    while (symbols_owed != 0)
      @(negedge clk);
    repeat (hold) @(negedge clk);
    symbols_owed = 1;

    // Let a slow host leave the FIFO nearly full as the dump ends
    if (slow) begin
      while (dump_words_out < DUMP_WORDS - SLOW_WORDS)
        @(negedge clk);
      slow_host = 1'b1;
    end
    while (symbols_owed != 0)
      @(negedge clk);
    repeat (SETTLE_CYCLES) @(negedge clk);
    slow_host = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);

    last_dwell = done_cycles.size() - 1;
    dump_entry = dump_entries[dump_entries.size() - 1];
    status_entry = status_entries[status_entries.size() - 1];
    offset = done_cycles[last_dwell] + REPORT_DELAY - 2 - status_entry;
    $display("report: hold %0d, %s host%s, dump header in at %0d, status word in at %0d, last dwell %0d's result %0d cycles after it",
             hold, slow ? "slow" : "fast", with_read ? ", a register read during the dump" : "", dump_entry,
             status_entry, last_dwell, offset);
    if (offset <= 0)
      results_during++;
    else if (offset <= 8 * BRANCHES)
      results_behind++;
    else
      results_after++;

    // Match the reports to the dwells in order
    next_packet = first_packet;
    for (int index = first_packet; index < packets.size(); index++) begin
      if (packets[index].kind != TYPE_DWELL)
        continue;
      if (packets[index].number < first_dwell || packets[index].number > last_dwell) begin
        fail($sformatf("hold %0d: report of dwell %0d, outside this run's dwells", hold, packets[index].number));
        continue;
      end
      if (found.exists(packets[index].number) && found[packets[index].number] >= packets[index].branch)
        fail($sformatf("hold %0d: dwell %0d branch %0d out of order", hold, packets[index].number,
                       packets[index].branch));
      found[packets[index].number] = packets[index].branch;
      if (packets[index].payload[1] != 32'(search_peak_lag[packets[index].number][packets[index].branch])
          || packets[index].payload[2] != search_peak_energy[packets[index].number][packets[index].branch])
        fail($sformatf("hold %0d: dwell %0d branch %0d reports peak %0d of %0d, the search gave %0d of %0d", hold,
                       packets[index].number, packets[index].branch, packets[index].payload[1],
                       packets[index].payload[2], search_peak_lag[packets[index].number][packets[index].branch],
                       search_peak_energy[packets[index].number][packets[index].branch]));
      if (next_packet > index)
        fail($sformatf("hold %0d: dwell %0d reported out of order", hold, packets[index].number));
      next_packet = index + 1;
    end
    for (int index = first_packet + 1; index < packets.size(); index++)
      if (packets[index].kind == TYPE_DWELL && packets[index - 1].kind == TYPE_DWELL
          && packets[index].number < packets[index - 1].number)
        fail($sformatf("hold %0d: dwell %0d reported after dwell %0d", hold, packets[index].number,
                       packets[index - 1].number));

    if (offset > 0 && !found.exists(last_dwell))
      results_dropped++;

    // Expect every dwell but those after the first whose result comes during the dump
    // Cycles here are those in which a word is written to the FIFO. A dwell's result reaches the
    // report unit two cycles before its first word is due, and the dump runs from the cycle its
    // header is written to the cycle its status word is, both included.
    held = -1;
    lost = 0;
    missing = 0;
    for (int number = first_dwell; number <= last_dwell; number++) begin
      int branches;
      due = done_cycles[number] + REPORT_DELAY;
      branches = found.exists(number) ? found[number] + 1 : 0;
      if (due - 2 >= dump_entry && due - 2 <= status_entry) begin
        if (held < 0) begin
          held = number;
          if (branches != BRANCHES)
            fail($sformatf("hold %0d: dwell %0d, the first during the dump, has %0d of %0d reports", hold,
                           number, branches, BRANCHES));
          else if (dwell_entries[number] <= status_entry)
            fail($sformatf("hold %0d: dwell %0d entered at %0d, before the dump's status word", hold, number,
                           dwell_entries[number]));
        end else begin
          lost++;
          if (branches != 0)
            fail($sformatf("hold %0d: dwell %0d, a later one during the dump, was reported", hold, number));
        end
      end else if (!slow) begin
        if (branches != BRANCHES)
          fail($sformatf("hold %0d: dwell %0d, result %0d cycles after the status word entered, has %0d of %0d reports with room in the FIFO",
                         hold, number, due - 2 - status_entry, branches, BRANCHES));
        else if (dwell_entries[number] < due || dwell_entries[number] > due + 8 * BRANCHES - 1)
          fail($sformatf("hold %0d: dwell %0d entered %0d cycles after it was due, expected 0 to %0d", hold, number,
                         dwell_entries[number] - due, 8 * BRANCHES - 1));
        else if (dwell_entries[number] > due)
          $display("report: dwell %0d entered %0d cycles late", number, dwell_entries[number] - due);
      end
      missing += BRANCHES - branches;
    end

    // The register read's report is admitted after the dump
    if (with_read) begin
      int reads;
      reads = 0;
      for (int index = first_packet; index < packets.size(); index++)
        reads += (packets[index].kind == TYPE_REGISTER);
      if (reads != 1)
        fail($sformatf("hold %0d: %0d register reports, expected 1", hold, reads));
    end

    // Count exactly the reports that never came
    read_dropped(dropped_after);
    if (dropped_after - dropped_before != missing)
      fail($sformatf("hold %0d: %0d reports counted as dropped, %0d missing", hold, dropped_after - dropped_before,
                     missing));
    if (!slow && missing != lost * BRANCHES)
      fail($sformatf("hold %0d: %0d reports missing, expected %0d for %0d dwells during the dump", hold, missing,
                     lost * BRANCHES, lost));
  endtask

  // Move the last dwell across the dump's end, with a register read in every other run
  // With a fast host every dwell but the later ones during the dump is reported. With a slow one
  // a dwell may be dropped for want of room, and only the held dwell, the order and the count are
  // checked.
  task automatic run_holds(input bit slow);
    int hold_first;
    int hold_last;
    int hold_step;
    hold_first = slow ? 40 : 38;
    hold_last = slow ? 130 : 72;
    hold_step = slow ? 2 : 1;
    void'($value$plusargs("hold_first=%d", hold_first));
    void'($value$plusargs("hold_last=%d", hold_last));
    write_register(8'h00, 32'd1);
    send_word(CMD_START, 1'b1);
    for (int hold = hold_first; hold <= hold_last; hold += hold_step)
      dump_into_end(hold, slow, hold % 2 == 1);

    // Check that the holds moved the last dwell across the window
    $display("report: last result during the dump in %0d runs, within %0d cycles after it in %0d, later in %0d, dropped after it in %0d",
             results_during, 8 * BRANCHES, results_behind, results_after, results_dropped);
    if (results_during == 0 || results_behind < 3 || results_after == 0)
      fail("the holds did not move the last dwell's result across the dump's end");
    if (slow && results_dropped == 0)
      fail("the slow host dropped no dwell made after the dump");
  endtask

  initial begin
    void'($value$plusargs("run=%s", run_name));
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    test_wrst_n <= 1'b1;
    repeat (20) @(posedge clk);

    $display("report bench: %0d branches, run %s", BRANCHES, run_name);
    case (run_name)
      "after_dump": run_holds(1'b0);
      "slow_host": run_holds(1'b1);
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
