set_thread_count 8

read_db macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set corner_x [expr {$width / 2}]
set corner_y [expr {$height / 2}]
set length 0.336

# Each pin is centred on a track of its layer (pitch 0.048 um, offset 0.012 um on M4 and M5) and reaches
# into the die from the edge that it sits on.
proc on_track {value} {
  return [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]
}

proc place_along_x {pins x_start pitch edge_y inward} {
  set x $x_start
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [on_track $x] [expr {$edge_y + $inward * $::length / 2}]] \
      -pin_size [list 0.024 $::length]
    set x [expr {$x + $pitch}]
  }
}

proc place_along_y {pins y_start pitch edge_x inward} {
  set y $y_start
  foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list [expr {$edge_x + $inward * $::length / 2}] [on_track $y]] \
      -pin_size [list $::length 0.024]
    set y [expr {$y + $pitch}]
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# A lane's pins are centred on their column, but are kept inside the core's span so that the outer lanes
# don't run past the die corner.
proc lane_start {center count pitch low high} {
  set start [expr {$center - $pitch * ($count - 1) / 2}]
  set start [expr {min($start, $high - $pitch * ($count - 1))}]
  return [expr {max($start, $low)}]
}

proc macro_center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# notch corner
place_along_y clk [expr {$corner_y + 0.6}] 0.48 $corner_x -1
place_along_x rst_n [expr {$corner_x + 0.6}] 0.48 $corner_y -1

# cache address, control and response on the vertical inner edge, next to the corner
set cache_control [concat cache_st_valid cache_st_ready [bus cache_st_kind 1] [bus cache_st_txid 7] [bus cache_st_addr 33] \
  cache_rsp_valid cache_rsp_hold [bus cache_rsp_txid 7]]
place_along_y $cache_control [expr {$corner_y + 2.0}] 0.48 $corner_x -1

# cache data and byte enables on the horizontal inner edge, byte lane k above staging column k
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {^u_staging/g_bank\\?\[0} [$inst getName]]} {
    lappend lanes [list [macro_center_x $inst] $inst]
  }
}
set lanes [lsort -real -index 0 $lanes]
set pitch 0.192
for {set k 0} {$k < [llength $lanes]} {incr k} {
  set pins {}
  for {set byte [expr {8 * $k}]} {$byte < 8 * $k + 8} {incr byte} {
    lappend pins "cache_st_be\[$byte\]" {*}[bus cache_st_data [expr {8 * $byte + 7}] [expr {8 * $byte}]]
  }
  set start [lane_start [lindex $lanes $k 0] [llength $pins] $pitch [expr {$corner_x + 2.16}] [expr {$width - 2.16}]]
  place_along_x $pins $start $pitch $corner_y -1
}

# media data on the south edge, byte lane k below staging column k, and the media control west of lane 0
for {set k 0} {$k < [llength $lanes]} {incr k} {
  set pins [bus media_wr_data [expr {64 * $k + 63}] [expr {64 * $k}]]
  set start [lane_start [lindex $lanes $k 0] [llength $pins] $pitch [expr {$corner_x + 2.16}] [expr {$width - 2.16}]]
  place_along_x $pins $start $pitch 0 1
}
set media_control [concat media_wr_valid media_wr_ready [bus media_wr_addr 33]]
set first_lane [expr {[lindex $lanes 0 0] - $pitch * 32}]
place_along_x [lreverse $media_control] [expr {$first_lane - 2.0 - $pitch * [llength $media_control]}] $pitch 0 1

# west edge, south to north: scan chains 0 to 6, the apb port with its clock, reset and scan chain,
# the test controls, and scan chains 7 to 14
# The pins end below the record macro flush with this edge, whose obstructions reach M4.
set low_chains {}
set high_chains {}
for {set k 0} {$k < 15} {incr k} {
  if {$k < 7} {
    lappend low_chains "scan_in\[$k\]" "scan_out\[$k\]"
  } else {
    lappend high_chains "scan_in\[$k\]" "scan_out\[$k\]"
  }
}
set apb [concat [bus apb_paddr 11] apb_psel apb_penable apb_pwrite pclk presetn [bus apb_pwdata 31] \
  apb_pready apb_pslverr [bus apb_prdata 31] {scan_in[15]} {scan_out[15]}]
set west_pins [concat $low_chains $apb scan_en scan_mode $high_chains]
set lowest_macro $height
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] < [[$block getCoreArea] xMin] + 1000} {
    set lowest_macro [expr {min($lowest_macro, double([$box yMin]) / $dbu)}]
  }
}
set west_top [expr {$lowest_macro - 4.0}]
place_along_y $west_pins 4.0 [expr {($west_top - 4.0) / ([llength $west_pins] - 1)}] 0 1

set unplaced 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$term getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins left unplaced"
}

write_db pins.odb
