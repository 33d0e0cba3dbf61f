// Acquisition state, tags and symbol context

module acq_sequencer
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              start,
  input  logic              stop,
  output logic              run,
  output logic              acquiring,
  output logic              resync,

  input  logic              symbol_begin,
  input  logic              issue,
  input  logic              frame_error,
  input  logic              frame_error_late,
  output logic              dwell_begin,
  output logic              dwell_abandon,

  input  logic              issue_set,
  input  logic              single_symbol,
  input  logic [7:0]        last_position,
  input  logic [7:0]        set_notch_k,
  input  logic [2:0]        alpha,
  input  logic              notch_enable,
  input  logic              issue_half,
  output logic [TAG_W-1:0]  tag,
  output logic [7:0]        notch_k,
  output logic              dwell_half,
  output logic              last_half,

  input  logic              ctx_pop,
  output logic              ctx_set,

  input  logic              symbol_done,
  output logic [2:0]        in_flight,

  input  logic              result_valid,
  output logic              record_valid,
  output logic [15:0]       record_number,
  output logic              record_set,
  output logic              record_framing,
  output logic              record_stopped,
  output logic [8:0]        record_symbols
);

  typedef struct packed {
    logic        set;
    logic [15:0] number;
    logic        first;
    logic        last;
    logic        stopped;
    logic [8:0]  symbols;
    logic        framing;
  } context_t;

  typedef struct packed {
    logic [15:0] number;
    logic        set;
    logic        framing;
    logic        stopped;
    logic [8:0]  symbols;
  } record_t;

  logic        stop_pending;
  logic        in_symbol;
  logic        fresh_pending;
  logic [7:0]  position;
  logic [15:0] dwell_number;
  logic [4:0]  tail;
  logic        closing;
  logic        length_end;
  logic        tag_last;
  logic        stop_now;
  logic        abandon_now;
  logic        starting;

  context_t    contexts [4];
  logic [1:0]  push_ptr;
  logic [1:0]  pop_ptr;
  logic [2:0]  queued;
  context_t    pushed;
  context_t    head;
  logic        framing_sum;
  logic        record_push;

  record_t     records [2];
  logic        context_load;
  logic        context_clk;
  logic        record_clk;
  logic        record_write_ptr;
  logic        record_read_ptr;
  logic [1:0]  record_count;
  record_t     record_head;

  // Take a start while capture still finishes the last tagged symbol too
  assign starting = start && !acquiring;
  assign dwell_begin = issue && (position == 8'd0);
  assign closing = stop_pending || stop;

  // Judge a dwell's first symbol by the set chosen in this cycle, since a
  // staged set can come into force only there
  assign length_end = (position == 8'd0) ? single_symbol : (position == last_position);
  assign tag_last = length_end || closing;

  // Stop at once when no symbol is between beat 0 and its issue
  assign stop_now = !issue && acquiring
                 && ((stop && (frame_error || !(in_symbol || symbol_begin)))
                  || (stop_pending && frame_error));
  assign abandon_now = stop_now && (position != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      acquiring <= 1'b0;
      resync <= 1'b0;
      dwell_abandon <= 1'b0;
      stop_pending <= 1'b0;
      in_symbol <= 1'b0;
      fresh_pending <= 1'b0;
      position <= '0;
      dwell_number <= '0;
      tail <= '0;
      dwell_half <= 1'b0;
      last_half <= 1'b0;
      tag <= '0;
      notch_k <= NOTCH_K_RESET;
    end else begin
      resync <= starting;

      // Close an abandoned dwell one cycle after the stop, since no symbol
      // can issue that soon
      dwell_abandon <= abandon_now;

      if (starting) begin
        acquiring <= 1'b1;
        fresh_pending <= 1'b1;
      end

      // Ignore a beat 0 taken in the cycle of a stop, since capture drops that
      // symbol without a framing fault
      if (frame_error || issue) begin
        in_symbol <= 1'b0;
      end else if (symbol_begin && acquiring) begin
        in_symbol <= 1'b1;
      end

      // Issue the tag with the set and code half chosen in this cycle
      // The dwell half moves only when a dwell finishes, so an abandoned dwell
      // leaves its half to the next one and never writes over the last finished dwell.
      if (issue) begin
        tag[TAG_DWELL_FIRST] <= (position == 8'd0);
        tag[TAG_DWELL_LAST] <= tag_last;
        tag[TAG_PARITY] <= dwell_half;
        tag[TAG_CODE_HALF] <= issue_half;
        tag[TAG_FRESH] <= fresh_pending;
        tag[TAG_NOTCH_EN] <= notch_enable;
        tag[TAG_ALPHA_LSB +: ALPHA_W] <= alpha;
        notch_k <= set_notch_k;
        fresh_pending <= 1'b0;
        stop_pending <= 1'b0;
        tail <= 5'd31;
        if (closing) begin
          acquiring <= 1'b0;
        end
        if (tag_last) begin
          position <= '0;
          dwell_number <= dwell_number + 1'b1;
          dwell_half <= !dwell_half;
          last_half <= dwell_half;
        end else begin
          position <= position + 1'b1;
        end
      end else begin
        if (tail != '0) begin
          tail <= tail - 1'b1;
        end
        if (stop_now) begin
          acquiring <= 1'b0;
          stop_pending <= 1'b0;
        end else if (stop && acquiring) begin
          stop_pending <= 1'b1;
        end
        if (dwell_abandon) begin
          position <= '0;
          dwell_number <= dwell_number + 1'b1;
        end
      end
    end
  end

  // Keep capture open until beat 127 of the last issued symbol
  assign run = acquiring || (tail != '0);

  // Push the symbol context at tag issue
  always_comb begin
    pushed.set = issue_set;
    pushed.number = dwell_number;
    pushed.first = (position == 8'd0);
    pushed.last = tag_last;
    pushed.stopped = closing && !length_end;
    pushed.symbols = {1'b0, position} + 9'd1;
    pushed.framing = frame_error_late;
  end

  assign head = contexts[pop_ptr];
  assign ctx_set = head.set;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= '0;
      pop_ptr <= '0;
      queued <= '0;
    end else begin
      if (issue) begin
        push_ptr <= push_ptr + 1'b1;
      end
      if (ctx_pop) begin
        pop_ptr <= pop_ptr + 1'b1;
      end
      queued <= queued + {2'b00, issue} - {2'b00, ctx_pop};
    end
  end

  // Mark a late framing fault on the newest symbol
  // The contexts and records are clocked only when they load, and keep their load conditions
  // too, so they load exactly as before when their gates are open for test.
  assign context_load = issue || (frame_error_late && (queued != '0));

  acq_clock_gate u_context_gate (
    .clk,
    .enable(context_load),
    .test_enable,
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (issue) begin
      contexts[push_ptr] <= pushed;
    end else if (frame_error_late && !issue && (queued != '0)) begin
      contexts[push_ptr - 1'b1].framing <= 1'b1;
    end
  end

  // Collect the dwell's framing flag as its symbols leave the queue
  assign record_push = ctx_pop && head.last;

  always_ff @(posedge clk) begin
    if (ctx_pop) begin
      framing_sum <= head.first ? head.framing : (framing_sum || head.framing);
    end
  end

  acq_clock_gate u_record_gate (
    .clk,
    .enable(record_push),
    .test_enable,
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_push) begin
      records[record_write_ptr].number <= head.number;
      records[record_write_ptr].set <= head.set;
      records[record_write_ptr].framing <= head.framing || (!head.first && framing_sum);
      records[record_write_ptr].stopped <= head.stopped;
      records[record_write_ptr].symbols <= head.symbols;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write_ptr <= 1'b0;
      record_read_ptr <= 1'b0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_write_ptr <= !record_write_ptr;
      end
      if (result_valid && (record_count != '0)) begin
        record_read_ptr <= !record_read_ptr;
      end
      record_count <= record_count + {1'b0, record_push} - {1'b0, result_valid && (record_count != '0)};
    end
  end

  assign record_head = records[record_read_ptr];
  assign record_valid = (record_count != '0);
  assign record_number = record_head.number;
  assign record_set = record_head.set;
  assign record_framing = record_head.framing;
  assign record_stopped = record_head.stopped;
  assign record_symbols = record_head.symbols;

  // Count symbols between issue and their last lag
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {2'b00, issue} - {2'b00, symbol_done && (in_flight != '0)};
    end
  end

  property issue_while_running;
    @(posedge clk) disable iff (rst) issue |-> run;
  endproperty
  assert property (issue_while_running) else $error("symbol issued while acquisition is stopped");

  property context_bounded;
    @(posedge clk) disable iff (rst) ctx_pop |-> (queued != '0);
  endproperty
  assert property (context_bounded) else $error("context queue popped while empty");

  property context_no_overflow;
    @(posedge clk) disable iff (rst) issue |-> (queued != 3'd4) || ctx_pop;
  endproperty
  assert property (context_no_overflow) else $error("context queue pushed while full");

  property record_no_overflow;
    @(posedge clk) disable iff (rst) record_push |-> (record_count != 2'd2) || result_valid;
  endproperty
  assert property (record_no_overflow) else $error("dwell record queue pushed while full");

  property record_present;
    @(posedge clk) disable iff (rst) result_valid |-> (record_count != '0);
  endproperty
  assert property (record_present) else $error("search result without a closed dwell");

endmodule
