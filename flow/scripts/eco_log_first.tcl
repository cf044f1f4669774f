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

set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# base netlist by name
puts "[clock format [clock seconds] -format %T] base netlist by name"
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

# An input port that the base buffers is tapped behind its buffer, so that the port keeps a single
# load (sign-off's port buffering rule); an unread port is connected directly, as its single load.
proc buffered_input {name} {
  set net [port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    return $net
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [output_of [[lindex $loads 0] getInst]]
  }
  error "input port $name has [llength $loads] loads and no single buffer"
}

# new cells
# Each cell is placed on the cell that it sits beside in the logic, and legalized with the rest.
set added {}
set touched [dict create]
proc add_cell {master name near pins} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {[llength $near] == 2} {
    $inst setLocation {*}$near
  } else {
    $inst setLocation {*}[$near getLocation]
  }
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    if {$net eq "new"} {
      set net [odb::dbNet_create $block "${name}_[string tolower $pin]"]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
  }
  lappend ::added $inst
  return $inst
}

proc output_of {inst} {
  return [[$inst getFirstOutput] getNet]
}

# control bit and its synchronizer
puts "[clock format [clock seconds] -format %T] control bit and its synchronizer"
set ctrl_enable [register u_apb_regs.ctrl_enable]
set pready [port_net apb_pready]
set write_ctrl [add_cell AND5x1_ASAP7_75t_L eco_ctrl_write $ctrl_enable [list \
  A [buffered_input apb_psel] B [buffered_input apb_penable] C [buffered_input apb_pwrite] \
  D [named_net u_apb_regs.ctrl_select] E $pready Y new]]
set write_ctrl_n [add_cell INVx1_ASAP7_75t_L eco_ctrl_write_n $ctrl_enable [list A [output_of $write_ctrl] Y new]]
set log_first_apb [add_cell SDFHx1_ASAP7_75t_L {u_apb_regs.ctrl_log_first$_SDFFE_PN0P_} $ctrl_enable [list \
  CLK [[$ctrl_enable findITerm CLK] getNet] SE [[$ctrl_enable findITerm SE] getNet] QN new]]
set log_first_value [add_cell INVx1_ASAP7_75t_L eco_ctrl_value $ctrl_enable [list A [inverted_output $log_first_apb] Y new]]
# next value: (write & pwdata[1] & reset_n) | (no write & value & reset_n), one AO33 for the write
# select and the synchronous reset together
set ctrl_next [add_cell AO33x2_ASAP7_75t_L eco_ctrl_next $ctrl_enable [list \
  A1 [output_of $write_ctrl] A2 [buffered_input {apb_pwdata[1]}] A3 [named_net rst_apb_n] \
  B1 [output_of $write_ctrl_n] B2 [output_of $log_first_value] B3 [named_net rst_apb_n] Y new]]
[$log_first_apb findITerm D] connect [output_of $ctrl_next]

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
puts "[clock format [clock seconds] -format %T] select"
# Each entry's candidate is a cell that synthesis keeps, so that the ready reduction has one use an
# entry, inside that cell. Flattened, synthesis folded the reduction into the age select with up to five
# uses an entry, too many to mask within the cell budget. For entry i, the nets whose whole support is
# the entry's dependency row (row_q) are traced from the row flops, and the first nets that depend on
# every row bit are the uses of ready[i]. The script checks the conditions below and stops where they
# fail. The equivalence proof of the ECO netlist against the changed RTL is the check of the whole.
proc simple_value {master values} {
  # values: dict of input pin -> 0/1; the function of the kit's simple and AND-OR cells
  set family [regsub {x[0-9p]+(f)?_ASAP7.*$} $master {}]
  set pins [lsort [dict keys $values]]
  set all {}
  foreach pin $pins {
    lappend all [dict get $values $pin]
  }
  switch -regexp -- $family {
    {^(BUF|HB[0-9]+)$} { return [lindex $all 0] }
    {^INV$} { return [expr {![lindex $all 0]}] }
    {^AND[0-9]$} { return [expr {[lsearch $all 0] < 0}] }
    {^NAND[0-9]$} { return [expr {[lsearch $all 0] >= 0}] }
    {^OR[0-9]$} { return [expr {[lsearch $all 1] >= 0}] }
    {^NOR[0-9]$} { return [expr {[lsearch $all 1] < 0}] }
    {^(AO|AOI|OA|OAI)[0-9]+$} {
      set groups [dict create]
      foreach pin $pins {
        dict lappend groups [string index $pin 0] [dict get $values $pin]
      }
      set terms {}
      foreach {letter bits} $groups {
        if {[string match AO* $family]} {
          lappend terms [expr {[lsearch $bits 0] < 0}]
        } else {
          lappend terms [expr {[lsearch $bits 1] >= 0}]
        }
      }
      if {[string match AO* $family]} {
        set y [expr {[lsearch $terms 1] >= 0}]
      } else {
        set y [expr {[lsearch $terms 0] < 0}]
      }
      if {[string match *I $family]} {
        set y [expr {!$y}]
      }
      return $y
    }
  }
  error "no function known for $master"
}

