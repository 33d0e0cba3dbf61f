include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"

# The top holds the four lanes flat in its GDS, so every tool gets more time
patience = 3

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/final.def"
gds = "build/acq_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "acq_lane"
lef = "build/acq_lane/abstract/acq_lane.lef"
gds = "build/acq_lane/final.gds"
lib = { slow = "build/acq_lane/abstract/acq_lane_slow.lib", typical = "build/acq_lane/abstract/acq_lane_typ.lib", fast = "build/acq_lane/abstract/acq_lane_fast.lib" }
model = ["rtl/acq_sram_2p_256x32.sv", "rtl/acq_sram_1p_code.sv", "rtl/acq_wbc_in.sv", "rtl/acq_wbc_out.sv", "rtl/acq_clock_gate.sv", "rtl/acq_sdf_stage.sv", "rtl/acq_twiddle_mult.sv", "rtl/acq_fft128.sv", "rtl/acq_ifft128.sv", "rtl/acq_excision.sv", "rtl/acq_code_mult.sv", "rtl/acq_lane.sv"]

[[mode]]
name = "func"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acq_top.sdc"]

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after the floorplan"

# A dump while one-symbol dwells keep finishing
[[extra_bench]]
top = "acq_top_dump_tb"
files = ["tests/top/acq_top_dump_tb.sv"]
plusargs = ["+run=dump_under_dwells"]

# The four lanes' clock gates against the schedule and against each other
[[extra_bench]]
top = "acq_top_gate_tb"
files = ["tests/gates/acq_gate_schedule.sv", "tests/top/acq_top_gate_tb.sv"]
plusargs = ["+run=gate_schedule"]

# Status bits into tck, and the instruction and compare enable into clk
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.fail_status", "u_scan_compare.mismatch", "u_wrapper_port.compare_enable", "u_wrapper_port.wir"]
reason = "each bit crosses through a two-flop synchronizer of its own; the fail flags settle a cycle before done"

# Core reset in scan shift, where the test mode bypasses the synchronizer
# With the scan enable timed in shift, the bypassed reset reaches the core's logic from rst_n
# directly, as the tester drives it.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan the test mode bypasses the core reset's synchronizer, so the tester drives the core reset from rst_n in step with clk"

# Core reset, asserted at once and released through its synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "an outside pin; two-flop reset synchronizers release it in clk"

# Wrapper reset of the serial port
[[crossing]]
scheme = "other"
from = ["test_wrst_n"]
reason = "the wrapper protocol's asynchronous reset of the tck domain; the tester releases it with tck stopped"

# Six supply taps per rail on TopMetal2, three on the south edge and three on the north, each a
# pair of 25 um lines with a pin on each, with power judged over the workload's sustained peak,
# which the bench marks
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
corner = "slow_1p08V_125C"
sources.VDD = [["TopMetal2", 435.0, 1.0], ["TopMetal2", 465.0, 1.0], ["TopMetal2", 1515.0, 1.0],
               ["TopMetal2", 1545.0, 1.0], ["TopMetal2", 2595.0, 1.0], ["TopMetal2", 2625.0, 1.0],
               ["TopMetal2", 435.0, 3445.88], ["TopMetal2", 465.0, 3445.88], ["TopMetal2", 1515.0, 3445.88],
               ["TopMetal2", 1545.0, 3445.88], ["TopMetal2", 2595.0, 3445.88], ["TopMetal2", 2625.0, 3445.88]]
sources.VSS = [["TopMetal2", 495.0, 1.0], ["TopMetal2", 525.0, 1.0], ["TopMetal2", 1455.0, 1.0],
               ["TopMetal2", 1485.0, 1.0], ["TopMetal2", 2535.0, 1.0], ["TopMetal2", 2565.0, 1.0],
               ["TopMetal2", 495.0, 3445.88], ["TopMetal2", 525.0, 3445.88], ["TopMetal2", 1455.0, 3445.88],
               ["TopMetal2", 1485.0, 3445.88], ["TopMetal2", 2535.0, 3445.88], ["TopMetal2", 2565.0, 3445.88]]

# The decks keep the kit's extra rules, which hold the slit rules of the wide supply metal. A
# release run leaves them out at this size, so the top's whole runs are the ones that judge them.
[decks]
extra_rules = true
