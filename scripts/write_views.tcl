source flow/load.tcl

set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
load_design $::env(FINAL_ODB)

# The SDC takes its mode and its aging from these, as it does in sign-off
set ::SIGNOFF_MODE [expr {$view eq "shift" ? "shift" : "func"}]
set ::SIGNOFF_ROLE [expr {$view eq "fast" ? "fast" : "slow"}]
constrain

# CONSTRAINTS
write_sdc -no_timestamp $views_dir/vdec_$::SIGNOFF_MODE.sdc
if {$view eq "shift"} { exit }

# NETLIST AND ABSTRACT
if {$view eq "slow"} {
  set physical_cells {}
  foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} {
    foreach cell [get_lib_cells -quiet */$pattern] { lappend physical_cells [get_name $cell] }
  }
  write_verilog -remove_cells [lsort -unique $physical_cells] $views_dir/vdec.v
  write_abstract_lef -bloat_occupied_layers $views_dir/vdec.lef
}

# PARASITICS AND TIMING MODEL
# The slow corner takes the kit's maximum RC rules and the fast corner its minimum.
set rc_rules [dict create \
  slow [list max ss_100C_1v60] \
  fast [list min ff_n40C_1v95]]
lassign [dict get $rc_rules $view] extreme corner_name
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre

define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $views_dir/vdec_$corner_name.spef
read_spef -corner $view $views_dir/vdec_$corner_name.spef
write_timing_model -scene $view -library_name vdec_$corner_name -cell_name vdec $views_dir/vdec_$corner_name.lib