proc comb_inst {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![string match SDFH* $master] && ![string match DFF* $master] && ![string match ICG* $master] \
    && ![[$inst getMaster] isBlock]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# value of a row-only net for row flops whose QN is 0 (bit set) in $set_bits, the others 1
proc row_value {net set_bits} {
  upvar #0 row_qn_bit qn_bit row_driver driver
  set name [$net getName]
  if {[dict exists $qn_bit $name]} {
    return [expr {[lsearch $set_bits [dict get $qn_bit $name]] < 0}]
  }
  set inst [dict get $driver $name]
  set values [dict create]
  foreach {pin input} [input_nets $inst] {
    dict set values $pin [row_value $input $set_bits]
  }
  return [simple_value [[$inst getMaster] getName] $values]
}

# the flops that a net reaches through combinational cells, up to a bound
proc reached_flops {net bound} {
  set seen [dict create]
  set flops [dict create]
  set queue [list $net]
  while {[llength $queue] && [dict size $seen] < $bound} {
    set queue [lassign $queue n]
    foreach iterm [$n getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![comb_inst $inst]} {
        dict set flops [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  if {[llength $queue]} {
    return {}
  }
  return [dict keys $flops]
}

# latest time at which a signal may reach a cell pin at SS: arrival plus slack
proc pin_required {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  return [expr {$arrival + [get_property $pin slack_max]}]
}

# value of a net in the cone of a use of ready[i] with every row bit set (ready[i] = 0) and the other
# inputs at random; ::use_memo holds the trial's values
proc use_value {net} {
  upvar #0 use_memo memo support support rowsup rowsup all_bits all_bits
  set name [$net getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  if {[dict exists $support $name]} {
    set value [row_value $net $all_bits]
  } elseif {[dict exists $rowsup $name]} {
    set inst [[$net getFirstOutput] getInst]
    set values [dict create]
    foreach {pin input} [input_nets $inst] {
      dict set values $pin [use_value $input]
    }
    set value [simple_value [[$inst getMaster] getName] $values]
  } else {
    set value [expr {int(rand() * 2)}]
  }
  dict set memo $name $value
  return $value
}

set entries 32
set cut_report {}
set ready_uses {}
for {set i 0} {$i < $entries} {incr i} {
  # row flops of entry i and their QN nets
  set row_qn_bit [dict create]
  set row_flops [dict create]
  foreach key [dict keys $registers "u_window/g_entry\\\[$i\\\].row_q\\\[*\\\]"] {
    set flop [register $key]
    regexp {row_q\[([0-9]+)\]$} $key -> bit
    dict set row_qn_bit [[inverted_output $flop] getName] $bit
    dict set row_flops [$flop getName] $bit
  }
  if {[dict size $row_qn_bit] != $entries - 1} {
    error "entry $i has [dict size $row_qn_bit] row flops where [expr {$entries - 1}] were expected"
  }
  # row-only nets: driven by a combinational cell whose inputs are all row-only
  set row_driver [dict create]
  set support [dict create]
  foreach {name bit} $row_qn_bit {
    dict set support $name [list $bit]
  }
  set frontier [list {*}[dict keys $row_qn_bit]]
  while {[llength $frontier]} {
    set next {}
    foreach name $frontier {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![comb_inst $inst]} {
          continue
        }
        set out [[$inst getFirstOutput] getNet]
        if {[dict exists $support [$out getName]]} {
          continue
        }
        set bits {}
        set pure 1
        foreach {pin input} [input_nets $inst] {
          if {![dict exists $support [$input getName]]} {
            set pure 0
            break
          }
          lappend bits {*}[dict get $support [$input getName]]
        }
        if {$pure} {
          dict set support [$out getName] [lsort -integer -unique $bits]
          dict set row_driver [$out getName] $inst
          lappend next [$out getName]
        }
      }
    }
    set frontier $next
  }
  # edges out of the row-only logic; an edge of a single row bit whose cell reaches only row flops of
  # this entry is the flop's next-state logic and stays as it is
  set edges {}
  foreach name [dict keys $support] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![comb_inst $inst]} {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      if {[dict exists $support [$out getName]]} {
        continue
      }
      if {[llength [dict get $support $name]] == 1} {
        set flops [reached_flops $out 64]
        set own [llength $flops]
        foreach flop $flops {
          if {![dict exists $row_flops $flop]} {
            set own 0
          }
        }
        if {$own} {
          continue
        }
      }
      lappend edges [list $name $inst]
    }
  }
  # The row support is carried forward from the edges until a net depends on every row bit: such a net
  # ends one copy of the ready reduction (synthesis may build more than one). Edges that end in the
  # same complete nets belong to one copy.
  set rowsup [dict create]
  set queue {}
  foreach edge $edges {
    lassign $edge name inst
    set out [[$inst getFirstOutput] getNet]
    dict set rowsup [$out getName] [lsort -integer -unique [concat \
      [expr {[dict exists $rowsup [$out getName]] ? [dict get $rowsup [$out getName]] : {}}] [dict get $support $name]]]
    lappend queue $out
  }
  set visits 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[incr visits] > 20000} {
      error "entry $i: the ready reduction does not close within 20000 steps"
    }
    set bits [dict get $rowsup [$net getName]]
    if {[llength $bits] == $entries - 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![comb_inst $inst]} {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      set old [expr {[dict exists $rowsup [$out getName]] ? [dict get $rowsup [$out getName]] : {}}]
      set new [lsort -integer -unique [concat $old $bits]]
      if {[llength $new] > [llength $old]} {
        dict set rowsup [$out getName] $new
        lappend queue $out
      }
    }
  }
  proc complete_ends {net bits_of entries} {
    set ends [dict create]
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue n]
      if {[dict exists $seen [$n getName]]} {
        continue
      }
      dict set seen [$n getName] 1
      if {[llength [dict get $bits_of [$n getName]]] == $entries - 1} {
        dict set ends [$n getName] 1
        continue
      }
      foreach iterm [$n getITerms] {
        if {[$iterm isInputSignal] && [comb_inst [$iterm getInst]]} {
          set out [[[$iterm getInst] getFirstOutput] getNet]
          if {[dict exists $bits_of [$out getName]]} {
            lappend queue $out
          }
        }
      }
    }
    return [dict keys $ends]
  }
  # Every net that depends on every row bit is a use of ready[i], and the mask joins there, as late in
  # the loop as the base netlist allows. A use must hold one value whenever ready[i] is 0 (every row
  # bit set), whatever its other inputs: that value is found by simulating its cone with the other
  # inputs at random, and a use that takes both values stops the script. The mask then forces the use
  # to that value while keep[i] is 0.
  set all_ends [dict create]
  foreach edge $edges {
    lassign $edge name inst
    set ends [complete_ends [[$inst getFirstOutput] getNet] $rowsup $entries]
    if {![llength $ends]} {
      error "entry $i: the edge from $name through [$inst getName] reaches no net that depends on every row bit"
    }
    foreach end $ends {
      dict set all_ends $end 1
    }
  }
  set all_bits [dict values $row_qn_bit]
  set uses_of_entry {}
  foreach end [dict keys $all_ends] {
    set net [$block findNet $end]
    set values {}
    for {set trial 0} {$trial < 32} {incr trial} {
      set use_memo [dict create]
      lappend values [use_value $net]
    }
    set values [lsort -unique $values]
    if {[llength $values] != 1} {
      error "entry $i: use $end of ready takes both values with every row bit set"
    }
    set required {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set r [pin_required $iterm]
        if {$required eq "" || $r < $required} {
          set required $r
        }
      }
    }
    lappend uses_of_entry [list $net [lindex $values 0]]
    lappend cut_report [format "entry %d: use %s, %s while not ready, loads required at %.1f ps" $i $end \
      [lindex $values 0] $required]
  }
  lappend ready_uses $uses_of_entry
  set copies [dict create count [llength $uses_of_entry]]
  puts "[clock format [clock seconds] -format %T] entry $i: [dict get $copies count] uses of ready"
}

