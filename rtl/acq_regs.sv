// Staged registers and register sets

module acq_regs
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [7:0]       write_value,
  input  logic [7:0]       read_address,
  output logic [31:0]      read_value,

  input  logic             dwell_begin,
  input  logic [1:0][1:0]  release_count,
  output logic             set_index,
  output logic             issue_set,
  output logic             single_symbol,
  output logic [7:0]       last_position,
  output logic [7:0]       notch_k,
  output logic [2:0]       alpha,
  output logic             notch_enable,
  output logic [1:0][7:0]  set_fp_fraction,
  output logic [1:0][7:0]  set_fp_window
);

  typedef struct packed {
    logic [7:0] dwell_length;
    logic [7:0] notch_k;
    logic [2:0] alpha;
    logic [7:0] fp_fraction;
    logic [7:0] fp_window;
    logic [1:0] control;
  } config_t;

  // DWELL_LEN is kept as eight bits, and 0 stands for 256
  localparam config_t RESET_CONFIG = '{
    dwell_length: DWELL_LEN_RESET[7:0],
    notch_k: NOTCH_K_RESET,
    alpha: ALPHA_RESET,
    fp_fraction: FP_FRACTION_RESET,
    fp_window: FP_WINDOW_RESET,
    control: CONTROL_RESET
  };

  config_t        staging;
  config_t [1:0]  sets;
  config_t        chosen_set;
  logic           staged;
  logic [1:0][3:0] users;
  logic           other;
  logic           commit_ready;
  logic           commit;
  logic           chosen;

  assign other = !set_index;
  assign commit_ready = staged && (users[other] == '0);
  assign commit = dwell_begin && commit_ready;
  assign chosen = commit ? other : set_index;

  // Stage register writes
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= RESET_CONFIG;
      staged <= 1'b0;
    end else begin
      if (write_valid) begin
        case (write_address)
          REG_DWELL_LEN: staging.dwell_length <= write_value;
          REG_NOTCH_K: staging.notch_k <= write_value;
          REG_ALPHA: staging.alpha <= write_value[2:0];
          REG_FP_FRACTION: staging.fp_fraction <= write_value;
          REG_FP_WINDOW: staging.fp_window <= write_value;
          REG_CONTROL: staging.control <= write_value[1:0];
          default: ;
        endcase
      end

      if (write_valid) begin
        staged <= 1'b1;
      end else if (commit) begin
        staged <= 1'b0;
      end
    end
  end

  // Commit staging into the free set at a dwell's first issue
  always_ff @(posedge clk) begin
    if (rst) begin
      sets <= {RESET_CONFIG, RESET_CONFIG};
      set_index <= 1'b0;
      users <= '0;
    end else begin
      if (commit) begin
        sets[other] <= staging;
      end
      set_index <= chosen;

      for (int set = 0; set < 2; set++) begin
        users[set] <= users[set] + {3'b000, dwell_begin && (chosen == 1'(set))} - {2'b00, release_count[set]};
      end
    end
  end

  // Keep the last position of a dwell in the set in force
  always_ff @(posedge clk) begin
    if (rst) begin
      last_position <= RESET_CONFIG.dwell_length - 8'd1;
    end else begin
      if (commit) begin
        last_position <= staging.dwell_length - 8'd1;
      end
    end
  end

  // Read back the staging values
  always_comb begin
    case (read_address)
      REG_DWELL_LEN: read_value = {23'd0, staging.dwell_length == 8'd0, staging.dwell_length};
      REG_NOTCH_K: read_value = {24'd0, staging.notch_k};
      REG_ALPHA: read_value = {29'd0, staging.alpha};
      REG_FP_FRACTION: read_value = {24'd0, staging.fp_fraction};
      REG_FP_WINDOW: read_value = {24'd0, staging.fp_window};
      REG_CONTROL: read_value = {30'd0, staging.control};
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // Drive the fields of the set that a symbol issued now takes
  assign issue_set = chosen;
  assign chosen_set = commit ? staging : sets[set_index];
  assign single_symbol = commit_ready ? (staging.dwell_length == 8'd1) : (last_position == 8'd0);
  assign notch_k = chosen_set.notch_k;
  assign alpha = (chosen_set.alpha == 3'd0) ? 3'd1 : chosen_set.alpha;
  assign notch_enable = chosen_set.control[0];

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      set_fp_fraction[set] = sets[set].fp_fraction;
      set_fp_window[set] = sets[set].fp_window;
    end
  end

  property users_bounded;
    @(posedge clk) disable iff (rst) (users[0] != 4'hf) && (users[1] != 4'hf);
  endproperty
  assert property (users_bounded) else $error("register set use count overflow");

  property release_of_used;
    @(posedge clk) disable iff (rst) ({2'b00, release_count[0]} <= users[0]) && ({2'b00, release_count[1]} <= users[1]);
  endproperty
  assert property (release_of_used) else $error("register set released more often than used");

endmodule
