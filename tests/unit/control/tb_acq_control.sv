// Control unit testbench

module tb_acq_control;

  import acq_pkg::*;

  localparam int B = BRANCHES;
  localparam int SEARCH_CYCLES = 120;

  logic                 clk = 1'b0;
  logic                 rst;

  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [31:0]          cmd_data;
  logic                 cmd_last;
  logic                 rpt_valid;
  logic                 rpt_ready;
  logic [31:0]          rpt_data;
  logic                 rpt_last;

  logic                 run;
  logic                 resync;
  logic                 symbol_begin;
  logic                 issue;
  logic                 frame_error;
  logic                 frame_error_late;
  logic [TAG_W-1:0]     tag;
  logic [7:0]           notch_k;
  logic                 thr_clear;
  logic                 threshold_valid;
  logic                 ctx_pop;
  logic [7:0]           fp_fraction;
  logic [7:0]           fp_window;
  logic                 result_valid;
  logic [B-1:0][8:0]    peak_lag;
  logic [B-1:0][31:0]   peak_energy;
  logic [B-1:0][8:0]    fp_lag;
  logic [B-1:0][31:0]   fp_energy;
  logic                 search_busy;
  logic                 symbol_done;
  logic [3:0]           code_wr_valid;
  logic [7:0]           code_wr_addr;
  logic [B-1:0]         code_wr_mask;
  logic [31:0]          code_wr_data;
  logic [3:0]           code_wr_done;
  logic [3:0]           dump_req;
  logic [7:0]           dump_addr;
  logic [3:0]           dump_valid;
  logic [3:0][31:0]     dump_data;
  logic                 lane_clk_en;
  logic                 acc_clk_en;
  logic                 running;

  always #5 clk = !clk;

  acq_control dut (
    .clk(clk),
    .rst(rst),
    .rst_async_n(!rst),
    .test_enable(1'b0),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .run(run),
    .resync(resync),
    .symbol_begin(symbol_begin),
    .issue(issue),
    .frame_error(frame_error),
    .frame_error_late(frame_error_late),
    .tag(tag),
    .notch_k(notch_k),
    .thr_clear(thr_clear),
    .threshold_valid(threshold_valid),
    .ctx_pop(ctx_pop),
    .fp_fraction(fp_fraction),
    .fp_window(fp_window),
    .result_valid(result_valid),
    .peak_lag(peak_lag),
    .peak_energy(peak_energy),
    .fp_lag(fp_lag),
    .fp_energy(fp_energy),
    .search_busy(search_busy),
    .symbol_done(symbol_done),
    .code_wr_valid(code_wr_valid),
    .code_wr_addr(code_wr_addr),
    .code_wr_mask(code_wr_mask),
    .code_wr_data(code_wr_data),
    .code_wr_done(code_wr_done),
    .dump_req(dump_req),
    .dump_addr(dump_addr),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .lane_clk_en(lane_clk_en),
    .acc_clk_en(acc_clk_en),
    .running(running)
  );

  // Bookkeeping
  typedef struct {
    int               cycle;
    int               credits;
    logic [TAG_W-1:0] tag;
    logic [7:0]       notch_k;
    int               number;
    bit               half;
    bit               framing;
  } symbol_t;

  typedef struct {
    int         number;
    int         symbols;
    bit         framing;
    logic [7:0] fp_fraction;
    logic [7:0] fp_window;
    int         key;
  } search_t;

  int          errors;
  int          cycle;
  symbol_t     symbols[$];
  search_t     searches[$];
  logic [31:0] rx_words[$];
  bit          rx_lasts[$];
  int          code_writes;
  int          last_code_write_cycle;
  logic [7:0]  last_code_write_addr;
  logic [B-1:0] last_code_write_mask;
  logic [31:0] code_memory [4][256];

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%0d: %s", cycle, message);
    end
  endfunction

  // Capture model
  bit  source_on;
  int  period;
  int  next_begin;
  int  phase;
  bit  early_next;
  bit  late_next;
  bit  early_now;
  bit  late_now;

  // Pipeline, search and lane models
  int  pop_times[$];
  int  done_times[$];
  bit  done_lasts[$];
  int  tag_times[$];
  int  search_end;
  int  search_key;
  logic [7:0] search_fraction;
  logic [7:0] search_window;
  int  dwell_count;
  bit  dwell_half;
  int  dwell_symbols;
  bit  dwell_framing;
  bit  late_pending;
  int  code_delay;
  int  pop_delay;
  int  done_delay;
  int  late_phase;
  int  credits_out;
  int  credits_at_issue;
  int  first_dump_request;
  int  code_done_at [4];
  int  dump_delay;
  int  dump_at [4];
  logic [7:0] dump_address [4];

  function automatic logic [31:0] dump_word(input int lane, input logic [7:0] address);
    return {8'hD0, 4'(lane), 12'd0, address};
  endfunction

  always @(posedge clk) begin
    symbol_begin <= 1'b0;
    issue <= 1'b0;
    frame_error <= 1'b0;
    frame_error_late <= 1'b0;
    ctx_pop <= 1'b0;
    symbol_done <= 1'b0;
    result_valid <= 1'b0;
    code_wr_done <= '0;
    dump_valid <= '0;
    cycle <= cycle + 1;

    if (rst) begin
      phase = -1;
      next_begin = 0;
      pop_times.delete();
      done_times.delete();
      done_lasts.delete();
      tag_times.delete();
      search_end = -1;
      late_pending = 1'b0;
      search_busy <= 1'b0;
      credits_out = 0;
      first_dump_request = -1;
      dwell_count = 0;
      dwell_half = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        code_done_at[lane] = -1;
        dump_at[lane] = -1;
      end
    end else begin
      // Frame symbols while acquisition runs
      if (resync) begin
        next_begin = cycle + 40;
      end
      if (phase < 0) begin
        if (source_on && run && (cycle >= next_begin)) begin
          phase = 0;
          symbol_begin <= 1'b1;
          early_now = early_next;
          late_now = late_next;
          early_next = 1'b0;
          late_next = 1'b0;
          next_begin = cycle + period;
        end
      end else if (!run) begin
        // Drop the symbol without a fault or an issue once run falls, as capture does
        phase = -1;
      end else begin
        phase++;
        if (early_now && (phase == 40)) begin
          frame_error <= 1'b1;
          phase = -1;
        end else if (phase == 96) begin
          issue <= 1'b1;
        end else if (phase == 127) begin
          phase = -1;
        end
        if (late_now && (phase == late_phase)) begin
          frame_error_late <= 1'b1;
        end
      end

      // Follow each issued symbol through the pipeline
      if (issue) begin
        tag_times.push_back(cycle + 2);
        pop_times.push_back(cycle + pop_delay);
        credits_at_issue = credits_out;
      end
      if (frame_error_late && (tag_times.size() != 0)) begin
        late_pending = 1'b1;
      end else if (frame_error_late && (symbols.size() != 0)) begin
        symbols[symbols.size() - 1].framing = 1'b1;
      end
      if ((tag_times.size() != 0) && (tag_times[0] == cycle)) begin
        symbol_t entry;
        void'(tag_times.pop_front());
        entry.cycle = cycle - 2;
        entry.credits = credits_at_issue;
        entry.tag = tag;
        entry.notch_k = notch_k;
        entry.framing = late_pending;
        late_pending = 1'b0;
        if (tag[TAG_DWELL_FIRST]) begin
          dwell_count++;
        end
        entry.number = dwell_count - 1;

        // Flip the dwell half after each dwell's last tag only
        entry.half = dwell_half;
        if (tag[TAG_DWELL_LAST]) begin
          dwell_half = !dwell_half;
        end
        symbols.push_back(entry);
        done_times.push_back(entry.cycle + done_delay);
        done_lasts.push_back(tag[TAG_DWELL_LAST]);
      end
      if ((pop_times.size() != 0) && (pop_times[0] == cycle)) begin
        void'(pop_times.pop_front());
        ctx_pop <= 1'b1;
      end
      if ((done_times.size() != 0) && (done_times[0] == cycle)) begin
        void'(done_times.pop_front());
        symbol_done <= 1'b1;
        if (done_lasts.pop_front()) begin
          search_end = cycle + SEARCH_CYCLES;
          search_busy <= 1'b1;
          search_fraction = fp_fraction;
          search_window = fp_window;
        end
      end
      if (search_end == cycle) begin
        search_t entry;
        int      last_index;
        search_busy <= 1'b0;
        search_end = -1;
        last_index = -1;
        for (int index = 0; index < symbols.size(); index++) begin
          if (symbols[index].tag[TAG_DWELL_LAST] && (symbols[index].cycle + done_delay + SEARCH_CYCLES == cycle)) begin
            last_index = index;
          end
        end
        check(last_index >= 0, "search without a last symbol");
        entry.number = symbols[last_index].number;
        entry.symbols = 0;
        entry.framing = 1'b0;
        for (int index = 0; index <= last_index; index++) begin
          if (symbols[index].number == entry.number) begin
            entry.symbols++;
            entry.framing = entry.framing || symbols[index].framing;
          end
        end
        entry.fp_fraction = search_fraction;
        entry.fp_window = search_window;
        entry.key = search_key;
        searches.push_back(entry);
        result_valid <= 1'b1;
        for (int branch = 0; branch < B; branch++) begin
          peak_lag[branch] <= 9'(search_key * 3 + branch);
          peak_energy[branch] <= 32'h1000_0000 + 32'(search_key * 16 + branch);
          fp_lag[branch] <= 9'(search_key * 5 + branch);
          fp_energy[branch] <= 32'h2000_0000 + 32'(search_key * 16 + branch);
        end
        search_key++;
      end

      // Return code write credits and dump data
      for (int lane = 0; lane < 4; lane++) begin
        if (code_wr_valid[lane]) begin
          check(code_done_at[lane] < 0, "second code write before the credit returned");
          code_done_at[lane] = cycle + code_delay;
          credits_out++;
          code_memory[lane][code_wr_addr] = code_wr_data;
          code_writes++;
          last_code_write_cycle = cycle;
          last_code_write_addr = code_wr_addr;
          last_code_write_mask = code_wr_mask;
        end
        if (code_done_at[lane] == cycle) begin
          code_wr_done[lane] <= 1'b1;
          credits_out--;
          code_done_at[lane] = -1;
        end
        if (dump_req[lane] && (first_dump_request < 0)) begin
          first_dump_request = cycle;
        end
        if (dump_req[lane]) begin
          check(dump_at[lane] < 0, "second dump request before the data returned");
          dump_at[lane] = cycle + dump_delay;
          dump_address[lane] = dump_addr;
        end
        if (dump_at[lane] == cycle) begin
          dump_valid[lane] <= 1'b1;
          dump_data[lane] <= dump_word(lane, dump_address[lane]);
          dump_at[lane] = -1;
        end
      end
    end
  end

  // Check that the clocks stay open while work is pending
  always @(posedge clk) begin
    if (!rst) begin
      if (search_busy || (done_times.size() != 0) || (credits_out != 0) || (dump_at[0] >= 0) || (dump_at[1] >= 0)
          || (dump_at[2] >= 0) || (dump_at[3] >= 0) || run) begin
        check(lane_clk_en && acc_clk_en, "clock enable low while work is pending");
      end
    end
  end

  // Collect reports
  always @(posedge clk) begin
    if (!rst && rpt_valid && rpt_ready) begin
      rx_words.push_back(rpt_data);
      rx_lasts.push_back(rpt_last);
    end
  end

  // Command tasks
  // Drive and sample at the falling edge to stay clear of the rising one
  task automatic send(input logic [31:0] data, input bit last);
    if (clk) begin
      @(negedge clk);
    end
    cmd_valid = 1'b1;
    cmd_data = data;
    cmd_last = last;
    while (!cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic command(input logic [7:0] opcode);
    send({opcode, 8'd0, 16'd0}, 1'b1);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send({OP_WRITE_REG, 8'd0, 16'd2}, 1'b0);
    send({24'd0, address}, 1'b0);
    send(value, 1'b1);
  endtask

  task automatic read_register(input logic [7:0] address);
    send({OP_READ_REG, 8'd0, 16'd1}, 1'b0);
    send({24'd0, address}, 1'b1);
  endtask

  task automatic code_load(input int branch, input int first_bin, input int count);
    send({OP_CODE_LOAD, 8'd0, 16'(count + 1)}, 1'b0);
    send({16'(branch), 7'd0, 9'(first_bin)}, 1'b0);
    for (int index = 0; index < count; index++) begin
      send(32'hC0DE_0000 + 32'(first_bin + index), index == count - 1);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait for one report packet
  task automatic get_packet(output logic [31:0] packet[$], input int timeout);
    int  waited;
    bit  complete;
    packet.delete();
    waited = 0;
    complete = 1'b0;
    while (!complete && (waited < timeout)) begin
      foreach (rx_lasts[index]) begin
        if (rx_lasts[index]) begin
          complete = 1'b1;
        end
      end
      if (!complete) begin
        @(negedge clk);
        waited++;
      end
    end
    check(complete, "report packet timed out");
    if (complete) begin
      bit last;
      do begin
        packet.push_back(rx_words.pop_front());
        last = rx_lasts.pop_front();
      end while (!last);
    end
  endtask

  task automatic expect_error(input logic [31:0] header, input int reason);
    logic [31:0] packet[$];
    get_packet(packet, 200);
    check(packet.size() == 3, $sformatf("error report length %0d", packet.size()));
    if (packet.size() == 3) begin
      check(packet[0] == {RPT_ERROR, 8'd0, 16'd2}, $sformatf("error report header %h", packet[0]));
      check(packet[1] == header, $sformatf("error report names %h, expected %h", packet[1], header));
      check(packet[2] == 32'(reason), $sformatf("error reason %0d, expected %0d", packet[2], reason));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] packet[$];
    read_register(address);
    get_packet(packet, 200);
    check(packet.size() == 3, "register report length");
    if (packet.size() == 3) begin
      check(packet[0] == {RPT_REG, 8'd0, 16'd2}, $sformatf("register report header %h", packet[0]));
      check(packet[1] == {24'd0, address}, "register report address");
      check(packet[2] == value, $sformatf("register %h reads %h, expected %h", address, packet[2], value));
    end
  endtask

  task automatic get_status(output logic [31:0] status[6]);
    logic [31:0] packet[$];
    command(OP_STATUS);
    get_packet(packet, 200);
    check(packet.size() == 7, "status report length");
    check(packet[0] == {RPT_STATUS, 8'd0, 16'd6}, "status report header");
    for (int word = 0; word < 6; word++) begin
      status[word] = (packet.size() == 7) ? packet[word + 1] : 32'hDEAD_BEEF;
    end
  endtask

  // Check one dwell report against the search that produced it
  task automatic check_dwell(input logic [31:0] packet[$], input int branch, input int stopped, input int set);
    search_t entry;
    check(searches.size() != 0, "dwell report without a search");
    check(packet.size() == 7, $sformatf("dwell report length %0d", packet.size()));
    if ((searches.size() != 0) && (packet.size() == 7)) begin
      entry = searches[0];
      check(packet[0] == {RPT_DWELL, 8'(branch), 16'd6}, $sformatf("dwell report header %h", packet[0]));
      check(packet[1][15:0] == 16'(entry.number), $sformatf("dwell number %0d, expected %0d", packet[1][15:0], entry.number));
      check(packet[1][16] == entry.framing, "dwell framing flag");
      if (stopped >= 0) begin
        check(packet[1][17] == stopped[0], "dwell stopped-short flag");
      end
      if (set >= 0) begin
        check(packet[1][18] == set[0], "dwell register set flag");
      end
      check(packet[1][31:19] == '0, "dwell flags spare bits");
      check(packet[2] == 32'(9'(entry.key * 3 + branch)), "dwell peak lag");
      check(packet[3] == 32'h1000_0000 + 32'(entry.key * 16 + branch), "dwell peak energy");
      check(packet[4] == 32'(9'(entry.key * 5 + branch)), "dwell first-path lag");
      check(packet[5] == 32'h2000_0000 + 32'(entry.key * 16 + branch), "dwell first-path energy");
      check(packet[6] == 32'(entry.symbols), $sformatf("dwell symbols %0d, expected %0d", packet[6], entry.symbols));
    end
    if ((branch == B - 1) && (searches.size() != 0)) begin
      void'(searches.pop_front());
    end
  endtask

  task automatic expect_dwell(input int stopped, input int set);
    logic [31:0] packet[$];
    for (int branch = 0; branch < B; branch++) begin
      get_packet(packet, 3000);
      check_dwell(packet, branch, stopped, set);
    end
  endtask

  task automatic reset_all(input int cycles);
    if (clk) begin
      @(negedge clk);
    end
    rst = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_last = 1'b0;
    rpt_ready = 1'b1;
    source_on = 1'b0;
    early_next = 1'b0;
    late_next = 1'b0;
    period = 155;
    code_delay = 3;
    pop_delay = 300;
    done_delay = 430;
    late_phase = 110;
    dump_delay = 4;
    threshold_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      check(!cmd_ready, "cmd_ready high in reset");
      check(!rpt_valid, "rpt_valid high in reset");
    end
    rst = 1'b0;
    @(negedge clk);
    symbols.delete();
    searches.delete();
    rx_words.delete();
    rx_lasts.delete();
    search_key = 0;
    code_writes = 0;
  endtask

  task automatic wait_quiet(input int timeout);
    int waited;
    waited = 0;
    while ((lane_clk_en || rpt_valid) && (waited < timeout)) begin
      @(negedge clk);
      waited++;
    end
    check(!lane_clk_en, "clock enables still high after the pipeline drained");
  endtask

  // Malformed packets of every kind
  task automatic test_malformed();
    logic [31:0] status[6];
    $display("test: malformed packets");
    reset_all(16);

    send(32'h0900_0000, 1'b1);
    expect_error(32'h0900_0000, 1);
    send(32'h0000_0000, 1'b1);
    expect_error(32'h0000_0000, 1);
    send(32'h0101_0000, 1'b1);
    expect_error(32'h0101_0000, 1);

    send(32'h0100_0001, 1'b0);
    send(32'h1234_5678, 1'b1);
    expect_error(32'h0100_0001, 2);
    send(32'h0300_0001, 1'b0);
    send(32'h0000_0001, 1'b1);
    expect_error(32'h0300_0001, 2);
    send(32'h0500_0001, 1'b0);
    send(32'h0000_0000, 1'b1);
    expect_error(32'h0500_0001, 2);
    send(32'h0500_0202, 1'b1);
    expect_error(32'h0500_0202, 2);

    send(32'h0300_0002, 1'b1);
    expect_error(32'h0300_0002, 3);
    send(32'h0300_0002, 1'b0);
    send(32'h0000_0001, 1'b1);
    expect_error(32'h0300_0002, 3);
    send({OP_CODE_LOAD, 8'd0, 16'd5}, 1'b0);
    send(32'h0000_0000, 1'b0);
    send(32'hAAAA_0000, 1'b0);
    send(32'hAAAA_0001, 1'b1);
    expect_error({OP_CODE_LOAD, 8'd0, 16'd5}, 3);

    send(32'h0100_0000, 1'b0);
    send(32'h5555_5555, 1'b0);
    send(32'h5555_5555, 1'b1);
    expect_error(32'h0100_0000, 4);
    check(!run, "a start without its last flag took effect");
    send(32'h0300_0002, 1'b0);
    send(32'h0000_0001, 1'b0);
    send(32'h0000_0077, 1'b0);
    send(32'h0000_0000, 1'b1);
    expect_error(32'h0300_0002, 4);
    expect_register(REG_NOTCH_K, 32'd32);

    send(32'h0300_0002, 1'b0);
    send(32'h0000_0006, 1'b0);
    send(32'h0000_0001, 1'b1);
    expect_error(32'h0300_0002, 5);
    send(32'h0300_0002, 1'b0);
    send(32'h0000_000F, 1'b0);
    send(32'h0000_0001, 1'b1);
    expect_error(32'h0300_0002, 5);
    send(32'h0400_0001, 1'b0);
    send(32'h0000_0010, 1'b1);
    expect_error(32'h0400_0001, 5);
    send({OP_CODE_LOAD, 8'd0, 16'd3}, 1'b0);
    send({16'(B), 16'd0}, 1'b0);
    send(32'h1111_1111, 1'b0);
    send(32'h2222_2222, 1'b1);
    expect_error({OP_CODE_LOAD, 8'd0, 16'd3}, 5);

    idle(20);
    check(code_writes == 1, $sformatf("%0d code words written by malformed loads, expected 1", code_writes));
    check(code_memory[0][8'h80] == 32'hAAAA_0000, "code word before an early last lost");

    get_status(status);
    check(status[3] == 32'd16, $sformatf("malformed count %0d, expected 16", status[3]));
    check(status[5][0] == 1'b0, "running after malformed starts");
    command(OP_START);
    idle(4);
    check(run, "well-formed start after malformed packets ignored");
    check(rx_words.size() == 0, "report after a well-formed start");
  endtask

  // Register write and read back
  task automatic test_registers();
    $display("test: register write and read");
    reset_all(16);
    expect_register(REG_DWELL_LEN, 32'd8);
    expect_register(REG_NOTCH_K, 32'd32);
    expect_register(REG_ALPHA, 32'd3);
    expect_register(REG_FP_FRACTION, 32'd64);
    expect_register(REG_FP_WINDOW, 32'd32);
    expect_register(REG_CONTROL, 32'd1);
    expect_register(REG_ID, ID_VALUE);

    write_register(REG_DWELL_LEN, 32'd0);
    expect_register(REG_DWELL_LEN, 32'd256);
    write_register(REG_DWELL_LEN, 32'd256);
    expect_register(REG_DWELL_LEN, 32'd256);
    write_register(REG_DWELL_LEN, 32'd5);
    write_register(REG_NOTCH_K, 32'hFFFF_FF9A);
    write_register(REG_ALPHA, 32'd0);
    write_register(REG_FP_FRACTION, 32'd200);
    write_register(REG_FP_WINDOW, 32'd128);
    write_register(REG_CONTROL, 32'd2);
    expect_register(REG_DWELL_LEN, 32'd5);
    expect_register(REG_NOTCH_K, 32'h9A);
    expect_register(REG_ALPHA, 32'd0);
    expect_register(REG_FP_FRACTION, 32'd200);
    expect_register(REG_FP_WINDOW, 32'd128);
    expect_register(REG_CONTROL, 32'd2);
    expect_register(REG_ID, ID_VALUE);

    // Check that back-to-back reads all answer
    read_register(REG_FP_WINDOW);
    read_register(REG_ALPHA);
    read_register(REG_ID);
    idle(40);
    check(rx_words.size() == 9, $sformatf("back-to-back reads gave %0d words", rx_words.size()));
  endtask

  // Derive a register set from a version number
  function automatic logic [7:0] version_k(input int version);
    return 8'(version * 2 + 1);
  endfunction

  task automatic write_version(input int version);
    write_register(REG_NOTCH_K, 32'(version_k(version)));
    write_register(REG_ALPHA, 32'(version % 7 + 1));
    write_register(REG_FP_FRACTION, 32'(version + 100));
    write_register(REG_FP_WINDOW, 32'(version + 1));
    write_register(REG_CONTROL, 32'(version % 2));
  endtask

  // Check that each dwell saw one whole register version
  task automatic check_versions(input int dwell_length, input int latest);
    int version;
    int previous;
    int number;
    previous = -1;
    number = -1;
    foreach (symbols[index]) begin
      version = (int'(symbols[index].notch_k) - 1) / 2;
      if (symbols[index].tag[TAG_DWELL_FIRST]) begin
        check(version >= previous, $sformatf("register version went back from %0d to %0d", previous, version));
        previous = version;
        number = symbols[index].number;
      end else begin
        check(version == previous, "register version changed inside a dwell");
      end
      check(symbols[index].tag[TAG_ALPHA_LSB +: ALPHA_W] == 3'(version % 7 + 1), "tag alpha of another version");
      check(symbols[index].tag[TAG_NOTCH_EN] == 1'(version % 2), "tag notch enable of another version");
      check(symbols[index].tag[TAG_PARITY] == symbols[index].half, "tag parity is not the dwell half");
      check(symbols[index].tag[TAG_DWELL_LAST] == ((index == symbols.size() - 1) || symbols[index + 1].tag[TAG_DWELL_FIRST])
            || (index == symbols.size() - 1), "tag last flag");
      check(symbols[index].tag[TAG_FRESH] == (index == 0), "tag fresh flag");
    end
    check(previous == latest, $sformatf("latest version %0d never applied (saw %0d)", latest, previous));
  endtask

  task automatic check_search_versions();
    int version;
    foreach (searches[index]) begin
      version = int'(searches[index].fp_window) - 1;
      check(searches[index].fp_fraction == 8'(version + 100), "first-path settings of two versions");
      foreach (symbols[item]) begin
        if (symbols[item].number == searches[index].number) begin
          check((int'(symbols[item].notch_k) - 1) / 2 == version,
                $sformatf("dwell %0d searched with version %0d", searches[index].number, version));
        end
      end
    end
  endtask

  // Register sets switch only at dwell boundaries
  task automatic test_sets(input int dwell_length, input int write_delay, input int pop_after);
    int writes;
    $display("test: register sets, dwells of %0d, writes %0d cycles after a dwell's last sample, pop %0d cycles after issue",
             dwell_length, write_delay, pop_after);
    reset_all(16);
    pop_delay = pop_after;
    done_delay = pop_after + 130;
    write_version(0);
    write_register(REG_DWELL_LEN, 32'(dwell_length));
    source_on = 1'b1;
    command(OP_START);
    writes = 0;
    while (writes < 6) begin
      bit due;
      @(negedge clk);
      due = 1'b0;
      for (int index = (symbols.size() > 4) ? symbols.size() - 4 : 0; index < symbols.size(); index++) begin
        if (symbols[index].tag[TAG_DWELL_LAST] && (cycle == symbols[index].cycle + 31 + write_delay)) begin
          due = 1'b1;
        end
      end
      if (due) begin
        writes++;
        write_version(writes);
      end
    end
    idle(4 * 155 * dwell_length + 1200);
    command(OP_STOP);
    wait_quiet(3000);
    check_versions(dwell_length, writes);
    check_search_versions();
    while (searches.size() != 0) begin
      expect_dwell((searches.size() == 1) ? -1 : 0, -1);
    end
    check(rx_words.size() <= 14 * B, "reports left over");
  endtask

  // Commit timing with three-symbol dwells
  task automatic test_commit_point();
    logic [31:0] status[6];
    $display("test: commit point with three-symbol dwells");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd3);
    source_on = 1'b1;
    command(OP_START);
    wait (symbols.size() == 2);
    write_register(REG_NOTCH_K, 32'd77);
    wait (symbols.size() == 4);
    check(symbols[2].notch_k == 8'd32, "write applied inside a dwell");
    check(symbols[3].notch_k == 8'd77, "write missed the next dwell");
    check(notch_k == 8'd77, "notch_k output not from the issued set");
    wait (phase == 20);
    command(OP_STOP);
    wait_quiet(3000);
    expect_dwell(0, 1);
    expect_dwell(1, 0);
    get_status(status);
    check(status[0] == 32'd5, $sformatf("symbols accepted %0d, expected 5", status[0]));
    check(status[1] == 32'd2, $sformatf("dwells word %h, expected 2 reported", status[1]));
  endtask

  // Stop with and without a symbol in progress
  task automatic test_stop();
    logic [31:0] status[6];
    int          count;
    int          stop_cycle;
    $display("test: stop with a symbol in progress");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd8);
    source_on = 1'b1;
    command(OP_START);
    wait (symbols.size() == 3);
    wait (phase == 50);
    command(OP_STOP);
    check(run, "run dropped before the symbol in progress was issued");
    wait (symbols.size() == 4);
    check(symbols[3].tag[TAG_DWELL_LAST], "closing symbol not marked last");
    idle(40);
    check(!run, "run still high after the closing symbol");
    idle(400);
    check(symbols.size() == 4, "symbols issued after the stop");
    wait_quiet(3000);
    expect_dwell(1, 1);

    $display("test: stop in the gap between symbols");
    command(OP_START);
    wait (symbols.size() == 7);
    wait ((phase < 0) && (cycle > symbols[6].cycle + 40));
    stop_cycle = cycle;
    command(OP_STOP);
    idle(4);
    check(!run, "run still high after a stop in the gap");
    check(symbols[6].tag[TAG_DWELL_LAST] == 1'b0, "abandoned symbol marked last");
    wait_quiet(3000);
    idle(200);
    check(rx_words.size() == 0, "report for an abandoned dwell");
    get_status(status);
    check(status[1] == {16'd1, 16'd1}, $sformatf("dwells word %h, expected one reported and one abandoned", status[1]));
    check(status[5][0] == 1'b0, "status still running");

    $display("test: stop right after an issue keeps capture open to beat 127");
    command(OP_START);
    wait (symbols.size() == 8);
    count = cycle;
    command(OP_STOP);
    while (run) begin
      @(negedge clk);
    end
    check(cycle - symbols[7].cycle >= 31, $sformatf("run dropped %0d cycles after the issue", cycle - symbols[7].cycle));
    wait_quiet(3000);
    idle(100);
    check(rx_words.size() == 0, "report for a one-symbol abandoned dwell");
    get_status(status);
    check(status[1] == {16'd2, 16'd1}, $sformatf("dwells word %h", status[1]));

    $display("test: start ignored while running");
    command(OP_START);
    wait (symbols.size() == 9);
    command(OP_START);
    wait (symbols.size() == 10);
    check(symbols[9].tag[TAG_FRESH] == 1'b0, "second start restarted acquisition");
    check(symbols[8].tag[TAG_FRESH] == 1'b1, "first symbol after start not fresh");

    // Check that the abandoned dwells left their half to the next dwell
    foreach (symbols[index]) begin
      check(symbols[index].tag[TAG_PARITY] == symbols[index].half,
            $sformatf("symbol %0d tag parity is not the dwell half", index));
    end
    command(OP_STOP);
    wait_quiet(3000);
  endtask

  // Swap before start
  task automatic test_swap_before_start();
    logic [31:0] status[6];
    $display("test: load, swap and start");
    reset_all(16);
    code_delay = 12;
    code_load(0, 0, 16);
    command(OP_SWAP);
    idle(30);
    get_status(status);
    check(code_memory[3][8'h83] == 32'hC0DE_000F, "code word of bin 15 not in lane 3 at the next half");
    check(status[5][2] == 1'b1, "swap not applied while stopped");
    check(status[5][1] == 1'b0, "swap still pending while stopped");
    write_register(REG_DWELL_LEN, 32'd1);
    source_on = 1'b1;
    command(OP_START);
    wait (symbols.size() == 2);
    check(symbols[0].tag[TAG_CODE_HALF] == 1'b1, "first symbol not on the new half");
    command(OP_STOP);
    wait_quiet(3000);
    expect_dwell(0, 1);
    expect_dwell(0, 1);
    code_load(0, 510, 4);
    idle(20);
    check(code_memory[2][8'h7F] == 32'hC0DE_01FE, "bin 510 not at lane 2 of half 0");
    check(code_memory[1][8'h00] == 32'hC0DE_0201, "bin 1 after the wrap not at lane 1 of half 0");
  endtask

  // Swap pending while commands pass
  task automatic test_swap_pending();
    logic [31:0] status[6];
    int          presented;
    int          accepted;
    int          apply_index;
    int          apply_cycle;
    int          registers;
    int          statuses;
    int          branch;
    logic [31:0] packet[$];
    $display("test: swap pending with start and stop");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd2);
    source_on = 1'b1;
    command(OP_START);
    wait (symbols.size() == 1);
    command(OP_STOP);
    command(OP_SWAP);
    idle(100);
    get_status(status);
    check(status[5][1] == 1'b1, "swap not pending while symbols are in flight");
    idle(200);
    command(OP_START);
    idle(4);
    check(run, "start not accepted while a swap is pending");
    wait (symbols.size() == 3);
    check(symbols[0].tag[TAG_CODE_HALF] == 1'b0, "swap applied before the dwell boundary");
    check(symbols[1].tag[TAG_CODE_HALF] == 1'b1, "swap missed the first dwell of the restart");
    check(symbols[2].tag[TAG_CODE_HALF] == 1'b1, "code half changed inside a dwell");

    $display("test: code words stall behind a pending swap");
    code_delay = 3;
    command(OP_SWAP);
    command(OP_STATUS);
    send({OP_CODE_LOAD, 8'd0, 16'd2}, 1'b0);
    send(32'd0, 1'b0);
    presented = cycle;
    send(32'hC0DE_5555, 1'b1);
    accepted = cycle;
    send({OP_READ_REG, 8'd0, 16'd1}, 1'b0);
    send({24'd0, REG_ID}, 1'b1);
    command(OP_STATUS);
    idle(10);
    check(code_memory[0][8'h80] == 32'hC0DE_5555, "code word after the swap not in the next half");

    // Time the code word's acceptance against the swap's application
    apply_index = -1;
    for (int index = 2; index < symbols.size(); index++) begin
      if ((apply_index < 0) && (symbols[index].tag[TAG_CODE_HALF] == 1'b0)) begin
        apply_index = index;
      end
    end
    check(apply_index >= 0, "second swap never applied");
    if (apply_index >= 0) begin
      apply_cycle = symbols[apply_index - 1].cycle;
      $display("code word waited %0d cycles at the port and was taken %0d cycles after the swap applied",
               accepted - presented, accepted - symbols[apply_index].cycle);
      check(accepted > symbols[apply_index].cycle, "code word taken before the pending swap applied");
      check(last_code_write_cycle - accepted == 3,
            $sformatf("code word written %0d cycles after the port took it, expected 3", last_code_write_cycle - accepted));
      check(last_code_write_cycle - apply_cycle >= 400,
            $sformatf("code write %0d cycles after the last old-half issue", last_code_write_cycle - apply_cycle));
    end
    command(OP_STOP);
    wait_quiet(4000);
    registers = 0;
    statuses = 0;
    branch = 0;
    while (rx_words.size() != 0) begin
      get_packet(packet, 10);
      if (packet[0][31:24] == RPT_REG) begin
        check(packet[2] == ID_VALUE, "register report among dwell reports");
        registers++;
      end else if ((packet[0][31:24] == RPT_STATUS) && (packet.size() == 7)) begin
        check(packet[6][1] == (statuses == 0),
              (statuses == 0) ? "status sent before the code load did not act while the swap was pending"
                              : "status sent after the code load acted before the swap applied");
        statuses++;
      end else begin
        check_dwell(packet, branch, (searches.size() == 1) ? -1 : 0, -1);
        branch = (branch + 1) % B;
      end
    end
    check(registers == 1, "register report behind the stalled code word lost");
    check(statuses == 2, $sformatf("%0d status reports around the stalled code word, expected 2", statuses));
    check(searches.size() == 0, "dwell reports missing");
  endtask

  // Swap right after a load with one-symbol dwells
  task automatic test_swap_short_dwells();
    int apply_index;
    int first_write;
    $display("test: swap right after a load with one-symbol dwells");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd1);
    source_on = 1'b1;
    code_delay = 150;
    command(OP_START);
    wait (symbols.size() == 2);
    code_load(0, 100, 8);
    command(OP_SWAP);
    code_load(0, 200, 4);
    first_write = cycle;
    idle(10);
    apply_index = -1;
    foreach (symbols[index]) begin
      if ((apply_index < 0) && symbols[index].tag[TAG_CODE_HALF]) begin
        apply_index = index;
      end
    end
    check(apply_index > 0, "swap never applied");
    if (apply_index > 0) begin
      check(symbols[apply_index].credits == 0, "swap applied with a code write outstanding");
      check(last_code_write_cycle - symbols[apply_index - 1].cycle >= 400, "code write too soon after the swap");
      check(code_memory[0][8'h32] == 32'hC0DE_00C8, "code word after the swap not in half 0");
    end
    check(code_memory[0][8'h99] == 32'hC0DE_0064, "code word before the swap not in half 1");
    idle(600);
    foreach (symbols[index]) begin
      if (index >= apply_index) begin
        check(symbols[index].tag[TAG_CODE_HALF] == 1'b1, "code half flipped back");
      end
    end
    command(OP_STOP);
    wait_quiet(4000);
  endtask

  // Report FIFO full
  task automatic test_fifo_full();
    logic [31:0] status[6];
    logic [31:0] packet[$];
    int          held;
    bit          lost;
    $display("test: full report FIFO");
    reset_all(16);
    rpt_ready = 1'b0;
    for (int index = 0; index < 5; index++) begin
      command(OP_STATUS);
    end
    read_register(REG_ID);
    read_register(REG_ALPHA);
    idle(30);
    rpt_ready = 1'b1;
    idle(60);
    for (int index = 0; index < 4; index++) begin
      get_packet(packet, 10);
      check(packet.size() == 7, $sformatf("status report %0d has %0d words", index, packet.size()));
    end
    get_packet(packet, 10);
    check((packet.size() == 3) && (packet[2] == ID_VALUE), "register report after the full FIFO");
    check(rx_words.size() == 0, "dropped report reached the stream");
    get_status(status);
    check(status[2] == 32'd2, $sformatf("reports dropped %0d, expected 2", status[2]));

    $display("test: dump waits for space");
    rpt_ready = 1'b0;
    command(OP_DUMP);
    idle(300);
    write_register(REG_NOTCH_K, 32'd99);
    command(OP_STATUS);
    check(rx_words.size() == 0, "words taken while rpt_ready was low");
    held = 0;
    while (held < 2000) begin
      rpt_ready = ($urandom_range(0, 3) == 0);
      @(negedge clk);
      held++;
    end
    rpt_ready = 1'b1;
    idle(700);
    get_packet(packet, 10);
    check(packet.size() == 514, $sformatf("dump has %0d words", packet.size()));
    if (packet.size() == 514) begin
      check(packet[0] == {RPT_DUMP, 8'd0, 16'd513}, "dump header");
      for (int bin = 0; bin < 512; bin++) begin
        check(packet[bin + 1] == dump_word(bin % 4, {1'b0, 7'(bin / 4)}), $sformatf("dump bin %0d", bin));
      end
      check(packet[513] == 32'd0, "dump status word set while stopped");
    end
    lost = (rx_words.size() == 0);
    if (!lost) begin
      get_packet(packet, 10);
      check(packet.size() == 7, "status report behind the dump cut");
    end
    expect_register(REG_NOTCH_K, 32'd99);
    get_status(status);
    check(status[2] == 32'(2 + lost), $sformatf("reports dropped %0d after the dump", status[2]));
  endtask

  // Admission at the exact FIFO boundary
  task automatic test_fifo_boundary();
    logic [31:0] status[6];
    logic [31:0] packet[$];
    $display("test: report admission at the FIFO boundary");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd1);
    rpt_ready = 1'b0;
    source_on = 1'b1;
    command(OP_START);
    command(OP_STATUS);
    command(OP_STATUS);
    for (int index = 0; index < 4; index++) begin
      read_register(REG_ID);
    end
    wait (searches.size() == 1);
    idle(20);
    command(OP_STOP);
    read_register(REG_ALPHA);
    read_register(REG_ALPHA);
    read_register(REG_ALPHA);
    wait_quiet(4000);
    check(rx_words.size() == 0, "words taken while rpt_ready was low");
    rpt_ready = 1'b1;
    idle(60);
    check(rx_words.size() == 32, $sformatf("FIFO held %0d words, expected 32", rx_words.size()));
    for (int index = 0; index < 8; index++) begin
      get_packet(packet, 10);
      check(packet.size() == ((index < 2) ? 7 : 3), $sformatf("packet %0d has %0d words", index, packet.size()));
      check(packet[0][31:24] != RPT_DWELL, "dwell report admitted past the boundary");
    end
    get_status(status);
    check(status[2] == 32'(B * searches.size() + 1), $sformatf("reports dropped %0d, expected %0d", status[2], B * searches.size() + 1));
    check(status[1][15:0] == 16'(searches.size()), "dropped dwells not counted as reported");

    // Check that the dropped dwells freed their register sets
    write_register(REG_NOTCH_K, 32'd55);
    symbols.delete();
    searches.delete();
    command(OP_START);
    wait (symbols.size() == 2);
    check(symbols[0].notch_k == 8'd55, "register set not freed by a dropped dwell report");
    command(OP_STOP);
    wait_quiet(4000);
    expect_dwell(-1, -1);
    expect_dwell(-1, -1);
  endtask

  // Dump status word while dwells run
  task automatic test_dump_running();
    logic [31:0] packet[$];
    int          dump_cycle;
    $display("test: dump status word with a dwell starting");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd2);
    dump_delay = 7;
    source_on = 1'b1;
    command(OP_START);
    wait (symbols.size() == 4);
    dump_cycle = cycle;
    command(OP_DUMP);
    rpt_ready = 1'b0;
    idle(400);
    rpt_ready = 1'b1;
    idle(1200);
    command(OP_STOP);
    wait_quiet(4000);
    for (int index = 0; index < 10; index++) begin
      if ((rx_words.size() != 0) && (rx_words[0] == {RPT_DUMP, 8'd0, 16'd513})) begin
        get_packet(packet, 10);
        break;
      end
      get_packet(packet, 10);
      packet.delete();
    end
    check(packet.size() == 514, "dump missing while running");
    check(first_dump_request >= symbols[3].cycle + done_delay,
          $sformatf("dump read %0d cycles after the command, before the issued symbols left the lanes", first_dump_request - dump_cycle));
    if (packet.size() == 514) begin
      check(packet[1] == dump_word(0, 8'h80), "dump did not read the half of dwell 1");
      check(packet[513] == 32'd1, "dump status word missed a dwell that began");
    end
  endtask

  // Framing faults
  task automatic test_framing();
    logic [31:0] status[6];
    $display("test: framing faults");
    reset_all(16);
    write_register(REG_DWELL_LEN, 32'd2);
    source_on = 1'b1;
    command(OP_START);
    wait (symbols.size() == 1);
    late_next = 1'b1;
    wait (symbols.size() == 3);
    early_next = 1'b1;
    wait (symbols.size() == 5);
    command(OP_STOP);
    wait_quiet(4000);
    expect_dwell(0, 1);
    expect_dwell(0, 1);
    check(rx_words.size() == 0, "report for the abandoned dwell");
    get_status(status);
    check(status[1] == {16'd1, 16'd2}, $sformatf("dwells word %h", status[1]));
    check(status[4] == 32'd2, $sformatf("framing errors %0d, expected 2", status[4]));
    check(status[0] == 32'd5, $sformatf("symbols accepted %0d, expected 5", status[0]));

    for (int phase_at = 96; phase_at <= 97; phase_at++) begin
      $display("test: late framing fault %0d cycles after the issue", phase_at - 96);
      reset_all(16);
      write_register(REG_DWELL_LEN, 32'd2);
      late_phase = phase_at;
      source_on = 1'b1;
      command(OP_START);
      wait (symbols.size() == 1);
      late_next = 1'b1;
      wait (symbols.size() == 4);
      wait (phase == 50);
      command(OP_STOP);
      wait_quiet(4000);
      check(searches.size() == 3, "three dwells expected");
      if (searches.size() == 3) begin
        check(searches[0].framing == 1'b1, "late fault not seen by the bench");
      end
      expect_dwell(0, 1);
      expect_dwell(0, 1);
      expect_dwell(1, 1);
    end
  endtask

  // Clock enables follow each kind of pending work
  task automatic test_clock_enables();
    $display("test: clock enables");
    reset_all(16);
    idle(4);
    check(!lane_clk_en && !acc_clk_en, "clock enables high with nothing pending");
    search_busy = 1'b1;
    idle(2);
    check(lane_clk_en && acc_clk_en, "clock enables low during a search");
    search_busy = 1'b0;
    idle(2);
    check(!lane_clk_en && !acc_clk_en, "clock enables high after the search");
    code_delay = 40;
    code_load(0, 0, 1);
    idle(10);
    check(lane_clk_en && acc_clk_en, "clock enables low with a code write outstanding");
    idle(60);
    check(!lane_clk_en && !acc_clk_en, "clock enables high after the code write");
    rst = 1'b1;
    idle(1);
    check(lane_clk_en && acc_clk_en, "clock enables low in reset");
    rst = 1'b0;
    idle(2);
    check(!lane_clk_en && !acc_clk_en, "clock enables high after reset");
  endtask

  // Reset in the middle of a packet
  task automatic test_reset_mid_packet();
    logic [31:0] status[6];
    $display("test: reset in mid-packet");
    reset_all(16);
    write_register(REG_FP_WINDOW, 32'd9);
    send({OP_CODE_LOAD, 8'd0, 16'd9}, 1'b0);
    send(32'd4, 1'b0);
    send(32'h1, 1'b0);
    send({OP_WRITE_REG, 8'd0, 16'd2}, 1'b0);
    send({24'd0, REG_NOTCH_K}, 1'b0);
    reset_all(16);
    expect_register(REG_FP_WINDOW, 32'd32);
    expect_register(REG_NOTCH_K, 32'd32);
    get_status(status);
    for (int word = 0; word < 5; word++) begin
      check(status[word] == 32'd0, $sformatf("status word %0d is %h after reset", word, status[word]));
    end
    code_load(0, 4, 2);
    idle(20);
    check(code_memory[0][8'h81] == 32'hC0DE_0004, "code load after reset");
    check(last_code_write_mask == B'(1), "code write mask of branch 0");
    if (B > 1) begin
      code_load(B - 1, 9, 1);
      idle(20);
      check(last_code_write_mask == B'(1) << (B - 1), "code write mask of the last branch");
      check(code_memory[1][8'h82] == 32'hC0DE_0009, "code load of the last branch");
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    search_key = 0;
    rst = 1'b1;
    search_busy = 1'b0;
    peak_lag = '0;
    peak_energy = '0;
    fp_lag = '0;
    fp_energy = '0;
    dump_data = '0;

    test_malformed();
    test_registers();
    test_commit_point();
    test_sets(1, 200, 300);
    test_sets(2, 200, 300);
    test_sets(4, 60, 300);
    test_sets(1, 200, 400);
    test_sets(1, 20, 400);
    test_stop();
    test_swap_before_start();
    test_swap_pending();
    test_swap_short_dwells();
    test_fifo_full();
    test_fifo_boundary();
    test_dump_running();
    test_framing();
    test_reset_mid_packet();
    test_clock_enables();

    if (errors == 0) begin
      $display("PASS: control unit tests");
    end else begin
      $error("FAIL: %0d control unit checks failed", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20_000_000;
    $error("FAIL: control testbench timed out");
    $finish;
  end

endmodule
