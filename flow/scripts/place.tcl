set_thread_count 8

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db scan_swap.odb
read_sdc $::env(FLOW_SDC)
read_sdc $::env(LOOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Without a fanout limit the repair strings the 17,000 loads of scan_en, and those of the resets, into
# one chain of buffers 3 ns long, so the flow holds every net to 32 loads. The SDC carries no such limit.
set_max_fanout 32 [current_design]

# synthesis buffers
# The nets that the functional ECO finds by name are left untouched, so that their names survive buffer
# removal and repair. Each has few loads. The candidate nets, which drive the whole age select, are left
# to the repair: the ECO finds its cut inside the candidate cells.
set eco_nets 0
foreach net [$block getNets] {
  if {[regexp {^(u_apb_regs\.(ctrl_select|start)|rst_core_n|rst_apb_n)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr eco_nets
  }
}
if {$eco_nets != 4} {
  error "$eco_nets nets kept for the ECO found, 4 expected"
}
remove_buffers
# The two resets keep their names through buffer removal and are then left to the repair, which buffers
# them as any other net. Held untouched to the end, rst_core_n kept 30 loads across the block on one
# BUFx5 in r14, and 7 of them read up to 345.8 ps of slew at SS at sign-off against the 320 ps limit.
# Their drivers are held instead, since the placer's repair removed rst_core_n's driving buffer, and the
# net's name with it, once the net was free. The ECO takes the reset from a buffered copy beside the
# select.
set reset_nets {rst_core_n rst_apb_n}
foreach name $reset_nets {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# window region
# The window, the conflict check and the intake's control registers share one soft region in the corner
# under the notch, sized for 57.5% density. The intake's line data and byte-enable registers stay out,
# since they belong beside the staging columns and the cache data pins.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^u_(window|lookup)/} $name] ||
      ([regexp {^u_intake/} $name] && [string match SDFH* [$master getName]] && ![regexp {_(data|be)} $name])} {
    lappend members $inst
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set side [expr {round(sqrt($member_area / 0.575) * $dbu)}]
set region_right [expr {[[$block getDieArea] xMax] / 2 - [[$block getCoreArea] xMin]}]
set region_top [expr {[[$block getDieArea] yMax] / 2 - [[$block getCoreArea] yMin]}]
set region_left [expr {$region_right - $side}]
set region_bottom [expr {max([[$block getCoreArea] yMin], $region_top - $side)}]

# The global placer books 16,100 um2 of phantom fixed area into any dbRegion on this floorplan, whatever
# its box or type, and diverges (GPL-0302, GPL-0305). The region is therefore applied as a seed: after the
# initial placement the members are mapped into the region box, keeping their relative order, and the
# Nesterov placement starts from there with the members free to move.
global_placement -skip_nesterov_place -density 0.60 -pad_left 1 -pad_right 1

set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach inst $members {
  lassign [$inst getLocation] x y
  set low_x [expr {min($low_x, $x)}]
  set low_y [expr {min($low_y, $y)}]
  set high_x [expr {max($high_x, $x)}]
  set high_y [expr {max($high_y, $y)}]
}
foreach inst $members {
  lassign [$inst getLocation] x y
  set x [expr {$region_left + ($x - $low_x) * ($region_right - $region_left - 2000) / max(1, $high_x - $low_x)}]
  set y [expr {$region_bottom + ($y - $low_y) * ($region_top - $region_bottom - 1000) / max(1, $high_y - $low_y)}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# global placement
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
write_db global_place.odb

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ties, ports and electrical repair
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports
estimate_parasitics -placement
repair_design

# legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

foreach name $reset_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "the reset net $name lost its name in repair"
  }
}
write_db place.odb

# reports
set inside 0.0
foreach inst $members {
  set box [$inst getBBox]
  if {[$box xMin] >= $region_left && [$box xMax] <= $region_right && [$box yMin] >= $region_bottom && [$box yMax] <= $region_top} {
    set inside [expr {$inside + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set report [open place.rpt w]
puts $report [format "window region %.1f x %.1f um, %.0f%% of %.0f um2 of members inside" \
  [expr {double($region_right - $region_left) / $dbu}] [expr {double($region_top - $region_bottom) / $dbu}] \
  [expr {100.0 * $inside / $member_area}] $member_area]
close $report
tee -file place.rpt -append -quiet {report_worst_slack -max -digits 1}
tee -file place.rpt -append -quiet {report_tns -digits 1}
tee -file place.rpt -append -quiet {report_worst_slack -min -digits 1}
tee -file place.rpt -append -quiet {report_design_area}
tee -file place.rpt -append -quiet {report_cell_usage}
tee -file place_paths.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1}
tee -file place_paths.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
