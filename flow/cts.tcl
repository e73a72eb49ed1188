source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
load_design $flow_dir/08_detail_place.odb
constrain
source $grade_dir/clock_ndr.tcl

foreach master $padded_masters {
  set_placement_padding -masters $master -left 1 -right 1
}

# CLOCK TREE
# The tree is built to 0.23 ns at ss, which leaves sign-off's 150 ps at typical. The
# SDC's 0.40 ns comes back when it is read again below.
set_max_transition 0.23 -clock_path [all_clocks]

estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets \
  -apply_ndr none

# PORT BUFFER
# The tree starts at the core's centre, and the port's own driver cannot drive the wire
# there within the clock slew limit. A test clock mux still on the port net stays there,
# since the SDC looks for it among that net's loads.
set tree_roots {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  if {![string match *mux2* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend tree_roots $pin }
}
set port_box [[lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -net clk_core -load_pins $tree_roots -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -buffer_name clk_core_port_buffer -net_name clk_core_port \
  -location [list [expr {[$port_box xMax] / double($dbu) + 20}] [expr {[$port_box yMin] / double($dbu)}]]
detailed_placement
global_connect

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
constrain
cut_test_clock_mux
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# TIMING REPAIR
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TRUNK RULE
# Only the nets above the last buffer level take the wide rule, and global routing keeps
# them on met3 and met4. Leaf nets stay on the default rule.
set trunks 0
dict for {name kind} [clock_nets] {
  if {$kind ne "trunk"} continue
  assign_ndr -ndr clock_double -net $name
  incr trunks
}
puts "report: 09_cts trunk_nets $trunks"

stage_report 09_cts 1
report_cts
save_stage 09_cts
clock_report 09_cts
