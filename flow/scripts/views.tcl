set corner $::env(VIEW_CORNER)
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libraries {
  read_liberty $lib
}
read_db final.odb
set ::clock_tree_built 1
# The timing model would carry the driving cell's delay into every arc, so the views are written from the
# functional constraints without their driving cell, and the integrator's own drivers are added at the
# top level.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
file mkdir views
write_timing_model -library_name charadrius_loe_$corner views/charadrius_loe_$corner.lib
# the parasitics of this corner as sign-off extracted them
file copy -force $::env(VIEW_SPEF) views/charadrius_loe_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers views/charadrius_loe.lef
  write_verilog views/charadrius_loe.v
  file copy -force final.gds views/charadrius_loe.gds
  file copy -force $::env(FUNC_SDC) views/charadrius_loe_func.sdc
  file copy -force $::env(SHIFT_SDC) views/charadrius_loe_shift.sdc
}
