set_thread_count 8

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set report [open eco_log_first.rpt w]

# a net named as an instance cannot be written as Verilog
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
  }
}

# The base's nets keep the parasitics that sign-off extracted from the routed base before its closure
# ECO, so that the repair below sees the routed block as sign-off does. With placement estimates the
# whole routed block read -33.7 ps of hold at FF and the repair added 662 buffers to base nets in a
# trial on r10. The new nets, which that SPEF does not hold, are timed without wire parasitics until
# sign-off extracts them.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The nets kept for this ECO are dont_touch in the base; the ECO connects to them, so the mark is taken
# off here.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# base netlist by name
# The database escapes the brackets of hierarchical names, so the lookups go through names with the
# escapes taken out. A register is found by its name in the RTL, the part before the mapped cell's suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend registers [lindex [split [string map {\\ {}} [$inst getName]] $] 0] $inst
  }
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "no single register $name in the base netlist"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc named_net {args} {
  foreach name $args {
    if {[dict exists $::nets $name]} {
      return [dict get $::nets $name]
    }
  }
  error "no net [join $args { or }] in the base netlist"
}

proc inverted_output {inst} {
  return [[$inst findITerm QN] getNet]
}

proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_eco"]
    [[ord::get_db_block] findBTerm $name] connect $net
  }
  return $net
}

# new cells
# Each cell is placed on the cell that it sits beside in the logic, and legalized with the rest.
set added {}
set touched [dict create]
proc add_cell {master name near pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $block "${name}_[string tolower $pin]"]
    }
    [$inst findITerm $pin] connect $net
    dict set ::touched [$net getName] $net
  }
  lappend ::added $inst
  return $inst
}

proc output_of {inst} {
  return [[$inst getFirstOutput] getNet]
}

# control bit and its synchronizer
set ctrl_enable [register u_apb_regs.ctrl_enable]
set pready [port_net apb_pready]
set write_ctrl [add_cell AND5x1_ASAP7_75t_L eco_ctrl_write $ctrl_enable [list \
  A [port_net apb_psel] B [port_net apb_penable] C [port_net apb_pwrite] \
  D [named_net u_apb_regs.ctrl_select] E $pready Y new]]
set write_ctrl_n [add_cell INVx1_ASAP7_75t_L eco_ctrl_write_n $ctrl_enable [list A [output_of $write_ctrl] Y new]]
set log_first_apb [add_cell SDFHx1_ASAP7_75t_L {u_apb_regs.ctrl_log_first$_SDFFE_PN0P_} $ctrl_enable [list \
  CLK [[$ctrl_enable findITerm CLK] getNet] SE [[$ctrl_enable findITerm SE] getNet] QN new]]
set log_first_value [add_cell INVx1_ASAP7_75t_L eco_ctrl_value $ctrl_enable [list A [inverted_output $log_first_apb] Y new]]
set ctrl_next [add_cell AO22x1_ASAP7_75t_L eco_ctrl_next $ctrl_enable [list \
  A1 [output_of $write_ctrl] A2 [port_net {apb_pwdata[1]}] B1 [output_of $write_ctrl_n] B2 [output_of $log_first_value] Y new]]
set ctrl_reset [add_cell AND2x2_ASAP7_75t_L eco_ctrl_reset $ctrl_enable [list \
  A [named_net rst_apb_n] B [output_of $ctrl_next] Y new]]
[$log_first_apb findITerm D] connect [output_of $ctrl_reset]

# read-back in bit 1 of CTRL
# The base loads 0 into bit 1 of the read data when a CTRL access starts, so the bit is ORed in there.
set read_data [register {u_apb_regs.apb_prdata[1]}]
set read_next [[$read_data findITerm D] getNet]
set read_ctrl [add_cell AND4x1_ASAP7_75t_L eco_ctrl_read $read_data [list \
  A [named_net rst_apb_n] B [named_net u_apb_regs.start] C [named_net u_apb_regs.ctrl_select] \
  D [output_of $log_first_value] Y new]]
[$read_data findITerm D] disconnect
set read_merge [add_cell OR2x2_ASAP7_75t_L eco_ctrl_read_merge $read_data [list A $read_next B [output_of $read_ctrl] Y new]]
[$read_data findITerm D] connect [output_of $read_merge]
dict set touched [$read_next getName] $read_next

# select
# An entry counts toward first when it is valid, holds a log line, is not kept out and has been eligible
# before (elig_count not 0). The keep-out comes from the intake's registered keep-out row.
set entries 32
set kind_n {}
set wait_n {}
set candidates {}
set entry_sites {}
set counted {}
for {set i 0} {$i < $entries} {incr i} {
  set valid [register "u_window/entry_valid\[$i\]"]
  lappend kind_n [inverted_output [register "u_window/g_entry\[$i\].kind_q\[0\]"]]
  lappend wait_n [inverted_output [register "u_window/waited\[$i\]\[5\]"]]
  lappend candidates [named_net "u_window/candidate\[$i\]"]
  lappend entry_sites $valid
  set count_zero [list]
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend count_zero [inverted_output [register "u_window/eligible_count\[$i\]\[$bit\]"]]
  }
  set idle [add_cell AO31x2_ASAP7_75t_L eco_idle_$i $valid [list \
    A1 [lindex $count_zero 0] A2 [lindex $count_zero 1] A3 [lindex $count_zero 2] B [inverted_output $valid] Y new]]
  lappend counted [add_cell NOR2x1_ASAP7_75t_L eco_log_ready_$i $valid [list A [output_of $idle] B [lindex $kind_n $i] Y new]]
  set keepout_n($i) [inverted_output [register "u_intake/keepout_row\[$i\]"]]
}

