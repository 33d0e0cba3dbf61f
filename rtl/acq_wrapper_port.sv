// Wrapper serial port

module acq_wrapper_port
  import acq_pkg::*;
#(
  parameter int FAIL_W = 10
) (
  input  logic                                  tck,
  input  logic                                  test_wrst_n,
  input  logic                                  test_wsi,
  input  logic                                  test_select_wir,
  input  logic                                  test_shift_wr,
  input  logic                                  test_capture_wr,
  input  logic                                  test_update_wr,
  output logic                                  test_wso,
  output logic [WIR_W-1:0]                      wir,
  output logic                                  compare_enable,
  input  logic [(LANES-1)*LANE_CHAINS+FAIL_W:0] status
);

  localparam int MISMATCH_W = (LANES - 1) * LANE_CHAINS;
  localparam int STATUS_W = MISMATCH_W + 1 + FAIL_W;
  localparam int SCAN_DR_W = MISMATCH_W + 1;
  localparam int BIST_DR_W = FAIL_W + 1;

  logic [STATUS_W-1:0]  status_tck;
  logic [WIR_W-1:0]     wir_shift;
  logic                 bypass_bit;
  logic [SCAN_DR_W-1:0] scan_dr;
  logic [BIST_DR_W-1:0] bist_dr;
  logic                 scan_selected;
  logic                 bist_selected;
  logic                 dr_capture;
  logic                 dr_shift;
  logic                 serial_out;

  // Bring the status bits into tck
  for (genvar i = 0; i < STATUS_W; i++) begin : g_status_sync
    acq_sync u_sync (
      .clk(tck),
      .rst_n(test_wrst_n),
      .d(status[i]),
      .q(status_tck[i])
    );
  end

  // Instruction register
  always_ff @(posedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n) begin
      wir_shift <= WIR_BYPASS;
    end else if (test_select_wir) begin
      if (test_capture_wr)
        wir_shift <= wir;
      else if (test_shift_wr)
        wir_shift <= {test_wsi, wir_shift[WIR_W-1:1]};
    end
  end

  always_ff @(posedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n)
      wir <= WIR_BYPASS;
    else if (test_select_wir && test_update_wr)
      wir <= wir_shift;
  end

  // Decode the data register in force
  assign scan_selected = (wir == WIR_INTEST) || (wir == WIR_EXTEST);
  assign bist_selected = (wir == WIR_MBIST);
  assign dr_capture = !test_select_wir && test_capture_wr;
  assign dr_shift = !test_select_wir && !test_capture_wr && test_shift_wr;

  // Bypass register
  always_ff @(posedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n)
      bypass_bit <= 1'b0;
    else if (!scan_selected && !bist_selected) begin
      if (dr_capture)
        bypass_bit <= 1'b0;
      else if (dr_shift)
        bypass_bit <= test_wsi;
    end
  end

  // Scan register: compare enable above the mismatch flags
  always_ff @(posedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n)
      scan_dr <= '0;
    else if (scan_selected) begin
      if (dr_capture)
        scan_dr <= {compare_enable, status_tck[STATUS_W-1:FAIL_W+1]};
      else if (dr_shift)
        scan_dr <= {test_wsi, scan_dr[SCAN_DR_W-1:1]};
    end
  end

  always_ff @(posedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n)
      compare_enable <= 1'b0;
    else if (scan_selected && !test_select_wir && test_update_wr)
      compare_enable <= scan_dr[SCAN_DR_W-1];
  end

  // BIST register: fail flags above done
  always_ff @(posedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n)
      bist_dr <= '0;
    else if (bist_selected) begin
      if (dr_capture)
        bist_dr <= {status_tck[FAIL_W-1:0], status_tck[FAIL_W]};
      else if (dr_shift)
        bist_dr <= {test_wsi, bist_dr[BIST_DR_W-1:1]};
    end
  end

  // Launch the selected register on the falling edge
  always_comb begin
    if (test_select_wir)
      serial_out = wir_shift[0];
    else if (scan_selected)
      serial_out = scan_dr[0];
    else if (bist_selected)
      serial_out = bist_dr[0];
    else
      serial_out = bypass_bit;
  end

  always_ff @(negedge tck or negedge test_wrst_n) begin
    if (!test_wrst_n)
      test_wso <= 1'b0;
    else
      test_wso <= serial_out;
  end

endmodule