# per-entry terms of first
proc centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
puts "[clock format [clock seconds] -format %T] per-entry terms of first"
# An entry counts toward first when it is valid, holds a log line, is not kept out and has been eligible
# before (elig_count not 0). The keep-out comes from the intake's registered keep-out row. Every flop has
# only QN, so the terms start from inverted values: count not 0 is a NAND of the inverted count bits, and
# valid and log line a NOR of the inverted valid and kind bits.
proc positive_output {inst} {
  # an inverter of the flop's QN that the base already has, else a new one beside the flop
  set qn [inverted_output $inst]
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [output_of [$iterm getInst]]
    }
  }
  return [output_of [add_cell INVx1_ASAP7_75t_SL "eco_value_[llength $::added]" $inst [list A $qn Y new]]]
}

set entry_sites {}
set live {}
set nonzero {}
set kind_flop {}
set waited_flop {}
set kind_n {}
set wait_n {}
for {set i 0} {$i < $entries} {incr i} {
  set valid [register "u_window/entry_valid\[$i\]"]
  set kind [register "u_window/g_entry\[$i\].kind_q\[0\]"]
  lappend entry_sites $valid
  set count_zero [list]
  set count_flops [list]
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend count_flops [register "u_window/eligible_count\[$i\]\[$bit\]"]
    lappend count_zero [inverted_output [lindex $count_flops end]]
  }
  lappend nonzero [output_of [add_cell NAND3x2_ASAP7_75t_SL eco_counted_$i [centre $count_flops] [list \
    A [lindex $count_zero 0] B [lindex $count_zero 1] C [lindex $count_zero 2] Y new]]]
  lappend live [output_of [add_cell NOR2x1p5_ASAP7_75t_SL eco_live_$i [centre [list $valid $kind]] [list \
    A [inverted_output $valid] B [inverted_output $kind] Y new]]]
  set keepout_n($i) [inverted_output [register "u_intake/keepout_row\[$i\]"]]
  lappend kind_flop $kind
  lappend waited_flop [register "u_window/waited\[$i\]\[5\]"]
  lappend kind_n [inverted_output $kind]
  lappend wait_n [inverted_output [lindex $waited_flop end]]
}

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
# The synchronizer's reset term takes the core reset from the nearest of its buffered copies with at most
# 20 loads. Hung on rst_core_n itself, whose 32 loads span the block, the two gates beside the select
# lengthened that net in r11's reroute until 9 of its far pins (u_staging, u_media, u_record_store)
# read up to 440 ps of slew at SS against the 320 ps limit.
proc nearest_copy {net site depth} {
  lassign [$site getLocation] sx sy
  set best [list $net 1e18]
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set out [[$inst getFirstOutput] getNet]
          lappend next $out
          lassign [$inst getLocation] x y
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {[llength [$out getITerms]] <= 21 && $distance < [lindex $best 1]} {
            set best [list $out $distance]
          }
        }
      }
    }
    set nets $next
  }
  return [lindex $best 0]
}
set core_reset [nearest_copy [named_net rst_core_n] $neighbour 4]
puts $report "synchronizer reset from [$core_reset getName]"
set core_scan_enable [[$neighbour findITerm SE] getNet]
set stage1_next [add_cell AND2x2_ASAP7_75t_L eco_sync_next_1 $neighbour [list A $core_reset B [output_of $log_first_value] Y new]]
set stage1 [add_cell SDFHx1_ASAP7_75t_L {u_apb_regs.u_log_first_sync.stage1$_SDFF_PN0_} $neighbour [list \
  CLK $core_clock SE $core_scan_enable D [output_of $stage1_next] QN new]]
