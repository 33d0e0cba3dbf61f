# Sunward-ACQ top synthesis budgets

# Time the command port's decodes as placement will
# Synthesis estimates the decodes behind cmd_tdata about 0.9 ns faster than placement
# finds them: their registers become scan flops with more setup, and the port's words
# reach them through an input buffer and its repeaters. It takes the command inputs
# 1.2 ns later than the sign-off constraints do, so it builds these decodes for speed.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 4.4 [get_ports {cmd_tvalid cmd_tdata[*] cmd_tlast}]

# Time cmd_tready as placement will
# The parser forms it from registers, and it reaches the east edge through the same repeaters, so
# synthesis takes its output delay 1.2 ns larger as well.
set_output_delay {*}[at_mean_arrival clk] -max 4.4 [get_ports cmd_tready]
