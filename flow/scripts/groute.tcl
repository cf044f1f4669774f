set_thread_count 8

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}

# signals stay on M2 to M7, since M8 and M9 carry power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
# On the r07 block the hold slack of 43,214 endpoints at FF fell from global-route estimates to sign-off
# extraction by at most 12.9 ps on register data inputs and 7.4 ps on scan inputs in 99 of 100 cases, so
# hold is repaired here with 15 ps of margin, with the kit's hold buffers free for it.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 15
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file route_congestion_repair.rpt
estimate_parasitics -global_routing

# a second hold pass on the legalized block
# Legalizing the first pass's buffers moves their neighbours and changes the routes. On the clone of
# e6316fe the first pass left +15.0 ps at FF and the legalized block read -0.1 ps there (FF alone too),
# on u_record_store/bitmap[3][148], whose capture clock comes 74.5 ps after the launch. At most two more
# passes run, each while the worst hold slack lies under 5 ps.
set hold_passes 0
while {$hold_passes < 2 && [sta::worst_slack_cmd min] < 5e-12} {
  puts [format "hold pass %d on the legalized block: worst hold %.1f ps" [expr {$hold_passes + 2}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 15
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file route_congestion_repair.rpt
  estimate_parasitics -global_routing
  incr hold_passes
}

# slew repair on the block's last global routes
# The hold passes add buffers (1,271 on r15) and legalizing them moves their neighbours, so the routes that
# the first slew repair judged change. On r15's global-route database, the stage's end, 20 load pins on
# 4 nets read over the 320 ps limit on global-route estimates (u_record_store/net9098 334.5 ps, a buffer
# whose route runs 210 um to loads 72 um away), and sign-off's extraction later read up to 362.9 ps on the
# same nets. A repair there with the same margin (23 buffers on 14 nets), then legalization and an
# incremental route, kept setup and hold as they were (-5.0 and +15.0 ps), and the database read again
# had no load pin over 256 ps (the limit less the margin; worst 255.9 ps). In the repairing session
# itself the new nets read up to exactly 320.0 ps, so that count is only the trigger of a second pass.
# The repair runs once after the hold passes, and once more while any load pin reads over 320 ps; a hold
# pass follows each where the worst hold falls under 5 ps.
proc slew_over {limit_ps} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      incr count
    }
  }
  return $count
}
set slew_passes 0
while {$slew_passes == 0 || ($slew_passes < 2 && [slew_over 320] > 0)} {
  puts "slew pass [expr {$slew_passes + 2}]: [slew_over 320] load pins over 320 ps on global-route estimates"
  repair_design -slew_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file route_congestion_repair.rpt
  estimate_parasitics -global_routing
  if {[sta::worst_slack_cmd min] < 5e-12} {
    puts [format "hold pass after slew pass %d: worst hold %.1f ps" [expr {$slew_passes + 2}] \
      [expr {[sta::worst_slack_cmd min] * 1e12}]]
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin 15
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file route_congestion_repair.rpt
    estimate_parasitics -global_routing
  }
  incr slew_passes
}
set over [slew_over 320]
puts "load pins over 320 ps of slew at the stage's end on global-route estimates: $over"

tee -file groute.rpt -quiet {report_worst_slack -max -digits 1}
tee -file groute.rpt -append -quiet {report_tns -digits 1}
tee -file groute.rpt -append -quiet {report_worst_slack -min -digits 1}
tee -file groute.rpt -append -quiet {report_design_area}
exec echo "load pins over 320 ps of slew on global-route estimates: $over" >> groute.rpt
set block [ord::get_db_block]
foreach name {rst_core_n rst_apb_n} {
  if {[$block findNet $name] eq "NULL"} {
    error "the reset net $name lost its name in repair"
  }
}
write_db groute.odb