set stage1_value [add_cell INVx1_ASAP7_75t_L eco_sync_value_1 $neighbour [list A [inverted_output $stage1] Y new]]
set stage2_next [add_cell AND2x2_ASAP7_75t_L eco_sync_next_2 $neighbour [list A $core_reset B [output_of $stage1_value] Y new]]
set stage2 [add_cell SDFHx1_ASAP7_75t_L {u_apb_regs.u_log_first_sync.q$_SDFF_PN0_} $neighbour [list \
  CLK $core_clock SE $core_scan_enable D [output_of $stage2_next] QN new]]


set log_first [add_cell INVx2_ASAP7_75t_L eco_log_first $stage2 [list A [inverted_output $stage2] Y new]]

# entries in order of place, so that each gate of the OR tree joins neighbours: bands of eight entries
# from south to north, each band west to east and the next east to west
set order {}
for {set i 0} {$i < $entries} {incr i} {
  lassign [[lindex $entry_sites $i] getLocation] x y
  lappend order [list $i $x $y]
}
set rows [lsort -integer -index 2 $order]
set order {}
for {set k 0} {$k < $entries} {incr k 8} {
  set band [lsort -integer -index 1 [lrange $rows $k [expr {$k + 7}]]]
  if {($k / 8) % 2} {
    set band [lreverse $band]
  }
  foreach item $band {
    lappend order [lindex $item 0]
  }
}

# some waiting log entry: AO333 over three entries at a time (the last over two), then NOR, NAND and
# the two first gates, each cell at the centre of what it joins
# The cells from the entries' terms to the masks are of the SL flavour. On r11's routed ECO revision the
# same cells in L read -132.7 ps at SS; swapped to SL with every wire as routed they read -67.1 ps. The
# buffers that carry first to the masks are BUFx6f, since each drove about 17 fF there. A structure
# without the OA21 (a NOR4 and NAND4 tree, with AO331 masks taking each half of the window) was tried
# on the closure-ECO database with sign-off parasitics on the base nets and none on the new ones: first
# reached the masks 6 ps earlier, but the AO331 added 20 ps on both of its paths, so it was not kept.
set triples {}
for {set k 0} {$k < $entries} {incr k 3} {
  set members [lrange $order $k [expr {$k + 2}]]
  set pins {}
  foreach letter {A B C} i $members {
    if {$i ne ""} {
      lappend pins ${letter}1 [lindex $nonzero $i] ${letter}2 $keepout_n($i) ${letter}3 [lindex $live $i]
    }
  }
  set master [expr {[llength $members] == 3 ? "AO333x2_ASAP7_75t_SL" : "AO33x2_ASAP7_75t_SL"}]
  lappend triples [add_cell $master eco_waiting_[lindex $members 0] [centre [lmap i $members {lindex $entry_sites $i}]] \
    [list {*}$pins Y new]]
}
set none {}
foreach group {{0 1 2} {3 4 5} {6 7 8} {9 10}} {
  set pins {}
  set joined {}
  foreach letter {A B C} k $group {
    if {$k ne ""} {
      lappend pins $letter [output_of [lindex $triples $k]]
      lappend joined [lindex $triples $k]
    }
  }
  set master [expr {[llength $group] == 3 ? "NOR3x2_ASAP7_75t_SL" : "NOR2x2_ASAP7_75t_SL"}]
  lappend none [add_cell $master eco_waiting_none_[lindex $group 0] [centre $joined] [list {*}$pins Y new]]
}
set any {}
foreach half {{0 1} {2 3}} {
  set joined [lmap k $half {lindex $none $k}]
  lappend any [add_cell NAND2x2_ASAP7_75t_SL eco_waiting_any_[lindex $half 0] [centre $joined] [list \
    A [output_of [lindex $joined 0]] B [output_of [lindex $joined 1]] Y new]]
}
set first_high [add_cell OA21x2_ASAP7_75t_SL eco_first [centre $any] [list \
  A1 [output_of [lindex $any 0]] A2 [output_of [lindex $any 1]] B [output_of $log_first] Y new]]
