// Control, registers and reports

module acq_control
  import acq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_async_n,
  input  logic                          test_enable,

  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic [31:0]                   cmd_data,
  input  logic                          cmd_last,

  output logic                          rpt_valid,
  input  logic                          rpt_ready,
  output logic [31:0]                   rpt_data,
  output logic                          rpt_last,

  output logic                          run,
  output logic                          resync,
  input  logic                          symbol_begin,
  input  logic                          issue,
  input  logic                          frame_error,
  input  logic                          frame_error_late,

  output logic [TAG_W-1:0]              tag,
  output logic [7:0]                    notch_k,
  output logic                          thr_clear,
  input  logic                          threshold_valid,

  input  logic                          ctx_pop,
  output logic [7:0]                    fp_fraction,
  output logic [7:0]                    fp_window,

  input  logic                          result_valid,
  input  logic [BRANCHES-1:0][8:0]      peak_lag,
  input  logic [BRANCHES-1:0][31:0]     peak_energy,
  input  logic [BRANCHES-1:0][8:0]      fp_lag,
  input  logic [BRANCHES-1:0][31:0]     fp_energy,
  input  logic                          search_busy,
  input  logic                          symbol_done,

  output logic [3:0]                    code_wr_valid,
  output logic [7:0]                    code_wr_addr,
  output logic [BRANCHES-1:0]           code_wr_mask,
  output logic [31:0]                   code_wr_data,
  input  logic [3:0]                    code_wr_done,

  output logic [3:0]                    dump_req,
  output logic [7:0]                    dump_addr,
  input  logic [3:0]                    dump_valid,
  input  logic [3:0][31:0]              dump_data,

  output logic                          lane_clk_en,
  output logic                          acc_clk_en,
  output logic                          running
);

  localparam int BRANCH_W = (BRANCHES > 1) ? $clog2(BRANCHES) : 1;

  logic                 start;
  logic                 stop;
  logic                 swap;
  logic                 dump;
  logic                 write_valid;
  logic [7:0]           write_address;
  logic [7:0]           write_value;
  logic [7:0]           read_address;
  logic [31:0]          read_value;
  logic                 code_valid;
  logic [8:0]           code_bin;
  logic [BRANCH_W-1:0]  code_branch;
  logic [31:0]          code_data;
  logic                 request_valid;
  logic [1:0]           request_kind;
  logic [31:0]          request_word_a;
  logic [31:0]          request_word_b;
  logic                 request_block;
  logic                 malformed;

  logic                 set_index;
  logic                 issue_set;
  logic                 single_symbol;
  logic [7:0]           last_position;
  logic [7:0]           set_notch_k;
  logic [2:0]           alpha;
  logic                 notch_enable;
  logic [1:0][7:0]      set_fp_fraction;
  logic [1:0][7:0]      set_fp_window;
  logic [1:0][1:0]      release_count;

  logic                 issue_copy;
  logic                 late_copy;
  logic                 dwell_begin;
  logic                 dwell_abandon;
  logic                 acquiring;
  logic                 dwell_half;
  logic                 last_half;
  logic                 ctx_set;
  logic [2:0]           in_flight;
  logic                 record_valid;
  logic [15:0]          record_number;
  logic                 record_set;
  logic                 record_framing;
  logic                 record_stopped;
  logic [8:0]           record_symbols;

  logic [3:0]           lane_ready;
  logic                 code_half;
  logic                 issue_half;
  logic                 swap_pending;
  logic                 loader_busy;
  logic                 drained;

  logic                 dump_busy;
  logic                 dump_out_valid;
  logic [31:0]          dump_out_data;
  logic                 dump_out_last;
  logic                 dump_out_ready;

  logic                 dwell_done;
  logic                 dwell_done_set;
  logic                 dwell_lost;
  logic [2:0]           dropped;
  logic                 report_busy;
  logic [5:0][31:0]     status_words;

  logic                 count_issue;
  logic                 count_result;
  logic                 count_abandon;
  logic [2:0]           count_dropped;
  logic                 count_malformed;
  logic                 count_framing;
  logic [31:0]          symbols_accepted;
  logic [15:0]          dwells_reported;
  logic [15:0]          dwells_abandoned;
  logic [31:0]          reports_dropped;
  logic [31:0]          packets_malformed;
  logic [31:0]          framing_errors;

  acq_cmd_parser #(
    .BRANCH_W(BRANCH_W)
  ) u_parser (
    .clk(clk),
    .rst(rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .lane_ready(lane_ready),
    .swap_pending(swap_pending),
    .dump_busy(dump_busy),
    .report_block(request_block),
    .start(start),
    .stop(stop),
    .swap(swap),
    .dump(dump),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_value(write_value),
    .read_address(read_address),
    .read_value(read_value),
    .code_valid(code_valid),
    .code_bin(code_bin),
    .code_branch(code_branch),
    .code_data(code_data),
    .report_valid(request_valid),
    .report_kind(request_kind),
    .report_word_a(request_word_a),
    .report_word_b(request_word_b),
    .malformed(malformed)
  );

  acq_regs u_regs (
    .clk(clk),
    .rst(rst),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_value(write_value),
    .read_address(read_address),
    .read_value(read_value),
    .dwell_begin(dwell_begin),
    .release_count(release_count),
    .set_index(set_index),
    .issue_set(issue_set),
    .single_symbol(single_symbol),
    .last_position(last_position),
    .notch_k(set_notch_k),
    .alpha(alpha),
    .notch_enable(notch_enable),
    .set_fp_fraction(set_fp_fraction),
    .set_fp_window(set_fp_window)
  );

  // Register the issue before its wide fan-out
  // The late fault goes with it, because a fault in the issue cycle marks the
  // symbol being pushed. Framing faults and beat 0 stay unregistered, so that
  // a stop never ends acquisition behind a symbol that capture has begun.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_copy <= 1'b0;
      late_copy <= 1'b0;
    end else begin
      issue_copy <= issue;
      late_copy <= frame_error_late;
    end
  end

  acq_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .test_enable,
    .start(start),
    .stop(stop),
    .run(run),
    .acquiring(acquiring),
    .resync(resync),
    .symbol_begin(symbol_begin),
    .issue(issue_copy),
    .frame_error(frame_error),
    .frame_error_late(late_copy),
    .dwell_begin(dwell_begin),
    .dwell_abandon(dwell_abandon),
    .issue_set(issue_set),
    .single_symbol(single_symbol),
    .last_position(last_position),
    .set_notch_k(set_notch_k),
    .alpha(alpha),
    .notch_enable(notch_enable),
    .issue_half(issue_half),
    .tag(tag),
    .notch_k(notch_k),
    .dwell_half(dwell_half),
    .last_half(last_half),
    .ctx_pop(ctx_pop),
    .ctx_set(ctx_set),
    .symbol_done(symbol_done),
    .in_flight(in_flight),
    .result_valid(result_valid),
    .record_valid(record_valid),
    .record_number(record_number),
    .record_set(record_set),
    .record_framing(record_framing),
    .record_stopped(record_stopped),
    .record_symbols(record_symbols)
  );

  // Let a stopped swap wait for the pipeline and the search to drain
  assign drained = (in_flight == '0) && !search_busy && !record_valid;

  acq_code_loader #(
    .BRANCH_W(BRANCH_W)
  ) u_loader (
    .clk(clk),
    .rst(rst),
    .write_valid(code_valid),
    .write_bin(code_bin),
    .write_branch(code_branch),
    .write_data(code_data),
    .lane_ready(lane_ready),
    .swap(swap),
    .issue(issue_copy),
    .dwell_begin(dwell_begin),
    .running(run),
    .drained(drained),
    .code_half(code_half),
    .issue_half(issue_half),
    .swap_pending(swap_pending),
    .busy(loader_busy),
    .code_wr_valid(code_wr_valid),
    .code_wr_addr(code_wr_addr),
    .code_wr_mask(code_wr_mask),
    .code_wr_data(code_wr_data),
    .code_wr_done(code_wr_done)
  );

  acq_dump u_dump (
    .clk(clk),
    .rst(rst),
    .test_enable,
    .start(dump),
    .half(last_half),
    .in_flight(in_flight),
    .symbol_done(symbol_done),
    .dwell_begin(dwell_begin),
    .dwell_half(dwell_half),
    .busy(dump_busy),
    .dump_req(dump_req),
    .dump_addr(dump_addr),
    .dump_valid(dump_valid),
    .dump_data(dump_data),
    .out_valid(dump_out_valid),
    .out_data(dump_out_data),
    .out_last(dump_out_last),
    .out_ready(dump_out_ready)
  );

  acq_report u_report (
    .clk(clk),
    .rst(rst),
    .rst_async_n(rst_async_n),
    .test_enable,
    .dwell_valid(result_valid),
    .dwell_number(record_number),
    .dwell_set(record_set),
    .dwell_framing(record_framing),
    .dwell_stopped(record_stopped),
    .dwell_symbols(record_symbols),
    .peak_lag(peak_lag),
    .peak_energy(peak_energy),
    .fp_lag(fp_lag),
    .fp_energy(fp_energy),
    .dwell_done(dwell_done),
    .dwell_done_set(dwell_done_set),
    .dwell_lost(dwell_lost),
    .request_valid(request_valid),
    .request_kind(request_kind),
    .request_word_a(request_word_a),
    .request_word_b(request_word_b),
    .request_block(request_block),
    .status_words(status_words),
    .dump_valid(dump_out_valid),
    .dump_data(dump_out_data),
    .dump_last(dump_out_last),
    .dump_ready(dump_out_ready),
    .dropped(dropped),
    .busy(report_busy),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last)
  );

  // Free a register set when its dwell is reported, dropped or abandoned
  always_comb begin
    for (int set = 0; set < 2; set++) begin
      release_count[set] = {1'b0, dwell_done && (dwell_done_set == 1'(set))}
                         + {1'b0, dwell_lost && (record_set == 1'(set))}
                         + {1'b0, dwell_abandon && (set_index == 1'(set))};
    end
  end

  // Hold the popped symbol's first-path settings
  always_ff @(posedge clk) begin
    if (rst) begin
      fp_fraction <= FP_FRACTION_RESET;
      fp_window <= FP_WINDOW_RESET;
    end else if (ctx_pop) begin
      fp_fraction <= set_fp_fraction[ctx_set];
      fp_window <= set_fp_window[ctx_set];
    end
  end

  // Register the counted events
  always_ff @(posedge clk) begin
    if (rst) begin
      count_issue <= 1'b0;
      count_result <= 1'b0;
      count_abandon <= 1'b0;
      count_dropped <= '0;
      count_malformed <= 1'b0;
      count_framing <= 1'b0;
    end else begin
      count_issue <= issue_copy;
      count_result <= result_valid;
      count_abandon <= dwell_abandon;
      count_dropped <= dropped;
      count_malformed <= malformed;
      count_framing <= frame_error || frame_error_late;
    end
  end

  // Count for the status report
  acq_status_counter u_symbols (
    .clk(clk),
    .rst(rst),
    .step(count_issue),
    .count(symbols_accepted)
  );

  acq_status_counter #(
    .STEP_W(3)
  ) u_dropped (
    .clk(clk),
    .rst(rst),
    .step(count_dropped),
    .count(reports_dropped)
  );

  acq_status_counter u_malformed (
    .clk(clk),
    .rst(rst),
    .step(count_malformed),
    .count(packets_malformed)
  );

  acq_status_counter u_framing (
    .clk(clk),
    .rst(rst),
    .step(count_framing),
    .count(framing_errors)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      dwells_reported <= '0;
      dwells_abandoned <= '0;
    end else begin
      if (count_result) begin
        dwells_reported <= dwells_reported + 1'b1;
      end
      if (count_abandon) begin
        dwells_abandoned <= dwells_abandoned + 1'b1;
      end
    end
  end

  assign status_words[0] = symbols_accepted;
  assign status_words[1] = {dwells_abandoned, dwells_reported};
  assign status_words[2] = reports_dropped;
  assign status_words[3] = packets_malformed;
  assign status_words[4] = framing_errors;
  assign status_words[5] = {28'd0, threshold_valid, code_half, swap_pending, acquiring};

  assign thr_clear = resync;
  assign running = run;

  // Open the lane and accumulation clocks while anything is pending
  assign lane_clk_en = rst || run || (in_flight != '0) || search_busy || record_valid
                    || report_busy || loader_busy || dump_busy;
  assign acc_clk_en = lane_clk_en;

endmodule
