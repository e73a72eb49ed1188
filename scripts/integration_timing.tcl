source flow/settings.tcl
set corner $::env(CORNER)
set side $::env(TIMING_SIDE)
set result_file $::env(TIMING_RESULT)
file delete $result_file

proc stop {message} {
  puts "integration_timing: FAIL $message"
  exit 1
}

if {$corner ni {slow fast}} { stop "corner $corner is neither slow nor fast" }
set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]

# DESIGN
# The block side is the block's own netlist, parasitics and SDC at the corner, as sign-off
# reads them. The model side is the chip's test top with the timing model in place of the
# block, driven and loaded as the block's SDC assumes.
if {$side eq "block"} {
  set netlist $::env(VIEWS_DIR)/vdec.v
  set spef $::env(VIEWS_DIR)/vdec_$corner_name.spef
  set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib \
    $::env(GRADE_DIR)/sram/${sram_master}_TT_1p8V_25C.lib]
  foreach file [concat $libraries [list $netlist $spef]] {
    if {![file exists $file]} { stop "no file $file" }
  }
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(GRADE_DIR)/sram/${sram_master}.lef
  foreach library $libraries { read_liberty $library }
  read_verilog $netlist
  link_design vdec

  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0 && ![string match "\*D_NET*" $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # The port budgets are left out, because OpenSTA can neither replace nor unset an input
  # delay with a reference pin, and every port is timed from zero below.
  rename set_input_delay sdc_set_input_delay
  rename set_output_delay sdc_set_output_delay
  proc set_input_delay {args} {}
  proc set_output_delay {args} {}
  set ::SIGNOFF_MODE func
  set ::SIGNOFF_ROLE $corner
  set ::clock_tree_built 1
  read_sdc constraints/vdec.sdc
  rename set_input_delay {}
  rename set_output_delay {}
  rename sdc_set_input_delay set_input_delay
  rename sdc_set_output_delay set_output_delay
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  # Without derates only to find the cause of a mismatch, never for the trial itself
  if {[info exists ::env(TIMING_DERATE)] && $::env(TIMING_DERATE) eq "none"} { unset_timing_derate }

  # PARASITICS
  # The report lists the loads of a partly annotated net under its driver, and unconnected
  # outputs and tie cells among the unannotated drivers. Only drivers of connected nets
  # count, tie cells aside, since those drive constants.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set missing {unannotated {} partial {}}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly eq "" ? "unannotated" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      dict lappend missing $section $name
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    dict lappend missing $section $name
  }
  if {$section eq ""} { stop "report_parasitic_annotation was not understood" }
  set unannotated [llength [dict get $missing unannotated]]
  set partial [llength [dict get $missing partial]]
  puts "integration_timing: block $corner, $unannotated connected drivers without parasitics, $partial with parasitics on part of their net"
  foreach name [lrange [concat [dict get $missing unannotated] [dict get $missing partial]] 0 4] { puts "  $name" }
} elseif {$side eq "model"} {
  set cell_library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
  foreach file [list $::env(TECH_LEF) $::env(BLOCK_LEF) $cell_library $::env(MODEL) $::env(TOP_VERILOG)] {
    if {![file exists $file]} { stop "no file $file" }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(BLOCK_LEF)
  read_liberty $cell_library
  read_liberty $::env(MODEL)
  read_verilog $::env(TOP_VERILOG)
  link_design vdec_trial_top
  create_clock -name clk_core -period 13.333 [get_ports clk_core]
  create_clock -name clk_pix -period 22.676 [get_ports clk_pix]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
  # On ideal clocks OpenSTA takes the model's clock tree delay out of its clock-to-output
  # arcs again, so the top's clocks are propagated, with no wire to the block's pins.
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation

  # CHIP DERATES
  # The model carries the block's own derates. The chip's OCV applies to the chip's cells
  # and wires, and the model's cell is held at 1.0 so that the block is not derated twice.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set model_cell [get_lib_cells */vdec]
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $type -early 1.0 $model_cell
    set_timing_derate $type -late 1.0 $model_cell
  }
  set unannotated 0
  set partial 0
} else {
  stop "TIMING_SIDE is $side, neither block nor model"
}

# PORT ARCS
# Each port is timed from or to one clock at a time, with zero port delays, so that a
# figure is the model's own arc: setup is data delay less capture latency plus the
# register's setup, hold is capture latency less data delay plus its hold, and the
# clock-to-output delay is the arrival at the port from the clock port's edge.
proc worst {path_ends kind} {
  set value ""
  foreach path_end $path_ends {
    if {[$path_end is_unconstrained]} continue
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    if {$kind eq "output"} {
      set figure $arrival
    } else {
      set latency [sta::time_sta_ui [$path_end target_clk_delay]]
      set margin [sta::time_sta_ui [$path_end margin]]
      set figure [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    }
    if {$value eq "" || $figure > $value} { set value $figure }
  }
  return $value
}

set clock_ports {clk_core clk_pix}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set outputs [all_outputs]

set arcs {}
foreach clock $clock_ports {
  foreach other $clock_ports {
    unset_input_delay -clock $other $data_inputs
    unset_output_delay -clock $other $outputs
  }
  set_input_delay 0.0 -clock $clock $data_inputs
  set_output_delay 0.0 -clock $clock $outputs

  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach {kind delay} {setup max hold min} {
      set value [worst [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1] $kind]
      if {$value ne ""} { dict set arcs [list $kind $name $clock] $value }
    }
  }
  # Outputs are timed from the registers only, so the input delays go first
  unset_input_delay -clock $clock $data_inputs
  foreach port $outputs {
    set name [get_full_name $port]
    set value [worst [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] output]
    if {$value ne ""} { dict set arcs [list output $name $clock] $value }
  }
}

set channel [open $result_file w]
puts $channel [list side $side corner $corner unannotated $unannotated partial $partial arcs $arcs]
close $channel
puts "integration_timing: $side $corner, [dict size $arcs] arcs written to $result_file"