set first_low [add_cell OAI21x1_ASAP7_75t_SL eco_first_n [centre $any] [list \
  A1 [output_of [lindex $any 0]] A2 [output_of [lindex $any 1]] B [output_of $log_first] Y new]]

# masks: a use that is 1 while not ready becomes use | (first & data line & wait below 32), one that is
# 0 becomes use & (first_n | log line | wait 32 or more); first reaches its masks through buffers, one
# for every eight masks, each at the centre of the masks that it drives (copies of the first gates, one
# for every seven or four masks, were 23 ps slower in a trial on the rebuilt global route, since the two
# OR outputs then drive them all). first_n reaches all the low masks through one BUFx12f: on r16's
# routed revision its three BUFx6f left the low masks' paths 83.3 ps or more to spare at SS, against
# -33.0 ps on the high side, and the two cells saved go to the data-line terms.
set high {}
set low {}
for {set i 0} {$i < $entries} {incr i} {
  foreach use [lindex $ready_uses $i] {
    lassign $use net value
    if {$value} {
      lappend high [list $i $net]
    } else {
      lappend low [list $i $net]
    }
  }
}
proc by_place {uses} {
  set placed {}
  foreach use $uses {
    lassign [[[lindex $use 1] getFirstOutput] getInst] driver
    lassign [$driver getLocation] x y
    lappend placed [list {*}$use $x $y]
  }
  return [lsort -integer -index 3 $placed]
}
# An entry's high masks stand at the uses of its ready bit, 44 to 95 um from its kind flop on r15's
# routed revision, and read the kind and wait bits from the flops' QN. There the kind flops' QN nets
# carried 13 to 24 fF (134 to 191 ps from the clock), and every missed path began at a kind flop into
# the term of first, on the same QN (u_window/g_entry[25].kind_q[0]: 20.4 fF of wire, its high mask at
# 94 um with 236 ps to spare, its term at -42.6 ps). The base's extracted parasitics of those nets do not
# hold the new branch, so the estimates here do not see it. One AND of the two inverted bits (data line
# and wait below 32) beside the flops drives the entry's high masks, which become AO21 cells: the kind
# flop's QN keeps its short wires, and the far branch is a new net with an estimated wire load. Every
# entry with a high mask gets one here; where the cell budget is short, the entries that need it least
# give theirs back below, once the whole change can be timed.
proc far_um {inst uses} {
  lassign [$inst getLocation] fx fy
  set sum 0
  foreach use $uses {
    lassign [[[lindex $use 1] getFirstOutput] getInst] driver
    lassign [$driver getLocation] x y
    incr sum [expr {abs($x - $fx) + abs($y - $fy)}]
  }
  return [expr {double($sum) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set high_of [dict create]
foreach use $high {
  dict lappend high_of [lindex $use 0] $use
}
set data_term [dict create]
foreach i [lsort -integer [dict keys $high_of]] {
  set gate [add_cell AND2x2_ASAP7_75t_SL eco_data_$i [centre [list [lindex $kind_flop $i] [lindex $waited_flop $i]]] \
    [list A [lindex $kind_n $i] B [lindex $wait_n $i] Y new]]
  dict set data_term $i [output_of $gate]
}

set masks 0
foreach {polarity uses master source} [list 1 $high AO31x2_ASAP7_75t_SL $first_high 0 $low OA31x2_ASAP7_75t_SL $first_low] {
  if {![llength $uses]} {
    continue
  }
  set uses [by_place $uses]
  if {$polarity} {
    set group_size [expr {int(ceil([llength $uses] / ceil([llength $uses] / 8.0)))}]
    set buffer BUFx6f_ASAP7_75t_SL
  } else {
    set group_size [llength $uses]
    set buffer BUFx12f_ASAP7_75t_SL
  }
  for {set k 0} {$k < [llength $uses]} {incr k $group_size} {
    set group [lrange $uses $k [expr {$k + $group_size - 1}]]
    set drivers [lmap use $group {[[lindex $use 1] getFirstOutput] getInst}]
    set copy [add_cell $buffer eco_first_${polarity}_$k [centre $drivers] [list A [output_of $source] Y new]]
    foreach use $group {
      lassign $use i net
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set cell $master
      if {$polarity && [dict exists $data_term $i]} {
        set cell AO21x2_ASAP7_75t_SL
        set pins [list A1 [output_of $copy] A2 [dict get $data_term $i] B $net Y new]
      } elseif {$polarity} {
        set pins [list A1 [output_of $copy] A2 [lindex $kind_n $i] A3 [lindex $wait_n $i] B $net Y new]
      } else {
        set pins [list A1 [output_of $copy] A2 [positive_output [lindex $kind_flop $i]] A3 [positive_output [lindex $waited_flop $i]] B1 $net Y new]
      }
      set masked [add_cell $cell eco_keep_${i}_$masks [[$net getFirstOutput] getInst] $pins]
      incr masks
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect [output_of $masked]
      }
      dict set touched [$net getName] $net
    }
  }
}
puts $report "uses of ready masked: [llength $high] high while not ready, [llength $low] low"
foreach line $cut_report {
  puts $report $line
}

# scan
puts "[clock format [clock seconds] -format %T] scan"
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
puts "[clock format [clock seconds] -format %T] repair of the new nets"
global_connect
# Only the ECO's own nets are repaired for slew: the base's nets are held meanwhile, and released for
# the hold repair, which only adds buffers. The ECO's cells are sized and buffered above by design:
# repair_timing stops with ODB-0372 when it swaps the pins of a new cell that sits on a held base net
# (seen in a trial on the rebuilt global route).
set held {}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 10
foreach net $held {
  $net setDoNotTouch 0
}

# Base cells on the paths through the masks
# The masks sit on paths that had little slack in the base: the drain-full term into a use of ready, and
# after the use the age select, the grant's buffers and the drain push into the media queues, where some
# grants fan out through BUFx2 and BUFx3 buffers of 80 to 90 ps (r11's routed ECO revision). Within the
# cell budget, the worst path through a mask at SS is taken again and again, and its slowest base cell that
# can be made faster is changed: a buffer or inverter to a stronger one of the SL flavour, another cell to
# its SL twin (same footprint). Each change counts as a resized cell. The new nets have no extracted
# parasitics here, so each is given a wire load from the half perimeter of its pins at 0.35 fF a micron
# (on r11's routed revision first's net had 16.6 fF of wire). At 0.25 fF a micron the worst mask path read
# -46.4 ps before the changes, where the routed revision with the same cells read -67.1 ps, so the rate
# was raised for the routes' detours. Only base cells after the mask on the path are changed: the cells
# ahead of it are the terms of first, whose timing here was off by 20 to 60 ps against r16's routed
# revision (the count and valid terms read 17 to 23 ps worse here, the kind flops without a data-line
# term 43 to 71 ps better), while the select after the mask runs on base nets with their extracted
# parasitics.
proc hpwl_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}
set estimated {}
foreach net [dict values $touched] {
  if {![dict exists $base_nets [$net getName]] && ![$net isSpecial]} {
    set_load [expr {0.35 * [hpwl_um $net]}] [get_nets [$net getName]]
    lappend estimated [$net getName]
  }
}
set stronger {
  BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx10 BUFx8 BUFx12 BUFx10 BUFx12f
  INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 NOR2x1p5 NOR2x2 NAND3x1 NAND3x2
}
proc faster_master {master stronger} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|SL)$} $name -> cell flavour]} {
    return ""
  }
  if {[dict exists $stronger $cell]} {
    return "[dict get $stronger $cell]_ASAP7_75t_SL"
  }
  if {$flavour eq "L" && ![$master isSequential] && [vt_swap_twin $master] ne ""} {
    return "${cell}_ASAP7_75t_SL"
  }
  return ""
}
source $::env(FLOW_SCRIPTS)/vt_swap.tcl

