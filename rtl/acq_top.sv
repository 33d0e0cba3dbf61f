// Sunward-ACQ top level

module acq_top
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,

  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [63:0] smp_tdata,
  input  logic        smp_tlast,

  input  logic        cmd_tvalid,
  output logic        cmd_tready,
  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tlast,

  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic [31:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic        rpt_symbol_done,

  input  logic        test_wsi,
  output logic        test_wso,
  input  logic        test_select_wir,
  input  logic        test_shift_wr,
  input  logic        test_capture_wr,
  input  logic        test_update_wr,
  input  logic        test_wrst_n,
  input  logic        test_scan_en,
  input  logic [7:0]  test_scan_in,
  output logic [7:0]  test_scan_out
);

  localparam int B = BRANCHES;
  localparam int FAILS = 10;

  // Test access state
  logic [2:0]       wir;
  logic             compare_enable_tck;
  logic             compare_enable;
  logic             core_hold;
  logic             quiet;
  logic             test_mode;
  logic             wbc_intest;
  logic             wbc_extest;
  logic             bist_mode;
  logic             bist_start;
  logic             bist_done;
  logic [FAILS-1:0] bist_fail;
  logic [FAILS-1:0] bist_fail_status;
  logic [2:0][3:0]  scan_mismatch;

  // Core reset
  logic rst_sync_n;
  logic core_rst;

  acq_rst_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n)
  );

  // Synchronize the reset of the test logic
  // Test logic keeps its own synchronizer without the scan bypass, so
  // toggling rst_n during scan cannot change the instruction in force.
  logic test_rst_n;

  acq_rst_sync u_test_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_out_n(test_rst_n)
  );

  // Register the reset once for distribution
  // The lanes time it as a synchronous input, so it leaves from a flop.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      core_rst <= 1'b1;
    else
      core_rst <= core_hold;
  end

  // Keep a copy of the reset for the ports and one for each lane
  // The core reset fans out to thousands of flops, so the ports and the lane
  // links take their own registers to keep their budgets.
  logic             port_ready;
  logic [LANES-1:0] lane_rst;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      port_ready <= 1'b0;
      lane_rst <= '1;
    end else begin
      port_ready <= !core_hold;
      lane_rst <= {LANES{core_hold}};
    end
  end

  // Port handshakes in reset
  logic cmd_ready_core;

  assign smp_tready = port_ready;
  assign cmd_tready = cmd_ready_core && port_ready;

  // Clock gates
  logic       lane_clk_en;
  logic       acc_clk_en;
  logic       gate_test;
  logic [3:0] lane_clk;
  logic       acc_clk;

  assign gate_test = test_mode || bist_mode;

  for (genvar m = 0; m < LANES; m++) begin : g_lane_gate
    acq_clock_gate u_gate (
      .clk(clk),
      .enable(lane_clk_en || core_rst),
      .test_enable(gate_test),
      .gated_clk(lane_clk[m])
    );
  end

  acq_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_clk_en || core_rst),
    .test_enable(gate_test),
    .gated_clk(acc_clk)
  );

  // Memory BIST bus
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic [1:0] bist_data;
  logic [1:0] bist_expect;
  logic       bist_clear;
  logic       bist_men_small;
  logic       bist_cmp_small;
  logic       bist_men_large;
  logic       bist_cmp_large;

  // BIST bus, registered once more beside the lanes and the accumulation banks
  // One register in the controller cannot reach the four lanes and the east end of the spine in
  // a cycle (sign-off setup of the closure trials), so each of these groups takes its own copy of
  // the bus. Every bit of a copy is one cycle later alike, so the March sequence and its compare
  // keep their relative timing; the controller's drain covers the extra cycle. The capture banks
  // sit beside the controller and take the bus directly, since a copy there only added hold
  // buffers in their crowded pin channels.
  localparam int BIST_GROUPS = LANES + 1;
  localparam int BIST_ACCUMULATE = LANES;

  logic [BIST_GROUPS-1:0]      g_bist_men;
  logic [BIST_GROUPS-1:0]      g_bist_wen;
  logic [BIST_GROUPS-1:0]      g_bist_ren;
  logic [BIST_GROUPS-1:0][7:0] g_bist_addr;
  logic [BIST_GROUPS-1:0][1:0] g_bist_data;
  logic [BIST_GROUPS-1:0]      g_bist_cmp;
  logic [BIST_GROUPS-1:0][1:0] g_bist_expect;
  logic [BIST_GROUPS-1:0]      g_bist_clear;

  for (genvar g = 0; g < BIST_GROUPS; g++) begin : g_bist_stage
    always_ff @(posedge clk) begin
      if (!test_rst_n || !bist_mode) begin
        g_bist_men[g] <= 1'b0;
        g_bist_wen[g] <= 1'b0;
        g_bist_ren[g] <= 1'b0;
        g_bist_cmp[g] <= 1'b0;
        g_bist_clear[g] <= 1'b0;
      end else begin
        g_bist_men[g] <= bist_men_large;
        g_bist_wen[g] <= bist_wen;
        g_bist_ren[g] <= bist_ren;
        g_bist_cmp[g] <= bist_cmp_large;
        g_bist_clear[g] <= bist_clear;
      end
    end

    always_ff @(posedge clk) begin
      g_bist_addr[g] <= bist_addr;
      g_bist_data[g] <= bist_data;
      g_bist_expect[g] <= bist_expect;
    end
  end

  // Capture
  logic            run;
  logic            resync;
  logic            symbol_begin;
  logic            issue;
  logic            frame_error;
  logic            frame_error_late;
  logic            x_valid;
  logic            x_first;
  logic [3:0][15:0] x;
  logic [3:0]      capture_fail;

  acq_capture u_capture (
    .clk(clk),
    .rst(core_rst),
    .run(run),
    .resync(resync),
    .smp_valid(smp_tvalid && smp_tready),
    .smp_data(smp_tdata),
    .smp_last(smp_tlast),
    .symbol_begin(symbol_begin),
    .issue(issue),
    .frame_error(frame_error),
    .frame_error_late(frame_error_late),
    .x_valid(x_valid),
    .x_first(x_first),
    .x(x),
    .test_mode(test_mode),
    .quiet(quiet),
    .bist_en(bist_mode),
    .bist_men(bist_men_small),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp_small),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(capture_fail)
  );

  // Front radix-4
  logic [TAG_W-1:0] tag;
  logic             lane_valid;
  logic             lane_first;
  logic [TAG_W-1:0] lane_tag;
  logic [3:0][11:0] lane_re;
  logic [3:0][11:0] lane_im;

  acq_front_radix4 u_front (
    .clk(clk),
    .rst(core_rst),
    .x_valid(x_valid),
    .x_first(x_first),
    .x(x),
    .tag(tag),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_tag(lane_tag),
    .lane_re(lane_re),
    .lane_im(lane_im)
  );

  // Band mean
  logic              thr_clear;
  logic [7:0]        notch_k;
  logic [3:0]        sum_valid;
  logic [3:0][38:0]  sum;
  logic              thr_valid;
  logic [31:0]       thr;
  logic              thr_stale;

  acq_band_mean u_band_mean (
    .clk(clk),
    .rst(core_rst),
    .test_enable(gate_test),
    .clear(thr_clear),
    .issue(issue),
    .sum_valid(sum_valid[0]),
    .sum(sum),
    .notch_k(notch_k),
    .thr_valid(thr_valid),
    .thr_stale(thr_stale),
    .thr(thr)
  );

  // Remember that a fresh threshold has returned since the last start
  logic threshold_seen;

  always_ff @(posedge clk) begin
    if (core_rst || thr_clear)
      threshold_seen <= 1'b0;
    else if (thr_valid && !thr_stale)
      threshold_seen <= 1'b1;
  end

  // Lanes
  logic [3:0]             code_wr_valid;
  logic [7:0]             code_wr_addr;
  logic [B-1:0]           code_wr_mask;
  logic [31:0]            code_wr_data;
  logic [3:0]             code_wr_done;
  logic [3:0]             dump_req;
  logic [7:0]             dump_addr;
  logic [3:0]             dump_valid;
  logic [3:0][31:0]       dump_data;
  logic [3:0]             z_valid;
  logic [3:0]             z_first;
  logic [3:0][TAG_W-1:0]  z_tag;
  logic [3:0][16*B-1:0]   z_re;
  logic [3:0][16*B-1:0]   z_im;
  logic [3:0][3:0]        lane_scan_out;
  logic [3:0][1:0]        lane_fail;

  // Broadcast the scan stimulus while shifting
  // Gating with the scan enable keeps the 16 ns tester budget off the lanes'
  // functional timing, where the enable is held low.
  logic [3:0] lane_scan_in;

  assign lane_scan_in = test_scan_in[3:0] & {4{test_scan_en}};

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    acq_lane u_lane (
      .clk(lane_clk[m]),
      .lane_rst(lane_rst[m]),
      .in_valid(lane_valid),
      .in_first(lane_first),
      .in_tag(lane_tag),
      .in_re(lane_re[m]),
      .in_im(lane_im[m]),
      .thr_valid(thr_valid),
      .thr(thr),
      .sum_valid(sum_valid[m]),
      .sum(sum[m]),
      .out_valid(z_valid[m]),
      .out_first(z_first[m]),
      .out_tag(z_tag[m]),
      .out_re(z_re[m]),
      .out_im(z_im[m]),
      .code_wr_valid(code_wr_valid[m]),
      .code_wr_done(code_wr_done[m]),
      .code_wr_addr(code_wr_addr),
      .code_wr_mask(code_wr_mask),
      .code_wr_data(code_wr_data),
      .dump_req(dump_req[m]),
      .dump_addr(dump_addr),
      .dump_valid(dump_valid[m]),
      .dump_data(dump_data[m]),
      .test_mode(test_mode),
      .wbc_intest(wbc_intest),
      .wbc_extest(wbc_extest),
      .scan_en(test_scan_en),
      .scan_in(lane_scan_in),
      .scan_out(lane_scan_out[m]),
      .quiet(quiet),
      .bist_en(bist_mode),
      .bist_men(g_bist_men[m]),
      .bist_wen(g_bist_wen[m]),
      .bist_ren(g_bist_ren[m]),
      .bist_addr(g_bist_addr[m]),
      .bist_data(g_bist_data[m]),
      .bist_cmp(g_bist_cmp[m]),
      .bist_expect(g_bist_expect[m]),
      .bist_clear(g_bist_clear[m]),
      .bist_fail(lane_fail[m])
    );
  end

  // Recombine
  logic                   c_valid;
  logic                   c_first;
  logic [TAG_W-1:0]       c_tag;
  logic [6:0]             c_index;
  logic [B-1:0][3:0][15:0] c_re;
  logic [B-1:0][3:0][15:0] c_im;

  acq_recombine u_recombine (
    .clk(acc_clk),
    .rst(core_rst),
    .z_valid(z_valid[0]),
    .z_first(z_first[0]),
    .z_tag(z_tag[0]),
    .z_re(z_re),
    .z_im(z_im),
    .c_valid(c_valid),
    .c_first(c_first),
    .c_tag(c_tag),
    .c_index(c_index),
    .c_re(c_re),
    .c_im(c_im)
  );

  // Accumulation
  logic                    symbol_done;
  logic                    acc_valid;
  logic                    acc_first;
  logic [TAG_W-1:0]        acc_tag;
  logic [6:0]              acc_index;
  logic [B-1:0][3:0][31:0] acc_value;
  logic                    dwell_done;
  logic                    dwell_parity;
  logic                    search_rd_en;
  logic [7:0]              search_rd_addr;
  logic [B-1:0][3:0][31:0] search_rd_data;
  logic [4*B-1:0]          acc_fail;

  acq_accumulate u_accumulate (
    .clk(acc_clk),
    .rst(core_rst),
    .c_valid(c_valid),
    .c_first(c_first),
    .c_tag(c_tag),
    .c_index(c_index),
    .c_re(c_re),
    .c_im(c_im),
    .symbol_done(symbol_done),
    .acc_valid(acc_valid),
    .acc_first(acc_first),
    .acc_tag(acc_tag),
    .acc_index(acc_index),
    .acc_value(acc_value),
    .dwell_done(dwell_done),
    .dwell_parity(dwell_parity),
    .search_rd_en(search_rd_en),
    .search_rd_addr(search_rd_addr),
    .search_rd_data(search_rd_data),
    .test_mode(test_mode),
    .quiet(quiet),
    .bist_en(bist_mode),
    .bist_men(g_bist_men[BIST_ACCUMULATE]),
    .bist_wen(g_bist_wen[BIST_ACCUMULATE]),
    .bist_ren(g_bist_ren[BIST_ACCUMULATE]),
    .bist_addr(g_bist_addr[BIST_ACCUMULATE]),
    .bist_data(g_bist_data[BIST_ACCUMULATE]),
    .bist_cmp(g_bist_cmp[BIST_ACCUMULATE]),
    .bist_expect(g_bist_expect[BIST_ACCUMULATE]),
    .bist_clear(g_bist_clear[BIST_ACCUMULATE]),
    .bist_fail(acc_fail)
  );

  // Peak and first path
  logic [7:0]           fp_fraction;
  logic [7:0]           fp_window;
  logic                 result_valid;
  logic [B-1:0][8:0]    peak_lag;
  logic [B-1:0][31:0]   peak_energy;
  logic [B-1:0][8:0]    fp_lag;
  logic [B-1:0][31:0]   fp_energy;
  logic                 search_busy;

  acq_peak_search u_peak_search (
    .clk(acc_clk),
    .rst(core_rst),
    .acc_valid(acc_valid),
    .acc_first(acc_first),
    .acc_tag(acc_tag),
    .acc_index(acc_index),
    .acc_value(acc_value),
    .dwell_done(dwell_done),
    .dwell_parity(dwell_parity),
    .fp_fraction(fp_fraction),
    .fp_window(fp_window),
    .search_rd_en(search_rd_en),
    .search_rd_addr(search_rd_addr),
    .search_rd_data(search_rd_data),
    .result_valid(result_valid),
    .peak_lag(peak_lag),
    .peak_energy(peak_energy),
    .fp_lag(fp_lag),
    .fp_energy(fp_energy),
    .busy(search_busy)
  );

  // Symbol completion strobe
  always_ff @(posedge clk) begin
    if (core_rst)
      rpt_symbol_done <= 1'b0;
    else
      rpt_symbol_done <= symbol_done;
  end

  // Control
  logic running;

  acq_control u_control (
    .clk(clk),
    .rst(core_rst),
    .rst_async_n(rst_sync_n),
    .test_enable(gate_test),
    .cmd_valid(cmd_tvalid && port_ready),
    .cmd_ready(cmd_ready_core),
    .cmd_data(cmd_tdata),
    .cmd_last(cmd_tlast),
    .rpt_valid(rpt_tvalid),
    .rpt_ready(rpt_tready),
    .rpt_data(rpt_tdata),
    .rpt_last(rpt_tlast),
    .run(run),
    .resync(resync),
    .symbol_begin(symbol_begin),
    .issue(issue),
    .frame_error(frame_error),
    .frame_error_late(frame_error_late),
    .tag(tag),
    .notch_k(notch_k),
    .thr_clear(thr_clear),
    .threshold_valid(threshold_seen),
    .ctx_pop(c_first),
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

  // Wrapper serial port
  logic [FAILS+1+12-1:0] test_status;

  assign test_status = {scan_mismatch, bist_done, bist_fail_status};

  acq_wrapper_port u_wrapper_port (
    .tck(tck),
    .test_wrst_n(test_wrst_n),
    .test_wsi(test_wsi),
    .test_select_wir(test_select_wir),
    .test_shift_wr(test_shift_wr),
    .test_capture_wr(test_capture_wr),
    .test_update_wr(test_update_wr),
    .test_wso(test_wso),
    .wir(wir),
    .compare_enable(compare_enable_tck),
    .status(test_status)
  );

  // Instruction sequencer
  acq_test_seq u_test_seq (
    .clk(clk),
    .rst_n(test_rst_n),
    .wir(wir),
    .core_hold(core_hold),
    .quiet(quiet),
    .test_mode(test_mode),
    .wbc_intest(wbc_intest),
    .wbc_extest(wbc_extest),
    .bist_mode(bist_mode),
    .bist_start(bist_start)
  );

  // Memory BIST controller
  always_comb begin
    bist_fail[0] = |capture_fail;
    bist_fail[1] = |acc_fail;
    for (int m = 0; m < LANES; m++) begin
      bist_fail[2 + m] = lane_fail[m][0];
      bist_fail[6 + m] = lane_fail[m][1];
    end
  end

  acq_mbist u_mbist (
    .clk(clk),
    .rst(!test_rst_n || !bist_mode),
    .bist_start(bist_start),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_men_small(bist_men_small),
    .bist_cmp_small(bist_cmp_small),
    .bist_men_large(bist_men_large),
    .bist_cmp_large(bist_cmp_large),
    .fail(bist_fail),
    .done(bist_done),
    .fail_status(bist_fail_status)
  );

  // Scan compare
  acq_sync u_compare_sync (
    .clk(clk),
    .rst_n(test_rst_n),
    .d(compare_enable_tck),
    .q(compare_enable)
  );

  acq_scan_compare u_scan_compare (
    .clk(clk),
    .rst_n(test_rst_n),
    .compare_enable(compare_enable),
    .scan_en(test_scan_en),
    .lane_scan_out(lane_scan_out),
    .mismatch(scan_mismatch)
  );

  // Scan outputs
  // The outputs follow the chains only while the tester shifts, so the
  // functional modes hold them constant through the scan enable. The top's
  // own chains are stitched in the layout and drive bits 7:4 there.
  assign test_scan_out[3:0] = (test_mode && test_scan_en) ? lane_scan_out[0] : 4'h0;
  assign test_scan_out[7:4] = 4'h0;

endmodule
