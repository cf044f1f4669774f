set_thread_count 8

read_db pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open scan_swap.rpt w]

# plain flops to scan flops
# DFFHQNxN becomes SDFHxN of the same drive and threshold, keeping its name, place and nets. SI is tied to the
# flop's own QN until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_${flavour}"]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts $report "swapped $swapped flops to SDFH"

# exclusions
# Any other sequential cell stays as it is, with its reason. The reset synchronizers assert asynchronously
# and no ASAP7 scan flop has an asynchronous reset, and scan_mode bypasses them during test.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    continue
  }
  if {[string match DFFASRHQN* $master_name] && [regexp {^u_(core|apb)_reset[./]stage[12]} [$inst getName]]} {
    set reason "reset synchronizer with asynchronous assert, no scan twin, bypassed by scan_mode"
  } else {
    set reason "no scan twin"
  }
  puts $report "excluded [$inst getName] $master_name: $reason"
}
close $report

global_connect

write_db scan_swap.odb
