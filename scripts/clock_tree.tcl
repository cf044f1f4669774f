# Run as: openroad -exit scripts/clock_tree.tcl, one corner a session, with the environment that flow/flow.mk
# exports and CLOCK_TREE_DB, CLOCK_TREE_SPEF (empty: placement estimates), CLOCK_TREE_CORNER (slow, fast or
# typ, which read SLOW_LIBS, FAST_LIBS or TYP_LIBS), CLOCK_TREE_REPORT and the limits that the corner is
# judged on, each optional but at least one: CLOCK_TREE_SKEW_PS, CLOCK_TREE_INSERTION_PS,
# CLOCK_TREE_MACRO_OFFSET_PS (lowest and highest offset of an SRAM clock pin from the registers' mean
# arrival) and CLOCK_TREE_SLEW_PS (the largest slew, rising or falling, at any register clock pin).
# Exits with 1 when a clock's skew or insertion delay at its registers is over its limit, when an SRAM
# clock pin lies outside its offset range, when a register clock pin's slew is over its limit, when a
# register is clocked by no tree, or when the corner has no limit at all. A limit not given is reported
# as not judged.

set corner $::env(CLOCK_TREE_CORNER)
set libraries [dict get [dict create slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typ $::env(TYP_LIBS)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# arrivals at register and macro clock pins
proc limit {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}
set skew_limit [limit CLOCK_TREE_SKEW_PS]
set insertion_limit [limit CLOCK_TREE_INSERTION_PS]
set macro_limits [limit CLOCK_TREE_MACRO_OFFSET_PS]
set slew_limit [limit CLOCK_TREE_SLEW_PS]
lassign $macro_limits macro_lowest macro_highest
set failed 0
set out [open $::env(CLOCK_TREE_REPORT) w]
if {$skew_limit eq "" && $insertion_limit eq "" && $macro_limits eq "" && $slew_limit eq ""} {
  puts $out "FAIL at $corner: no limit given"
  set failed 1
}
puts $out [format "%-5s %-5s %6s %7s %7s %7s %7s %7s %9s %9s %8s %5s" clock corner flops min_ps mean_ps max_ps skew_ps macros macro_min macro_max slew_ps over]
foreach clock {clk pclk} {
  set flops {}
  set macros {}
  set untreed 0
  set slew_worst 0.0
  set slew_pin ""
  set slew_over 0
  foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock] && ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    if {[lsearch -exact [get_property [get_property $pin clocks] name] $clock] < 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} {
      incr untreed
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        incr slew_over
      }
    }
  }
  if {![llength $flops]} {
    puts $out "FAIL $clock: no register clock pins"
    set failed 1
    continue
  }
  set minimum [tcl::mathfunc::min {*}$flops]
  set maximum [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set skew [expr {$maximum - $minimum}]
  set macro_min 0.0
  set macro_max 0.0
  if {[llength $macros]} {
    set macro_min [expr {[tcl::mathfunc::min {*}$macros] - $mean}]
    set macro_max [expr {[tcl::mathfunc::max {*}$macros] - $mean}]
  }
  puts $out [format "%-5s %-5s %6d %7.1f %7.1f %7.1f %7.1f %7d %+9.1f %+9.1f %8.1f %5d" $clock $corner [llength $flops] \
    $minimum $mean $maximum $skew [llength $macros] $macro_min $macro_max $slew_worst $slew_over]
  if {$untreed} {
    puts $out "FAIL $clock at $corner: $untreed clock pins driven from the port"
    set failed 1
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    puts $out "FAIL $clock at $corner: skew [format %.1f $skew] ps, limit $skew_limit"
    set failed 1
  }
  if {$insertion_limit ne "" && $maximum > $insertion_limit} {
    puts $out "FAIL $clock at $corner: insertion [format %.1f $maximum] ps, limit $insertion_limit"
    set failed 1
  }
  if {$macro_limits ne "" && [llength $macros] && ($macro_min < $macro_lowest || $macro_max > $macro_highest)} {
    puts $out "FAIL $clock at $corner: SRAM clock pins from [format %+.1f $macro_min] to [format %+.1f $macro_max] ps\
      of the registers' mean, outside $macro_lowest to $macro_highest ps"
    set failed 1
  }
  if {$slew_limit ne "" && $slew_over} {
    puts $out "FAIL $clock at $corner: slew [format %.1f $slew_worst] ps at $slew_pin, limit $slew_limit;\
      $slew_over of [llength $flops] register clock pins over"
    set failed 1
  }
  foreach {name value} [list skew $skew_limit insertion $insertion_limit "SRAM offset" $macro_limits slew $slew_limit] {
    if {$value eq ""} {
      puts $out "$clock at $corner: $name not judged"
    }
  }
}
close $out
puts [exec cat $::env(CLOCK_TREE_REPORT)]
exit $failed
