// Report formatter

module acq_report
  import acq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rst_async_n,
  input  logic                         test_enable,

  input  logic                         dwell_valid,
  input  logic [15:0]                  dwell_number,
  input  logic                         dwell_set,
  input  logic                         dwell_framing,
  input  logic                         dwell_stopped,
  input  logic [8:0]                   dwell_symbols,
  input  logic [BRANCHES-1:0][8:0]     peak_lag,
  input  logic [BRANCHES-1:0][31:0]    peak_energy,
  input  logic [BRANCHES-1:0][8:0]     fp_lag,
  input  logic [BRANCHES-1:0][31:0]    fp_energy,
  output logic                         dwell_done,
  output logic                         dwell_done_set,
  output logic                         dwell_lost,

  input  logic                         request_valid,
  input  logic [1:0]                   request_kind,
  input  logic [31:0]                  request_word_a,
  input  logic [31:0]                  request_word_b,
  output logic                         request_block,

  input  logic [5:0][31:0]             status_words,

  input  logic                         dump_valid,
  input  logic [31:0]                  dump_data,
  input  logic                         dump_last,
  output logic                         dump_ready,

  output logic [2:0]                   dropped,
  output logic                         busy,

  output logic                         rpt_valid,
  input  logic                         rpt_ready,
  output logic [31:0]                  rpt_data,
  output logic                         rpt_last
);

  localparam int BRANCH_W = (BRANCHES > 1) ? $clog2(BRANCHES) : 1;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam int SHORT_WORDS = 7;

  typedef enum logic [1:0] {
    IDLE,
    SHORT,
    DUMP
  } mode_t;

  mode_t mode;

  logic                       dwell_full;
  logic                       dwell_held;
  logic [BRANCH_W-1:0]        dwell_branch;
  logic [15:0]                slot_number;
  logic                       slot_set;
  logic                       slot_framing;
  logic                       slot_stopped;
  logic [8:0]                 slot_symbols;
  logic [BRANCHES-1:0][8:0]   slot_peak_lag;
  logic [BRANCHES-1:0][31:0]  slot_peak_energy;
  logic [BRANCHES-1:0][8:0]   slot_fp_lag;
  logic [BRANCHES-1:0][31:0]  slot_fp_energy;

  logic                       next_full;
  logic [15:0]                next_number;
  logic                       next_set;
  logic                       next_framing;
  logic                       next_stopped;
  logic [8:0]                 next_symbols;

  logic                       request_full;
  logic [1:0]                 slot_kind;
  logic [31:0]                slot_word_a;
  logic [31:0]                slot_word_b;

  logic [SHORT_WORDS-1:0][31:0] packet;
  logic [2:0]                 packet_left;
  logic                       packet_load;
  logic                       packet_clk;
  logic                       dwell_take;
  logic                       dwell_clk;
  logic                       next_take;
  logic                       next_move;
  logic                       next_lost;
  logic                       next_clk;
  logic                       request_take;
  logic                       request_clk;

  logic [5:0]                 level;
  logic                       fifo_full;
  logic                       fifo_write;
  logic [32:0]                fifo_word;

  logic                       serve_dwell;
  logic                       serve_request;
  logic                       serve_dump;
  logic                       dwell_fits;
  logic                       dwell_stall;
  logic                       request_fits;
  logic                       dwell_release;
  logic                       request_release;
  logic                       last_branch;
  logic [SHORT_WORDS-1:0][31:0] dwell_packet;
  logic [SHORT_WORDS-1:0][31:0] request_packet;
  logic [2:0]                 request_length;
  logic                       slot_free;
  logic [2:0]                 dwell_drops;

  assign fifo_full = (level == 6'd32);

  // Choose what the idle formatter serves
  assign serve_dwell = (mode == IDLE) && dwell_full;
  assign serve_request = (mode == IDLE) && !dwell_full && request_full;
  assign serve_dump = (mode == IDLE) && !dwell_full && !request_full && dump_valid && !fifo_full;

  assign last_branch = (dwell_branch == BRANCH_W'(BRANCHES - 1));
  assign dwell_fits = (level <= 6'd25);
  assign dwell_stall = serve_dwell && dwell_held && !dwell_fits;
  assign dwell_release = serve_dwell && last_branch && !dwell_stall;
  assign slot_free = !dwell_full || dwell_release;

  assign request_length = (slot_kind == KIND_STATUS) ? 3'd7 : 3'd3;
  assign request_fits = ({3'b000, level} + {6'b0, request_length}) <= 9'd32;
  assign request_release = serve_request;

  // Build the dwell report of the current branch
  always_comb begin
    dwell_packet[0] = {RPT_DWELL, 8'(dwell_branch), 16'd6};
    dwell_packet[1] = {13'd0, slot_set, slot_stopped, slot_framing, slot_number};
    dwell_packet[2] = '0;
    dwell_packet[3] = '0;
    dwell_packet[4] = '0;
    dwell_packet[5] = '0;
    dwell_packet[6] = {23'd0, slot_symbols};
    for (int branch = 0; branch < BRANCHES; branch++) begin
      if (dwell_branch == BRANCH_W'(branch)) begin
        dwell_packet[2] = {23'd0, slot_peak_lag[branch]};
        dwell_packet[3] = slot_peak_energy[branch];
        dwell_packet[4] = {23'd0, slot_fp_lag[branch]};
        dwell_packet[5] = slot_fp_energy[branch];
      end
    end
  end

  // Build the report that a command asked for
  always_comb begin
    request_packet = '0;
    case (slot_kind)
      KIND_STATUS: begin
        request_packet[0] = {RPT_STATUS, 8'd0, 16'd6};
        for (int word = 0; word < 6; word++) begin
          request_packet[word + 1] = status_words[word];
        end
      end
      KIND_ERROR: begin
        request_packet[0] = {RPT_ERROR, 8'd0, 16'd2};
        request_packet[1] = slot_word_a;
        request_packet[2] = slot_word_b;
      end
      default: begin
        request_packet[0] = {RPT_REG, 8'd0, 16'd2};
        request_packet[1] = slot_word_a;
        request_packet[2] = slot_word_b;
      end
    endcase
  end

  // Take a finished dwell into the slot, or let it wait for the slot, or drop it
  // A dwell waits only outside a dump and while the report in the slot is not stalled for room.
  assign next_move = next_full && dwell_release;
  assign dwell_take = dwell_valid && slot_free && !next_full;
  assign next_take = dwell_valid && !slot_free && !next_full && (mode != DUMP) && !dwell_stall;
  assign dwell_lost = dwell_valid && !dwell_take && !next_take;
  assign next_lost = next_full && dwell_stall;

  // Hold one finished dwell
  always_ff @(posedge clk) begin
    if (rst) begin
      dwell_full <= 1'b0;
      dwell_branch <= '0;
    end else begin
      if (dwell_take || next_move) begin
        dwell_full <= 1'b1;
        dwell_branch <= '0;
      end else if (dwell_release) begin
        dwell_full <= 1'b0;
        dwell_branch <= '0;
      end else if (serve_dwell && !dwell_stall) begin
        dwell_branch <= dwell_branch + 1'b1;
      end
    end
  end

  // Let a dwell that finished during a dump wait for room after it
  // Its report must follow the dump's status word, and a slow host leaves the FIFO full when the
  // dump ends, so it is not dropped for want of room as other dwell reports are.
  always_ff @(posedge clk) begin
    if (rst)
      dwell_held <= 1'b0;
    else if (dwell_release)
      dwell_held <= 1'b0;
    else if ((mode == DUMP) && (dwell_full || dwell_valid))
      dwell_held <= 1'b1;
  end

  // Keep the record of a dwell that waits for the slot
  // Its search results stay on peak_lag and the rest until the next search ends, over 130 cycles
  // later, and the slot frees within 16 cycles unless its report stalls for room, which drops the
  // waiting dwell. So only the record is kept, and the slot takes the results when it frees.
  always_ff @(posedge clk) begin
    if (rst)
      next_full <= 1'b0;
    else if (next_take)
      next_full <= 1'b1;
    else if (next_move || next_lost)
      next_full <= 1'b0;
  end

  // Clock the waiting record only when a dwell waits
  // The slot, this record and the words below keep their load conditions too, so they load exactly
  // as before when their gates are open for test.
  acq_clock_gate u_next_gate (
    .clk,
    .enable(next_take),
    .test_enable,
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (next_take) begin
      next_number <= dwell_number;
      next_set <= dwell_set;
      next_framing <= dwell_framing;
      next_stopped <= dwell_stopped;
      next_symbols <= dwell_symbols;
    end
  end

  // Clock the slot only when a dwell is taken
  acq_clock_gate u_dwell_gate (
    .clk,
    .enable(dwell_take || next_move),
    .test_enable,
    .gated_clk(dwell_clk)
  );

  always_ff @(posedge dwell_clk) begin
    if (next_move) begin
      slot_number <= next_number;
      slot_set <= next_set;
      slot_framing <= next_framing;
      slot_stopped <= next_stopped;
      slot_symbols <= next_symbols;
      slot_peak_lag <= peak_lag;
      slot_peak_energy <= peak_energy;
      slot_fp_lag <= fp_lag;
      slot_fp_energy <= fp_energy;
    end else if (dwell_take) begin
      slot_number <= dwell_number;
      slot_set <= dwell_set;
      slot_framing <= dwell_framing;
      slot_stopped <= dwell_stopped;
      slot_symbols <= dwell_symbols;
      slot_peak_lag <= peak_lag;
      slot_peak_energy <= peak_energy;
      slot_fp_lag <= fp_lag;
      slot_fp_energy <= fp_energy;
    end
  end

  // Hold one command report
  always_ff @(posedge clk) begin
    if (rst) begin
      request_full <= 1'b0;
    end else if (request_valid && (!request_full || request_release)) begin
      request_full <= 1'b1;
    end else if (request_release) begin
      request_full <= 1'b0;
    end
  end

  assign request_take = request_valid && (!request_full || request_release);

  acq_clock_gate u_request_gate (
    .clk,
    .enable(request_take),
    .test_enable,
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_take) begin
      slot_kind <= request_kind;
      slot_word_a <= request_word_a;
      slot_word_b <= request_word_b;
    end
  end

  // Tell the parser to wait unless a dump holds the stream
  assign request_block = request_full && (mode != DUMP);

  // Step through a packet
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      packet_left <= '0;
    end else begin
      case (mode)
        IDLE: begin
          if (serve_dwell && dwell_fits) begin
            mode <= SHORT;
            packet_left <= 3'd7;
          end else if (serve_request && request_fits) begin
            mode <= SHORT;
            packet_left <= request_length;
          end else if (serve_dump) begin
            mode <= DUMP;
          end
        end
        SHORT: begin
          packet_left <= packet_left - 1'b1;
          if (packet_left == 3'd1) begin
            mode <= IDLE;
          end
        end
        DUMP: begin
          if (dump_valid && dump_last && !fifo_full) begin
            mode <= IDLE;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // Clock the packet only when it loads or shifts
  assign packet_load = (serve_dwell && dwell_fits) || (serve_request && request_fits) || (mode == SHORT);

  acq_clock_gate u_packet_gate (
    .clk,
    .enable(packet_load),
    .test_enable,
    .gated_clk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (serve_dwell && dwell_fits) begin
      packet <= dwell_packet;
    end else if (serve_request && request_fits) begin
      packet <= request_packet;
    end else if (mode == SHORT) begin
      packet <= {32'd0, packet[SHORT_WORDS-1:1]};
    end
  end

  // Feed the FIFO
  assign dump_ready = (mode == DUMP) && !fifo_full;

  always_comb begin
    fifo_write = 1'b0;
    fifo_word = {1'b0, packet[0]};
    if (mode == SHORT) begin
      fifo_write = 1'b1;
      fifo_word = {packet_left == 3'd1, packet[0]};
    end else if (mode == DUMP) begin
      fifo_write = dump_valid && !fifo_full;
      fifo_word = {dump_last, dump_data};
    end
  end

  acq_report_fifo #(
    .DEPTH(32),
    .WIDTH(33)
  ) u_fifo (
    .clk(clk),
    .rst(rst),
    .rst_async_n(rst_async_n),
    .test_enable,
    .wr_valid(fifo_write),
    .wr_data(fifo_word),
    .level(level),
    .rd_valid(rpt_valid),
    .rd_ready(rpt_ready),
    .rd_data({rpt_last, rpt_data})
  );

  // Count reports that found no room
  assign dwell_drops = (dwell_lost ? 3'(BRANCHES) : 3'd0) + (next_lost ? 3'(BRANCHES) : 3'd0);
  assign dropped = dwell_drops
                 + {2'b00, serve_dwell && !dwell_fits && !dwell_held}
                 + {2'b00, serve_request && !request_fits}
                 + {2'b00, request_valid && request_full && !request_release};

  // Free the register set of a dwell that leaves the slot or is dropped while it waits
  assign dwell_done = dwell_release || next_lost;
  assign dwell_done_set = next_lost ? next_set : slot_set;
  assign busy = dwell_full || next_full || request_full || (mode != IDLE);

  // Check that no search ends while a dwell waits on its results
  assert property (@(posedge clk) disable iff (rst) !(dwell_valid && next_full))
    else $error("acq_report: dwell result while another waits for the slot");

endmodule
