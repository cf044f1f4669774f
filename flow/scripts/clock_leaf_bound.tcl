# clock leaves within a radius
# Sourced by cts.tcl once the tree builder has built the register tree, before the clock gates move to a
# tree of their own. The slew at a register clock pin is mostly the RC of its leaf's wire: a BUFx12
# leaves 16 to 28 ps at its output, and the wire from it to the farthest sink adds the rest. Below a
# clock gate the tree builder's H-tree stops at 15 sinks a leaf and gives sinks to leaves by count, not by
# place, so a gate whose registers are spread over 70 um got leaves whose buffer stood 40 to 63 um from
# its farthest sink. Every leaf, gated and ungated, is therefore held to a radius: the Manhattan distance
# from its buffer to each of its register clock pins is at most leaf_radius_limit. Where a leaf is over,
# the register clock pins of that leaf and of its siblings (the leaves fed by the same net) are clustered
# again by place, each cluster within the radius of its bounding box's centre and at most
# leaf_fanout_limit pins, and each cluster gets a leaf buffer at that centre: the siblings' own buffers
# first, new ones of the same cell when more clusters are needed. The depth of the tree stays as it was.
# The tree builder's dummy loads on those leaves balanced the old leaves and are removed.
#
# The limit: on the routed layout of the tree builder's leaves, extracted and timed at the typical corner,
# leaves of radius 15 to 20 um read at most 28 ps at a register clock pin and 20 to 25 um at most 31.5 ps,
# against 60 ps that sign-off allows; leaves of 25 um and more read up to 82 ps.

set leaf_radius_limit 20.0
set leaf_fanout_limit 16
set block [ord::get_db_block]
set leaf_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# register clock pins of a net: inputs named CLK on cells other than buffers, clock gates and dummy loads
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc leaf_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# largest Manhattan distance, in um, from a point to the sinks
proc leaf_radius {x y sinks} {
  set radius 0
  foreach iterm $sinks {
    lassign [leaf_xy $iterm] sx sy
    set radius [expr {max($radius, abs($sx - $x) + abs($sy - $y))}]
  }
  return [expr {double($radius) / $::leaf_dbu}]
}

proc leaf_driver_radius {net} {
  set driver [$net getFirstOutput]
  lassign [leaf_xy $driver] x y
  return [leaf_radius $x $y [leaf_sinks $net]]
}

# clusters of points {x y payload} by k-medians from a farthest-point start; deterministic
proc leaf_kmedians {points k} {
  set centres [list [lrange [lindex [lsort -integer -index 0 $points] 0] 0 1]]
  while {[llength $centres] < $k} {
    set best {}
    set best_distance -1
    foreach point $points {
      lassign $point x y
      set nearest -1
      foreach centre $centres {
        lassign $centre cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best [list $x $y]
      }
    }
    lappend centres $best
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $k {}]
    foreach point $points {
      lassign $point x y
      set nearest -1
      set index 0
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
          set index $i
        }
      }
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set moved 0
    set next {}
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $members $i]
      if {![llength $group]} {
        lappend next [lindex $centres $i]
        continue
      }
      set xs [lsort -integer [lmap p $group {lindex $p 0}]]
      set ys [lsort -integer [lmap p $group {lindex $p 1}]]
      set middle [expr {[llength $group] / 2}]
      set centre [list [lindex $xs $middle] [lindex $ys $middle]]
      if {$centre ne [lindex $centres $i]} {
        set moved 1
      }
      lappend next $centre
    }
    set centres $next
    if {!$moved} {
      break
    }
  }
  return [lmap group $members {if {![llength $group]} continue; set group}]
}

