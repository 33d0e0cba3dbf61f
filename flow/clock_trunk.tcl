# Clock trunk to the lanes

# Widen every net from the clock port to each lane's clock pin, through the tree's buffers
# and the lane clock gates. These nets carry the clock of four lanes across the spine.
create_ndr -name clock_trunk -width *2 -spacing *2
set block [ord::get_db_block]
set trunk {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "acq_lane"} {
    continue
  }
  set net [[$lane findITerm $::env(CLOCK_TRUNK_PIN)] getNet]
  while {$net ne "NULL" && ![dict exists $trunk [$net getName]]} {
    dict set trunk [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
foreach name [dict keys $trunk] {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: [dict size $trunk] nets on the wide rule"
