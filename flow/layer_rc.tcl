# Wire and via resistance for estimates and extraction

# Take the platform's wire figures
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
source $platform_dir/setRC.tcl

# Read each cut layer at the technology LEF's resistance
# The platform's script sets Via1 to Via4 at 2 ohm a cut, a tenth of the LEF's 20 ohm, which
# sign-off's extraction takes. Every estimate, repair and extraction of the flow reads this file.
source [file join [file dirname [info script]] via_resistance.tcl]
