// Code loader and half swap

module acq_code_loader
  import acq_pkg::*;
#(
  parameter int BRANCH_W = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 write_valid,
  input  logic [8:0]           write_bin,
  input  logic [BRANCH_W-1:0]  write_branch,
  input  logic [31:0]          write_data,
  output logic [3:0]           lane_ready,

  input  logic                 swap,
  input  logic                 issue,
  input  logic                 dwell_begin,
  input  logic                 running,
  input  logic                 drained,
  output logic                 code_half,
  output logic                 issue_half,
  output logic                 swap_pending,
  output logic                 busy,

  output logic [3:0]           code_wr_valid,
  output logic [7:0]           code_wr_addr,
  output logic [BRANCHES-1:0]  code_wr_mask,
  output logic [31:0]          code_wr_data,
  input  logic [3:0]           code_wr_done
);

  // A symbol passes the code multiply about 260 cycles after its issue.
  // Writes into the old half wait 400 cycles after the last issue with it.
  localparam int OLD_HALF_HOLD = 400;

  logic [3:0] credit_out;
  logic [8:0] since_issue;
  logic [8:0] write_hold;
  logic       credits_back;
  logic       apply_swap;
  logic       swap_next;
  logic [8:0] hold_next;
  logic       writes_open;

  assign credits_back = (credit_out == '0);
  assign apply_swap = swap_pending && credits_back && ((running && dwell_begin) || (!running && drained));
  assign lane_ready = ~credit_out & {4{writes_open}};
  assign issue_half = code_half ^ apply_swap;

  // Track the half swap
  always_comb begin
    swap_next = swap_pending;
    hold_next = write_hold;
    if (apply_swap) begin
      swap_next = 1'b0;
      hold_next = since_issue;
    end else begin
      if (swap) begin
        swap_next = 1'b1;
      end
      if (write_hold != '0) begin
        hold_next = write_hold - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_half <= 1'b0;
      swap_pending <= 1'b0;
      since_issue <= '0;
      write_hold <= '0;
      writes_open <= 1'b1;
    end else begin
      if (apply_swap) begin
        code_half <= !code_half;
      end
      swap_pending <= swap_next;
      write_hold <= hold_next;
      writes_open <= !swap_next && (hold_next == '0);

      if (issue) begin
        since_issue <= 9'(OLD_HALF_HOLD);
      end else if (since_issue != '0) begin
        since_issue <= since_issue - 1'b1;
      end
    end
  end

  // Send one word per lane and wait for its credit
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_out <= '0;
      code_wr_valid <= '0;
    end else begin
      code_wr_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid && (write_bin[1:0] == 2'(lane))) begin
          code_wr_valid[lane] <= 1'b1;
          credit_out[lane] <= 1'b1;
        end else if (code_wr_done[lane]) begin
          credit_out[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      code_wr_addr <= {!code_half, write_bin[8:2]};
      code_wr_data <= write_data;
      for (int branch = 0; branch < BRANCHES; branch++) begin
        code_wr_mask[branch] <= (write_branch == BRANCH_W'(branch));
      end
    end
  end

  assign busy = !credits_back || swap_pending;

  property credit_respected;
    @(posedge clk) disable iff (rst) write_valid |-> lane_ready[write_bin[1:0]];
  endproperty
  assert property (credit_respected) else $error("code write without a credit");

  property done_with_credit;
    @(posedge clk) disable iff (rst) (code_wr_done & ~credit_out) == '0;
  endproperty
  assert property (done_with_credit) else $error("code write done without a write");

endmodule
