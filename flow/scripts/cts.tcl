set_thread_count 8

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db place.odb
read_sdc $::env(FLOW_SDC)
read_sdc $::env(LOOP_SDC)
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
# One tree for the registers, the clock gates counted as registers (-no_insertion_delay); the gates then
# move to a tree of their own (clock_gate_tree.tcl).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
source $::env(FLOW_SCRIPTS)/clock_leaf_bound.tcl
source $::env(FLOW_SCRIPTS)/clock_gate_tree.tcl

# sram clocks
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the tree net whose arrival
# puts the macro about 50 ps ahead of the registers' mean arrival at SS. The macros' 50 ps input hold
# then needs few buffers, and read paths gain the same time. Write paths start at registers and have
# the margin for it. Hung one level above a register leaf, with the buffer at that net's driver, the
# macros were clocked 21 to 110 ps after the registers and their inputs took 6,500 hold buffers. The
# delay from the chosen net's driver to the macro pin, buffer and wires together, was about 50 ps when
# measured on the placed block.
set macro_clock_early 50.0
set macro_buffer_delay 50.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise]}]
}

proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_clock == 1"] {
    lappend arrivals [arrival $pin]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# every inner net of the ungated tree below the root, with its driver's arrival and place; leaf nets,
# which drive registers, are left out, since a macro buffer on a leaf would delay its registers
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set output [$output getNet]
        if {[string match macro_clock_* [$inst getName]] || [string match clock_gate_* [$inst getName]]} {
          continue
        }
        set inner 1
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set inner 0
          }
        }
        if {$inner} {
          lassign [$inst getLocation] x y
          lappend nets [list $output [arrival [get_pins "[$inst getName]/Y"]] $x $y]
        }
        lappend queue $output
      }
    }
  }
  return $nets
}

# the tree net within reach of a macro's clock pin whose arrival, with the delay from that net's driver to
# the macro, comes nearest the target, where lateness weighs three times as much as earliness; a net
# farther away would put a long wire into the macro's clock, so the reach widens only while the best net
# misses by more than 10 ps late or 30 ps early (on r13 two macros took nets 38 and 55 ps late at 40 um,
# and the own clock-tree check read them 53.6 ps late at SS against the 30 allowed)
proc best_source {nets delay target pin_x pin_y} {
  foreach reach {40 80 160 400 1000} {
    set best {}
    set best_error -1
    foreach entry $nets {
      lassign $entry net driver_arrival x y
      if {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0 > $reach} {
        continue
      }
      set error [expr {$driver_arrival + $delay - $target}]
      set error [expr {$error > 0 ? 3.0 * $error : -$error}]
      if {$best_error < 0 || $error < $best_error} {
        set best $entry
        set best_error $error
      }
    }
    if {[llength $best] && $best_error <= 30.0} {
      return $best
    }
  }
  if {[llength $best]} {
    return $best
  }
  error "no clock tree net near the macro clock pin at ($pin_x, $pin_y)"
}

set target [expr {[register_mean] - $macro_clock_early}]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_clock_nets {}
set macro_choices {}
set nets [tree_nets [lindex [lindex $macro_clocks 0] 1]]
foreach entry $macro_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  if {![dict exists $macro_clock_nets [$macro getName]]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set source [best_source $nets $macro_buffer_delay $target $pin_x $pin_y]
    set name "macro_clock_[dict size $macro_clock_nets]"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    # the net shares its driver's name until the post-route stage renames it for the netlist writer
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [lindex $source 0]
    dict set macro_clock_nets [$macro getName] $net
    dict set macro_choices $name [list $buffer $source $pin_x $pin_y]
  }
  $iterm connect [dict get $macro_clock_nets [$macro getName]]
}
global_connect
detailed_placement

estimate_parasitics -placement
set macro_report [open macro_clock.rpt w]
puts $macro_report [format "registers' mean arrival at SS %.1f ps, macro target %.1f ps" [expr {$target + $macro_clock_early}] $target]
foreach name [lsort -dictionary [dict keys $macro_choices]] {
  lassign [dict get $macro_choices $name] buffer source
  puts $macro_report [format "%-16s from %-28s arrival %.1f ps  offset %+.1f ps" $name [[lindex $source 0] getName] \
    [arrival [get_pins $name/Y]] [expr {[arrival [get_pins $name/Y]] - $target - $macro_clock_early}]]
}
close $macro_report

# scan order along the tree
source $::env(FLOW_SCRIPTS)/scan_order.tcl

# sram input nets
# A data bit that feeds several banks gets a buffer beside each bank, so that no driver carries the
# wire between banks, whose slew broke the 320 ps limit at SS.
set bank_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set bank_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set banks [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend banks [[$iterm getInst] getName] $iterm
    }
  }
  if {[dict size $banks] < 2} {
    continue
  }
  foreach bank [dict keys $banks] {
    set x 0
    set y 0
    foreach iterm [dict get $banks $bank] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength [dict get $banks $bank]]
    set buffer [odb::dbInst_create $block $bank_buffer "bank_buffer_$bank_buffers"]
    $buffer setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "bank_input_$bank_buffers"]
    foreach iterm [dict get $banks $bank] {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    incr bank_buffers
  }
}
puts "bank input buffers $bank_buffers"
global_connect
detailed_placement

# constraints on the built tree
# Port budgets count from the registers' mean clock arrival, which the SDC measures once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners
# The slew margin keeps long nets clear of the 320 ps limit once they are extracted. Hold repair may use
# the kit's hold buffers (HB1 to HB4), which the platform's *xp* pattern bars. The hold margin here is
# small, since global route repairs hold again with the margin that covers the step to extraction.
repair_design -slew_margin 20
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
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
