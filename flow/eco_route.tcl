# The incremental global route runs with -allow_congestion, so the guides that antenna
# repair writes back carry congestion marks, which the detailed router refuses
# (DRT-0352) although it routed the same guides to no violation before. The marks go.
proc clear_guide_congestion {} {
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
    }
  }
}

# Detailed route of the nets that a repair stage left without wires, then antenna repair.
# Where the router refuses a stored wire as diagonal (DRT-1010) or finds no access point
# on a pin of a cell that the repair left alone (DRT-1231), those nets lose their wires
# and the route starts again, up to eight times.
proc route_changed_nets {stage} {
  global flow_dir
  set block [ord::get_db_block]
  set route_options [list -output_drc $flow_dir/$stage.drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set log_start [file size $flow_dir/$stage.log]
    if {![catch {detailed_route {*}$route_options} message]} break
    if {$attempt == 8 || ![regexp {DRT-1010|DRT-1231} $message]} { error $message }
    flush stdout
    set channel [open $flow_dir/$stage.log r]
    seek $channel $log_start
    set text [read $channel]
    close $channel
    set nets {}
    # The messages escape brackets as the database stores them, where a name has any
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net ne "NULL"} { lappend nets $net }
    }
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
      }
    }
    set cleared 0
    foreach net [lsort -unique $nets] {
      if {[$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "report: $stage attempt $attempt stopped on DRT-1010 or DRT-1231, wires cleared on $cleared nets"
    if {!$cleared} { error $message }
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $flow_dir/$stage.antenna.rpt]} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    global_connect
    clear_guide_congestion
    detailed_route {*}$route_options
  }
  puts "report: $stage antenna_nets [check_antennas -report_file $flow_dir/$stage.antenna.rpt]"
  puts "report: $stage router_violations [detailed_route_num_drvs]"
}
