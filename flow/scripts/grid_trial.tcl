# Trial of M8 and M9 strap settings on a routed database, outside the flow. Signals stay on M2 to M7, so
# the grid can be ripped up and built again there: the same settings rebuild the same 106,610 shapes.
read_db $::env(GRID_TRIAL_DB)
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

set block [ord::get_db_block]
proc count_shapes {block} {
  set count 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}
puts "shapes before [count_shapes $block]"
pdngen -ripup
pdngen
puts "shapes after [count_shapes $block]"
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(GRID_TRIAL_OUT)
