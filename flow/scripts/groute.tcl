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

tee -file groute.rpt -quiet {report_worst_slack -max -digits 1}
tee -file groute.rpt -append -quiet {report_tns -digits 1}
tee -file groute.rpt -append -quiet {report_worst_slack -min -digits 1}
tee -file groute.rpt -append -quiet {report_design_area}
set block [ord::get_db_block]
foreach name {rst_core_n rst_apb_n} {
  if {[$block findNet $name] eq "NULL"} {
    error "the reset net $name lost its name in repair"
  }
}
write_db groute.odb