# some counted log entry, as an OR over pairs of entries
set pairs {}
for {set i 0} {$i < $entries} {incr i 2} {
  set j [expr {$i + 1}]
  lappend pairs [add_cell AO22x1_ASAP7_75t_L eco_counted_$i [lindex $entry_sites $i] [list \
    A1 [output_of [lindex $counted $i]] A2 $keepout_n($i) B1 [output_of [lindex $counted $j]] B2 $keepout_n($j) Y new]]
}
set quads {}
for {set k 0} {$k < [llength $pairs]} {incr k 4} {
  set group [lrange $pairs $k [expr {$k + 3}]]
  lappend quads [add_cell OR4x1_ASAP7_75t_L eco_counted_group_$k [lindex $group 0] [list \
    A [output_of [lindex $group 0]] B [output_of [lindex $group 1]] C [output_of [lindex $group 2]] D [output_of [lindex $group 3]] Y new]]
}
set any [add_cell OR4x1_ASAP7_75t_L eco_counted_any [lindex $quads 0] [list \
  A [output_of [lindex $quads 0]] B [output_of [lindex $quads 1]] C [output_of [lindex $quads 2]] D [output_of [lindex $quads 3]] Y new]]

# synchronizer into the core, on a free-running leaf beside the select
proc gate_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}
lassign [[lindex $entry_sites 16] getLocation] centre_x centre_y
set neighbour {}
set best -1
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [gate_of [[$inst findITerm CLK] getNet]] ne "root"} {
    continue
  }
  if {[clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best < 0 || $distance < $best} {
    set neighbour $inst
    set best $distance
  }
}
set core_clock [[$neighbour findITerm CLK] getNet]
set core_scan_enable [[$neighbour findITerm SE] getNet]
set stage1_next [add_cell AND2x2_ASAP7_75t_L eco_sync_next_1 $neighbour [list A [named_net rst_core_n] B [output_of $log_first_value] Y new]]
set stage1 [add_cell SDFHx1_ASAP7_75t_L {u_apb_regs.u_log_first_sync.stage1$_SDFF_PN0_} $neighbour [list \
  CLK $core_clock SE $core_scan_enable D [output_of $stage1_next] QN new]]
set stage1_value [add_cell INVx1_ASAP7_75t_L eco_sync_value_1 $neighbour [list A [inverted_output $stage1] Y new]]
set stage2_next [add_cell AND2x2_ASAP7_75t_L eco_sync_next_2 $neighbour [list A [named_net rst_core_n] B [output_of $stage1_value] Y new]]
set stage2 [add_cell SDFHx1_ASAP7_75t_L {u_apb_regs.u_log_first_sync.q$_SDFF_PN0_} $neighbour [list \
  CLK $core_clock SE $core_scan_enable D [output_of $stage2_next] QN new]]

set log_first [add_cell INVx1_ASAP7_75t_L eco_log_first $any [list A [inverted_output $stage2] Y new]]
set first [add_cell AND2x2_ASAP7_75t_L eco_first $any [list A [output_of $log_first] B [output_of $any] Y new]]

# pick: a candidate stays in the age select and the drain push unless first masks it
for {set i 0} {$i < $entries} {incr i} {
  set candidate [lindex $candidates $i]
  set loads {}
  foreach iterm [$candidate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set keep [add_cell NAND3x1_ASAP7_75t_L eco_keep_$i [lindex $entry_sites $i] [list \
    A [lindex $kind_n $i] B [lindex $wait_n $i] C [output_of $first] Y new]]
  set pick [add_cell AND2x2_ASAP7_75t_L eco_pick_$i [lindex $entry_sites $i] [list A $candidate B [output_of $keep] Y new]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_of $pick]
  }
}

# scan
# The control bit joins the pclk chain after the enable flop, and the two stages join a core chain after
# the neighbour flop, in that order, so the first stage never ends a chain.
proc splice {after new_flops} {
  set successor_net [[$after findITerm QN] getNet]
  set successors {}
  foreach iterm [$successor_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
    }
  }
  set previous $successor_net
  foreach flop $new_flops {
    [$flop findITerm SI] connect $previous
    dict set ::touched [$previous getName] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  foreach iterm $successors {
    $iterm disconnect
    $iterm connect $previous
  }
  dict set ::touched [$previous getName] $previous
  return [llength $successors]
}
set spliced_apb [splice $ctrl_enable [list $log_first_apb]]
set spliced_core [splice $neighbour [list $stage1 $stage2]]
if {$spliced_apb != 1 || $spliced_core != 1} {
  error "a chain splice found $spliced_apb and $spliced_core scan successors where one each was expected"
}
foreach net [list $core_clock [[$ctrl_enable findITerm CLK] getNet] $core_scan_enable [[$ctrl_enable findITerm SE] getNet]] {
  dict set touched [$net getName] $net
}

# repair of the new nets
global_connect
repair_design -slew_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# cell budget
set added_count 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added_count
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts $report "cells added $added_count, resized $resized, before legalization"
puts $report "core synchronizer on [$core_clock getName] beside [$neighbour getName]"

# The routed wires of every net whose connections changed are removed, since the router keeps wires.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
set eco_report eco_log_first.rpt
set eco_output eco_log_first.odb
source $::env(FLOW_SCRIPTS)/eco_route.tcl

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set total [expr {$added_count + $resized + $moved}]
exec echo "cells added $added_count, resized $resized, moved $moved, total $total of at most 200" >> eco_log_first.rpt
if {$total > 200} {
  error "the ECO changes $total cells, more than 200"
}
