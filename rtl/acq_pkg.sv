// Sunward-ACQ constants

package acq_pkg;

  // Code branches searched at once (1 or 2)
  localparam int BRANCHES = 1;

  // Symbol framing
  localparam int SYMBOL_SAMPLES = 512;
  localparam int SYMBOL_BEATS = 128;
  localparam int SYMBOL_PERIOD = 155;
  localparam int SYMBOL_GAP = SYMBOL_PERIOD - SYMBOL_BEATS;
  localparam int LANES = 4;
  localparam int LANE_POINTS = 128;

  // Word widths
  localparam int SMP_W = 8;
  localparam int Y_W = 12;
  localparam int FFT_W = 15;
  localparam int CODE_W = 16;
  localparam int IFFT_W = 16;
  localparam int TW_W = 16;
  localparam int TW_FRAC = 14;
  localparam int FFT_IN_SHIFT = FFT_W - Y_W - 1;
  localparam int CODE_SHIFT = 11;
  localparam int POW_W = 32;
  localparam int SUM_W = 39;
  localparam int THR_W = 32;
  localparam int CORR_W = 16;
  localparam int ENERGY_W = 24;
  localparam int ENERGY_SHIFT = 8;
  localparam int ACC_W = 32;
  localparam int LAG_W = 9;
  localparam int BIN_W = 7;

  // Lane tag fields
  localparam int TAG_W = 9;
  localparam int TAG_DWELL_FIRST = 0;
  localparam int TAG_DWELL_LAST = 1;
  localparam int TAG_PARITY = 2;
  localparam int TAG_CODE_HALF = 3;
  localparam int TAG_FRESH = 4;
  localparam int TAG_NOTCH_EN = 5;
  localparam int TAG_ALPHA_LSB = 6;
  localparam int ALPHA_W = 3;

  // Command opcodes
  localparam logic [7:0] OP_START = 8'h01;
  localparam logic [7:0] OP_STOP = 8'h02;
  localparam logic [7:0] OP_WRITE_REG = 8'h03;
  localparam logic [7:0] OP_READ_REG = 8'h04;
  localparam logic [7:0] OP_CODE_LOAD = 8'h05;
  localparam logic [7:0] OP_SWAP = 8'h06;
  localparam logic [7:0] OP_DUMP = 8'h07;
  localparam logic [7:0] OP_STATUS = 8'h08;

  // Report types
  localparam logic [7:0] RPT_DWELL = 8'h81;
  localparam logic [7:0] RPT_REG = 8'h82;
  localparam logic [7:0] RPT_DUMP = 8'h83;
  localparam logic [7:0] RPT_STATUS = 8'h84;
  localparam logic [7:0] RPT_ERROR = 8'h85;

  // Register addresses
  localparam logic [7:0] REG_DWELL_LEN = 8'h00;
  localparam logic [7:0] REG_NOTCH_K = 8'h01;
  localparam logic [7:0] REG_ALPHA = 8'h02;
  localparam logic [7:0] REG_FP_FRACTION = 8'h03;
  localparam logic [7:0] REG_FP_WINDOW = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h05;
  localparam logic [7:0] REG_ID = 8'h0F;

  // Reset values
  localparam logic [8:0] DWELL_LEN_RESET = 9'd8;
  localparam logic [7:0] NOTCH_K_RESET = 8'd32;
  localparam logic [2:0] ALPHA_RESET = 3'd3;
  localparam logic [7:0] FP_FRACTION_RESET = 8'd64;
  localparam logic [7:0] FP_WINDOW_RESET = 8'd32;
  localparam logic [1:0] CONTROL_RESET = 2'b01;
  localparam logic [31:0] ID_VALUE = 32'h5341_0001;

  // Wrapper instructions
  localparam int WIR_W = 3;
  localparam logic [2:0] WIR_BYPASS = 3'd0;
  localparam logic [2:0] WIR_INTEST = 3'd1;
  localparam logic [2:0] WIR_EXTEST = 3'd2;
  localparam logic [2:0] WIR_MBIST = 3'd3;

  // Scan chains per lane and at the top
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;

endpackage
