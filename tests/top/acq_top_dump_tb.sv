// Dwell reports around a dump

`timescale 1ns / 1ps

module acq_top_dump_tb;

  localparam int RESET_CYCLES = 20;
  localparam int GAP_CYCLES = 27;
  localparam int DWELLS_BEFORE = 3;
  localparam int DWELLS_AFTER = 2;
  localparam int LONG_DWELL = 3;
  localparam int LENGTHEN_DELAY = 400;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DUMP_WORDS = 514;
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
    .rpt_tready(1'b1),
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

  real period_ns = 6.41;
  int  errors = 0;
  int  cycle = 0;
  bit  streaming = 1'b0;

  // Report packets as they leave
  int          packet_words = 0;
  logic [7:0]  packet_type = '0;
  logic [31:0] packet_payload [$];
  int          dwell_numbers [$];
  int          dwell_symbols [$];
  int          dwell_packet_index [$];
  int          packets = 0;
  int          dump_packet = -1;
  int          dump_header_cycle = -1;
  int          dump_words = 0;
  logic [31:0] status_words [$];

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

  // Collect report packets
  always @(posedge clk) begin
    if (rst_n && rpt_tvalid === 1'b1) begin
      if (packet_words == 0) begin
        packet_type = rpt_tdata[31:24];
        if (packet_type == TYPE_DUMP)
          dump_header_cycle = cycle;
      end else begin
        packet_payload.push_back(rpt_tdata);
      end
      packet_words++;
      if (rpt_tlast === 1'b1) begin
        case (packet_type)
          TYPE_DWELL: begin
            dwell_numbers.push_back(int'(packet_payload[0][15:0]));
            dwell_symbols.push_back(int'(packet_payload[5]));
            dwell_packet_index.push_back(packets);
            $display("cycle %0d: dwell report %0d of %0d symbols", cycle, packet_payload[0][15:0], packet_payload[5]);
          end
          TYPE_DUMP: begin
            dump_packet = packets;
            dump_words = packet_words;
            $display("cycle %0d: dump report of %0d words, status %h", cycle, packet_words,
                     packet_payload[packet_payload.size() - 1]);
          end
          TYPE_STATUS: begin
            status_words = packet_payload;
            $display("cycle %0d: status report, %0d dwells reported, %0d reports dropped", cycle,
                     packet_payload[1], packet_payload[2]);
          end
          default: begin
            $error("cycle %0d: unexpected report type %h", cycle, packet_type);
            errors++;
          end
        endcase
        packets++;
        packet_words = 0;
        packet_payload.delete();
      end
    end
  end

  // Send symbols of 128 beats and a 27-cycle gap while streaming is on
  // Inputs change and ready is sampled on the falling edge, clear of the core's own edge.
  initial begin
    logic [63:0] word;
    bit          taken;
    word = 64'h0123_4567_89ab_cdef;
    wait (streaming);
    @(negedge clk);
    forever begin
      for (int beat = 0; beat < 128; beat++) begin
        word = {word[62:0], word[63] ^ word[62] ^ word[60] ^ word[59]};
        smp_tvalid = 1'b1;
        smp_tdata = word;
        smp_tlast = (beat == 127);
        do begin
          taken = smp_tready === 1'b1;
          @(negedge clk);
        end while (!taken);
        smp_tvalid = 1'b0;
        smp_tlast = 1'b0;
      end
      repeat (GAP_CYCLES) @(negedge clk);
      if (!streaming) begin
        wait (streaming);
        @(negedge clk);
      end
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

  task automatic wait_dwells(input int count);
    while (dwell_numbers.size() < count)
      @(posedge clk);
  endtask

  initial begin
    int after;
    int held;
    int skipped;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    test_wrst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // Run one-symbol dwells
    $display("dump bench: one-symbol dwells");
    send_word(32'h0300_0002, 1'b0);
    send_word(32'h0000_0000, 1'b0);
    send_word(32'h0000_0001, 1'b1);
    send_word(32'h0100_0000, 1'b1);
    streaming = 1'b1;
    wait_dwells(DWELLS_BEFORE);

    // Dump while dwells keep finishing
    $display("dump bench: dump at cycle %0d", cycle);
    send_word(32'h0700_0000, 1'b1);

    // Lengthen the dwells once the dump holds the report stream
    // The held dwell has finished by then, so its report must still count one symbol.
    while (dump_header_cycle < 0)
      @(posedge clk);
    repeat (LENGTHEN_DELAY) @(posedge clk);
    $display("dump bench: dwells of %0d symbols from cycle %0d", LONG_DWELL, cycle);
    send_word(32'h0300_0002, 1'b0);
    send_word(32'h0000_0000, 1'b0);
    send_word(32'(LONG_DWELL), 1'b1);
    while (dump_packet < 0)
      @(posedge clk);
    wait_dwells(dwell_numbers.size() + DWELLS_AFTER);

    // Check the dwell held through the dump and the ones lost behind it
    if (dump_words != DUMP_WORDS) begin
      $error("dump bench: dump report of %0d words, expected %0d", dump_words, DUMP_WORDS);
      errors++;
    end
    after = 0;
    while (dwell_packet_index[after] < dump_packet)
      after++;
    if (dwell_packet_index[after] != dump_packet + 1) begin
      $error("dump bench: the first dwell report after the dump is packet %0d, the dump packet %0d",
             dwell_packet_index[after], dump_packet);
      errors++;
    end
    held = dwell_numbers[after];
    if (held != dwell_numbers[after - 1] + 1) begin
      $error("dump bench: dwell %0d reported after the dump, expected %0d", held, dwell_numbers[after - 1] + 1);
      errors++;
    end
    if (dwell_symbols[after] != 1 || dwell_symbols[after + 1] != LONG_DWELL) begin
      $error("dump bench: dwells of %0d and %0d symbols after the dump, expected 1 and %0d", dwell_symbols[after],
             dwell_symbols[after + 1], LONG_DWELL);
      errors++;
    end
    skipped = dwell_numbers[after + 1] - held - 1;
    if (skipped < 1) begin
      $error("dump bench: no dwell finished behind the held one, so the dump held nothing");
      errors++;
    end
    $display("dump bench: dwell %0d held through the dump, %0d dwells lost behind it", held, skipped);

    // Stop, then check the drop count
    send_word(32'h0200_0000, 1'b1);
    streaming = 1'b0;
    repeat (1500) @(posedge clk);
    send_word(32'h0800_0000, 1'b1);
    while (status_words.size() == 0)
      @(posedge clk);
    if (status_words[2] != 32'(skipped)) begin
      $error("dump bench: status counts %0d reports dropped, expected %0d", status_words[2], skipped);
      errors++;
    end
    for (int index = 1; index < dwell_numbers.size(); index++)
      if (dwell_numbers[index] <= dwell_numbers[index - 1]) begin
        $error("dump bench: dwell %0d reported after dwell %0d", dwell_numbers[index], dwell_numbers[index - 1]);
        errors++;
      end

    $display("dump bench: %0d errors", errors);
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
    $error("dump bench: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
