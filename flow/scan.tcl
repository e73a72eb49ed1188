source flow/load.tcl
source flow/report.tcl
load_design $flow_dir/04_pdn.odb
constrain

# SCAN FLOPS
# Every register becomes its scan twin here. The chains are stitched after global
# placement, from where the flops landed.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
global_connect

stage_report 05_scan
save_stage 05_scan
