# Trial that places the test clock's registers before global placement

# Put the registers into their area and hold them there, so that placement pulls the logic they
# serve toward them. The move after placement finds them in place.
source $::env(FLOW_DIR)/test_clock_place.tcl
set block [ord::get_db_block]
set held 0
foreach cell [all_registers -cells -clock $::env(TEST_CLOCK)] {
  [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
  incr held
}
puts "test clock registers: $held held in $::env(TEST_CLOCK_AREA) for global placement"
