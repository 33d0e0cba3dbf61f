// Smoothed power dump sequencer

module acq_dump
  import acq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 start,
  input  logic                 half,
  input  logic [2:0]           in_flight,
  input  logic                 symbol_done,
  input  logic                 dwell_begin,
  input  logic                 dwell_half,
  output logic                 busy,

  output logic [3:0]           dump_req,
  output logic [7:0]           dump_addr,
  input  logic [3:0]           dump_valid,
  input  logic [3:0][31:0]     dump_data,

  output logic                 out_valid,
  output logic [31:0]          out_data,
  output logic                 out_last,
  input  logic                 out_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    HEADER,
    READ,
    STATUS
  } state_t;

  state_t state;

  logic              dump_half;
  logic [2:0]        drain_left;
  logic [9:0]        request_bin;
  logic [9:0]        output_bin;
  logic [3:0]        outstanding;
  logic [3:0]        held;
  logic [3:0][31:0]  held_data;
  logic [3:0]        held_clk;
  logic              overwritten;
  logic              dwell_seen;
  logic [1:0]        request_lane;
  logic [1:0]        output_lane;
  logic              request_now;
  logic              output_now;

  assign request_lane = request_bin[1:0];
  assign output_lane = output_bin[1:0];
  assign request_now = (state == READ) && !request_bin[9] && !outstanding[request_lane] && !held[request_lane];
  assign output_now = (state == READ) && held[output_lane] && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      drain_left <= '0;
      request_bin <= '0;
      output_bin <= '0;
      outstanding <= '0;
      held <= '0;
      overwritten <= 1'b0;
      dwell_seen <= 1'b0;
      dump_req <= '0;
    end else begin
      dump_req <= '0;

      // Wait for the symbols already issued to leave the lanes
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            drain_left <= in_flight - {2'b00, symbol_done && (in_flight != '0)};
            request_bin <= '0;
            output_bin <= '0;
            // Before the first finished dwell the open dwell writes the dumped half
            overwritten <= (dwell_seen || dwell_begin) && (dwell_half == half);
          end
        end
        DRAIN: begin
          if (drain_left == '0) begin
            state <= HEADER;
          end else if (symbol_done) begin
            drain_left <= drain_left - 1'b1;
          end
        end
        HEADER: begin
          if (out_ready) begin
            state <= READ;
          end
        end
        READ: begin
          if (output_now && (output_bin == 10'd511)) begin
            state <= STATUS;
          end
        end
        STATUS: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Request bins in order, one per lane at a time
      if (request_now) begin
        dump_req[request_lane] <= 1'b1;
        outstanding[request_lane] <= 1'b1;
        request_bin <= request_bin + 1'b1;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (dump_valid[lane]) begin
          outstanding[lane] <= 1'b0;
          held[lane] <= 1'b1;
        end else if (output_now && (output_lane == 2'(lane))) begin
          held[lane] <= 1'b0;
        end
      end

      if (output_now) begin
        output_bin <= output_bin + 1'b1;
      end

      // Flag a dwell that begins writing the dumped half before its last read
      if (dwell_begin) begin
        dwell_seen <= 1'b1;
      end
      if (dwell_begin && (dwell_half == dump_half) && (state != IDLE) && !request_bin[9]) begin
        overwritten <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && (state == IDLE)) begin
      dump_half <= half;
    end
    if (request_now) begin
      dump_addr <= {dump_half, request_bin[8:2]};
    end
  end

  // Clock each lane's held word only when it arrives
  // The words keep their load condition too, so they load exactly as before when the gates are
  // open for test.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    acq_clock_gate u_gate (
      .clk,
      .enable(dump_valid[lane]),
      .test_enable,
      .gated_clk(held_clk[lane])
    );

    always_ff @(posedge held_clk[lane]) begin
      if (dump_valid[lane]) begin
        held_data[lane] <= dump_data[lane];
      end
    end
  end

  // Present the packet
  always_comb begin
    out_valid = 1'b0;
    out_data = held_data[output_lane];
    out_last = 1'b0;
    case (state)
      HEADER: begin
        out_valid = 1'b1;
        out_data = {RPT_DUMP, 8'd0, 16'd513};
      end
      READ: begin
        out_valid = held[output_lane];
      end
      STATUS: begin
        out_valid = 1'b1;
        out_data = {31'd0, overwritten};
        out_last = 1'b1;
      end
      default: begin
        out_valid = 1'b0;
      end
    endcase
  end

  assign busy = (state != IDLE) || (outstanding != '0);

  property one_request_per_lane;
    @(posedge clk) disable iff (rst) (dump_valid & ~outstanding) == '0;
  endproperty
  assert property (one_request_per_lane) else $error("dump data without a request");

endmodule
