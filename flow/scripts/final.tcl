set_thread_count 8

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FINAL_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# a net named as an instance cannot be written as Verilog
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
  }
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction
# rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# fill
# Decap cells carry M1 shapes that can break spacing to routed wires, so the routed block gets plain filler.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db final.odb
write_def final.def
write_verilog final.v

# gds
# The KLayout technology is written at run time with its LEF paths counted from the DEF's folder, where
# KLayout resolves them. A GDS streamed with broken paths loses its vias with only a warning.
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(KLAYOUT_LAYER_MAP) \
  --output [pwd]/klayout.lyt --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) --reference-dir [pwd]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=charadrius_loe -rd in_def=[pwd]/final.def -rd in_files=$::env(CELL_GDS) \
  -rd seal_file= -rd out_file=[pwd]/final.gds -rd tech_file=[pwd]/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& gds.log

# extracted timing at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef final.spef
read_spef -corner slow final.spef
read_spef -corner fast final.spef

tee -file final.rpt -quiet {report_worst_slack -max -digits 1}
tee -file final.rpt -append -quiet {report_tns -digits 1}
tee -file final.rpt -append -quiet {report_worst_slack -min -digits 1}
tee -file final.rpt -append -quiet {report_clock_skew}
tee -file final.rpt -append -quiet {report_design_area}
tee -file final_paths.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 20 -digits 1}
tee -file final_paths.rpt -append -quiet {report_checks -path_delay min -corner fast -group_path_count 20 -digits 1}