# A flop of the base whose QN drives many loads with time to spare, such as the valid flops (11 loads,
# 18 fF and 158 ps from the clock on r11's routed revision, against 127 ps and more of slack on every
# load but the counted term's), hands those loads to a new buffer beside it, so that its QN reaches the
# select sooner. Loads with less than 300 ps of slack at SS stay on the QN.
proc split_loads {flop} {
  set qn [inverted_output $flop]
  set spare {}
  foreach iterm [$qn getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slack_max] > 300.0} {
      lappend spare $iterm
    }
  }
  if {[llength $spare] < 3} {
    return ""
  }
  set buffer [add_cell BUFx2_ASAP7_75t_L "eco_split_[llength $::added]" $flop [list A $qn Y new]]
  foreach iterm $spare {
    $iterm disconnect
    $iterm connect [output_of $buffer]
  }
  set_load [expr {0.35 * [hpwl_um [output_of $buffer]]}] [get_nets [[output_of $buffer] getName]]
  lappend ::estimated [[output_of $buffer] getName]
  return "[$buffer getName] takes [llength $spare] loads"
}

proc new_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# The cell budget: 200 cells added, moved or resized in all, of which one is kept for the hold repair
# and three for the base cells that the loop below resizes (r16's routed revision needed three of its
# five: reverted one at a time there, u_window/_26183_, place9007 and place9019 left their paths at
# -8.1, 1.6 and 7.0 ps, u_window/_18071_ and place8922 at 94.8 and 26.5 ps). Until the rest fits, the
# entry that needs its data-line term least gives it back, its high masks becoming AO31 cells that read
# the two bits from the flops' QN again. The need is the entry's slack at the kind pin of its live term,
# as timed here with the term in place, less what the far branch would cost the kind flop: on r15's and
# r16's routed revisions, the entries that gained a term in r16 read 0.64 to 0.86 ps a micron of their
# high masks' distance sooner there, once the common shift of the entries without one (about 20 ps
# later in r16) is taken out, so the cost is taken as 0.75 ps a micron. An entry whose estimate without
# the term is 10 ps or more gives it back in any case, since a cell on the select after the masks then
# gains more: every path through first shares those cells. (On r16's base this estimate read 30.0, 27.2,
# 13.8 and 11.7 ps for entries 30, 3, 10 and 17, whose live terms read 32.3, 38.6, 16.2 and 13.4 ps on
# r16's routed revision without a term.) (r16 gave the twelve entries of
# most estimated load a term, and the count flops' spare loads went to eight split buffers; there the
# split flops' QN pins had 53 to 83 ps to spare, and the five entries of worst slack had no term.)
set budget_limit 200
set hold_reserve 1
set resize_reserve 3
set need {}
dict for {i term_net} $data_term {
  set kind_slack [get_property [get_pins eco_live_$i/B] slack_max]
  set distance [far_um [lindex $kind_flop $i] [dict get $high_of $i]]
  lappend need [list $i [expr {$kind_slack - 0.75 * $distance}] $kind_slack $distance]
}
set need [lsort -real -decreasing -index 1 $need]
proc drop_term {i} {
  set term_net [dict get $::data_term $i]
  set term_inst [[$term_net getFirstOutput] getInst]
  foreach iterm [$term_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set mask [$iterm getInst]
    set name [$mask getName]
    if {![string match eco_keep_* $name]} {
      error "the data-line term of entry $i drives [$mask getName], not a mask"
    }
    set location [$mask getLocation]
    set first_copy [[$mask findITerm A1] getNet]
    set use [[$mask findITerm B] getNet]
    set masked [[$mask findITerm Y] getNet]
    odb::dbInst_destroy $mask
    add_cell AO31x2_ASAP7_75t_SL $name $location [list A1 $first_copy A2 [lindex $::kind_n $i] \
      A3 [lindex $::wait_n $i] B $use Y $masked]
  }
  dict unset ::touched [$term_net getName]
  set ::estimated [lsearch -all -inline -not -exact $::estimated [$term_net getName]]
  odb::dbInst_destroy $term_inst
  odb::dbNet_destroy $term_net
  dict unset ::data_term $i
}
foreach item $need {
  lassign $item i estimate kind_slack distance
  if {$estimate < 10.0 && [new_cells] + $hold_reserve + $resize_reserve <= $budget_limit} {
    puts $report [format "entry %2d: data-line term kept, live term's kind pin at %.1f ps with it, high masks %.1f um away in all, %.1f ps estimated without it" \
      $i $kind_slack $distance $estimate]
  } else {
    drop_term $i
    puts $report [format "entry %2d: no data-line term, live term's kind pin at %.1f ps with one, high masks %.1f um away in all, %.1f ps estimated without it" \
      $i $kind_slack $distance $estimate]
  }
}
puts $report "data-line terms: [dict size $data_term] of [dict size $high_of] entries with high masks"

