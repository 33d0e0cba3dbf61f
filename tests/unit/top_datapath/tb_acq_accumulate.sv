// Accumulation and peak search testbench

module tb_acq_accumulate;

  localparam int B = acq_pkg::BRANCHES;
  localparam int WRITE_LATENCY = 4;
  localparam int SEARCH_LIMIT = 150;
  localparam int MAX_ENTRIES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic                     c_valid = 1'b0;
  logic                     c_first = 1'b0;
  logic [8:0]               c_tag = '0;
  logic [6:0]               c_index = '0;
  logic [B-1:0][3:0][15:0]  c_re = '0;
  logic [B-1:0][3:0][15:0]  c_im = '0;
  logic [7:0]               fp_fraction = '0;
  logic [7:0]               fp_window = '0;

  logic                     symbol_done;
  logic                     acc_valid;
  logic                     acc_first;
  logic [8:0]               acc_tag;
  logic [6:0]               acc_index;
  logic [B-1:0][3:0][31:0]  acc_value;
  logic                     dwell_done;
  logic                     dwell_parity;
  logic                     search_rd_en;
  logic [7:0]               search_rd_addr;
  logic [B-1:0][3:0][31:0]  search_rd_data;
  logic                     result_valid;
  logic [B-1:0][8:0]        peak_lag;
  logic [B-1:0][31:0]       peak_energy;
  logic [B-1:0][8:0]        fp_lag;
  logic [B-1:0][31:0]       fp_energy;
  logic                     busy;
  logic [4*B-1:0]           bist_fail;

  acq_accumulate u_accumulate (
    .clk           (clk),
    .rst           (rst),
    .c_valid       (c_valid),
    .c_first       (c_first),
    .c_tag         (c_tag),
    .c_index       (c_index),
    .c_re          (c_re),
    .c_im          (c_im),
    .symbol_done   (symbol_done),
    .acc_valid     (acc_valid),
    .acc_first     (acc_first),
    .acc_tag       (acc_tag),
    .acc_index     (acc_index),
    .acc_value     (acc_value),
    .dwell_done    (dwell_done),
    .dwell_parity  (dwell_parity),
    .search_rd_en  (search_rd_en),
    .search_rd_addr(search_rd_addr),
    .search_rd_data(search_rd_data),
    .test_mode     (1'b0),
    .quiet         (1'b0),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (2'd0),
    .bist_cmp      (1'b0),
    .bist_expect   (2'd0),
    .bist_clear    (rst),
    .bist_fail     (bist_fail)
  );

  acq_peak_search u_peak_search (
    .clk           (clk),
    .rst           (rst),
    .acc_valid     (acc_valid),
    .acc_first     (acc_first),
    .acc_tag       (acc_tag),
    .acc_index     (acc_index),
    .acc_value     (acc_value),
    .dwell_done    (dwell_done),
    .dwell_parity  (dwell_parity),
    .fp_fraction   (fp_fraction),
    .fp_window     (fp_window),
    .search_rd_en  (search_rd_en),
    .search_rd_addr(search_rd_addr),
    .search_rd_data(search_rd_data),
    .result_valid  (result_valid),
    .peak_lag      (peak_lag),
    .peak_energy   (peak_energy),
    .fp_lag        (fp_lag),
    .fp_energy     (fp_energy),
    .busy          (busy)
  );

  logic [31:0]      meta [6];
  logic [63:0]      info [MAX_ENTRIES];
  logic [128*B-1:0] c_words [MAX_ENTRIES*128];
  logic [128*B-1:0] expected [MAX_ENTRIES*128];
  logic [95:0]      results [MAX_ENTRIES*B];
  int               entries;
  int               dwells;
  int               symbols_sent = 0;

  typedef struct {
    int         entry;
    bit         final_copy;
    logic [8:0] tag;
    int         first_cycle;
  } symbol_t;

  symbol_t sent [$];
  symbol_t writing;
  int      write_count = -1;
  bit      writing_last = 1'b0;

  int cycle = 0;
  int last_c_cycle = 0;
  int done_cycle = 0;
  int dwell_count = 0;
  int result_count = 0;
  int symbols_done = 0;
  int words_checked = 0;
  int word_mismatches = 0;
  int result_mismatches = 0;
  int timing_errors = 0;
  int busy_errors = 0;
  int longest_search = 0;
  bit search_pending = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // Load the vectors and drive the lag stream
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/top_datapath/vectors";
    meta[3] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/acc_info.hex"}, info);
    $readmemh({folder, "/acc_c.hex"}, c_words);
    $readmemh({folder, "/acc_out.hex"}, expected);
    $readmemh({folder, "/acc_result.hex"}, results);
    if ($isunknown(meta[3]) || meta[3] == 0 || meta[3] > MAX_ENTRIES || meta[5] != B) begin
      $error("tb_acq_accumulate: no vectors for %0d branches in %s", B, folder);
      $finish;
    end
    entries = meta[3];
    dwells = meta[4];
    $display("tb_acq_accumulate: %0d entries, %0d dwells, %0d branches from %s", entries, dwells, B, folder);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int entry = 0; entry < entries; entry++) begin
      int repeat_count;
      int gap;
      logic [8:0] tag;
      repeat_count = info[entry][47:32];
      gap = info[entry][31:16];
      tag = info[entry][8:0];
      if (repeat_count > 1)
        $display("tb_acq_accumulate: entry %0d, %0d symbols", entry, repeat_count);
      for (int copy = 0; copy < repeat_count; copy++) begin
        logic [8:0] copy_tag;
        copy_tag = tag;
        if (copy != 0)
          copy_tag[acq_pkg::TAG_DWELL_FIRST] = 1'b0;
        if (copy != repeat_count - 1)
          copy_tag[acq_pkg::TAG_DWELL_LAST] = 1'b0;
        repeat (copy == 0 ? gap : 27) @(posedge clk);
        fp_fraction <= info[entry][63:56];
        fp_window <= info[entry][55:48];
        sent.push_back('{entry, copy == repeat_count - 1, copy_tag, 0});
        symbols_sent++;
        for (int lag = 0; lag < 128; lag++) begin
          c_valid <= 1'b1;
          c_first <= (lag == 0);
          c_tag <= (lag == 0) ? copy_tag : 'x;
          c_index <= 7'(lag);
          {c_im, c_re} <= c_words[entry*128+lag];
          @(posedge clk);
        end
        c_valid <= 1'b0;
        c_first <= 1'b0;
        c_index <= 'x;
        c_re <= 'x;
        c_im <= 'x;
      end
    end
    repeat (300) @(posedge clk);
    finish_run();
  end

  // Follow the stream into the banks and check every written word
  always @(posedge clk) begin
    if (c_valid && c_first) begin
      foreach (sent[index])
        if (sent[index].first_cycle == 0) begin
          sent[index].first_cycle = cycle;
          break;
        end
    end
    if (c_valid)
      last_c_cycle = cycle;

    if (!rst && cycle > 0) begin
      if (acc_valid === 1'b1) begin
        if (acc_first === 1'b1) begin
          if (sent.size() == 0) begin
            timing_errors++;
            $error("tb_acq_accumulate: write of an unsent symbol");
          end else begin
            writing = sent.pop_front();
            write_count = 0;
            writing_last = writing.tag[acq_pkg::TAG_DWELL_LAST];
            if (cycle - writing.first_cycle != WRITE_LATENCY) begin
              timing_errors++;
              $error("tb_acq_accumulate: first write %0d cycles after c_first, expected %0d",
                     cycle - writing.first_cycle, WRITE_LATENCY);
            end
            if (acc_tag !== writing.tag) begin
              timing_errors++;
              $error("tb_acq_accumulate: acc_tag %h, expected %h", acc_tag, writing.tag);
            end
          end
        end
        if (acc_index !== 7'(write_count)) begin
          timing_errors++;
          $error("tb_acq_accumulate: acc_index %0d, expected %0d", acc_index, write_count);
        end
        if (writing.final_copy) begin
          words_checked++;
          if (acc_value !== expected[writing.entry*128+write_count][128*B-1:0]) begin
            word_mismatches++;
            if (word_mismatches <= 10)
              $error("tb_acq_accumulate: entry %0d lag %0d wrote %h expected %h", writing.entry,
                     write_count, acc_value, expected[writing.entry*128+write_count]);
          end
        end
        write_count++;
      end

      // Check the symbol and dwell strobes
      if (symbol_done === 1'b1) begin
        symbols_done++;
        if (cycle - last_c_cycle != WRITE_LATENCY || write_count != 128) begin
          timing_errors++;
          $error("tb_acq_accumulate: symbol_done %0d cycles after the last lag, %0d writes",
                 cycle - last_c_cycle, write_count);
        end
      end
      if (dwell_done === 1'b1) begin
        dwell_count++;
        done_cycle = cycle;
        if (symbol_done !== 1'b1 || !writing_last || dwell_parity !== writing.tag[acq_pkg::TAG_PARITY]) begin
          timing_errors++;
          $error("tb_acq_accumulate: dwell_done with symbol_done %b, last %b, parity %b",
                 symbol_done, writing_last, dwell_parity);
        end
      end

      // Check the search results against the model
      if (result_valid === 1'b1) begin
        if (cycle - done_cycle > longest_search)
          longest_search = cycle - done_cycle;
        if (cycle - done_cycle > SEARCH_LIMIT) begin
          timing_errors++;
          $error("tb_acq_accumulate: search took %0d cycles", cycle - done_cycle);
        end
        for (int branch = 0; branch < B; branch++) begin
          logic [95:0] want;
          want = results[result_count*B+branch];
          $display("tb_acq_accumulate: dwell %0d branch %0d peak %0d (%0d) first path %0d (%0d), %0d cycles",
                   result_count, branch, peak_lag[branch], peak_energy[branch], fp_lag[branch],
                   fp_energy[branch], cycle - done_cycle);
          if (peak_lag[branch] !== want[88:80] || peak_energy[branch] !== want[79:48]
              || fp_lag[branch] !== want[40:32] || fp_energy[branch] !== want[31:0]) begin
            result_mismatches++;
            $error("tb_acq_accumulate: dwell %0d branch %0d expected peak %0d (%0d) first path %0d (%0d)",
                   result_count, branch, want[88:80], want[79:48], want[40:32], want[31:0]);
          end
        end
        result_count++;
      end

      // Check busy from the first write of a last symbol to the result
      if (acc_valid === 1'b1 && acc_first === 1'b1 && acc_tag[acq_pkg::TAG_DWELL_LAST])
        search_pending = 1'b1;
      if (busy !== search_pending) begin
        busy_errors++;
        if (busy_errors <= 5)
          $error("tb_acq_accumulate: busy %b, expected %b", busy, search_pending);
      end
      if (result_valid === 1'b1 && !(writing_last && write_count < 128))
        search_pending = 1'b0;
      if (bist_fail !== '0) begin
        timing_errors++;
        $error("tb_acq_accumulate: bist_fail %b", bist_fail);
      end
    end
  end

  task automatic finish_run();
    int passed;
    if (symbols_done != symbols_sent || dwell_count != dwells || result_count != dwells) begin
      timing_errors++;
      $error("tb_acq_accumulate: %0d symbols, %0d dwells, %0d results, expected %0d, %0d, %0d",
             symbols_done, dwell_count, result_count, symbols_sent, dwells, dwells);
    end
    $display("tb_acq_accumulate: %0d symbols, %0d words checked, %0d mismatches", symbols_done,
             words_checked, word_mismatches);
    $display("tb_acq_accumulate: %0d results, %0d mismatches, longest search %0d cycles", result_count,
             result_mismatches, longest_search);
    $display("tb_acq_accumulate: %0d timing errors, %0d busy errors", timing_errors, busy_errors);
    passed = (word_mismatches == 0) + (result_mismatches == 0) + (timing_errors == 0) + (busy_errors == 0);
    $display("tb_acq_accumulate: %0d passed, %0d failed", passed, 4 - passed);
    if (passed != 4)
      $error("tb_acq_accumulate: FAILED");
    $finish;
  endtask

endmodule
