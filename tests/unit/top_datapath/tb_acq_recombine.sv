// Recombine testbench

module tb_acq_recombine;

  localparam int LATENCY = 6;
  localparam int MAX_SYMBOLS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  localparam int B = acq_pkg::BRANCHES;

  logic                     z_valid = 1'b0;
  logic                     z_first = 1'b0;
  logic [3:0][16*B-1:0]     z_re = '0;
  logic [3:0][16*B-1:0]     z_im = '0;
  logic [8:0]               tag = '0;
  logic                     c_valid;
  logic                     c_first;
  logic [8:0]               c_tag;
  logic [6:0]               c_index;
  logic [B-1:0][3:0][15:0]  c_re;
  logic [B-1:0][3:0][15:0]  c_im;

  acq_recombine dut (
    .clk    (clk),
    .rst    (rst),
    .z_valid(z_valid),
    .z_first(z_first),
    .z_tag  (tag),
    .z_re   (z_re),
    .z_im   (z_im),
    .c_valid(c_valid),
    .c_first(c_first),
    .c_tag  (c_tag),
    .c_index(c_index),
    .c_re   (c_re),
    .c_im   (c_im)
  );

  logic [31:0] meta [6];
  logic [128*B-1:0] stimulus [MAX_SYMBOLS*128];
  logic [128*B-1:0] expected [MAX_SYMBOLS*128];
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
    meta[1] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/rc_in.hex"}, stimulus);
    $readmemh({folder, "/rc_out.hex"}, expected);
    $readmemh({folder, "/rc_tag.hex"}, tags);
    $readmemh({folder, "/rc_gap.hex"}, gaps);
    if ($isunknown(meta[1]) || meta[1] == 0 || meta[1] > MAX_SYMBOLS || meta[5] != B) begin
      $error("tb_acq_recombine: no vectors in %s", folder);
      $finish;
    end
    symbols = meta[1];
    $display("tb_acq_recombine: %0d symbols from %s", symbols, folder);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      repeat (gaps[symbol]) @(posedge clk);
      tag <= tags[symbol];
      for (int n = 0; n < 128; n++) begin
        z_valid <= 1'b1;
        z_first <= (n == 0);
        {z_im, z_re} <= stimulus[symbol*128+n];
        @(posedge clk);
      end
      z_valid <= 1'b0;
      z_first <= 1'b0;
      z_re <= 'x;
      z_im <= 'x;
      tag <= 'x;
    end
    repeat (20) @(posedge clk);
    finish_run();
  end

  // Check every lag word, the strobes, the tag and the latency
  always @(posedge clk) begin
    if (z_valid && z_first) begin
      first_cycle[in_symbol] = cycle;
      in_symbol++;
    end
    if (rst) begin
      if (cycle > 0 && c_valid !== 1'b0) begin
        strobe_errors++;
        $error("tb_acq_recombine: c_valid %b in reset", c_valid);
      end
    end else if (c_valid === 1'b1) begin
      if (c_first === 1'b1) begin
        out_symbol++;
        out_index = 0;
        if (cycle - first_cycle[out_symbol] != LATENCY) begin
          strobe_errors++;
          $error("tb_acq_recombine: latency %0d, expected %0d", cycle - first_cycle[out_symbol], LATENCY);
        end
        if (c_tag !== tags[out_symbol]) begin
          strobe_errors++;
          $error("tb_acq_recombine: symbol %0d tag %h, expected %h", out_symbol, c_tag, tags[out_symbol]);
        end
      end
      if (out_symbol < 0 || out_index > 127) begin
        strobe_errors++;
        $error("tb_acq_recombine: lag word outside a symbol");
      end else begin
        checked++;
        if (c_index !== 7'(out_index)) begin
          strobe_errors++;
          $error("tb_acq_recombine: c_index %0d, expected %0d", c_index, out_index);
        end
        if ({c_im, c_re} !== expected[out_symbol*128+out_index]) begin
          mismatches++;
          if (mismatches <= 10)
            $error("tb_acq_recombine: symbol %0d lag %0d got %h expected %h", out_symbol, out_index,
                   {c_im, c_re}, expected[out_symbol*128+out_index]);
        end
      end
      out_index++;
    end else if (c_valid !== 1'b0 || c_first !== 1'b0) begin
      strobe_errors++;
      $error("tb_acq_recombine: strobes %b %b", c_valid, c_first);
    end
  end

  task automatic finish_run();
    int passed;
    if (checked != symbols * 128) begin
      strobe_errors++;
      $error("tb_acq_recombine: %0d words out, expected %0d", checked, symbols * 128);
    end
    $display("tb_acq_recombine: %0d words checked, %0d mismatches, %0d strobe errors",
             checked, mismatches, strobe_errors);
    passed = (mismatches == 0) + (strobe_errors == 0);
    $display("tb_acq_recombine: %0d passed, %0d failed", passed, 2 - passed);
    if (passed != 2)
      $error("tb_acq_recombine: FAILED");
    $finish;
  endtask

endmodule