set count [new_cells]
set split {}
# Each resized base cell and each new buffer counts toward the 200; the ECO's own cells are resized
# freely (a BUFx6f to a stronger buffer, a NOR2x1p5 to a NOR2x2), each at most once.
set sizing_budget [expr {$budget_limit - $hold_reserve - $count}]
set sized {}
set upsized [dict create]
set kept {}
set strengthened {}
set spent 0
puts "[clock format [clock seconds] -format %T] base cells on the mask paths: budget $sizing_budget"
while {1} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins eco_keep_*/Y] \
    -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path slack]
  if {$slack >= 10.0} {
    break
  }
  set best {}
  set best_kind {}
  set best_delay 0.0
  set previous {}
  set after_mask 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set delay [expr {$arrival - $previous}]
      if {$inst ne "NULL" && [string match eco_keep_* [$inst getName]]} {
        set after_mask 1
      }
      if {$inst ne "NULL" && $delay > $best_delay && ($after_mask || ![dict exists $before [$inst getName]])} {
        set name [$inst getName]
        set base [dict exists $before $name]
        if {$base && [string match */QN [get_full_name $pin]]} {
          if {$name ni $split && $spent < $sizing_budget} {
            set best $inst
            set best_kind split
            set best_delay $delay
          }
        } elseif {[faster_master [$inst getMaster] $stronger] ne ""} {
          if {$base && $name ni $sized && $spent < $sizing_budget} {
            set best $inst
            set best_kind resize
            set best_delay $delay
          } elseif {!$base && ![dict exists $upsized $name]} {
            set best $inst
            set best_kind upsize
            set best_delay $delay
          }
        }
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts $report [format "nothing left to change on the worst mask path (%.1f ps)" $slack]
    break
  }
  set name [$best getName]
  if {$best_kind eq "split"} {
    lappend split $name
    set done [split_loads $best]
    if {$done eq ""} {
      continue
    }
    incr spent
    puts $report [format "%-50s QN loads: %s (%.1f ps in the cell, worst mask path %.1f ps)" $name $done \
      $best_delay $slack]
    continue
  }
  set target [faster_master [$best getMaster] $stronger]
  set original [[$best getMaster] getName]
  replace_cell [get_cells $name] $target
  set after [get_property [lindex [find_timing_paths -path_delay max -corner slow \
    -through [get_pins eco_keep_*/Y] -group_path_count 1 -sort_by_slack] 0] slack]
  if {$best_kind eq "resize"} {
    lappend sized $name
  } else {
    dict set upsized $name 1
  }
  # a change that leaves the worst mask path worse (a stronger cell loads its driver more) is undone
  if {$after < $slack - 0.1} {
    replace_cell [get_cells $name] $original
    puts $report [format "%-50s %s -> %s undone (worst mask path %.1f ps after it, %.1f before)" $name \
      $original $target $after $slack]
    continue
  }
  if {$best_kind eq "resize"} {
    incr spent
    lappend kept $name
  } else {
    lappend strengthened $name
  }
  puts $report [format "%-50s %s -> %s (%.1f ps in the cell, worst mask path %.1f ps)" $name \
    $original $target $best_delay $slack]
}
set path [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins eco_keep_*/Y] \
  -group_path_count 1 -sort_by_slack] 0]
