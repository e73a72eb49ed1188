source flow/load.tcl
source flow/report.tcl
load_design $flow_dir/02_floorplan.odb
constrain

# TAP CELLS
# Rows are cut around the SRAMs and under the keep-out first, so that no short row
# is left without a tap.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width $tap_distance
tapcell -distance $tap_distance -tapcell_master $tap_master
global_connect

stage_report 03_tap
save_stage 03_tap
