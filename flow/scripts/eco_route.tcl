# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
# A new cell that abuts an old one can cover the access point of the old cell's pin (DRT-1231), so new
# and resized cells keep a site clear on either side.
# (set_placement_padding -instances takes timing instances, so the padding is set on each database instance)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

if {![llength $changed]} {
  exec echo "no cell changed, so the routed database stands as it is" >> $eco_report
  write_db $eco_output
  return
}

# wire records
# The decoder hands no rectangle to Tcl, so the four offsets of a patch are read from the wire's data.
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set id [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# A new path takes its rule as an argument, where the record keeps the rule in the entry after it.
proc write_wire {net ops {type ""}} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set values [lrange $op 1 end]
    if {[lindex $op 0] in {path junction short vwire}} {
      set path_type [expr {$type eq "" ? [lindex $op end] : $type}]
      set rule {}
      set next [lindex $ops [expr {$i + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set ndr [$block findNonDefaultRule [lindex $next 1]]
        if {$ndr eq "NULL"} {
          set ndr [$tech findNonDefaultRule [lindex $next 1]]
        }
        set rule [$ndr getLayerRule [$tech findLayer [lindex $next 2]]]
        incr i
      }
    }
    switch [lindex $op 0] {
      path { $encoder newPath [$tech findLayer [lindex $values 0]] $path_type {*}$rule }
      junction { $encoder newPath [lindex $values 0] $path_type {*}$rule }
      short { $encoder newPathShort [lindex $values 0] [$tech findLayer [lindex $values 1]] $path_type {*}$rule }
      vwire { $encoder newPathVirtualWire [lindex $values 0] [$tech findLayer [lindex $values 1]] $path_type {*}$rule }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia [$block findVia [lindex $values 0]] }
      tech_via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
      bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# The number of separate groups among a net's pins, by shapes that touch on one layer; the shapes of a
# via, or of one pin, count as one.
proc pin_groups {net} {
  set boxes {}
  set owners {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set first 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set first 1
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
        if {!$first} {
          set shape [$wire getShape $id]
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          lappend owners "s$id"
        }
        set first 0
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          lappend owners "s$id"
        }
        set first 0
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        lappend boxes [list [[$decoder getLayer] getName] [expr {$x + [$wire getData $id]}] \
          [expr {$y + [$wire getData [expr {$id + 1}]]}] [expr {$x + [$wire getData [expr {$id + 2}]]}] \
          [expr {$y + [$wire getData [expr {$id + 3}]]}]]
        lappend owners "s$id"
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "i[$iterm getId]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend owners "i[$iterm getId]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins "b[$bterm getId]"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend owners "b[$bterm getId]"
      }
    }
  }
  if {[llength $pins] < 2} {
    return 1
  }
  foreach owner $owners {
    set parent($owner) $owner
  }
  set buckets [dict create]
  set step 2000
  foreach box $boxes owner $owners {
    lassign $box layer x1 y1 x2 y2
    for {set bx [expr {$x1 / $step}]} {$bx <= $x2 / $step} {incr bx} {
      for {set by [expr {$y1 / $step}]} {$by <= $y2 / $step} {incr by} {
        set key "$layer $bx $by"
        if {[dict exists $buckets $key]} {
          foreach other [dict get $buckets $key] {
            lassign $other other_owner a1 b1 a2 b2
            if {$a1 > $x2 || $a2 < $x1 || $b1 > $y2 || $b2 < $y1} {
              continue
            }
            set root $owner
            while {$parent($root) ne $root} { set root $parent($root) }
            set other_root $other_owner
            while {$parent($other_root) ne $other_root} { set other_root $parent($other_root) }
            set parent($root) $other_root
          }
        }
        dict lappend buckets $key [list $owner $x1 $y1 $x2 $y2]
      }
    }
  }
  set roots {}
  foreach pin $pins {
    set root $pin
    while {$parent($root) ne $root} { set root $parent($root) }
    lappend roots $root
  }
  return [llength [lsort -unique $roots]]
}

# base clock wires
# The clock nets are those of the timing graph's clock network and those that clock tree synthesis
# typed as clock. The ECO renames a net that is named as an instance, so a clock net is looked up in
# the base under either name and taken only when its database id is the same.
set clock_nets [sta::find_all_clk_nets]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
  }
}
set clock_nets [lsort -unique $clock_nets]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DB)
set base_block [[$base_db getChip] getBlock]
set base_wires [dict create]
foreach net $clock_nets {
  set base_net [$base_block findNet [$net getName]]
  if {$base_net eq "NULL"} {
    set base_net [$base_block findNet [regsub {_clock$} [$net getName] {}]]
  }
  if {$base_net ne "NULL" && [$base_net getId] == [$net getId]} {
    dict set base_wires [$net getName] [wire_ops $base_net]
  }
}
odb::dbDatabase_destroy $base_db

# A clock net on a new or resized cell is routed again as a whole: the detailed router leaves a routed
# net as it is and does not reach a pin that joined it, and reports no violation for the open pin.
set on_changed [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set on_changed [$net getName] $net
    }
  }
}
set fixed_clocks {}
set rerouted_clocks {}
foreach net $clock_nets {
  if {[dict exists $on_changed [$net getName]] || ![dict exists $base_wires [$net getName]]
      || ![llength [dict get $base_wires [$net getName]]]} {
    lappend rerouted_clocks [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    lappend fixed_clocks $net
  }
}

# Routing. Untouched nets keep their wires, and the nets that lost theirs in the ECO take new global
# routes incrementally. The global router removes the wire of every net that it routes again, a clock
# net among them, so the kept clock wires are written back from the base after it: as FIXED while the
# detailed router runs, since it never moves a fixed net, and as ROUTED afterwards, as in the base.
global_route -end_incremental -congestion_report_file [file rootname $eco_output]_congestion.rpt
foreach net $fixed_clocks {
  write_wire $net [dict get $base_wires [$net getName]] FIXED
}
exec echo "changed cells [llength $changed], [llength $fixed_clocks] clock wires fixed as in the base, clock nets\
  routed again: [llength $rerouted_clocks] ([join $rerouted_clocks { }])" >> $eco_report
detailed_route -output_drc [file rootname $eco_output]_drc.rpt -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
set violations [detailed_route_num_drvs]
foreach net $fixed_clocks {
  write_wire $net [dict get $base_wires [$net getName]]
}
exec echo "detailed route violations $violations" >> $eco_report

# checks
set moved_clocks {}
foreach net $fixed_clocks {
  if {[wire_ops $net] ne [dict get $base_wires [$net getName]]} {
    lappend moved_clocks [$net getName]
  }
}
exec echo "clock wires as in the base [expr {[llength $fixed_clocks] - [llength $moved_clocks]}] of [llength $fixed_clocks]" >> $eco_report
set open_nets {}
foreach net [dict values $on_changed] {
  if {[pin_groups $net] != 1} {
    lappend open_nets [$net getName]
  }
}
exec echo "nets on changed cells [dict size $on_changed], open [llength $open_nets]" >> $eco_report
write_db $eco_output
if {[llength $moved_clocks]} {
  error "clock wires differ from the base: [join $moved_clocks { }]"
}
if {[llength $open_nets]} {
  error "nets on changed cells left open: [join $open_nets { }]"
}
if {$violations > 0} {
  error "detailed route left $violations violations"
}
