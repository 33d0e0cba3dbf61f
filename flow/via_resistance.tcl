# Cut resistance for extraction

# Set each cut layer to the resistance of the technology LEF
# The platform's RC script gives the via layers a tenth of the LEF's resistance (Via1 to Via4
# at 2 ohm a cut in place of 20). The layer command sets both the estimates' figure and the
# database's, which extraction reads, and the database keeps it in every saved stage.
set tech [ord::get_db_tech]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
set stream [open $tech_lef]
set lef_lines [split [read $stream] \n]
close $stream

set layer ""
set cut_layers 0
foreach line $lef_lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    continue
  }
  if {$layer eq "" || ![regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    continue
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
    continue
  }
  if {$ohms != [$tech_layer getResistance]} {
    puts [format "via resistance: %s from %g to %g ohm a cut" $layer [$tech_layer getResistance] $ohms]
  }
  set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
  incr cut_layers
}
if {$cut_layers == 0} {
  error "via resistance: no cut layer with a resistance in $tech_lef"
}
puts "via resistance: $cut_layers cut layers as in the technology LEF"
