set_thread_count 8

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}

# The platform estimates clock wires at the average layer, 51 ohm/um. The tree is built on M5, 19 ohm/um.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# sram clocks off the tree
# The tree builder puts macros on a tree of their own, whose latency follows nothing else. Their clock pins
# are taken off the clock net here and get buffers of their own once the register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# clock tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# sram clocks
# Each SRAM gets a clock buffer of its own, fed from the net one level above its nearest register leaf and
# placed beside that net's driver, so the macro is clocked like the registers around it. Joining the macro
# pins straight to a leaf or its parent put up to 100 um of wire on that net, and its registers then saw
# 100 to 330 ps of extra latency at the fast corner.
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[register_leaves [$output getNet]]
      }
    } elseif {[string match SDFH* [$master getName]]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_clock_nets {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  if {![dict exists $macro_clock_nets [$macro getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set source $root
    set best_distance -1
    foreach leaf [register_leaves $root] {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set source [[$driver findITerm A] getNet]
        set best_distance $distance
      }
    }
    set name "macro_clock_[dict size $macro_clock_nets]"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set source_driver [$source getFirstOutput]
    if {$source_driver ne "NULL"} {
      $buffer setLocation {*}[[$source_driver getInst] getLocation]
    } else {
      $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    }
    $buffer setPlacementStatus PLACED
    # the net shares its driver's name until the post-route stage renames it for the netlist writer
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    dict set macro_clock_nets [$macro getName] $net
  }
  $iterm connect [dict get $macro_clock_nets [$macro getName]]
}
global_connect
detailed_placement

# constraints on the built tree
# Port budgets count from the registers' mean clock arrival, which the SDC measures once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# 10 ps of hold margin covers the step from placement parasitics to extracted ones.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db cts.odb

tee -file cts.rpt -quiet {report_worst_slack -max -digits 1}
tee -file cts.rpt -append -quiet {report_tns -digits 1}
tee -file cts.rpt -append -quiet {report_worst_slack -min -digits 1}
tee -file cts.rpt -append -quiet {report_tns -min -digits 1}
tee -file cts.rpt -append -quiet {report_clock_skew}
tee -file cts.rpt -append -quiet {report_design_area}
tee -file cts_paths.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1}
tee -file cts_paths.rpt -append -quiet {report_checks -path_delay min -corner fast -group_path_count 20 -digits 1}
