// Memory BIST controller

module acq_mbist #(
  parameter int FAIL_W = 10,
  parameter int DRAIN_CYCLES = 6
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_start,

  output logic              bist_wen,
  output logic              bist_ren,
  output logic [7:0]        bist_addr,
  output logic [1:0]        bist_data,
  output logic [1:0]        bist_expect,
  output logic              bist_clear,
  output logic              bist_men_small,
  output logic              bist_cmp_small,
  output logic              bist_men_large,
  output logic              bist_cmp_large,

  input  logic [FAIL_W-1:0] fail,
  output logic              done,
  output logic [FAIL_W-1:0] fail_status
);

  // March C- elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1,
  // down r1 w0, up r0. The march runs on a solid background, then again on a
  // checkerboard.
  localparam int LAST_ELEMENT = 5;

  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [7:0] count;
  logic       checkerboard;
  logic [2:0] drain_count;
  logic       draining;
  logic       finish;

  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic       last_op;
  logic [7:0] op_addr;
  logic       op_small;
  logic       element_down;
  logic       element_single;
  logic       read_value;
  logic       write_value;

  logic [1:0] read_small_pipe;
  logic [1:0] read_large_pipe;
  logic [1:0] expect_pipe [2];

  // Decode the element
  always_comb begin
    element_down = 1'b0;
    element_single = 1'b0;
    read_value = 1'b0;
    write_value = 1'b0;
    case (element)
      3'd0: element_single = 1'b1;
      3'd1: write_value = 1'b1;
      3'd2: read_value = 1'b1;
      3'd3: begin
        element_down = 1'b1;
        write_value = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_value = 1'b1;
      end
      default: element_single = 1'b1;
    endcase
  end

  // Form the operation of this cycle
  assign op_read = (element != 3'd0) && !phase;
  assign op_write = (element == 3'd0) || phase;
  assign op_addr = element_down ? ~count : count;
  assign op_small = (op_addr[7:6] == 2'b00);

  // Invert the value on odd words in the checkerboard background
  assign op_value = (op_read ? read_value : write_value) ^ (checkerboard && op_addr[0]);

  assign last_op = (element == 3'(LAST_ELEMENT)) && (count == 8'hff) && checkerboard;

  // Step through elements, addresses and backgrounds
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      element <= '0;
      phase <= 1'b0;
      count <= '0;
      checkerboard <= 1'b0;
    end else if (bist_start) begin
      running <= 1'b1;
      element <= '0;
      phase <= 1'b0;
      count <= '0;
      checkerboard <= 1'b0;
    end else if (running) begin
      if (element_single || phase) begin
        phase <= 1'b0;
        count <= count + 8'd1;
        if (count == 8'hff) begin
          if (element == 3'(LAST_ELEMENT)) begin
            element <= '0;
            checkerboard <= 1'b1;
            running <= !checkerboard;
          end else begin
            element <= element + 3'd1;
          end
        end
      end else begin
        phase <= 1'b1;
      end
    end
  end

  // Register the BIST bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_men_small <= 1'b0;
      bist_men_large <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_wen <= running && !bist_start && op_write;
      bist_ren <= running && !bist_start && op_read;
      bist_men_small <= running && !bist_start && op_small;
      bist_men_large <= running && !bist_start;
      bist_clear <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= op_addr;
    bist_data <= {op_value, checkerboard};
  end

  // Compare two cycles after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_small_pipe <= '0;
      read_large_pipe <= '0;
    end else begin
      read_small_pipe <= {read_small_pipe[0], bist_ren && bist_men_small};
      read_large_pipe <= {read_large_pipe[0], bist_ren && bist_men_large};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe[0] <= bist_data;
    expect_pipe[1] <= expect_pipe[0];
  end

  assign bist_cmp_small = read_small_pipe[1];
  assign bist_cmp_large = read_large_pipe[1];
  assign bist_expect = expect_pipe[1];

  // Wait for the last compare to reach the fail flags
  // The fail status settles one cycle ahead of done, so a tester that sees
  // done through its synchronizer also sees the final flags.
  always_ff @(posedge clk) begin
    if (rst || bist_start) begin
      draining <= 1'b0;
      drain_count <= '0;
      finish <= 1'b0;
      done <= 1'b0;
      fail_status <= '0;
    end else begin
      if (running && last_op) begin
        draining <= 1'b1;
        drain_count <= 3'(DRAIN_CYCLES);
      end else if (draining) begin
        drain_count <= drain_count - 3'd1;
        if (drain_count == 3'd0) begin
          draining <= 1'b0;
          finish <= 1'b1;
          fail_status <= fail;
        end
      end
      if (finish)
        done <= 1'b1;
    end
  end

endmodule
