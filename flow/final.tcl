source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
load_design $flow_dir/13_eco_shift.odb
set ::clock_tree_built 1
constrain

# FILL
# Plain fill closes every row, so the wells and rails run unbroken. Decap cells would
# bring met1 shapes beside wires that are already routed.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# PARASITICS
# The kit's extraction rules, as sign-off uses them. The platform's pattern rules miss
# the wide-rule trunks' capacitance.
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner kind} {slow max fast min} {
  extract_parasitics -ext_model_file $extraction_rules.$kind.calibre
  write_spef $flow_dir/final.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/final.$corner.spef
}
stage_report final
report_wire_length -summary

# RESULTS
save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
clock_report final
