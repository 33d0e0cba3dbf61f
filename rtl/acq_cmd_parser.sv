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
  // state is the position after every word taken so far. last_state holds it as it was in the
  // cycle before, so state follows from it and the word taken then, once that word's checks are
  // in registers.
  state_t      state;
  state_t      last_state;
  logic        packet_write;
  logic        packet_read;
  logic        packet_code;
  logic        first_payload;
  logic        final_word;
  logic [9:0]  left;
  logic [1:0]  lane;

  logic        accept;
  logic [7:0]  opcode;
  logic        writable;
  logic        readable;
  logic        branch_known;

  // Words between the port and the head
  // The word taken in the cycle before is checked now, from its registered fields and the
  // position it was taken in.
  logic        arrived;
  logic [31:0] arrived_data;
  logic        arrived_first;
  logic        arrived_final;
  logic        header_good;
  logic        length_fits;
  action_t     arrived_action;
  state_t      arrived_next;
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
  logic        header_free;
  logic        idle_ready;
  logic        taken_ready;
  logic        presented_ready;

  // Checks of the word at the port
  logic        length_high_zero;
  logic        length_low_zero;
  logic        length_short;
  logic        header_ok;
  logic        address_fault;
  logic        payload_fault;
  logic        report_class;
  logic        swap_class;
  logic        dump_class;
  logic        code_class;

  // The cycle before: the waits, and the checks of the word then at the port, whether it was
  // taken or not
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
  logic        prior_start;
  logic        prior_stop;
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

  // Check register addresses and the branch of the word at the port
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

  // Register the checks of the word at the port, every cycle
  // A word taken is decided from these in the next cycle, and a word left waiting is sorted from
  // them, so the port's input delay leaves this cycle to the field checks alone. A code load's
  // length lies in 2 to 513 when bit 9 is set exactly if bits 8:1 are clear.
  always_comb begin
    length_high_zero = (cmd_data[15:10] == 6'd0);
    length_low_zero = (cmd_data[8:2] == 7'd0);
    length_short = length_high_zero && !cmd_data[9] && length_low_zero;
  end

  always_ff @(posedge clk) begin
    prior_last <= cmd_last;
    prior_reserved_zero <= (cmd_data[23:16] == 8'd0);
    prior_length_zero <= length_short && (cmd_data[1:0] == 2'd0);
    prior_length_one <= length_short && (cmd_data[1:0] == 2'd1);
    prior_length_two <= length_short && (cmd_data[1:0] == 2'd2);
    prior_length_range <= length_high_zero && (cmd_data[9] == (length_low_zero && !cmd_data[1]));
    prior_zero_opcode <= (opcode == OP_START) || (opcode == OP_STOP) || (opcode == OP_SWAP)
                      || (opcode == OP_DUMP) || (opcode == OP_STATUS);
    prior_start <= (opcode == OP_START);
    prior_stop <= (opcode == OP_STOP);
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

  // Carry each word to the head in two steps, checking it in the first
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
    arrived_first <= first_payload;
    arrived_final <= final_word;
    arrived_lane <= lane;
    word <= arrived_data;
    action <= arrived_action;
    word_lane <= arrived_lane;
  end

  // Check the opcode and the length of a header
  always_comb begin
    header_good = prior_reserved_zero
               && (prior_zero_opcode || prior_write || prior_read || prior_code);
    length_fits = (prior_zero_opcode && prior_length_zero) || (prior_write && prior_length_two)
               || (prior_read && prior_length_one) || (prior_code && prior_length_range);
  end

  // Decide what the word of the cycle before does, and where it leaves the packet
  always_comb begin
    arrived_action = '0;
    arrived_action.reason = REASON_OPCODE;
    arrived_action.state = last_state;
    arrived_action.first = arrived_first;
    arrived_next = last_state;

    case (last_state)
      HEADER: begin
        if (!header_good) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_OPCODE;
        end else if (!length_fits) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_LENGTH;
        end else if (!prior_length_zero && prior_last) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_EARLY_LAST;
        end else if (prior_length_zero && !prior_last) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_MISSING_LAST;
        end

        if (arrived_action.fault) begin
          arrived_action.report = 1'b1;
          arrived_next = prior_last ? HEADER : DISCARD;
        end else if (!prior_length_zero) begin
          arrived_next = PAYLOAD;
        end else begin
          arrived_action.start = prior_start;
          arrived_action.stop = prior_stop;
          arrived_action.swap = prior_swap;
          arrived_action.dump = prior_dump;
          arrived_action.report = prior_status;
        end
      end

      PAYLOAD: begin
        if (prior_last && !arrived_final) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_EARLY_LAST;
        end else if (arrived_final && !prior_last) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_MISSING_LAST;
        end else if (arrived_first && packet_write && !prior_writable) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_ADDRESS;
        end else if (arrived_first && packet_read && !prior_readable) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_ADDRESS;
        end else if (arrived_first && packet_code && !prior_branch_known) begin
          arrived_action.fault = 1'b1;
          arrived_action.reason = REASON_ADDRESS;
        end

        if (arrived_action.fault) begin
          arrived_action.report = 1'b1;
          arrived_next = prior_last ? HEADER : DISCARD;
        end else begin
          arrived_action.report = packet_read;
          arrived_action.write = packet_write && arrived_final;
          arrived_action.code = packet_code && !arrived_first;
          arrived_next = arrived_final ? HEADER : PAYLOAD;
        end
      end

      DISCARD: begin
        arrived_next = prior_last ? HEADER : DISCARD;
      end

      default: begin
        arrived_next = HEADER;
      end
    endcase
  end

  // Follow the packet at the port
  // A reset in the cycle before leaves the port at a header. Otherwise a word taken in the cycle
  // before moves the position as its check decides, and with none taken it stays.
  always_comb begin
    if (!ready_live) begin
      state = HEADER;
    end else if (arrived) begin
      state = arrived_next;
    end else begin
      state = last_state;
    end
  end

  always_ff @(posedge clk) begin
    last_state <= state;
  end

  // The count of words left and its final word are kept side by side, so no word waits on the count
  always_ff @(posedge clk) begin
    if (accept && (state == HEADER)) begin
      packet_write <= (opcode == OP_WRITE_REG);
      packet_read <= (opcode == OP_READ_REG);
      packet_code <= (opcode == OP_CODE_LOAD);
      first_payload <= 1'b1;
      left <= cmd_data[9:0];
      final_word <= (cmd_data[9:0] == 10'd1);
    end else if (accept && (state == PAYLOAD)) begin
      first_payload <= 1'b0;
      left <= left - 1'b1;
      final_word <= (left == 10'd2);
      lane <= first_payload ? cmd_data[1:0] : lane + 1'b1;
    end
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

  // Register the waits
  // cmd_ready is decided from these registers in the next cycle.
  always_ff @(posedge clk) begin
    ready_live <= !rst;
    prior_presented <= cmd_valid && !cmd_ready;
    prior_swap_wait <= swap_wait;
    prior_dump_wait <= dump_wait;
    prior_report_wait <= report_wait;
    prior_lane_wait <= lane_wait;
    prior_code_wait <= code_wait;
  end

  // Check the word of the cycle before against its packet
  // A header is good only if its opcode, reserved bits and length agree and cmd_tlast is set
  // exactly when it has no payload; a payload word is faulty if cmd_tlast disagrees with the count,
  // or if it is a packet's first payload word and names an address or branch that the build lacks.
  always_comb begin
    header_ok = prior_reserved_zero
             && ((prior_last && prior_length_zero && prior_zero_opcode)
                 || (!prior_last && prior_write && prior_length_two)
                 || (!prior_last && prior_read && prior_length_one)
                 || (!prior_last && prior_code && prior_length_range));
    address_fault = (packet_write && !prior_writable) || (packet_read && !prior_readable)
                 || (packet_code && !prior_branch_known);
    payload_fault = (prior_last != arrived_final) || (arrived_first && address_fault);
  end

  // Sort the word presented in the cycle before by what it waits for
  // No word was accepted then, so the packet's position is still the one it was checked in.
  always_comb begin
    report_class = 1'b0;
    swap_class = 1'b0;
    dump_class = 1'b0;
    code_class = 1'b0;
    case (last_state)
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

  // Take the next word at once only if any word there could act
  // Otherwise cmd_ready stays low for a cycle, so the word is sorted at the port before it is
  // accepted. Each case is formed from registers alone. With no word taken in the cycle before,
  // the position is as it was, and a code load's wait is the one registered for its lane. After a
  // word is taken, the position that it leaves is found from its checks: its packet's end leaves a
  // header, a good header with payload leaves the first payload word, on which no code wait falls,
  // a fault before the end leaves the discard, and any other payload word leaves the next one, of
  // the next lane. The taken word's own report, swap or dump then waits as well.
  always_comb begin
    header_free = !prior_swap_wait && !prior_dump_wait && !prior_report_wait;
    case (last_state)
      HEADER: idle_ready = header_free;
      PAYLOAD: idle_ready = !prior_report_wait && !(packet_code && !first_payload && prior_code_wait);
      default: idle_ready = 1'b1;
    endcase
    case (last_state)
      HEADER: taken_ready = prior_last ? (header_free && header_ok && !prior_swap && !prior_dump && !prior_status)
                                       : (!header_ok || !prior_report_wait);
      PAYLOAD: taken_ready = prior_last ? (header_free && !payload_fault && !packet_read)
                                        : (payload_fault || (!prior_report_wait && !packet_read
                                           && !(packet_code && (prior_lane_wait[lane] || prior_swap_wait))));
      DISCARD: taken_ready = !prior_last || header_free;
      default: taken_ready = header_free;
    endcase
    presented_ready = prior_presented
                   && !(report_class && prior_report_wait)
                   && !(swap_class && prior_swap_wait)
                   && !(dump_class && prior_dump_wait)
                   && !(code_class && prior_code_wait);
    cmd_ready = ready_live && (arrived ? taken_ready : (idle_ready || presented_ready));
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
