# Detailed route of the nets that a repair stage left without wires, then antenna repair.
# The router stopped twice with DRT-1010 (a diagonal wire) on nets that the repair had
# not touched and whose stored wires hold no diagonal segment. Those nets lose their
# wires and the route starts again. Three attempts named 49, 16 and 8 nets, so up to
# eight are allowed.
proc route_changed_nets {stage} {
  global flow_dir
  set block [ord::get_db_block]
  set route_options [list -output_drc $flow_dir/$stage.drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set log_start [file size $flow_dir/$stage.log]
    if {![catch {detailed_route {*}$route_options} message]} break
    if {$attempt == 8 || ![string match *DRT-1010* $message]} { error $message }
    flush stdout
    set channel [open $flow_dir/$stage.log r]
    seek $channel $log_start
    set text [read $channel]
    close $channel
    set cleared 0
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      # The message escapes brackets as the database stores them, where a name has any
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "report: $stage attempt $attempt stopped on DRT-1010, wires cleared on $cleared nets"
    if {!$cleared} { error $message }
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $flow_dir/$stage.antenna.rpt]} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    global_connect
    detailed_route {*}$route_options
  }
  puts "report: $stage antenna_nets [check_antennas -report_file $flow_dir/$stage.antenna.rpt]"
  puts "report: $stage router_violations [detailed_route_num_drvs]"
}
