source flow/load.tcl
source flow/report.tcl
source flow/clock_report.tcl
source flow/eco_route.tcl
load_design $flow_dir/11_detail_route.odb
set ::clock_tree_built 1
constrain
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach master $padded_masters {
  set_placement_padding -masters $master -left 1 -right 1
}

# PARASITICS FROM THE ROUTE
# The kit's extraction rules, as sign-off uses them. The platform's pattern rules gave
# the wide-rule trunks almost no capacitance (8 fF on the 1.7 mm net from the clk_core
# port buffer, where the kit's rules give 269 fF), which put the routed clock 2.3 ns
# early and showed 1.35 ns of hold misses that are not there. The routed database is
# extracted in a session of its own (flow/extract.tcl), since the detailed router
# misreads the wires that the extractor leaves.
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/11_detail_route.$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end > /dev/null
puts "report: 12_eco before slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count]"

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
# A cell counts as changed when it moved, was resized or had a pin joined to another
# net. Pin swaps leave the cell in place, and the first run of this stage kept their old
# wires, which the router then refused (DRT-1010).
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# LAYERS FOR THE INCREMENTAL ROUTE
# The first run stopped with GRT-0232: the incremental route needs the stage's layer
# adjustments and must keep going past congestion, as the full route did.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental -allow_congestion

# TIE CELLS
# Synthesis left single tie cells driving up to 321 pins, at 6.3 ns of slew.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# CLOCK GATE DRIVE
# Gates whose output wire runs to a distant subtree root get the stronger gate.
set strong_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_2"} continue
  if {[get_property [get_pins [$inst getName]/GCLK] slew_max] <= 0.30} continue
  replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__sdlclkp_4
  incr strong_gates
}
puts "report: 12_eco strong_clock_gates $strong_gates"

# ELECTRICAL REPAIR
# Case analysis keeps repair_design off the test_mode net, which then reached 46 pins
# from one buf_2. It is lifted for the repair only.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# TIMING REPAIR
# Every buffer is kept, the detours too. Only new cells, resized cells and those that
# legalization moves get new wires.
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
detailed_placement -max_displacement {100 20}
global_connect

set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$net ni $changed_nets} { lappend changed_nets $net }
  }
}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "report: 12_eco changed_nets [llength $changed_nets]"
global_route -end_incremental -allow_congestion

# FULL DETAILED ROUTE
# Routed around the old wires, the 9,947 changed nets stopped at 15,887 violations,
# most of them shorts against clock and untouched nets that the router did not rip up.
# Every signal net loses its wires and is routed again from the global route.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

route_changed_nets 12_eco
write_db $flow_dir/12_eco.odb.partial

# PARASITICS AFTER THE REPAIR
# Extraction follows the save, so that the next repair stage routes on the router's own
# wires.
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner kind} {slow max fast min} {
  extract_parasitics -ext_model_file $extraction_rules.$kind.calibre
  write_spef $flow_dir/12_eco.$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/12_eco.$corner.spef
}
report_check_types -max_slew -max_capacitance -violators -format end > /dev/null
puts "report: 12_eco after slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count]"
stage_report 12_eco
file rename -force $flow_dir/12_eco.odb.partial $flow_dir/12_eco.odb
