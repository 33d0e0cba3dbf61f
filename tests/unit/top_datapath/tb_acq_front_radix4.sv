// Front radix-4 testbench

module tb_acq_front_radix4;

  localparam int LATENCY = 4;
  localparam int MAX_SYMBOLS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic             x_valid = 1'b0;
  logic             x_first = 1'b0;
  logic [3:0][15:0] x = '0;
  logic [8:0]       tag = '0;
  logic             lane_valid;
  logic             lane_first;
  logic [8:0]       lane_tag;
  logic [3:0][11:0] lane_re;
  logic [3:0][11:0] lane_im;

  acq_front_radix4 dut (
    .clk       (clk),
    .rst       (rst),
    .x_valid   (x_valid),
    .x_first   (x_first),
    .x         (x),
    .tag       (tag),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_tag  (lane_tag),
    .lane_re   (lane_re),
    .lane_im   (lane_im)
  );

  logic [31:0] meta [6];
  logic [63:0] stimulus [MAX_SYMBOLS*128];
  logic [95:0] expected [MAX_SYMBOLS*128];
  logic [8:0]  tags [MAX_SYMBOLS];
  logic [15:0] gaps [MAX_SYMBOLS];
  int          symbols;

  int cycle = 0;
  int first_cycle [MAX_SYMBOLS];
  int in_symbol = 0;
  int out_symbol = -1;
  int out_index = 0;
  int checked = 0;
  int mismatches = 0;
  int strobe_errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Load the vectors and drive the symbols
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/top_datapath/vectors";
    meta[0] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/r4_in.hex"}, stimulus);
    $readmemh({folder, "/r4_out.hex"}, expected);
    $readmemh({folder, "/r4_tag.hex"}, tags);
    $readmemh({folder, "/r4_gap.hex"}, gaps);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MAX_SYMBOLS) begin
      $error("tb_acq_front_radix4: no vectors in %s", folder);
      $finish;
    end
    symbols = meta[0];
    $display("tb_acq_front_radix4: %0d symbols from %s", symbols, folder);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      repeat (gaps[symbol]) @(posedge clk);
      tag <= tags[symbol];
      for (int n = 0; n < 128; n++) begin
        x_valid <= 1'b1;
        x_first <= (n == 0);
        x <= stimulus[symbol*128+n];
        @(posedge clk);
      end
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x <= 'x;
      tag <= 'x;
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

  // Check every lane word, the strobes, the tag and the latency
  always @(posedge clk) begin
    if (x_valid && x_first) begin
      first_cycle[in_symbol] = cycle;
      in_symbol++;
    end
    if (rst) begin
      if (cycle > 0 && lane_valid !== 1'b0) begin
        strobe_errors++;
        $error("tb_acq_front_radix4: lane_valid %b in reset", lane_valid);
      end
    end else if (lane_valid === 1'b1) begin
      if (lane_first === 1'b1) begin
        out_symbol++;
        out_index = 0;
        if (cycle - first_cycle[out_symbol] != LATENCY) begin
          strobe_errors++;
          $error("tb_acq_front_radix4: latency %0d, expected %0d", cycle - first_cycle[out_symbol], LATENCY);
        end
        if (lane_tag !== tags[out_symbol]) begin
          strobe_errors++;
          $error("tb_acq_front_radix4: symbol %0d tag %h, expected %h", out_symbol, lane_tag, tags[out_symbol]);
        end
      end
      if (out_symbol < 0 || out_index > 127) begin
        strobe_errors++;
        $error("tb_acq_front_radix4: lane word outside a symbol");
      end else begin
        checked++;
        if ({lane_im, lane_re} !== expected[out_symbol*128+out_index]) begin
          mismatches++;
          if (mismatches <= 10)
            $error("tb_acq_front_radix4: symbol %0d n %0d got %h expected %h", out_symbol, out_index,
                   {lane_im, lane_re}, expected[out_symbol*128+out_index]);
        end
      end
      out_index++;
    end else if (lane_valid !== 1'b0 || lane_first !== 1'b0) begin
      strobe_errors++;
      $error("tb_acq_front_radix4: strobes %b %b", lane_valid, lane_first);
    end
  end

  task automatic finish_run();
    int passed;
    if (checked != symbols * 128) begin
      strobe_errors++;
      $error("tb_acq_front_radix4: %0d words out, expected %0d", checked, symbols * 128);
    end
    $display("tb_acq_front_radix4: %0d words checked, %0d mismatches, %0d strobe errors",
             checked, mismatches, strobe_errors);
    passed = (mismatches == 0) + (strobe_errors == 0);
    $display("tb_acq_front_radix4: %0d passed, %0d failed", passed, 2 - passed);
    if (passed != 2)
      $error("tb_acq_front_radix4: FAILED");
    $finish;
  endtask

endmodule
