// Scan response compare testbench

module tb_scan_compare;
  import acq_pkg::*;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              compare_enable = 1'b0;
  logic                              scan_en = 1'b0;
  logic [LANES-1:0][LANE_CHAINS-1:0] lane_scan_out = '0;
  logic [LANES-2:0][LANE_CHAINS-1:0] mismatch;
  logic [LANES-2:0][LANE_CHAINS-1:0] expected = '0;

  int errors = 0;

  acq_scan_compare dut (.*);

  always #16 clk = !clk;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, what);
    end
  endtask

  // Drive one cycle, with an optional flip on one lane and chain
  task automatic drive(input logic enable, input logic shift, input int flip_lane,
                       input int flip_chain, input int seed);
    logic [LANE_CHAINS-1:0] stream;
    @(negedge clk);
    compare_enable = enable;
    scan_en = shift;
    stream = LANE_CHAINS'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++)
      lane_scan_out[lane] = stream;
    if (flip_lane > 0)
      lane_scan_out[flip_lane][flip_chain] = !stream[flip_chain];
    if (!enable)
      expected = '0;
    else if (shift && flip_lane > 0)
      expected[flip_lane-1][flip_chain] = 1'b1;
  endtask

  // Compare with the model one edge later
  logic [LANES-2:0][LANE_CHAINS-1:0] expected_registered = '0;

  always @(posedge clk)
    expected_registered <= expected;

  always @(negedge clk) begin
    if (rst_n)
      check(mismatch == expected_registered,
            $sformatf("mismatch %h, expected %h", mismatch, expected_registered));
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    $display("scan compare: differences while disabled");
    for (int n = 0; n < 50; n++)
      drive(1'b0, 1'b1, 1 + n % 3, n % 4, n);

    $display("scan compare: equal streams");
    for (int n = 0; n < 300; n++)
      drive(1'b1, 1'b1, 0, 0, 100 + n);
    check(mismatch == '0, "flag set on equal streams");

    $display("scan compare: differences outside shift");
    for (int n = 0; n < 50; n++)
      drive(1'b1, 1'b0, 1 + n % 3, n % 4, 500 + n);

    $display("scan compare: one difference on lane 2, chain 1");
    drive(1'b1, 1'b1, 2, 1, 600);
    for (int n = 0; n < 50; n++)
      drive(1'b1, 1'b1, 0, 0, 700 + n);
    check(mismatch == 12'h020, $sformatf("flags %h after one difference", mismatch));

    $display("scan compare: clear with compare enable low");
    drive(1'b0, 1'b1, 0, 0, 800);
    drive(1'b0, 1'b1, 0, 0, 801);
    check(mismatch == '0, "flags not cleared");

    $display("scan compare: every lane and chain");
    for (int lane = 1; lane < LANES; lane++) begin
      for (int chain = 0; chain < LANE_CHAINS; chain++) begin
        drive(1'b1, 1'b1, lane, chain, 900 + lane * 8 + chain);
        drive(1'b1, 1'b1, 0, 0, 950 + lane * 8 + chain);
      end
    end
    check(mismatch == 12'hfff, $sformatf("flags %h after a difference on every chain", mismatch));

    $display("scan compare: random differences");
    drive(1'b0, 1'b0, 0, 0, 0);
    for (int n = 0; n < 2000; n++)
      drive(($urandom(3000 + n) % 97) != 0, ($urandom(6000 + n) % 5) != 0,
            (($urandom(9000 + n) % 13) == 0) ? 1 + $urandom(12000 + n) % 3 : 0,
            $urandom(15000 + n) % 4, 18000 + n);
    @(negedge clk);

    if (errors == 0)
      $display("scan compare: PASS");
    else
      $error("scan compare: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
