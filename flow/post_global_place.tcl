# Global placement hook

# Pull the read registers to their SRAMs, then stitch the chains by location
source $::env(FLOW_DIR)/read_registers.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
