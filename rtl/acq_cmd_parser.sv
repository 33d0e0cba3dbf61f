// Command packet parser

module acq_cmd_parser
  import acq_pkg::*;
#(
  parameter int BRANCH_W = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [31:0]          cmd_data,
  input  logic                 cmd_last,

  input  logic [3:0]           lane_ready,
  input  logic                 swap_pending,
  input  logic                 dump_busy,
  input  logic                 report_block,

  output logic                 start,
  output logic                 stop,
  output logic                 swap,
  output logic                 dump,

  output logic                 write_valid,
  output logic [7:0]           write_address,
  output logic [7:0]           write_value,
  output logic [7:0]           read_address,
  input  logic [31:0]          read_value,

  output logic                 code_valid,
  output logic [8:0]           code_bin,
  output logic [BRANCH_W-1:0]  code_branch,
  output logic [31:0]          code_data,

  output logic                 report_valid,
  output logic [1:0]           report_kind,
  output logic [31:0]          report_word_a,
  output logic [31:0]          report_word_b,
  output logic                 malformed
);

  localparam logic [1:0] KIND_REGISTER = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  localparam logic [2:0] REASON_OPCODE = 3'd1;
  localparam logic [2:0] REASON_LENGTH = 3'd2;
  localparam logic [2:0] REASON_EARLY_LAST = 3'd3;
  localparam logic [2:0] REASON_MISSING_LAST = 3'd4;
  localparam logic [2:0] REASON_ADDRESS = 3'd5;

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    DISCARD
  } state_t;

  state_t state;

  // An accepted word is registered first. It moves on to a head register that
  // holds it decoded, or waits in a two-word queue while the head is busy.
  // cmd_ready is a register, so up to two words behind a stalled one are
  // taken before it falls.
  localparam int QUEUE = 2;

  logic        arrived;
  logic [31:0] arrived_data;
  logic        arrived_last;
  logic [1:0]  buffered;
  logic [1:0]  buffered_next;
  logic        available;
  logic        move;
  logic        enter;
  logic        leave;
  logic [1:0]  slot;
  logic [QUEUE-1:0][31:0] queue_data;
  logic                   queue_clk;
  logic [QUEUE-1:0]       queue_last;
  logic [31:0] first_data;
  logic        first_last;
  logic        held;
  logic [31:0] word;
  logic        word_last;

  logic [31:0] header;
  logic [9:0]  length;
  logic [9:0]  index;
  logic [7:0]  address;
  logic [8:0]  bin;
  logic [BRANCH_W-1:0] branch;

  logic [7:0]  opcode;
  logic        final_word;
  logic        first_payload;
  logic        header_good;
  logic        length_fits;
  logic        length_zero;
  logic        writable;
  logic        readable;
  logic        branch_known;
  logic        next_header_good;
  logic        next_length_fits;
  logic        next_writable;
  logic        next_readable;

  logic        take;
  logic        fault;
  logic [2:0]  reason;
  logic        need_report;
  logic        wait_here;
  state_t      state_next;

  assign opcode = word[31:24];
  assign read_address = word[7:0];

  // Register the port
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
      arrived <= 1'b0;
    end else begin
      cmd_ready <= (buffered_next == 2'd0) || ((buffered_next == 2'd1) && !(cmd_valid && cmd_ready));
      arrived <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrived_data <= cmd_data;
    arrived_last <= cmd_last;
  end

  // Queue the arrived words unless the head takes one at once
  assign available = arrived || (buffered != 2'd0);
  assign move = available && (!held || take);
  assign leave = move && (buffered != 2'd0);
  assign enter = arrived && !(move && (buffered == 2'd0));
  assign buffered_next = buffered + 2'(enter) - 2'(leave);
  assign slot = buffered - 2'(leave);
  assign first_data = (buffered != 2'd0) ? queue_data[0] : arrived_data;
  assign first_last = (buffered != 2'd0) ? queue_last[0] : arrived_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffered <= '0;
      held <= 1'b0;
      state <= HEADER;
    end else begin
      if (take) begin
        state <= state_next;
      end
      buffered <= buffered_next;
      if (move) begin
        held <= 1'b1;
      end else if (take) begin
        held <= 1'b0;
      end
    end
  end

  // Clock the queue only when a word enters or leaves
  // Each entry keeps its load condition too, so it loads exactly as before when the gate is
  // open for test.
  acq_clock_gate u_queue_gate (
    .clk,
    .enable(enter || leave),
    .test_enable,
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (enter && (slot == 2'(entry))) begin
        queue_data[entry] <= arrived_data;
        queue_last[entry] <= arrived_last;
      end else if (leave && (entry < QUEUE - 1)) begin
        queue_data[entry] <= queue_data[(entry + 1) % QUEUE];
        queue_last[entry] <= queue_last[(entry + 1) % QUEUE];
      end
    end
  end

  // Check an opcode and its length before the word reaches the head
  always_comb begin
    next_header_good = (first_data[23:16] == 8'd0);
    next_length_fits = 1'b0;
    case (first_data[31:24])
      OP_START, OP_STOP, OP_SWAP, OP_DUMP, OP_STATUS: next_length_fits = (first_data[15:0] == 16'd0);
      OP_WRITE_REG: next_length_fits = (first_data[15:0] == 16'd2);
      OP_READ_REG: next_length_fits = (first_data[15:0] == 16'd1);
      OP_CODE_LOAD: next_length_fits = (first_data[15:0] >= 16'd2) && (first_data[15:0] <= 16'd513);
      default: next_header_good = 1'b0;
    endcase
  end

  // Check register addresses as well
  always_comb begin
    case (first_data[7:0])
      REG_DWELL_LEN, REG_NOTCH_K, REG_ALPHA, REG_FP_FRACTION, REG_FP_WINDOW, REG_CONTROL: begin
        next_writable = 1'b1;
        next_readable = 1'b1;
      end
      REG_ID: begin
        next_writable = 1'b0;
        next_readable = 1'b1;
      end
      default: begin
        next_writable = 1'b0;
        next_readable = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (move) begin
      word <= first_data;
      word_last <= first_last;
      header_good <= next_header_good;
      length_fits <= next_length_fits;
      length_zero <= (first_data[15:0] == 16'd0);
      writable <= next_writable;
      readable <= next_readable;
      branch_known <= (first_data[31:16] < 16'(BRANCHES));
    end
  end

  // Decide what the word at the head does
  always_comb begin
    fault = 1'b0;
    reason = REASON_OPCODE;
    need_report = 1'b0;
    wait_here = 1'b0;
    state_next = state;

    case (state)
      HEADER: begin
        if (!header_good) begin
          fault = 1'b1;
          reason = REASON_OPCODE;
        end else if (!length_fits) begin
          fault = 1'b1;
          reason = REASON_LENGTH;
        end else if (!length_zero && word_last) begin
          fault = 1'b1;
          reason = REASON_EARLY_LAST;
        end else if (length_zero && !word_last) begin
          fault = 1'b1;
          reason = REASON_MISSING_LAST;
        end

        if (fault) begin
          need_report = 1'b1;
          state_next = word_last ? HEADER : DISCARD;
        end else if (!length_zero) begin
          state_next = PAYLOAD;
        end else begin
          case (opcode)
            OP_SWAP: wait_here = swap_pending || swap;
            OP_DUMP: wait_here = dump_busy || dump;
            OP_STATUS: need_report = 1'b1;
            default: ;
          endcase
        end
      end

      PAYLOAD: begin
        if (word_last && !final_word) begin
          fault = 1'b1;
          reason = REASON_EARLY_LAST;
        end else if (final_word && !word_last) begin
          fault = 1'b1;
          reason = REASON_MISSING_LAST;
        end else if (first_payload && (header[31:24] == OP_WRITE_REG) && !writable) begin
          fault = 1'b1;
          reason = REASON_ADDRESS;
        end else if (first_payload && (header[31:24] == OP_READ_REG) && !readable) begin
          fault = 1'b1;
          reason = REASON_ADDRESS;
        end else if (first_payload && (header[31:24] == OP_CODE_LOAD) && !branch_known) begin
          fault = 1'b1;
          reason = REASON_ADDRESS;
        end

        if (fault) begin
          need_report = 1'b1;
          state_next = word_last ? HEADER : DISCARD;
        end else begin
          if (header[31:24] == OP_READ_REG) begin
            need_report = 1'b1;
          end
          if ((header[31:24] == OP_CODE_LOAD) && !first_payload) begin
            wait_here = !lane_ready[bin[1:0]] || (code_valid && (code_bin[1:0] == bin[1:0]));
          end
          state_next = final_word ? HEADER : PAYLOAD;
        end
      end

      DISCARD: begin
        state_next = word_last ? HEADER : DISCARD;
      end

      default: begin
        state_next = HEADER;
      end
    endcase

    if (need_report && (report_block || report_valid)) begin
      wait_here = 1'b1;
    end
  end

  assign take = held && !wait_here;

  // Keep the packet's context
  always_ff @(posedge clk) begin
    if (take && (state == HEADER)) begin
      header <= word;
      length <= word[9:0];
      index <= 10'd1;
      first_payload <= 1'b1;
      final_word <= (word[9:0] == 10'd1);
    end else if (take && (state == PAYLOAD)) begin
      index <= index + 1'b1;
      first_payload <= 1'b0;
      final_word <= (index + 1'b1 == length);
      if (first_payload) begin
        address <= word[7:0];
        bin <= word[8:0];
        branch <= word[16 +: BRANCH_W];
      end else begin
        bin <= bin + 1'b1;
      end
    end
  end

  // Act on a checked word, from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      stop <= 1'b0;
      swap <= 1'b0;
      dump <= 1'b0;
      write_valid <= 1'b0;
      code_valid <= 1'b0;
      report_valid <= 1'b0;
      malformed <= 1'b0;
    end else begin
      start <= 1'b0;
      stop <= 1'b0;
      swap <= 1'b0;
      dump <= 1'b0;
      write_valid <= 1'b0;
      code_valid <= 1'b0;
      report_valid <= take && (fault || need_report);
      malformed <= take && fault;

      if (take && !fault && (state == HEADER) && length_zero) begin
        case (opcode)
          OP_START: start <= 1'b1;
          OP_STOP: stop <= 1'b1;
          OP_SWAP: swap <= 1'b1;
          OP_DUMP: dump <= 1'b1;
          default: ;
        endcase
      end else if (take && !fault && (state == PAYLOAD)) begin
        case (header[31:24])
          OP_WRITE_REG: write_valid <= final_word;
          OP_CODE_LOAD: code_valid <= !first_payload;
          default: ;
        endcase
      end
    end
  end

  // Load the action data on every cycle, since only the pulses qualify it
  always_ff @(posedge clk) begin
    write_address <= address;
    write_value <= word[7:0];
    code_bin <= bin;
    code_branch <= branch;
    code_data <= word;
    if (fault) begin
      report_kind <= KIND_ERROR;
      report_word_a <= (state == HEADER) ? word : header;
      report_word_b <= {29'd0, reason};
    end else if (state == HEADER) begin
      report_kind <= KIND_STATUS;
      report_word_a <= word;
      report_word_b <= '0;
    end else begin
      report_kind <= KIND_REGISTER;
      report_word_a <= {24'd0, word[7:0]};
      report_word_b <= read_value;
    end
  end

endmodule
