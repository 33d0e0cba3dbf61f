// Report FIFO

module acq_report_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 33
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         wr_valid,
  input  logic [WIDTH-1:0]             wr_data,
  output logic [$clog2(DEPTH+1)-1:0]   level,

  output logic                         rd_valid,
  input  logic                         rd_ready,
  output logic [WIDTH-1:0]             rd_data
);

  // Words leave through a two-entry output stage, so rd_ready only steers
  // its last multiplexer. The level counts both and takes a read one cycle
  // late, to keep rd_ready out of it. The writer keeps the level within DEPTH.
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [PTR_W-1:0]   wr_ptr;
  logic [PTR_W-1:0]   rd_ptr;
  logic [LEVEL_W-1:0] stored;
  logic [1:0]         staged;
  logic [WIDTH-1:0]   head;
  logic [WIDTH-1:0]   spare;
  logic [WIDTH-1:0]   fetched;
  logic               fetch;
  logic               pop;
  logic               popped;

  assign fetch = (stored != '0) && (staged != 2'd2);
  assign pop = (staged != 2'd0) && rd_ready;
  assign fetched = store[rd_ptr];

  // Track pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      stored <= '0;
      staged <= '0;
      level <= '0;
      popped <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (fetch) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      stored <= stored + LEVEL_W'(wr_valid) - LEVEL_W'(fetch);
      staged <= staged + 2'(fetch) - 2'(pop);
      popped <= pop;
      level <= level + LEVEL_W'(wr_valid) - LEVEL_W'(popped);
    end
  end

  // Move words without reset
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      store[wr_ptr] <= wr_data;
    end

    if (pop) begin
      head <= (staged == 2'd2) ? spare : fetched;
    end else if (fetch && (staged == 2'd0)) begin
      head <= fetched;
    end

    if (fetch && (staged == 2'd1) && !pop) begin
      spare <= fetched;
    end
  end

  assign rd_valid = (staged != 2'd0) && !rst;
  assign rd_data = head;

  property no_overflow;
    @(posedge clk) disable iff (rst) wr_valid |-> (level != LEVEL_W'(DEPTH));
  endproperty
  assert property (no_overflow) else $error("report FIFO written while full");

endmodule