# the centre of a cluster's bounding box and the cluster's radius from it, in um
proc leaf_centre {group} {
  set xs [lmap p $group {lindex $p 0}]
  set ys [lmap p $group {lindex $p 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set radius 0
  foreach p $group {
    set radius [expr {max($radius, abs([lindex $p 0] - $x) + abs([lindex $p 1] - $y))}]
  }
  return [list $x $y [expr {double($radius) / $::leaf_dbu}]]
}

# the leaves over the limit, each with the net that feeds it
set leaf_groups [dict create]
set leaf_count 0
set leaf_over 0
set leaf_worst_before 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [leaf_sinks $net]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  incr leaf_count
  set radius [leaf_driver_radius $net]
  set leaf_worst_before [expr {max($leaf_worst_before, $radius)}]
  if {$radius <= $leaf_radius_limit} {
    continue
  }
  incr leaf_over
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    # a buffer's leaf: it and its siblings are clustered again
    dict set leaf_groups [[[$inst findITerm A] getNet] getName] 1
  } else {
    # a leaf driven by a clock gate itself gets buffers below the gate
    dict set leaf_groups [$net getName] 0
  }
}

set leaf_new 0
set leaf_loads_removed 0
set leaf_report {}
dict for {parent_name buffered} $leaf_groups {
  set parent [$block findNet $parent_name]
  set buffers {}
  set points {}
  if {$buffered} {
    foreach iterm [$parent getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set leaf [$output getNet]
      if {![llength [leaf_sinks $leaf]]} {
        continue
      }
      lappend buffers $inst
      foreach sink [leaf_sinks $leaf] {
        lappend points [concat [leaf_xy $sink] [list $sink]]
      }
      foreach load [$leaf getITerms] {
        if {[$load isInputSignal] && [string match clkload* [[$load getInst] getName]]} {
          odb::dbInst_destroy [$load getInst]
          incr leaf_loads_removed
        }
      }
    }
    set master [[lindex $buffers 0] getMaster]
  } else {
    foreach sink [leaf_sinks $parent] {
      lappend points [concat [leaf_xy $sink] [list $sink]]
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }
  # the fewest clusters, from the number of leaves there were, that meet the radius and the fanout
  set k [expr {max([llength $buffers], 1)}]
  while 1 {
    set groups [leaf_kmedians $points $k]
    set fits 1
    foreach group $groups {
      if {[lindex [leaf_centre $group] 2] > $leaf_radius_limit || [llength $group] > $leaf_fanout_limit} {
        set fits 0
      }
    }
    if {$fits || $k >= [llength $points]} {
      break
    }
    incr k
  }
  set index 0
  foreach group $groups {
    lassign [leaf_centre $group] x y radius
    if {$index < [llength $buffers]} {
      set buffer [lindex $buffers $index]
      set net [[$buffer getFirstOutput] getNet]
    } else {
      set name "clock_leaf_$leaf_new"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $parent
      incr leaf_new
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    foreach point $group {
      set sink [lindex $point 2]
      if {[$sink getNet] ne $net} {
        $sink disconnect
        $sink connect $net
      }
    }
    incr index
  }
  # a sibling buffer left without a cluster is removed
  for {} {$index < [llength $buffers]} {incr index} {
    set buffer [lindex $buffers $index]
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  lappend leaf_report [format "%-60s %2d leaves, %3d register clock pins in %2d clusters" [string map {\\ {}} $parent_name] \
    [llength $buffers] [llength $points] [llength $groups]]
}
global_connect
detailed_placement

# every leaf after legalization
set leaf_worst_after 0.0
set leaf_worst_net ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [leaf_sinks $net]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set radius [leaf_driver_radius $net]
  if {$radius > $leaf_worst_after} {
    set leaf_worst_after $radius
    set leaf_worst_net [string map {\\ {}} [$net getName]]
  }
}
set out [open clock_leaf.rpt w]
puts $out [format "%d clock leaves, %d over %.0f um (worst %.1f um); %d groups clustered again, %d buffers added, %d dummy loads removed" \
  $leaf_count $leaf_over $leaf_radius_limit $leaf_worst_before [dict size $leaf_groups] $leaf_new $leaf_loads_removed]
puts $out [format "after legalization: worst leaf radius %.1f um, %s" $leaf_worst_after $leaf_worst_net]
foreach line $leaf_report {
  puts $out $line
}
close $out
puts [exec head -2 clock_leaf.rpt]
