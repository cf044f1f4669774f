set_thread_count 8

read_db floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {double([$core xMin] - [$die xMin]) / $dbu}]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]
set corner_x [expr {double([$die xMax]) / $dbu / 2 - $margin}]
set corner_y [expr {double([$die yMax]) / $dbu / 2 - $margin}]

# Macro origins sit on a 2.16 um grid in y, the common multiple of the 0.27 um rows and the 0.048 um M4 tracks,
# so every macro pin lands on a track, and on a 0.432 um grid in x, the common multiple of the 0.054 um sites
# and the 0.048 um M5 tracks. Gaps this leaves at the edges fall inside the halos.
proc on_grid {value direction {step 2.16}} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $step}]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# record store
# Two mirrored pairs stand across the north edge of the upper arm. In each pair the west macro is flipped
# so that both face one shared pin channel, and the pairs stand back to back.
set records [find_macros fakeram_256x128 u_record_store/*]
set channel 12.0
set x $west
foreach {left right} $records {
  set y [on_grid [expr {$north - [macro_height $left]}] down]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  set x [on_grid [expr {$x + [macro_width $left] + $channel}] up 0.432]
  place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
  set x [on_grid [expr {$x + [macro_width $right]}] up 0.432]
}

# transaction table
# The table stands nearest the corner with its pins facing it, where the row cache and the intake sit.
set table [find_macros fakeram_256x128 u_txn_table/*]
set x [on_grid [expr {$corner_x - $channel - [macro_width $table]}] down 0.432]
set y [on_grid [expr {$north - [macro_height $table]}] down]
place_macro -macro_name [$table getName] -location [list $x $y] -orientation MY

# staging
# Byte lane k of both banks forms column k, bank 0 above bank 1, so that each column lines up with its
# cache data pins above and its media data pins below. The columns fill the width under the notch at
# an even pitch, pins facing west toward the window, and the last column stands at the east edge.
set columns {}
foreach inst [find_macros fakeregfile_128x64 u_staging/*] {
  regexp {g_bank\\?\[([0-9]+)\\?\]\.g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> bank lane
  dict set columns $lane $bank $inst
}
set lanes [dict size $columns]
set pitch [expr {($east - $corner_x) / $lanes}]
for {set k 0} {$k < $lanes} {incr k} {
  set upper [dict get $columns $k 0]
  set lower [dict get $columns $k 1]
  set x [on_grid [expr {$east - ($lanes - $k - 1) * $pitch - [macro_width $upper]}] down 0.432]
  set y [on_grid [expr {$corner_y - [macro_height $upper]}] down]
  place_macro -macro_name [$upper getName] -location [list $x $y] -orientation R0
  set y [on_grid [expr {$y - [macro_height $lower]}] down]
  place_macro -macro_name [$lower getName] -location [list $x $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

set report [open macros.rpt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-50s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
close $report

write_db macros.odb
