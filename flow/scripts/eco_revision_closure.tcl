# Closure of the ECO revision on its routed database: setup repair by threshold swaps, which keep every
# wire, inside the ECO's budget of 200 cells added, moved or resized.
# The ECO script's resize loop times the paths through its masks, on sign-off's parasitics of the base
# nets and estimated loads for the new ones. A base net that gains an ECO load keeps the base's
# parasitics in that view, so a path through such a net can read better there than on the routed
# revision's own extraction. This stage reads that extraction (the first final stage's final.spef, at
# both corners, as the final stage reads it) and swaps L cells on the worst setup path at SS to their SL
# twins, one at a time, the cell with the largest delay on the path first, until the worst path has
# ECO_CLOSURE_MARGIN_PS. Each swap counts as a resized cell. Where the count would pass 200, a swap first
# gives back one of the ECO script's own threshold-only resizes (an L cell that it made SL, not moved by
# the legalizer): the one with the most setup slack through it, and only with at least
# ECO_CLOSURE_GIVE_BACK_PS of slack through it before it goes back. The stage stops without writing a
# database when the worst path keeps missing and no swap is left.
# Run from the ECO build folder with the environment of flow/flow.mk and ECO_REVISION_SPEF.
set_thread_count 8
set margin $::env(ECO_CLOSURE_MARGIN_PS)
set give_back_slack $::env(ECO_CLOSURE_GIVE_BACK_PS)
set budget 200
set max_swaps 12

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db eco_log_first.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_REVISION_SPEF)
read_spef -corner fast $::env(ECO_REVISION_SPEF)
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/vt_swap.tcl

# the ECO script's count and its resized cells
set script_report [open eco_log_first.rpt]
set text [read $script_report]
close $script_report
if {![regexp {cells added (\d+), resized (\d+), moved (\d+), total (\d+) of at most 200} $text -> added resized moved total]} {
  error "no cell count in eco_log_first.rpt"
}
set moved_cells {}
set frozen [open eco_frozen.toml]
foreach line [split [read $frozen] "\n"] {
  if {[regexp {^\s*"([^"]+)",?$} $line -> name]} {
    lappend moved_cells $name
  }
}
close $frozen
# threshold-only resizes that can go back: L to its SL twin, the cell still SL and not moved
set returnable {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+(\S+_ASAP7_75t_L) -> (\S+_ASAP7_75t_SL) \(} $line -> name from to]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to || [string map {\\ {}} $name] in $moved_cells} {
    continue
  }
  set base [[ord::get_db] findMaster $from]
  if {[vt_swap_twin $base] eq "" || [[vt_swap_twin $base] getName] ne $to} {
    continue
  }
  lappend returnable [list $inst $base]
}

proc worst_path {} {
  return [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
}

set report [open eco_revision_closure.rpt w]
puts $report "ECO script's count: $added added, $resized resized, $moved moved, $total of at most $budget;\
  [llength $returnable] threshold-only resizes not moved"
puts $report [format "before: worst setup slack at SS %.1f ps" [get_property [worst_path] slack]]
tee -file eco_revision_closure_before.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 5 -digits 1}

set swaps 0
set gave_back 0
set swapped {}
while {$swaps < $max_swaps} {
  set path [worst_path]
  set slack [get_property $path slack]
  if {$slack >= $margin} {
    break
  }
  # the swappable L cell with the largest delay on the worst path
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" \
        && ![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      set inst [sta::sta_to_db_inst $cell]
      set delay [expr {$arrival - $previous}]
      if {[$inst getName] ni $swapped && [vt_swap_twin [$inst getMaster]] ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts $report [format "no cell left to swap on the worst path (%.1f ps)" $slack]
    break
  }
  if {$total >= $budget} {
    # give back the returnable resize with the most setup slack through it, off the worst path
    set on_path {}
    foreach point [get_property $path points] {
      if {![catch {get_cells -of_objects [get_property $point pin]} cell] && $cell ne ""} {
        lappend on_path [get_full_name $cell]
      }
    }
    set pick -1
    set pick_slack -1e9
    for {set i 0} {$i < [llength $returnable]} {incr i} {
      lassign [lindex $returnable $i] inst base
      set name [string map {\\ {}} [$inst getName]]
      if {$name in $on_path} {
        continue
      }
      set through [get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slack_max]
      if {$through > $pick_slack} {
        set pick $i
        set pick_slack $through
      }
    }
    if {$pick < 0 || $pick_slack < $give_back_slack} {
      puts $report [format "no resize to give back with %.0f ps through it (best %.1f ps); stopped at %.1f ps" \
        $give_back_slack $pick_slack $slack]
      break
    }
    lassign [lindex $returnable $pick] inst base
    set returnable [lreplace $returnable $pick $pick]
    set name [string map {\\ {}} [$inst getName]]
    puts $report [format "%-50s %s -> %s (given back, %.1f ps through it)" $name [[$inst getMaster] getName] [$base getName] $pick_slack]
    replace_cell [get_cells $name] [$base getName]
    incr total -1
    incr gave_back
  }
  set name [string map {\\ {}} [$best getName]]
  set twin [vt_swap_twin [$best getMaster]]
  puts $report [format "%-50s %s -> %s (%.1f ps in the cell, worst setup %.1f ps)" $name [[$best getMaster] getName] [$twin getName] $best_delay $slack]
  replace_cell [get_cells $name] [$twin getName]
  lappend swapped [$best getName]
  incr total
  incr swaps
}

set setup [get_property [worst_path] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0] slack]
puts $report "after: $swaps cells swapped from L to SL, $gave_back of the ECO script's resizes given back, no wire changed"
puts $report "cells added $added, resized [expr {$resized + $swaps - $gave_back}], moved $moved, total $total of at most $budget"
puts $report [format "worst setup slack at SS %.1f ps" $setup]
puts $report [format "worst hold slack at FF %.1f ps" $hold]
tee -file eco_revision_closure_after.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 5 -digits 1}
close $report
if {$setup < 0 || $total > $budget} {
  error "the ECO revision's setup at SS misses after the closure ([format %.1f $setup] ps, $total cells)"
}
write_db eco_revision_closure.odb
# hold at FF in a session of that corner alone, as sign-off times it
set ::env(HOLD_CHECK_DB) eco_revision_closure.odb
set ::env(HOLD_CHECK_SPEF) $::env(ECO_REVISION_SPEF)
set ::env(HOLD_CHECK_REPORT) [file normalize eco_revision_closure.rpt]
if {[catch {exec openroad -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/hold_check.tcl \
      >@ stdout 2>@ stderr} message]} {
  file delete eco_revision_closure.odb
  error "hold at FF misses after the swaps (two-corner session: $hold ps): $message"
}
