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

# Routing. An incremental route, which kept the untouched wires, was tried first on r10: each pass of the
# detailed router still swept the whole block (24 and 22 minutes, 37 GB), and the third pass stopped with
# DRT-1231 on the scan input of a flop that the ECO had not touched; removing the wires around that pin
# started the same sweep again. So every signal wire is removed here and the block is routed again on
# the global routes kept in the database, with the new nets' routes added incrementally: one bounded
# detailed route, as long as the flow's own (1 h 47 min on r10) and free of that error there.
global_route -end_incremental -congestion_report_file [file rootname $eco_output]_congestion.rpt
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
exec echo "changed cells [llength $changed], every signal wire removed ($count nets) and routed again" >> $eco_report
detailed_route -output_drc [file rootname $eco_output]_drc.rpt -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
set violations [detailed_route_num_drvs]
exec echo "detailed route violations $violations" >> $eco_report
write_db $eco_output
if {$violations > 0} {
  error "detailed route left $violations violations"
}
