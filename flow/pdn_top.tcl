# Top-level power grid

# Join cell, SRAM and lane supply pins to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Turn TopMetal2 north-south, since it carries only supply here and must lie over the lanes' straps
[[ord::get_db_tech] findLayer TopMetal2] setDirection VERTICAL

# Cell rails, TopMetal1 straps on the lanes' 120 um grid, and TopMetal2 straps over the whole die
# The core starts 60 um in at the west and east, so offsets of 30 and 90 put VDD and VSS over the
# lanes' own straps. The cell rails run on to the ring, because the cells beside the east edge
# lie up to 110 um from the last VSS strap. The TopMetal1 straps stop at the core, because on
# their own layer they would short the inner ring.
# The edge buses lie in the north and south margins, which are 83 um deep. The ring sits 25 um off
# the core there, with VDD outside. The finishing step widens the VSS side into the 20 um left
# before the core, so that VSS spreads along a 40 um TopMetal1 band, and lays a TopMetal2 bus over
# the VDD side.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers TopMetal1 -widths 20.0 -spacings 5.0 -core_offsets {5.0 25.0 5.0 25.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 10.0 -pitch 120.0 -offset 30.0 -spacing 50.0 \
  -starts_with POWER
# The TopMetal2 straps are 55 um wide with 5 um between the rails, the wide-line spacing.
# At 16 um they alone dropped 2.9% of the supply at peak, and at 40 um 1.8%.
add_pdn_stripe -grid top -layer TopMetal2 -width 55.0 -pitch 120.0 -offset 30.0 -spacing 5.0 \
  -starts_with POWER -extend_to_core_ring

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join each lane's TopMetal1 straps to the TopMetal2 straps laid over them
define_pdn_grid -name lanes -macro -cells {acq_lane} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps joined to the TopMetal1 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
