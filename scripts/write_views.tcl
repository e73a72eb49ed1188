source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set corner $::env(CORNER)
set mode $::env(MODE)
if {$view ni {constraints model} || $corner ni {slow fast} || $mode ni {func shift}} {
  error "write_views: VIEW $view, CORNER $corner, MODE $mode is no session of the views"
}

# LIBRARIES
# One corner a session. With both corners loaded, the fast timing model takes the slow
# corner's clock-to-output delays, which would hide hold misses at the chip.
set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
read_liberty $::env(GRADE_DIR)/sram/${sram_master}_TT_1p8V_25C.lib
read_db $::env(FINAL_ODB)

# NETLISTS AND ABSTRACT
# The abstract writer covers the whole block with one obstruction a layer. The chip
# places its temperature sensor and process monitor in the keep-out and reaches the
# block's supply straps on met5, so each obstruction is cut into two rectangles around
# the keep-out, and met5 keeps its pins only.
proc keep_out_of_abstract {source target} {
  global keepout_size
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $target w]
  set in_obstructions 0
  set skip_layer 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
    if {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set skip_layer [expr {$layer eq "met5"}]
      if {$skip_layer} continue
    }
    if {$in_obstructions && $skip_layer} continue
    if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent left bottom right top]} {
      set keepout_left [expr {$right - $keepout_size}]
      set keepout_bottom [expr {$top - $keepout_size}]
      puts $output [format "%sRECT %s %s %.3f %s ;" $indent $left $bottom $keepout_left $top]
      puts $output [format "%sRECT %.3f %s %s %.3f ;" $indent $keepout_left $bottom $right $keepout_bottom]
      continue
    }
    puts $output $line
  }
  close $output
}

if {$view eq "model" && $corner eq "slow"} {
  set physical_cells {}
  foreach pattern {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} {
    foreach cell [get_lib_cells -quiet */$pattern] { lappend physical_cells [get_name $cell] }
  }
  write_verilog -remove_cells [lsort -unique $physical_cells] $views_dir/vdec.v
  # The supply netlist keeps every instance of the layout, fill and taps included
  write_verilog -include_pwr_gnd $views_dir/vdec_pg.v
  write_abstract_lef -bloat_occupied_layers $views_dir/vdec.lef.full
  keep_out_of_abstract $views_dir/vdec.lef.full $views_dir/vdec.lef
  file delete $views_dir/vdec.lef.full
}

# PARASITICS
# The final stage's extraction with the kit's rules, maximum at ss and minimum at ff, as
# sign-off extracts. It is read before the SDC, whose port budgets follow the routed tree.
set spef [file rootname $::env(FINAL_ODB)].$corner.spef
if {![file exists $spef]} { error "write_views: no extraction $spef beside the final database" }
if {$view eq "model"} { file copy -force $spef $views_dir/vdec_$corner_name.spef }
read_spef $spef

# CONSTRAINTS
# The constraint sessions read the SDC as sign-off does. The model sessions leave out its
# driving cells and output loads, since the chip times its own and the model writer would
# count them again. Each input gets the edge that the SDC's driver gives it instead, as
# measured in the constraint session of the corner.
set inputs_file $views_dir/vdec_${corner_name}_inputs.sdc
set derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::derates $args
  sdc_set_timing_derate {*}$args
}
if {$view eq "model"} {
  if {![file exists $inputs_file]} { error "write_views: no $inputs_file from the constraint session" }
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  rename set_load {}
  proc set_load {args} {}
}

set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
read_sdc constraints/vdec.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# The SDC of each mode is written at ss, with the aging derate
if {$view eq "constraints"} {
  if {$corner eq "slow"} {
    write_sdc -no_timestamp $views_dir/vdec_$mode.sdc
    puts "write_views: vdec_$mode.sdc"
  }
  if {$mode eq "func"} {
    set output [open $inputs_file w]
    foreach port [all_inputs] {
      foreach side {max min} {
        foreach edge {rise fall} {
          set slew [get_property $port slew_${side}_$edge]
          puts $output [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side $slew [get_full_name $port]]
        }
      }
    }
    close $output
    puts "write_views: edges of [llength [all_inputs]] inputs at $corner_name"
  }
  exit
}
source $inputs_file

