# A scan data or enable pin that only a tie cell drives
proc unstitched_scan_pin {name} {
  if {![regexp {/(SCD|SCE)$} $name]} { return 0 }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} { return 1 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![string match *conb* [get_property [get_cells -of_objects $driver] ref_name]]} { return 0 }
  }
  return 1
}

proc path_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return "none" }
  return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc stage_report {stage {placed 0}} {
  global flow_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  if {$placed} { estimate_parasitics -placement }

  # TIMING
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend lines "setup_slack_$name [path_slack max -path_group $name -scenes slow]"
  }
  lappend lines "setup_slack_all [path_slack max -scenes slow]"
  lappend lines "setup_tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  lappend lines "hold_slack_fast [path_slack min -scenes fast]"
  lappend lines "hold_slack_slow [path_slack min -scenes slow]"

  # CONSTRAINT COVERAGE
  # Any warning of check_setup (unclocked or unconstrained endpoints, ports without
  # delays, registers on two clocks, loops) stops the stage.
  # Until the chains are stitched, the scan inputs of scan flops are tied and show as
  # unconstrained. Those alone are counted apart.
  check_setup -verbose > $flow_dir/$stage.check_setup
  set channel [open $flow_dir/$stage.check_setup]
  set warnings 0
  set unstitched 0
  set heading ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading]} continue
    if {![regexp {^  (\S+)} $line -> name]} continue
    if {[string match "*unconstrained endpoints*" $heading] && [unstitched_scan_pin $name]} {
      incr unstitched
    } else {
      incr warnings
    }
  }
  close $channel
  lappend lines "check_setup_warnings $warnings"
  lappend lines "unstitched_scan_pins $unstitched"

  # SUPPLY CONNECTIONS
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
  }
  lappend lines "unconnected_supply_pins $unconnected"

  # AREA
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set counts [dict create logic 0 tap 0 macro 0 flop 0 scan_flop 0]
  set areas [dict create logic 0.0 tap 0.0 macro 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match *tapvpwrvgnd* $name] || [$master isFiller]} {
      set kind tap
    } else {
      set kind logic
      if {[regexp {__s?e?df} $name]} {
        dict incr counts flop
        if {[regexp {__s[e]?df} $name]} { dict incr counts scan_flop }
      }
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]
  lappend lines "cells [dict get $counts logic]"
  lappend lines "taps [dict get $counts tap]"
  lappend lines "macros [dict get $counts macro]"
  lappend lines "flops [dict get $counts flop]"
  lappend lines "scan_flops [dict get $counts scan_flop]"
  lappend lines "cell_area_um2 [format %.0f [dict get $areas logic]]"
  lappend lines "utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]"

  set channel [open $flow_dir/$stage.rpt w]
  foreach line $lines {
    puts $channel $line
    puts "report: $stage $line"
  }
  close $channel
  if {$warnings} { error "$stage: check_setup warned, see $flow_dir/$stage.check_setup" }
  if {$unconnected} { error "$stage: $unconnected supply pins are not connected" }
  return $lines
}
