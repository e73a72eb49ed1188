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

# READ CAPTURE REGISTERS
# The SRAM read data pins drive 27.6 fF at most, and on the last routed database they
# saw up to 36.9 fF, with their capture registers placed away from the macros. Each
# capture register, and the enable logic in front of it (two NAND gates after
# synthesis), moves to its pin just outside the read port edge, one row apart.
proc capture_path {net depth} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set cell [$sink getInst]
    if {[[$cell getMaster] isBlock]} continue
    if {[[$sink getMTerm] getName] eq "D"} { return [list $cell] }
    if {$depth == 0} continue
    foreach pin [$cell getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      set rest [capture_path [$pin getNet] [expr {$depth - 1}]]
      if {[llength $rest]} { return [concat [list $cell] $rest] }
    }
  }
  return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_gap [expr {round(2.0 * $dbu)}]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getITermCount] < 2} continue
    set chain [capture_path [$iterm getNet] 4]
    if {![llength $chain]} { error "repair: [$macro getName]/[[$iterm getMTerm] getName] reaches no register" }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set outward [expr {[$pin_box yMin] > $middle}]
    set y [expr {$outward ? [$macro_box yMax] + $capture_gap : [$macro_box yMin] - $capture_gap}]
    foreach cell $chain {
      set height [[$cell getMaster] getHeight]
      set width [[$cell getMaster] getWidth]
      $cell setLocation [expr {$x - $width / 2}] [expr {$outward ? $y : $y - $height}]
      set y [expr {$outward ? $y + $height : $y - $height}]
    }
    incr captured
  }
}
if {!$captured} { error "repair: no SRAM read data pin drives a register" }
puts "report: 07_repair capture_pins $captured"

# ELECTRICAL REPAIR
# Long wires are buffered here, before routing, so that antenna diodes later land on
# strongly driven nets and do not break the slew limit. At 800 um the routed extraction
# of the first chain still showed 2,386 slew misses, on nets of 80 to 175 fF with up to
# 23 diodes behind buf_2 and buf_4 drivers, so wires are split at 500 um. The flow's
# constraints hold test_mode at 0, and repair_design leaves a constant net alone, so its
# case is lifted for the repair. Sign-off holds its pins to the slew limit in every mode.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 500
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup
global_connect

stage_report 07_repair 1
save_stage 07_repair
