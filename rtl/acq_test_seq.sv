// Instruction change sequencer

module acq_test_seq
  import acq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIR_W-1:0] wir,
  output logic             core_hold,
  output logic             quiet,
  output logic             test_mode,
  output logic             wbc_intest,
  output logic             wbc_extest,
  output logic             bist_mode,
  output logic             bist_start
);

  typedef enum logic [1:0] {
    MODE_BYPASS,
    MODE_INTEST,
    MODE_EXTEST,
    MODE_MBIST
  } mode_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETTLE,
    STATE_RELEASE
  } state_t;

  logic [WIR_W-1:0] wir_sync;
  logic [WIR_W-1:0] wir_last;
  logic [1:0]       stable_count;
  logic             wir_stable;
  mode_t            requested;
  mode_t            applied;
  state_t           state;
  logic             window_count;

  // Bring the instruction into clk
  for (genvar i = 0; i < WIR_W; i++) begin : g_wir_sync
    acq_sync u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(wir[i]),
      .q(wir_sync[i])
    );
  end

  // Count cycles without a change
  // The bits are synchronized separately, so an update can show a mixed code
  // for one cycle. The current value must match the last two samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wir_last <= WIR_BYPASS;
      stable_count <= '0;
    end else begin
      wir_last <= wir_sync;
      if (wir_sync != wir_last)
        stable_count <= '0;
      else if (stable_count != 2'd2)
        stable_count <= stable_count + 2'd1;
    end
  end

  assign wir_stable = (stable_count == 2'd2) && (wir_sync == wir_last);

  // Decode, unknown codes act as bypass
  always_comb begin
    case (wir_sync)
      WIR_INTEST: requested = MODE_INTEST;
      WIR_EXTEST: requested = MODE_EXTEST;
      WIR_MBIST: requested = MODE_MBIST;
      default: requested = MODE_BYPASS;
    endcase
  end

  // Apply a change inside a quiet window of two cycles on each side
  // Reset starts in the settle state, so the core leaves reset only after the
  // instruction has been read as bypass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SETTLE;
      applied <= MODE_BYPASS;
      window_count <= 1'b0;
      core_hold <= 1'b1;
      quiet <= 1'b1;
      test_mode <= 1'b0;
      wbc_intest <= 1'b0;
      wbc_extest <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        // Take a change only on a stable code while the core runs
        // A mixed code from bits that arrive apart would otherwise reset the core between two
        // bypass codes. A held core takes the raw decode, which keeps the return to bypass short.
        STATE_IDLE: begin
          if ((requested != applied) && (wir_stable || core_hold)) begin
            state <= STATE_SETTLE;
            window_count <= 1'b0;
            core_hold <= 1'b1;
            quiet <= 1'b1;
          end
        end

        STATE_SETTLE: begin
          window_count <= 1'b1;
          if (window_count && wir_stable) begin
            state <= STATE_RELEASE;
            window_count <= 1'b0;
            applied <= requested;
            test_mode <= (requested == MODE_INTEST) || (requested == MODE_EXTEST);
            wbc_intest <= (requested == MODE_INTEST);
            wbc_extest <= (requested == MODE_EXTEST);
            bist_mode <= (requested == MODE_MBIST);
          end
        end

        STATE_RELEASE: begin
          window_count <= 1'b1;
          if (window_count) begin
            window_count <= 1'b0;
            if (!wir_stable || (requested != applied)) begin
              state <= STATE_SETTLE;
            end else begin
              state <= STATE_IDLE;
              quiet <= 1'b0;
              core_hold <= (applied != MODE_BYPASS);
              bist_start <= (applied == MODE_MBIST);
            end
          end
        end

        default: begin
          state <= STATE_SETTLE;
          window_count <= 1'b0;
          core_hold <= 1'b1;
          quiet <= 1'b1;
        end
      endcase
    end
  end

endmodule
