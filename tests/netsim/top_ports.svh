// Top ports, instance and clocks

  localparam int RESET_CYCLES = 16;
  localparam int WRAPPER_RESET_CYCLES = 2;
  localparam real TCK_HALF_NS = 20.0;
  localparam real TCK_OFFSET_NS = 7.3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        smp_tvalid = 1'b0;
  wire         smp_tready;
  logic [63:0] smp_tdata = '0;
  logic        smp_tlast = 1'b0;
  logic        cmd_tvalid = 1'b0;
  wire         cmd_tready;
  logic [31:0] cmd_tdata = '0;
  logic        cmd_tlast = 1'b0;
  wire         rpt_tvalid;
  logic        rpt_tready = 1'b1;
  wire  [31:0] rpt_tdata;
  wire         rpt_tlast;
  wire         rpt_symbol_done;
  logic        test_wsi = 1'b0;
  wire         test_wso;
  logic        test_select_wir = 1'b0;
  logic        test_shift_wr = 1'b0;
  logic        test_capture_wr = 1'b0;
  logic        test_update_wr = 1'b0;
  logic        test_wrst_n = 1'b0;
  logic        test_scan_en = 1'b0;
  logic [7:0]  test_scan_in = '0;
  wire  [7:0]  test_scan_out;

  acq_top dut (.*);

  // Start tck off the clk edges, as the two are asynchronous
  initial begin
    #1;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(TCK_OFFSET_NS);
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // Apply both resets at once, each for its minimum length
  task automatic apply_resets();
    rst_n = 1'b0;
    test_wrst_n = 1'b0;
    fork
      begin
        repeat (WRAPPER_RESET_CYCLES) @(posedge tck);
        @(negedge tck);
        test_wrst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    $display("%0.1f ns: rst_n held %0d clk cycles, test_wrst_n %0d tck cycles", $realtime, RESET_CYCLES,
             WRAPPER_RESET_CYCLES);
  endtask
