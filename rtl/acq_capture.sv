// Sample capture

module acq_capture (
  input  logic             clk,
  input  logic             rst,

  input  logic             run,
  input  logic             resync,

  input  logic             smp_valid,
  input  logic [63:0]      smp_data,
  input  logic             smp_last,

  output logic             symbol_begin,
  output logic             issue,
  output logic             frame_error,
  output logic             frame_error_late,

  output logic             x_valid,
  output logic             x_first,
  output logic [3:0][15:0] x,

  input  logic             test_mode,
  input  logic             quiet,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [5:0]       bist_addr,
  input  logic [1:0]       bist_data,
  input  logic             bist_cmp,
  input  logic [1:0]       bist_expect,
  input  logic             bist_clear,
  output logic [3:0]       bist_fail
);

  localparam int MIN_SPACING = 28;
  localparam int MIN_ISSUE_TO_BEGIN = 59;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    WAIT_LAST
  } frame_state_t;

  logic         port_valid;
  logic [63:0]  port_data;
  logic         port_last;
  logic         run_last;

  frame_state_t state;
  frame_state_t state_next;
  logic [6:0]   beat_index;
  logic [4:0]   spacing;
  logic [5:0]   since_issue;
  logic         parity;
  logic         symbol_parity;
  logic         write_parity;

  logic         beat;
  logic         end_beat;
  logic         fault;
  logic         fault_late;
  logic         early;
  logic         accept;
  logic [6:0]   accept_index;
  logic         beginning;
  logic         issuing;

  logic         write_valid;
  logic [1:0]   write_bank;
  logic [5:0]   write_addr;
  logic [63:0]  write_data;

  logic         read_active;
  logic         read_parity;
  logic [4:0]   read_group;
  logic [1:0]   read_phase;
  logic         read_en;
  logic [1:0]   arrive;
  logic [1:0]   arrive_group_0;
  logic [1:0]   arrive_group_1;
  logic [1:0]   arrive_first;

  logic [3:0][63:0] bank_rd_data;
  logic [3:0][63:0] rotated;
  logic [3:0][63:0] hold;
  logic [1:0]       sample_select;
  logic [1:0]       samples_left;

  // Register the beat as it arrives from the port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      run_last <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      run_last <= run;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= smp_data;
    port_last <= smp_last;
  end

  assign beat = port_valid && run;
  assign end_beat = port_valid && port_last;

  // Check framing and follow the beat index
  always_comb begin
    state_next = state;
    fault = 1'b0;
    accept = 1'b0;
    accept_index = beat_index;
    early = (spacing < 5'(MIN_SPACING)) || (since_issue < 6'(MIN_ISSUE_TO_BEGIN));
    case (state)
      IDLE: begin
        accept_index = 7'd0;
        if (beat) begin
          if (port_last || early) begin
            fault = 1'b1;
            state_next = port_last ? IDLE : WAIT_LAST;
          end else begin
            accept = 1'b1;
            state_next = ACTIVE;
          end
        end
      end
      ACTIVE: begin
        if (!run) begin
          state_next = WAIT_LAST;
        end else if (!beat) begin
          fault = 1'b1;
          state_next = WAIT_LAST;
        end else if (port_last && (beat_index != 7'd127)) begin
          fault = 1'b1;
          state_next = IDLE;
        end else begin
          accept = 1'b1;
          if (beat_index == 7'd127)
            state_next = IDLE;
        end
      end
      default: begin
        if (beat && port_last)
          state_next = IDLE;
      end
    endcase
    // Resynchronize only a capture that has stopped, so that a start taken while capture
    // still takes the last tagged symbol's tail keeps that symbol and its tlast
    if (resync && !run_last) begin
      fault = 1'b0;
      accept = 1'b0;
      state_next = WAIT_LAST;
    end
  end

  assign fault_late = fault && (state == ACTIVE) && (beat_index > 7'd96);
  assign beginning = accept && (state == IDLE);
  assign issuing = accept && (accept_index == 7'd96);

  // Send the framing events to control from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_begin <= 1'b0;
      issue <= 1'b0;
      frame_error <= 1'b0;
      frame_error_late <= 1'b0;
    end else begin
      symbol_begin <= beginning;
      issue <= issuing;
      frame_error <= fault;
      frame_error_late <= fault_late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_LAST;
      beat_index <= 7'd0;
      parity <= 1'b0;
    end else begin
      state <= state_next;
      if (accept)
        beat_index <= accept_index + 7'd1;
      if (issuing)
        parity <= !parity;
    end
  end

  // Count the idle cycles after the last beat of a symbol
  always_ff @(posedge clk) begin
    if (rst)
      spacing <= 5'(MIN_SPACING);
    else if (end_beat || (accept && (accept_index == 7'd127)))
      spacing <= 5'd1;
    else if (spacing < 5'(MIN_SPACING))
      spacing <= spacing + 5'd1;
  end

  // Hold off beat 0 until the previous read-out can end with a full gap
  // Legal framing always meets this. It only bites after a symbol cut short
  // by a late fault, whose read-out still runs for 128 cycles.
  always_ff @(posedge clk) begin
    if (rst)
      since_issue <= 6'(MIN_ISSUE_TO_BEGIN);
    else if (issuing)
      since_issue <= 6'd1;
    else if (since_issue < 6'(MIN_ISSUE_TO_BEGIN))
      since_issue <= since_issue + 6'd1;
  end

  // Keep the half of the symbol in progress, since parity flips at issue
  assign write_parity = (state == IDLE) ? parity : symbol_parity;

  always_ff @(posedge clk) begin
    if (beginning)
      symbol_parity <= parity;
  end

  // Register the beat for its bank write
  // Group g of quarter q goes to bank (q+g) mod 4 at {parity, q, g[4:2]}.
  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_bank <= accept_index[6:5] + accept_index[1:0];
      write_addr <= {write_parity, accept_index[6:5], accept_index[4:2]};
      write_data <= port_data;
    end
  end

  // Read all four banks every fourth cycle from the cycle after issue
  // The first read meets the write of beat 96 itself, which the bank serves
  // from its write buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_group <= 5'd0;
      read_phase <= 2'd0;
    end else begin
      if (issuing) begin
        read_active <= 1'b1;
        read_group <= 5'd0;
        read_phase <= 2'd0;
      end else if (read_active) begin
        read_phase <= read_phase + 2'd1;
        if (read_phase == 2'd3) begin
          read_group <= read_group + 5'd1;
          if (read_group == 5'd31)
            read_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issuing)
      read_parity <= symbol_parity;
  end

  assign read_en = read_active && (read_phase == 2'd0);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] quarter;
    logic       bank_write;

    assign quarter = 2'(bank) - read_group[1:0];
    assign bank_write = write_valid && (write_bank == 2'(bank));

    acq_capture_bank u_bank (
      .clk        (clk),
      .rst        (rst),
      .rd_en      (read_en),
      .rd_addr    ({read_parity, quarter, read_group[4:2]}),
      .rd_data    (bank_rd_data[bank]),
      .wr_en      (bank_write),
      .wr_addr    (write_addr),
      .wr_data    (write_data),
      .test_mode  (test_mode),
      .quiet      (quiet),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_cmp   (bist_cmp),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[bank])
    );
  end

  // Track the read words to the bank outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= 2'b00;
      arrive_first <= 2'b00;
    end else begin
      arrive <= {arrive[0], read_en};
      arrive_first <= {arrive_first[0], read_en && (read_group == 5'd0)};
    end
  end

  always_ff @(posedge clk) begin
    arrive_group_0 <= read_group[1:0];
    arrive_group_1 <= arrive_group_0;
  end

  // Rotate the banks into quarter order
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_rotate
    assign rotated[quarter] = bank_rd_data[2'(quarter) + arrive_group_1];
  end

  // Step through the four samples of each word
  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_first <= 1'b0;
      samples_left <= 2'd0;
    end else begin
      x_valid <= arrive[1] || (samples_left != 2'd0);
      x_first <= arrive[1] && arrive_first[1];
      if (arrive[1])
        samples_left <= 2'd3;
      else if (samples_left != 2'd0)
        samples_left <= samples_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive[1]) begin
      hold <= rotated;
      sample_select <= 2'd1;
    end else begin
      sample_select <= sample_select + 2'd1;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_sample
    always_ff @(posedge clk) begin
      if (arrive[1])
        x[quarter] <= rotated[quarter][15:0];
      else
        x[quarter] <= hold[quarter][16*sample_select +: 16];
    end
  end

  // Check that a symbol's read-out ends before the next one issues
  // Keep the assertion inline, because the formal proof of the top reads this module and its reader
  // takes no property declarations.
  assert property (@(posedge clk) disable iff (rst) !(issuing && read_active))
    else $error("acq_capture: issue during read-out");

endmodule
