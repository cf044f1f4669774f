# Setup repair on a routed database by threshold swaps alone.
# A cell of the kit's L library and its SL twin have the same pins and the same obstructions on every
# routing and cut layer; they differ only in the implant layers. A swap therefore keeps every wire, and the
# routed database needs no new routing. Each swap is checked for that before it is made.
# Needs: timing libraries of both flavours read, the SDC and parasitics loaded.

# pin and obstruction shapes of a master on routing and cut layers
proc vt_swap_geometry {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
          lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# the SL twin of a combinational L cell, or "" where there is none or its shapes differ
proc vt_swap_twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name] || [$master isSequential] || [$master isBlock]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  if {[vt_swap_geometry $twin] ne [vt_swap_geometry $master]} {
    return ""
  }
  return $twin
}

# Swaps L cells on the worst setup path at the slow corner to SL until the worst setup slack reaches the
# margin (ps) or no cell on the worst path can be swapped. Returns the swapped instances' names.
proc vt_swap_repair {margin_ps max_swaps report} {
  set block [ord::get_db_block]
  set swapped {}
  while {[llength $swapped] < $max_swaps} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      break
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack >= $margin_ps} {
      break
    }
    set done 0
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} cell] || $cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst getName] in $swapped} {
        continue
      }
      set twin [vt_swap_twin [$inst getMaster]]
      if {$twin eq ""} {
        continue
      }
      puts $report [format "%-60s %s -> %s (worst setup %.1f ps)" [$inst getName] [[$inst getMaster] getName] [$twin getName] $slack]
      replace_cell $cell [$twin getName]
      lappend swapped [$inst getName]
      incr done
    }
    if {!$done} {
      puts $report [format "no cell left to swap on the worst path (%.1f ps)" $slack]
      break
    }
  }
  return $swapped
}
