set block [ord::get_db_block]
set report [open scan_stitch.rpt w]

# chain members
# Registers are split by clock: chains 0 to 14 take the clk flops and chain 15 the pclk flops. A first
# stage of a synchronizer is a register named stage1, a name that only loe_sync and loe_reset_sync use.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst]
    }
  }
  return $flops
}

proc first_stage {inst} {
  return [regexp {[./]stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# Flops are cut into horizontal bands of equal count, one a chain. Each band runs east along its lower
# half and back west along its upper half, so that both ends of a chain lie near its pins on the west edge.
proc order_chains {flops count} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set chain {}
    foreach flop [lsort -real -index 0 [lrange $band 0 [expr {$half - 1}]]] {
      lappend chain [lindex $flop 2]
    }
    foreach flop [lsort -real -decreasing -index 0 [lrange $band $half end]] {
      lappend chain [lindex $flop 2]
    }
    while {[first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The RTL ties every scan output low. The port is moved from the tie to the last flop, and a tie cell
# that is left driving nothing is removed with its net.
proc stitch {chain index} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set term [$block findBTerm "scan_out\[$index\]"]
  set tie [$term getNet]
  $term disconnect
  $term connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

# chains by location
# Bands are handed to the chains in the order of their scan_in pins from south to north.
set core_chains [order_chains [scan_flops clk] 15]
set pins {}
for {set k 0} {$k < 15} {incr k} {
  lappend pins [list [[[$block findBTerm "scan_in\[$k\]"] getBBox] yMin] $k]
}
set band 0
foreach pin [lsort -integer -index 0 $pins] {
  stitch [lindex $core_chains $band] [lindex $pin 1]
  puts $report "chain [lindex $pin 1] clk [llength [lindex $core_chains $band]] flops"
  incr band
}
set apb_chain [lindex [order_chains [scan_flops pclk] 1] 0]
stitch $apb_chain 15
puts $report "chain 15 pclk [llength $apb_chain] flops"

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[[$inst findITerm SI] getNet] getName] eq [[[$inst findITerm QN] getNet] getName]} {
    puts $report "unchained [$inst getName]"
    incr unchained
  }
}
close $report
if {$unchained} {
  error "$unchained scan flops are left out of every chain"
}
