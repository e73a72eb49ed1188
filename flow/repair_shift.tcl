# The stages time the functional mode, where the video timing registers are a crossing
# with no hold check. In shift both ends run on clk_core through the test clock mux, so
# hold and recovery are repaired again here in the shift mode, on the same parasitics
# as the stage that made the database.
set ::SIGNOFF_MODE shift
source flow/load.tcl
source flow/report.tcl
set stage $::env(STAGE)
load_design $flow_dir/$stage.odb
set ::clock_tree_built 1
constrain
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach master $padded_masters {
  set_placement_padding -masters $master -left 1 -right 1
}

set routed [expr {$stage eq "10_global_route"}]
proc estimate {} {
  if {$::routed} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
}
estimate
puts "report: ${stage}_shift before setup_slack [path_slack max -scenes slow] hold_slack_fast [path_slack min -scenes fast] hold_slack_slow [path_slack min -scenes slow]"

# REPAIR
if {$routed} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  global_route -start_incremental -allow_congestion
}
repair_timing -setup -setup_margin [expr {$route_gate_setup + 0.02}]
repair_timing -hold -hold_margin [expr {$route_gate_hold + 0.02}]
# On the route the repair's buffers are legalized within 400 sites and 100 rows, as in
# flow/route_repair.tcl, where three found no place within 100 and 20 (DPL-0036).
if {$routed} {
  detailed_placement -max_displacement {400 100}
} else {
  detailed_placement -max_displacement {100 20}
}
check_placement -verbose
global_connect
if {$routed} {
  # This session's router holds only the nets that it routes again, so its overflow
  # says nothing about the whole route: the routing gate takes the figure of the repair
  # session (flow/route_repair.tcl), which routes the whole design first. The count here
  # is printed for the record only.
  tee -variable route_log [list global_route -end_incremental -allow_congestion -verbose]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "repair_shift: no total overflow in the router's congestion report"
  }
  puts "report: ${stage}_shift overflow_of_rerouted_nets_only $overflow"
}
estimate

# FIGURES
# The shift figures go beside the stage's own, for the routing gate.
set lines [list \
  "shift_setup_slack [path_slack max -scenes slow]" \
  "shift_hold_slack_fast [path_slack min -scenes fast]" \
  "shift_hold_slack_slow [path_slack min -scenes slow]"]
set channel [open $flow_dir/$stage.shift w]
foreach line $lines {
  puts $channel $line
  puts "report: ${stage}_shift $line"
}
close $channel
save_stage $stage
