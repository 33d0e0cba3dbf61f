// Clock gate schedule of a lane, and probes on the gate cells
//
// The sign-off mutants run on a flat netlist of the design, where no register or net keeps its
// name, so a bench cannot name anything inside it. The clock gate cells stay instances of
// sg13g2_slgcp_1 there, as in the RTL, so a probe bound to that cell sees every gate on both.
// The probe records the time of each rising edge of the cell's clock and of its gated clock, and
// the model below gives, for each lane gate, whether the specification lets that edge through
// (section "Clocks and resets", table "Gated registers / Clocked when / Open for test").

package acq_gate_pkg;
  import acq_pkg::*;

  // Rising edges seen at each probed gate, by its path from the design under test
  realtime clock_time[string];
  realtime gated_time[string];

  function automatic void clock_edge(input string name, input realtime now);
    clock_time[name] = now;
  endfunction

  function automatic void gated_edge(input string name, input realtime now);
    gated_time[name] = now;
  endfunction

  // Words for a gate's edge and for the schedule's verdict on it
  function automatic string edge_word(input bit passed);
    if (passed)
      return "passed";
    return "stopped";
  endfunction

  function automatic string schedule_word(input bit clocks);
    if (clocks)
      return "clocks";
    return "stops";
  endfunction

  // Cut a probe's path to the gate's path under the design under test
  // "tb.dut.u_fft.u_stage0.g_segment[1].u_gate.u_cell.u_gate_probe" becomes
  // "u_fft.u_stage0.g_segment[1].u_gate", on the RTL and on a flat netlist alike.
  function automatic string gate_name(input string path);
    int    start;
    int    stop;
    string tail;
    start = 0;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    tail = ".u_cell.u_gate_probe";
    stop = path.len();
    if (stop - start > tail.len() && path.substr(stop - tail.len(), stop - 1) == tail)
      stop -= tail.len();
    return path.substr(start, stop - 1);
  endfunction

  // The gates of one lane and when each is clocked
  //
  // A delay-line segment of words a to b is closed only when every word it would load was
  // written after the last symbol's 128 live inputs (time since in_first at least b + 128), or
  // before the last in_first and in the gap of a symbol that started a full period earlier (time
  // below a and at least b - 27, with the two last starts 155 cycles or more apart); it is always
  // clocked in reset outside test mode. A twiddle pipeline is clocked until 130 cycles after its
  // symbol's start, and the code multiply and excision pipelines while a valid bin is in them
  // (from their input to their last stage but one: six and four stages), each also in reset
  // outside test mode. The held code write, threshold and sum are clocked when they load. The scan
  // enable opens every gate. In reset every time count reads 256 or more and the spaced bit is
  // set, as after a long idle time, so nothing before the first symbol counts as live.
  class lane_gates;
    localparam int UNITS = 22;
    localparam int LONG = 256;

    // The first-sample strobe's path: each unit delays it by its half-span, a twiddle by three,
    // the forward transform's output register by one and the code multiply by six
    string unit_name[UNITS];
    int    unit_half[UNITS];
    int    unit_delay[UNITS];

    // Register state of each unit: cycles since its in_first (LONG for 256 or more), the spaced
    // bit, and the strobe on its way through
    int    since[UNITS];
    bit    spaced[UNITS];
    bit [63:0] strobe[UNITS];

    // The lane's registered controls and reset copies
    bit    reset_copy;
    bit    test_mode_held;
    bit    start_held;
    bit    thr_held;
    bit    write_held;
    int    reset_edges;

    // Valid bins at the forward transform's output, and in the pipelines behind it
    int    bin_since;
    bit [5:0] valid_pipe;

    // Whether each gate lets the current edge through, by its path under the lane
    bit    expected[string];

    // The units in the order of the specification's sections "Lane transform", "Latency" and
    // "Lane inverse transform"; the two without a name are the forward transform's output
    // register and the code multiply, which carry the strobe on without a gate of their own here
    function new();
      int u;
      u = 0;
      add(u, "u_fft.u_stage0", 64, 64);
      add(u, "u_fft.u_stage1", 32, 32);
      add(u, "u_fft.u_twiddle1", 0, 3);
      add(u, "u_fft.u_stage2", 16, 16);
      add(u, "u_fft.u_stage3", 8, 8);
      add(u, "u_fft.u_twiddle3", 0, 3);
      add(u, "u_fft.u_stage4", 4, 4);
      add(u, "u_fft.u_stage5", 2, 2);
      add(u, "u_fft.u_twiddle5", 0, 3);
      add(u, "u_fft.u_stage6", 1, 1);
      add(u, "", -1, 1);
      add(u, "", -1, 6);
      add(u, "u_ifft.u_stage6", 1, 1);
      add(u, "u_ifft.u_twiddle5", 0, 3);
      add(u, "u_ifft.u_stage5", 2, 2);
      add(u, "u_ifft.u_stage4", 4, 4);
      add(u, "u_ifft.u_twiddle3", 0, 3);
      add(u, "u_ifft.u_stage3", 8, 8);
      add(u, "u_ifft.u_stage2", 16, 16);
      add(u, "u_ifft.u_twiddle1", 0, 3);
      add(u, "u_ifft.u_stage1", 32, 32);
      add(u, "u_ifft.u_stage0", 64, 64);
      for (int i = 0; i < UNITS; i++) begin
        since[i] = LONG;
        spaced[i] = 1'b1;
      end
      bin_since = LONG;
      valid_pipe = '0;
      reset_copy = 1'b1;
      reset_edges = 0;
    endfunction

    function automatic void add(inout int u, input string name, input int half, input int delay);
      unit_name[u] = name;
      unit_half[u] = half;
      unit_delay[u] = delay;
      strobe[u] = '0;
      u++;
    endfunction

    // Whether the model's state is the lane's: two edges in reset have set every register
    function automatic bit ready();
      return reset_edges >= 2;
    endfunction

    // The gate paths of a unit, under the lane
    function automatic void unit_gates(input int u, ref string names[$]);
      string prefix;
      names.delete();
      for (int b = 0; b < (unit_name[u].substr(0, 5) == "u_ifft" ? BRANCHES : 1); b++) begin
        prefix = unit_name[u].substr(0, 5) == "u_ifft" ? $sformatf("g_branch[%0d].%s", b, unit_name[u])
                                                     : unit_name[u];
        if (unit_half[u] == 0)
          names.push_back({prefix, ".u_gate"});
        else
          for (int s = 0; s < (unit_half[u] > 8 ? unit_half[u] / 8 : 1); s++)
            names.push_back($sformatf("%s.g_segment[%0d].u_gate", prefix, s));
      end
    endfunction

    // Give each gate's state for the edge that ends the current cycle, then take that edge
    // The pins are the lane's inputs during the cycle: lane_rst, in_valid && in_first, thr_valid,
    // code_wr_valid, test_mode and scan_en.
    function automatic void clock(input bit lane_rst, input bit start_pin, input bit thr_pin,
                                  input bit write_pin, input bit test_pin, input bit scan_pin);
      bit    rst;
      bit    reset_open;
      bit    in_first [UNITS];
      int    now;
      bit    spaced_now;
      bit    bin_valid;
      bit    pipe_busy;
      int    segment;
      int    first;
      int    last;
      string names[$];

      // Reset copies are set at once by lane_rst and cleared at the first edge after it falls
      rst = lane_rst || reset_copy;
      reset_open = rst && !test_mode_held;

      // The strobe at each unit's input
      for (int u = 0; u < UNITS; u++)
        in_first[u] = u == 0 ? start_held : strobe[u-1][unit_delay[u-1] - 1];

      // Delay-line segments and twiddle pipelines
      expected.delete();
      for (int u = 0; u < UNITS; u++) begin
        if (unit_half[u] < 0)
          continue;
        now = in_first[u] ? 0 : since[u];
        spaced_now = in_first[u] ? since[u] >= SYMBOL_PERIOD : spaced[u];
        unit_gates(u, names);
        foreach (names[i]) begin
          if (unit_half[u] == 0) begin
            expected[names[i]] = scan_pin || reset_open || now < 130;
          end else begin
            segment = unit_half[u] > 8 ? 8 : unit_half[u];
            first = (i % (unit_half[u] / segment)) * segment;
            last = first + segment - 1;
            expected[names[i]] = scan_pin || reset_open
                              || !(now >= last + 128
                                   || (spaced_now && now < first && now >= last - SYMBOL_GAP));
          end
        end
      end

      // The pipelines behind the forward transform, and the registers that load on a strobe
      bin_valid = (in_first[11] ? 0 : bin_since) < LANE_POINTS;
      pipe_busy = bin_valid;
      for (int i = 0; i < 5; i++)
        pipe_busy |= valid_pipe[i];
      expected["u_code_mult.u_pipe_gate"] = scan_pin || reset_open || pipe_busy;
      pipe_busy = bin_valid;
      for (int i = 0; i < 3; i++)
        pipe_busy |= valid_pipe[i];
      expected["u_excision.u_pipe_gate"] = scan_pin || reset_open || pipe_busy;
      expected["u_excision.u_sum_gate"] = scan_pin || valid_pipe[3];
      expected["u_excision.u_threshold_gate"] = scan_pin || thr_held;
      expected["u_code_mult.u_write_gate"] = scan_pin || write_held;

      // Take the edge
      for (int u = 0; u < UNITS; u++) begin
        now = in_first[u] ? 0 : since[u];
        spaced_now = in_first[u] ? since[u] >= SYMBOL_PERIOD : spaced[u];
        since[u] = rst ? LONG : (now + 1 > LONG ? LONG : now + 1);
        spaced[u] = rst ? 1'b1 : spaced_now;
        strobe[u] = rst ? '0 : {strobe[u][62:0], in_first[u]};
      end
      now = in_first[11] ? 0 : bin_since;
      bin_since = rst ? LONG : (now + 1 > LONG ? LONG : now + 1);
      valid_pipe = rst ? '0 : {valid_pipe[4:0], bin_valid};
      reset_copy = lane_rst;
      test_mode_held = test_pin;
      start_held = start_pin;
      thr_held = thr_pin;
      write_held = write_pin;
      reset_edges = lane_rst ? reset_edges + 1 : reset_edges;
    endfunction
  endclass

endpackage

// Record the rising edges of one gate cell's clock and gated clock
module acq_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  string name;

  initial name = acq_gate_pkg::gate_name($sformatf("%m"));

  always @(posedge CLK)
    acq_gate_pkg::clock_edge(name, $realtime);

  always @(posedge GCLK)
    acq_gate_pkg::gated_edge(name, $realtime);

endmodule

bind sg13g2_slgcp_1 acq_gate_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
