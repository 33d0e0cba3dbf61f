// Status counter testbench

module tb_acq_status_counter;

  logic        clk = 1'b0;
  logic        rst;
  logic [2:0]  step;
  logic [31:0] count;
  logic [31:0] expected;
  int          errors;

  always #5 clk = !clk;

  acq_status_counter #(
    .STEP_W(3)
  ) dut (
    .clk(clk),
    .rst(rst),
    .step(step),
    .count(count)
  );

  // Compare with a plain sum at every falling edge
  always @(negedge clk) begin
    if (!rst && (count !== expected)) begin
      errors++;
      if (errors < 10) begin
        $error("count %h, expected %h", count, expected);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      expected <= '0;
    end else begin
      expected <= expected + 32'(step);
    end
  end

  initial begin
    errors = 0;
    rst = 1'b1;
    step = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Cross the 16-bit boundary several times with bursts and gaps
    $display("test: status counter across the half boundary");
    for (int cycle = 0; cycle < 60000; cycle++) begin
      step = 3'($urandom_range(0, 7));
      if ((cycle % 97) < 10) begin
        step = '0;
      end
      @(negedge clk);
    end
    step = '0;
    repeat (4) @(negedge clk);
    if (count < 32'h0002_0000) begin
      errors++;
      $error("count %h never crossed the half boundary twice", count);
    end

    if (errors == 0) begin
      $display("PASS: status counter");
    end else begin
      $error("FAIL: %0d status counter checks failed", errors);
    end
    $finish;
  end

endmodule
