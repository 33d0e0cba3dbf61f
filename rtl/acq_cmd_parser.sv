// Command packet parser

module acq_cmd_parser
  import acq_pkg::*;
#(
  parameter int BRANCH_W = 1
) (
  input  logic                 clk,
  input  logic                 rst,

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

  // What a checked word does
  typedef struct packed {
    logic       start;
    logic       stop;
    logic       swap;
    logic       dump;
    logic       write;
    logic       code;
    logic       report;
    logic       fault;
    logic [2:0] reason;
    logic       first;
    state_t     state;
  } action_t;

  // Position of the word at the port inside its packet
  state_t      state;
  logic        packet_write;
  logic        packet_read;
  logic        packet_code;
  logic        first_payload;
  logic [9:0]  left;
  logic [1:0]  lane;

  logic        accept;
  logic [7:0]  opcode;
  logic        header_good;
  logic        length_fits;
  logic        length_zero;
  logic        final_word;
  logic        writable;
  logic        readable;
  logic        branch_known;
  action_t     decoded;
  state_t      state_next;

  // Words between the port and the head
  logic        arrived;
  logic [31:0] arrived_data;
  action_t     arrived_action;
  logic [1:0]  arrived_lane;
  logic        held;
  logic [31:0] word;
  action_t     action;
  logic [1:0]  word_lane;

  // Head context
  logic [31:0] header;
  logic [7:0]  address;
  logic [8:0]  bin;
  logic [BRANCH_W-1:0] branch;

  // Readiness of the next word
  logic        swap_wait;
  logic        dump_wait;
  logic        report_wait;
  logic [3:0]  lane_wait;
  logic        code_wait;
  logic        swap_held;
  logic        dump_held;
  logic        report_held;
  logic [3:0]  lane_held;
  logic        code_here;
  logic        blind_ready;
  logic        presented_ready;

  // Checks of the word at the port
  logic        length_high_zero;
  logic        length_low_zero;
  logic        length_short;
  logic        header_ok;
  logic        address_fault;
  logic        report_class;
  logic        swap_class;
  logic        dump_class;
  logic        code_class;

  // The cycle before, as the decision of cmd_ready reads it
  logic        ready_live;
  logic        prior_presented;
  logic        prior_swap_wait;
  logic        prior_dump_wait;
  logic        prior_report_wait;
  logic [3:0]  prior_lane_wait;
  logic        prior_code_wait;
  logic        prior_last;
  logic        prior_reserved_zero;
  logic        prior_length_zero;
  logic        prior_length_one;
  logic        prior_length_two;
  logic        prior_length_range;
  logic        prior_zero_opcode;
  logic        prior_status;
  logic        prior_swap;
  logic        prior_dump;
  logic        prior_write;
  logic        prior_read;
  logic        prior_code;
  logic        prior_writable;
  logic        prior_readable;
  logic        prior_branch_known;

  assign accept = cmd_valid && cmd_ready;
  assign opcode = cmd_data[31:24];
  assign length_zero = (cmd_data[15:0] == 16'd0);
  assign final_word = (left == 10'd1);

  // Check an opcode and its length
  always_comb begin
    header_good = (cmd_data[23:16] == 8'd0);
    length_fits = 1'b0;
    case (opcode)
      OP_START, OP_STOP, OP_SWAP, OP_DUMP, OP_STATUS: length_fits = length_zero;
      OP_WRITE_REG: length_fits = (cmd_data[15:0] == 16'd2);
      OP_READ_REG: length_fits = (cmd_data[15:0] == 16'd1);
      OP_CODE_LOAD: length_fits = (cmd_data[15:0] >= 16'd2) && (cmd_data[15:0] <= 16'd513);
      default: header_good = 1'b0;
    endcase
  end

  // Check register addresses and the branch as well
  always_comb begin
    case (cmd_data[7:0])
      REG_DWELL_LEN, REG_NOTCH_K, REG_ALPHA, REG_FP_FRACTION, REG_FP_WINDOW, REG_CONTROL: begin
        writable = 1'b1;
        readable = 1'b1;
      end
      REG_ID: begin
        writable = 1'b0;
        readable = 1'b1;
      end
      default: begin
        writable = 1'b0;
        readable = 1'b0;
      end
    endcase
    branch_known = (cmd_data[31:16] < 16'(BRANCHES));
  end

  // Decide what the word at the port does
  always_comb begin
    decoded = '0;
    decoded.reason = REASON_OPCODE;
    decoded.state = state;
    decoded.first = first_payload;
    state_next = state;

    case (state)
      HEADER: begin
        if (!header_good) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_OPCODE;
        end else if (!length_fits) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_LENGTH;
        end else if (!length_zero && cmd_last) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_EARLY_LAST;
        end else if (length_zero && !cmd_last) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_MISSING_LAST;
        end

        if (decoded.fault) begin
          decoded.report = 1'b1;
          state_next = cmd_last ? HEADER : DISCARD;
        end else if (!length_zero) begin
          state_next = PAYLOAD;
        end else begin
          case (opcode)
            OP_START: decoded.start = 1'b1;
            OP_STOP: decoded.stop = 1'b1;
            OP_SWAP: decoded.swap = 1'b1;
            OP_DUMP: decoded.dump = 1'b1;
            OP_STATUS: decoded.report = 1'b1;
            default: ;
          endcase
        end
      end

      PAYLOAD: begin
        if (cmd_last && !final_word) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_EARLY_LAST;
        end else if (final_word && !cmd_last) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_MISSING_LAST;
        end else if (first_payload && packet_write && !writable) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_ADDRESS;
        end else if (first_payload && packet_read && !readable) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_ADDRESS;
        end else if (first_payload && packet_code && !branch_known) begin
          decoded.fault = 1'b1;
          decoded.reason = REASON_ADDRESS;
        end

        if (decoded.fault) begin
          decoded.report = 1'b1;
          state_next = cmd_last ? HEADER : DISCARD;
        end else begin
          decoded.report = packet_read;
          decoded.write = packet_write && final_word;
          decoded.code = packet_code && !first_payload;
          state_next = final_word ? HEADER : PAYLOAD;
        end
      end

      DISCARD: begin
        state_next = cmd_last ? HEADER : DISCARD;
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Follow the packet at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else if (accept) begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (state == HEADER)) begin
      packet_write <= (opcode == OP_WRITE_REG);
      packet_read <= (opcode == OP_READ_REG);
      packet_code <= (opcode == OP_CODE_LOAD);
      first_payload <= 1'b1;
      left <= cmd_data[9:0];
    end else if (accept && (state == PAYLOAD)) begin
      first_payload <= 1'b0;
      left <= left - 1'b1;
      lane <= first_payload ? cmd_data[1:0] : lane + 1'b1;
    end
  end

  // Carry the checked word to the head in two steps
  // The steps keep every command acting in the third cycle after the port
  // accepts it, as the cut code load bound and the cases expect.
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      held <= 1'b0;
    end else begin
      arrived <= accept;
      held <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    arrived_data <= cmd_data;
    arrived_action <= decoded;
    arrived_lane <= lane;
    word <= arrived_data;
    action <= arrived_action;
    word_lane <= arrived_lane;
  end

  // Find what the words already taken still hold
  // Each term covers a word from its acceptance until the unit that it
  // waits for shows it, so a word accepted now can act when it reaches the head.
  // report_block is high while an earlier command report waits outside a dump. A
  // report word accepted during a dump reaches the report unit 4 cycles later, and
  // if the dump has ended meanwhile with a report still waiting, it is dropped and
  // counted.
  always_comb begin
    swap_wait = swap_pending || swap || (held && action.swap) || (arrived && arrived_action.swap);
    dump_wait = dump_busy || dump || (held && action.dump) || (arrived && arrived_action.dump);
    report_wait = report_block || report_valid || (held && action.report)
               || (arrived && arrived_action.report);
    for (int target = 0; target < LANES; target++) begin
      lane_wait[target] = !lane_ready[target]
                       || (code_valid && (code_bin[1:0] == 2'(target)))
                       || (held && action.code && (word_lane == 2'(target)))
                       || (arrived && arrived_action.code && (arrived_lane == 2'(target)));
    end
    code_wait = lane_wait[lane] || swap_wait;
  end

  // Register the waits and the checks of the presented word
  // cmd_ready is decided from these registers in the next cycle, so the port's input delay
  // leaves this cycle to the word's field checks alone. A code load's length lies in 2 to
  // 513 when bit 9 is set exactly if bits 8:1 are clear.
  always_comb begin
    length_high_zero = (cmd_data[15:10] == 6'd0);
    length_low_zero = (cmd_data[8:2] == 7'd0);
    length_short = length_high_zero && !cmd_data[9] && length_low_zero;
  end

  always_ff @(posedge clk) begin
    ready_live <= !rst;
    prior_presented <= cmd_valid && !cmd_ready;
    prior_swap_wait <= swap_wait;
    prior_dump_wait <= dump_wait;
    prior_report_wait <= report_wait;
    prior_lane_wait <= lane_wait;
    prior_code_wait <= code_wait;
    prior_last <= cmd_last;
    prior_reserved_zero <= (cmd_data[23:16] == 8'd0);
    prior_length_zero <= length_short && (cmd_data[1:0] == 2'd0);
    prior_length_one <= length_short && (cmd_data[1:0] == 2'd1);
    prior_length_two <= length_short && (cmd_data[1:0] == 2'd2);
    prior_length_range <= length_high_zero && (cmd_data[9] == (length_low_zero && !cmd_data[1]));
    prior_zero_opcode <= (opcode == OP_START) || (opcode == OP_STOP) || (opcode == OP_SWAP)
                      || (opcode == OP_DUMP) || (opcode == OP_STATUS);
    prior_status <= (opcode == OP_STATUS);
    prior_swap <= (opcode == OP_SWAP);
    prior_dump <= (opcode == OP_DUMP);
    prior_write <= (opcode == OP_WRITE_REG);
    prior_read <= (opcode == OP_READ_REG);
    prior_code <= (opcode == OP_CODE_LOAD);
    prior_writable <= writable;
    prior_readable <= readable;
    prior_branch_known <= branch_known;
  end

  // Sort the word presented in the cycle before by what it waits for
  // No word was accepted then, so the packet's position is still the one it was checked in.
  always_comb begin
    header_ok = prior_reserved_zero
             && ((prior_last && prior_length_zero && prior_zero_opcode)
                 || (!prior_last && prior_write && prior_length_two)
                 || (!prior_last && prior_read && prior_length_one)
                 || (!prior_last && prior_code && prior_length_range));
    address_fault = (packet_write && !prior_writable) || (packet_read && !prior_readable)
                 || (packet_code && !prior_branch_known);

    report_class = 1'b0;
    swap_class = 1'b0;
    dump_class = 1'b0;
    code_class = 1'b0;
    case (state)
      HEADER: begin
        report_class = !header_ok || prior_status;
        swap_class = header_ok && prior_swap;
        dump_class = header_ok && prior_dump;
      end
      PAYLOAD: begin
        report_class = packet_read || (prior_last != final_word) || (first_payload && address_fault);
        code_class = packet_code && !first_payload && (prior_last == final_word);
      end
      default: ;
    endcase
  end

  // Add the word accepted in the cycle before, which has just arrived
  always_comb begin
    swap_held = prior_swap_wait || (arrived && arrived_action.swap);
    dump_held = prior_dump_wait || (arrived && arrived_action.dump);
    report_held = prior_report_wait || (arrived && arrived_action.report);
    for (int target = 0; target < LANES; target++) begin
      lane_held[target] = prior_lane_wait[target]
                       || (arrived && arrived_action.code && (arrived_lane == 2'(target)));
    end
    code_here = (state == PAYLOAD) && packet_code && !first_payload;
  end

  // Take the next word at once only if any word there could act
  // Otherwise cmd_ready stays low for a cycle, so the word is sorted at the
  // port before it is accepted.
  always_comb begin
    case (state)
      HEADER: blind_ready = !swap_held && !dump_held && !report_held;
      PAYLOAD: blind_ready = !report_held && !(code_here && (lane_held[lane] || swap_held));
      default: blind_ready = 1'b1;
    endcase
    presented_ready = prior_presented
                   && !(report_class && prior_report_wait)
                   && !(swap_class && prior_swap_wait)
                   && !(dump_class && prior_dump_wait)
                   && !(code_class && prior_code_wait);
    cmd_ready = ready_live && (blind_ready || presented_ready);
  end

  // Keep the packet's context at the head
  always_ff @(posedge clk) begin
    if (held && (action.state == HEADER)) begin
      header <= word;
    end else if (held && (action.state == PAYLOAD)) begin
      if (action.first) begin
        address <= word[7:0];
        bin <= word[8:0];
        branch <= word[16 +: BRANCH_W];
      end else begin
        bin <= bin + 1'b1;
      end
    end
  end

  assign read_address = word[7:0];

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
      start <= held && action.start;
      stop <= held && action.stop;
      swap <= held && action.swap;
      dump <= held && action.dump;
      write_valid <= held && action.write;
      code_valid <= held && action.code;
      report_valid <= held && action.report;
      malformed <= held && action.fault;
    end
  end

  // Load the action data on every cycle, since only the pulses qualify it
  always_ff @(posedge clk) begin
    write_address <= address;
    write_value <= word[7:0];
    code_bin <= bin;
    code_branch <= branch;
    code_data <= word;
    if (action.fault) begin
      report_kind <= KIND_ERROR;
      report_word_a <= (action.state == HEADER) ? word : header;
      report_word_b <= {29'd0, action.reason};
    end else if (action.state == HEADER) begin
      report_kind <= KIND_STATUS;
      report_word_a <= word;
      report_word_b <= '0;
    end else begin
      report_kind <= KIND_REGISTER;
      report_word_a <= {24'd0, word[7:0]};
      report_word_b <= read_value;
    end
  end

  // Check that no taken word had to wait
  property swap_free;
    @(posedge clk) disable iff (rst) swap |-> !swap_pending;
  endproperty
  assert property (swap_free) else $error("swap taken while a swap is pending");

  property dump_free;
    @(posedge clk) disable iff (rst) dump |-> !dump_busy;
  endproperty
  assert property (dump_free) else $error("dump taken while a dump is busy");

endmodule
