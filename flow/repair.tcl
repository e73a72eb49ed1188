source flow/load.tcl
source flow/report.tcl
load_design $flow_dir/06_global_place.odb
constrain
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets its own buffer beside the pin. buffer_ports skips
# inputs held by case analysis, so test_mode is buffered by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
insert_buffer -net test_mode -buffer_cell sky130_fd_sc_hd__buf_2 -buffer_name test_mode_buffer -net_name test_mode_buffered
global_connect

# ELECTRICAL REPAIR
repair_design
global_connect

stage_report 07_repair 1
save_stage 07_repair
