# Scan flop swap

source $::env(FLOW_DIR)/scan_common.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the flops that scan may use
set flops {}
foreach inst [$block getInsts] {
  if {[scan_is_plain_flop $inst] && ![scan_is_excluded $inst]} {
    lappend flops $inst
  }
}

# Keep shift-register followers plain, so that each bit column needs one scan flop at its head
set follower_of [dict create]
set followed [dict create]
foreach inst $flops {
  set leader [scan_leader $inst]
  if {$leader ne "" && ![dict exists $followed $leader]} {
    dict set follower_of $inst $leader
    dict set followed $leader $inst
  }
}

# Break rings of followers, which would have no head
foreach inst [dict keys $follower_of] {
  set seen [dict create $inst 1]
  set current $inst
  while {[dict exists $follower_of $current]} {
    set current [dict get $follower_of $current]
    if {$current eq $inst} {
      dict unset follower_of $inst
      break
    }
    if {[dict exists $seen $current]} {
      break
    }
    dict set seen $current 1
  }
}

# Replace every head by its scan twin, keeping name, place and connections
set swapped 0
foreach inst $flops {
  if {[dict exists $follower_of $inst]} {
    continue
  }
  set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan swap: $swapped scan flops, [dict size $follower_of] shift-register followers"