# TIMING MODEL
# write_timing_model sets every SDC derate aside, so the delays are written to an SDF,
# multiplied there by the derates that the SDC set (early into the minimum, late into the
# maximum, cells on their IOPATHs and wires on their INTERCONNECTs), and read back as
# annotations in place of the derates. The block's worst slacks must come out the same.
# The reader finds no flat name that holds an escaped slash (u_bitbuf\/u_ram_1\/_208_),
# so the slashes are written plain and read with -unescaped_dividers.
proc derate_table {calls} {
  set table {net,early 1.0 net,late 1.0 cell,early 1.0 cell,late 1.0}
  foreach call $calls {
    set side ""
    set kind ""
    set factor ""
    set cells {}
    foreach argument $call {
      switch -- $argument {
        -early { set side early }
        -late { set side late }
        -cell_delay { set kind cell }
        -net_delay { set kind net }
        default {
          if {[string is double -strict $argument]} {
            set factor $argument
          } elseif {[regexp {^_[0-9a-f]+_p_LibertyCell} [lindex $argument 0]]} {
            foreach cell $argument { lappend cells [get_name $cell] }
          } else {
            error "write_views: set_timing_derate $call is not understood"
          }
        }
      }
    }
    if {$side eq "" || $kind eq "" || $factor eq ""} { error "write_views: set_timing_derate $call is not understood" }
    if {[llength $cells]} {
      if {$kind ne "cell"} { error "write_views: a net derate on library cells" }
      foreach cell $cells { dict set table $cell,$side $factor }
    } else {
      dict set table $kind,$side $factor
    }
  }
  return $table
}

proc derate_sdf {source target table} {
  set input [open $source]
  set output [open $target w]
  set cell_type ""
  while {[gets $input line] >= 0} {
    set line [string map {"\\/" "/"} $line]
    regexp {\(CELLTYPE "([^"]+)"\)} $line -> cell_type
    set kind ""
    if {[string match "*(INTERCONNECT *" $line]} {
      set kind net
    } elseif {[string match "*(IOPATH *" $line]} {
      set kind $cell_type
    }
    if {$kind ne ""} {
      set early [dict get $table [expr {[dict exists $table $kind,early] ? $kind : "cell"}],early]
      set late [dict get $table [expr {[dict exists $table $kind,late] ? $kind : "cell"}],late]
      set scaled ""
      set start 0
      foreach {match minimum maximum} [regexp -all -inline -indices {\((-?[0-9.eE+-]+)::(-?[0-9.eE+-]+)\)} $line] {
        lassign $match from to
        append scaled [string range $line $start [expr {$from - 1}]]
        append scaled [format "(%.6f::%.6f)" \
          [expr {$early * [string range $line {*}$minimum]}] [expr {$late * [string range $line {*}$maximum]}]]
        set start [expr {$to + 1}]
      }
      set line "$scaled[string range $line $start end]"
    }
    puts $output $line
  }
  close $input
  close $output
}

set derated_setup [sta::worst_slack_cmd max]
set derated_hold [sta::worst_slack_cmd min]
set sdf $views_dir/vdec_$corner_name.derated.sdf
write_sdf -digits 6 -no_timestamp $sdf.raw
derate_sdf $sdf.raw $sdf [derate_table $derates]
file delete $sdf.raw
unset_timing_derate
read_sdf -unescaped_dividers $sdf
file delete $sdf
set annotated_setup [sta::worst_slack_cmd max]
set annotated_hold [sta::worst_slack_cmd min]
puts [format "write_views: %s worst setup %.4f ns derated, %.4f ns annotated; worst hold %.4f ns derated, %.4f ns annotated" \
  $corner_name [sta::time_sta_ui $derated_setup] [sta::time_sta_ui $annotated_setup] \
  [sta::time_sta_ui $derated_hold] [sta::time_sta_ui $annotated_hold]]
if {abs($derated_setup - $annotated_setup) > 2e-12 || abs($derated_hold - $annotated_hold) > 2e-12} {
  error "write_views: the annotated delays do not reproduce the derated timing"
}
write_timing_model -library_name vdec_$corner_name -cell_name vdec $views_dir/vdec_$corner_name.lib
