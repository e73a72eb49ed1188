source flow/load.tcl
source flow/report.tcl
load_design $flow_dir/05_scan.odb
constrain

# GLOBAL PLACEMENT
foreach master $padded_masters {
  set_placement_padding -masters $master -left 1 -right 1
}
global_placement -timing_driven -density $place_density

# Timing-driven placement buffers long nets on its way.
global_connect

source flow/scan_stitch.tcl

stage_report 06_global_place 1
save_stage 06_global_place