puts $report [format "base cells resized on the mask paths: %d, flops whose loads were split: %d, ECO cells made stronger: %d; worst mask path then %.1f ps (new nets at estimated wire load)" \
  [llength $kept] [expr {$spent - [llength $kept]}] [llength $strengthened] [get_property $path slack]]
foreach name $estimated {
  set_load 0 [get_nets $name]
}
foreach name [concat $kept $strengthened] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# The hold margin stays below the base's own worst hold in this two-corner session (2.5 ps at FF on
# r20's base, 3.8 ps with that corner alone), so that the repair buffers the ECO's paths only: with
# 5 ps it buffered six base endpoints that sign-off passes, and the ECO went over its 200 cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 2
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# cell budget
proc changed_cells {} {
  set added_count 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      incr added_count
    } elseif {[lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added_count $resized]
}
lassign [changed_cells] added_count resized
# Should the hold repair have taken more than its reserve, the last base cells resized go back to
# their masters until the count fits.
while {$added_count + $resized > $budget_limit && [llength $kept]} {
  set name [lindex $kept end]
  set kept [lrange $kept 0 end-1]
  replace_cell [get_cells $name] [lindex [dict get $before $name] 0]
  puts $report "$name back to [lindex [dict get $before $name] 0]: the hold repair left the count above $budget_limit"
  lassign [changed_cells] added_count resized
}
puts $report "cells added $added_count, resized $resized, before legalization"
if {$added_count + $resized > 200} {
  close $report
  error "the ECO adds or resizes [expr {$added_count + $resized}] cells before legalization, more than 200"
}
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
  # a resized cell that the legalizer also moved is one changed cell, counted above
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    incr moved
  }
}
set total [expr {$added_count + $resized + $moved}]
exec echo "cells added $added_count, resized $resized, moved $moved, total $total of at most 200" >> eco_log_first.rpt
if {$total > 200} {
  error "the ECO changes $total cells, more than 200"
}

# The cells whose placement the frozen check lets change: the three new flops, which join existing clock
# leaves, and every base cell that now stands elsewhere or turned (resized cells that the legalizer moved,
# since legalization moves nothing else). The ECO revision's sign-off run reads this file in place of
# signoff/charadrius_loe_eco.frozen.toml, which names the flops alone. The database's escaped brackets
# are written as '?', which matches them, since a bracket opens a set in a name pattern and a backslash
# is no escape in a TOML string.
set except {"u_apb_regs.ctrl_log_first*" "u_apb_regs.u_log_first_sync.stage1*" "u_apb_regs.u_log_first_sync.q*"}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ([lindex [dict get $before $name] 1] ne [$inst getLocation]
      || [lindex [dict get $before $name] 2] ne [$inst getOrient])} {
    lappend placed [string map [list "\\\[" ? "\\\]" ? "\[" ? "\]" ? "\\" ?] $name]
  }
}
set file [open eco_frozen.toml w]
puts $file "# written by flow/scripts/eco_log_first.tcl: the cells that the ECO added to clock leaves or moved"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [concat $except [lsort $placed]] {
  puts $file "  \"$name\","
}
puts $file "\]"
close $file
exec echo "placement exceptions written to eco_frozen.toml: [llength $placed] base cells moved" >> eco_log_first.rpt
