// Capture bank testbench

module tb_acq_capture_bank;

  localparam int OPERATIONS = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic        rd_en = 1'b0;
  logic [5:0]  rd_addr = '0;
  logic [63:0] rd_data;
  logic        wr_en = 1'b0;
  logic [5:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        bist_fail;

  acq_capture_bank dut (
    .clk        (clk),
    .rst        (rst),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .test_mode  (1'b0),
    .quiet      (1'b0),
    .bist_en    (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (6'd0),
    .bist_data  (2'd0),
    .bist_cmp   (1'b0),
    .bist_expect(2'd0),
    .bist_clear (rst),
    .bist_fail  (bist_fail)
  );

  // A read returns the last word written to its address in or before its cycle
  logic [63:0] memory [64];
  logic [63:0] answer [2];
  logic [1:0]  answer_valid = 2'b00;
  bit          buffer_full = 1'b0;

  bit corrupt = 1'b0;
  int reads = 0;
  int mismatches = 0;
  int buffer_hits = 0;
  int write_hits = 0;
  int conflicts = 0;

  initial begin
    corrupt = $test$plusargs("corrupt");
    if (corrupt)
      $display("tb_acq_capture_bank: one expected word flipped");
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // Fill the bank so that every read has a known answer
    for (int address = 0; address < 64; address++) begin
      wr_en <= 1'b1;
      wr_addr <= 6'(address);
      wr_data <= {$urandom, $urandom};
      @(posedge clk);
    end
    wr_en <= 1'b0;
    @(posedge clk);

    // Mix reads and writes on few addresses, so that reads often meet the buffer
    for (int operation = 0; operation < OPERATIONS; operation++) begin
      logic do_write;
      logic do_read;
      do_write = ($urandom % 3) != 0;
      do_read = ($urandom % 2) == 0;
      if (do_write && do_read && buffer_full)
        do_read = 1'b0;
      wr_en <= do_write;
      wr_addr <= 6'($urandom % 4 + (operation / 1000) * 3);
      wr_data <= {$urandom, $urandom};
      rd_en <= do_read;
      rd_addr <= 6'($urandom % 4 + (operation / 1000) * 3);
      @(posedge clk);
      buffer_full = buffer_full ? (do_read || do_write) : (do_write && do_read);
    end
    wr_en <= 1'b0;
    rd_en <= 1'b0;
    repeat (4) @(posedge clk);

    $display("tb_acq_capture_bank: %0d reads, %0d read-write conflicts, %0d reads from the buffer",
             reads, conflicts, buffer_hits + write_hits);
    $display("tb_acq_capture_bank: %0d reads met their own write, %0d met the buffered word", write_hits,
             buffer_hits);
    $display("tb_acq_capture_bank: %0d reads checked, %0d mismatches", reads, mismatches);
    if (write_hits == 0 || buffer_hits == 0 || conflicts == 0)
      $error("tb_acq_capture_bank: a buffer case was never reached");
    $display("tb_acq_capture_bank: %0d passed, %0d failed", mismatches == 0, mismatches != 0);
    if (mismatches != 0)
      $error("tb_acq_capture_bank: FAILED with %0d mismatches", mismatches);
    $finish;
  end

  // Model the bank and the buffer cases, and check every read
  logic [5:0] held_addr;
  bit         held = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (answer_valid[1]) begin
        reads++;
        if (rd_data !== answer[1]) begin
          mismatches++;
          if (mismatches <= 10)
            $error("tb_acq_capture_bank: read gave %h expected %h", rd_data, answer[1]);
        end
      end
      answer[1] = answer[0];
      answer_valid[1] = answer_valid[0];
      answer_valid[0] = 1'b0;
      if (wr_en)
        memory[wr_addr] = wr_data;
      if (rd_en) begin
        answer[0] = memory[rd_addr];
        if (corrupt && reads == 1000)
          answer[0][63] = !answer[0][63];
        answer_valid[0] = 1'b1;
        if (wr_en)
          conflicts++;
        if (wr_en && wr_addr == rd_addr)
          write_hits++;
        else if (held && held_addr == rd_addr)
          buffer_hits++;
      end
      held = held ? (rd_en || wr_en) : (wr_en && rd_en);
      if (wr_en)
        held_addr = wr_addr;
      if (bist_fail !== 1'b0) begin
        mismatches++;
        $error("tb_acq_capture_bank: bist_fail set");
      end
    end
  end

endmodule
