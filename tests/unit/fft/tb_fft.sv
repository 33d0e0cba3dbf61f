// Lane transform unit testbench

module tb_fft;

  import acq_pkg::*;

  localparam int POINTS = 128;
  localparam int MAX_SYMBOLS = 64;
  localparam longint LATENCY = 137;
  localparam longint RESET_CYCLES = 20;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic [FFT_W-1:0] fft_in_re = '0;
  logic [FFT_W-1:0] fft_in_im = '0;
  logic [FFT_W-1:0] ifft_in_re = '0;
  logic [FFT_W-1:0] ifft_in_im = '0;
  logic             fft_out_valid;
  logic             fft_out_first;
  logic [FFT_W-1:0] fft_out_re;
  logic [FFT_W-1:0] fft_out_im;
  logic             ifft_out_valid;
  logic             ifft_out_first;
  logic [FFT_W-1:0] ifft_out_re;
  logic [FFT_W-1:0] ifft_out_im;
  logic [31:0]      fft_out_word;
  logic [31:0]      ifft_out_word;

  logic [31:0] fft_in_words [MAX_SYMBOLS*POINTS];
  logic [31:0] fft_expected [MAX_SYMBOLS*POINTS];
  logic [31:0] ifft_in_words [MAX_SYMBOLS*POINTS];
  logic [31:0] ifft_expected [MAX_SYMBOLS*POINTS];
  logic [15:0] gaps [MAX_SYMBOLS];

  string       folder;
  int          symbols;
  longint      cycle = 0;
  longint      first_cycle [MAX_SYMBOLS];
  int          fft_checked = 0;
  int          fft_failed = 0;
  int          ifft_checked = 0;
  int          ifft_failed = 0;
  int          fft_index = 0;
  int          ifft_index = 0;
  bit          driving_done = 1'b0;
  int          drive_symbol = 0;
  int          drive_count = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  acq_fft128 u_fft (
    .clk,
    .rst,
    .test_enable(1'b0),
    .test_mode(1'b0),
    .in_valid,
    .in_first,
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .out_valid(fft_out_valid),
    .out_first(fft_out_first),
    .out_re(fft_out_re),
    .out_im(fft_out_im)
  );

  acq_ifft128 u_ifft (
    .clk,
    .rst,
    .test_enable(1'b0),
    .test_mode(1'b0),
    .in_valid,
    .in_first,
    .in_re(ifft_in_re),
    .in_im(ifft_in_im),
    .out_valid(ifft_out_valid),
    .out_first(ifft_out_first),
    .out_re(ifft_out_re),
    .out_im(ifft_out_im)
  );

  // Load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fft/vectors";
    end
    for (int index = 0; index < MAX_SYMBOLS; index++) begin
      gaps[index] = 16'hffff;
    end
    $readmemh({folder, "/gaps.hex"}, gaps);
    $readmemh({folder, "/fft_in.hex"}, fft_in_words);
    $readmemh({folder, "/fft_out.hex"}, fft_expected);
    $readmemh({folder, "/ifft_in.hex"}, ifft_in_words);
    $readmemh({folder, "/ifft_out.hex"}, ifft_expected);
    symbols = 0;
    while (symbols < MAX_SYMBOLS && gaps[symbols] != 16'hffff) begin
      symbols++;
    end
    $display("tb_fft: %0d symbols from %s", symbols, folder);
    if (symbols == 0) begin
      $error("tb_fft: no vectors found");
    end
  end

  // Release reset, then drive symbols with random words and strobes in the gaps
  always @(posedge clk) begin
    rst <= cycle < RESET_CYCLES - 1;
  end

  always @(posedge clk) begin
    if (rst || driving_done) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else if (drive_symbol == symbols) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      driving_done <= 1'b1;
    end else if (drive_count < int'(gaps[drive_symbol])) begin
      in_valid <= 1'b0;
      in_first <= drive_count == 0 || $urandom % 16 == 0;
      fft_in_re <= FFT_W'($urandom);
      fft_in_im <= FFT_W'($urandom);
      ifft_in_re <= FFT_W'($urandom);
      ifft_in_im <= FFT_W'($urandom);
      drive_count++;
    end else begin
      automatic int position = drive_count - int'(gaps[drive_symbol]);
      in_valid <= 1'b1;
      in_first <= position == 0;
      fft_in_re <= fft_in_words[drive_symbol*POINTS+position][16 +: FFT_W];
      fft_in_im <= fft_in_words[drive_symbol*POINTS+position][0 +: FFT_W];
      ifft_in_re <= ifft_in_words[drive_symbol*POINTS+position][16 +: FFT_W];
      ifft_in_im <= ifft_in_words[drive_symbol*POINTS+position][0 +: FFT_W];
      if (position == 0) begin
        first_cycle[drive_symbol] = cycle + 1;
      end
      drive_count++;
      if (position == POINTS - 1) begin
        if (drive_symbol % 6 == 5) begin
          $display("tb_fft: driven %0d of %0d symbols", drive_symbol + 1, symbols);
        end
        drive_symbol++;
        drive_count = 0;
      end
    end
  end

  // Sign-extend the outputs to the 16-bit fields of the vectors
  assign fft_out_word = {16'($signed(fft_out_re)), 16'($signed(fft_out_im))};
  assign ifft_out_word = {16'($signed(ifft_out_re)), 16'($signed(ifft_out_im))};

  // Check that the strobes are never unknown after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({fft_out_valid, fft_out_first, ifft_out_valid, ifft_out_first})) begin
      $error("tb_fft: unknown output strobe");
      fft_failed++;
      ifft_failed++;
    end
  end

  // Check the forward transform
  always @(posedge clk) begin
    if (!rst && fft_out_valid) begin
      automatic int symbol = fft_index / POINTS;
      automatic int position = fft_index % POINTS;
      automatic logic [31:0] expected = fft_expected[fft_index];
      if (symbol >= symbols) begin
        $error("tb_fft: forward output beyond the last symbol");
        fft_failed++;
      end else begin
        if (fft_out_first != (position == 0)) begin
          $error("tb_fft: forward out_first %0b at symbol %0d position %0d", fft_out_first, symbol, position);
          fft_failed++;
        end
        if (position == 0 && cycle - first_cycle[symbol] != LATENCY) begin
          $error("tb_fft: forward latency %0d, expected %0d", cycle - first_cycle[symbol], LATENCY);
          fft_failed++;
        end
        if (fft_out_word !== expected) begin
          if (fft_failed < 10) begin
            $error("tb_fft: forward symbol %0d position %0d got %0d %0d expected %0d %0d", symbol, position,
                   $signed(fft_out_re), $signed(fft_out_im), $signed(expected[31:16]), $signed(expected[15:0]));
          end
          fft_failed++;
        end
      end
      fft_checked++;
      fft_index++;
    end else if (!rst && fft_out_first) begin
      $error("tb_fft: forward out_first without out_valid");
      fft_failed++;
    end
  end

  // Check the inverse transform
  always @(posedge clk) begin
    if (!rst && ifft_out_valid) begin
      automatic int symbol = ifft_index / POINTS;
      automatic int position = ifft_index % POINTS;
      automatic logic [31:0] expected = ifft_expected[ifft_index];
      if (symbol >= symbols) begin
        $error("tb_fft: inverse output beyond the last symbol");
        ifft_failed++;
      end else begin
        if (ifft_out_first != (position == 0)) begin
          $error("tb_fft: inverse out_first %0b at symbol %0d position %0d", ifft_out_first, symbol, position);
          ifft_failed++;
        end
        if (position == 0 && cycle - first_cycle[symbol] != LATENCY) begin
          $error("tb_fft: inverse latency %0d, expected %0d", cycle - first_cycle[symbol], LATENCY);
          ifft_failed++;
        end
        if (ifft_out_word !== expected) begin
          if (ifft_failed < 10) begin
            $error("tb_fft: inverse symbol %0d position %0d got %0d %0d expected %0d %0d", symbol, position,
                   $signed(ifft_out_re), $signed(ifft_out_im), $signed(expected[31:16]), $signed(expected[15:0]));
          end
          ifft_failed++;
        end
      end
      ifft_checked++;
      ifft_index++;
    end else if (!rst && ifft_out_first) begin
      $error("tb_fft: inverse out_first without out_valid");
      ifft_failed++;
    end
  end

  // Report once the pipelines have drained
  initial begin
    int passed;
    int failed;
    wait (driving_done);
    repeat (int'(LATENCY) + 200) @(posedge clk);
    if (fft_checked != symbols * POINTS) begin
      $error("tb_fft: forward gave %0d words, expected %0d", fft_checked, symbols * POINTS);
      fft_failed++;
    end
    if (ifft_checked != symbols * POINTS) begin
      $error("tb_fft: inverse gave %0d words, expected %0d", ifft_checked, symbols * POINTS);
      ifft_failed++;
    end
    $display("tb_fft: forward %0d words checked, %0d mismatches", fft_checked, fft_failed);
    $display("tb_fft: inverse %0d words checked, %0d mismatches", ifft_checked, ifft_failed);
    passed = (fft_failed == 0 ? 1 : 0) + (ifft_failed == 0 ? 1 : 0);
    failed = 2 - passed;
    $display("tb_fft: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("tb_fft: FAILED");
    end
    $finish;
  end

endmodule
