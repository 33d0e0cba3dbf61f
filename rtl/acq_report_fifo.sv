// Report FIFO

module acq_report_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 33
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rst_async_n,
  input  logic                         test_enable,

  input  logic                         wr_valid,
  input  logic [WIDTH-1:0]             wr_data,
  output logic [$clog2(DEPTH+1)-1:0]   level,

  output logic                         rd_valid,
  input  logic                         rd_ready,
  output logic [WIDTH-1:0]             rd_data
);

  // A written word waits one cycle in a stage, beside a one-hot enable for
  // its word of the store. Words leave through a two-entry output stage, so
  // rd_ready only steers the last multiplexer. The level counts every stage
  // from the write on and takes a read one cycle late. The writer keeps it
  // within DEPTH.
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [WIDTH-1:0]   store_words [DEPTH];
  logic               pending;
  logic [WIDTH-1:0]   pending_data;
  logic [DEPTH-1:0]   wr_select;
  logic [DEPTH-1:0]   word_write;
  logic [PTR_W-1:0]   rd_ptr;
  logic [LEVEL_W-1:0] stored;
  logic [1:0]         staged;
  logic [1:0]         staged_next;
  logic               head_valid;
  logic [WIDTH-1:0]   head;
  logic [WIDTH-1:0]   spare;
  logic [WIDTH-1:0]   fetched;
  logic [WIDTH-1:0]   head_kept;
  logic [WIDTH-1:0]   head_popped;
  logic               fetch;
  logic               pop;
  logic               popped;
  logic               pending_clk;
  logic [DEPTH-1:0]   word_clk;

  assign fetch = (stored != '0) && (staged != 2'd2);
  assign pop = head_valid && rd_ready;
  // Read the store through a copy of the whole array. An array that is only
  // read by index is taken by Yosys as a memory, and with a gated clock a word
  // that memory has 32 write clocks, which its memory mapping leaves unmapped.
  // Copied whole, the store is 32 plain registers to every tool.
  assign store_words = store;
  assign fetched = store_words[rd_ptr];
  assign staged_next = staged + 2'(fetch) - 2'(pop);

  // Track pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      wr_select <= DEPTH'(1);
      word_write <= '0;
      rd_ptr <= '0;
      stored <= '0;
      staged <= '0;
      level <= '0;
      popped <= 1'b0;
    end else begin
      pending <= wr_valid;
      word_write <= wr_valid ? wr_select : '0;
      if (wr_valid) begin
        wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
      end
      if (fetch) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      stored <= stored + LEVEL_W'(pending) - LEVEL_W'(fetch);
      staged <= staged_next;
      popped <= pop;
      level <= level + LEVEL_W'(wr_valid) - LEVEL_W'(popped);
    end
  end

  // Clear the valid flag as soon as the reset rises
  // The asynchronous clear comes from the synchronized port reset, which the
  // tester holds inactive in scan, so the flag still shifts on its chain. An
  // instruction change clears it at the next edge.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      head_valid <= 1'b0;
    end else if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (staged_next != 2'd0);
    end
  end

  // Move words without reset, each group clocked only when it loads
  // The store's words keep their write strobes too, so they load exactly as before when the
  // gates are open for test.
  acq_clock_gate u_pending_gate (
    .clk,
    .enable(wr_valid),
    .test_enable,
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (wr_valid) begin
      pending_data <= wr_data;
    end
  end

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    acq_clock_gate u_gate (
      .clk,
      .enable(word_write[word]),
      .test_enable,
      .gated_clk(word_clk[word])
    );

    always_ff @(posedge word_clk[word]) begin
      if (word_write[word]) begin
        store[word] <= pending_data;
      end
    end
  end

  // Prepare both outcomes of a read, then let rd_ready choose
  assign head_kept = (fetch && (staged == 2'd0)) ? fetched : head;
  assign head_popped = (staged == 2'd2) ? spare : ((staged == 2'd1) ? fetched : head_kept);

  always_ff @(posedge clk) begin
    head <= rd_ready ? head_popped : head_kept;

    // Clear the last flag in reset, because it leaves as a control output
    if (rst) begin
      head[WIDTH-1] <= 1'b0;
    end

    // Load the spare even when the head pops, since it then stays unused
    if (fetch && (staged == 2'd1)) begin
      spare <= fetched;
    end
  end

  assign rd_valid = head_valid;
  assign rd_data = head;

  property no_overflow;
    @(posedge clk) disable iff (rst) wr_valid |-> (level != LEVEL_W'(DEPTH));
  endproperty
  assert property (no_overflow) else $error("report FIFO written while full");

endmodule
