include = "signoff/acq_lane.limits.toml"
design = "designs/acq_lane.json"

[files]
synth = "build/acq_lane/synth/acq_lane.v"
def = "build/acq_lane/final.def"
gds = "build/acq_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Links to the top: registered at both ends, half the period each side
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains at the tester's 25 MHz
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/acq_lane.sdc"]

# Lane reset, asserted at once and released at a clock edge
[[crossing]]
scheme = "other"
from = ["lane_rst"]
reason = "driven by a register of the top's clk domain; it sets the reset copies at once, and its release is timed as recovery and removal within the port budget"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after the floorplan"

# Test controls driven directly: boundary cells, BIST operations and quiet reads and writes
[[extra_bench]]
top = "acq_lane_test_tb"
files = ["tests/unit/lane/acq_lane_test_tb.sv"]
plusargs = ["+run=test_controls"]

# Every clock gate against the specification's schedule, through probes on the gate cells, and
# the reset's flush of the datapath at the ports
[[extra_bench]]
top = "acq_lane_gate_tb"
files = ["tests/gates/acq_gate_schedule.sv", "tests/unit/lane/acq_lane_gate_tb.sv"]
plusargs = ["+run=gate_schedule"]

# Judge power over the workload's sustained peak, which the bench marks, at the slow corner of the targets
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
corner = "slow_1p08V_125C"
