# WIRE SHAPES
# One record a shape as the wire's own decoder lays it out: segments by layer and box,
# vias by name and origin
proc wire_shape_records {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set records {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend records [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend records [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete

  # The path iterator leaves out patches
  set deltas [wire_rect_deltas $wire]
  if {![llength $deltas]} { return $records }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set deltas [lassign $deltas delta]
      lassign $delta x1 y1 x2 y2
      lappend records [list segment [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  $decoder -delete
  return $records
}

# The decoder gives a patch's offsets only through arguments that Tcl cannot pass, so
# they are read from the wire's own data: a patch code (14) and three operands.
proc wire_rect_deltas {wire} {
  set deltas {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    set delta {}
    for {set operand $index} {$operand < $index + 4} {incr operand} {
      lappend delta [$wire getData $operand]
    }
    lappend deltas $delta
  }
  return $deltas
}

proc wire_shapes {net} {
  set rule [$net getNonDefaultRule]
  return [list [expr {$rule eq "NULL" ? "" : [$rule getName]}] [lsort [wire_shape_records $net]]]
}

proc write_net_shapes {file names} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach name [lsort $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    puts $channel [list $name {*}[wire_shapes $net]]
  }
  close $channel
}

proc read_net_shapes {file} {
  set shapes [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set shapes [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $shapes
}

# Nets whose rule or shapes differ between two shape files, or that one of them lacks
proc compare_net_shapes {before_file after_file} {
  set before [read_net_shapes $before_file]
  set after [read_net_shapes $after_file]
  if {![dict size $before]} { error "eco_route: no nets in $before_file" }
  set differ {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $name] || ![dict exists $after $name]} {
      lappend differ $name
    } elseif {[dict get $before $name] ne [dict get $after $name]} {
      lappend differ $name
    }
  }
  return $differ
}

# WIRE COPY
# The decoder's op codes, written out with names, so that the wire can be encoded again
# in another database. Junction ids are kept for the branches that refer to them.
proc wire_ops {wire} {
  set deltas [wire_rect_deltas $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set deltas [lassign $deltas delta]
        lappend ops [list rect {*}$delta]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend ops [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } default {
        error "eco_route: op code $op in the wire of [[$wire getNet] getName]"
      }
  }
  $decoder -delete
  return $ops
}

proc find_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "eco_route: no layer $name" }
  return $layer
}

proc build_wire {net ops} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $ops]
  for {set i 0} {$i < $count} {incr i} {
    set op [lindex $ops $i]
    set kind [lindex $op 0]

    # A rule follows the start of a path that carries one
    set rule ""
    if {$kind in {path junction short virtual} && [lindex $ops [expr {$i + 1}] 0] eq "rule"} {
      lassign [lindex $ops [incr i]] -> rule_name layer_name
      set ndr [$block findNonDefaultRule $rule_name]
      if {$ndr eq "NULL"} { error "eco_route: no rule $rule_name for [$net getName]" }
      set rule [$ndr getLayerRule [find_layer $layer_name]]
      if {$rule eq "NULL"} { error "eco_route: rule $rule_name has no $layer_name" }
    }
    set with_rule [expr {$rule eq "" ? {} : [list $rule]}]

    switch -- $kind {
      path {
        $encoder newPath [find_layer [lindex $op 1]] [lindex $op 2] {*}$with_rule
      }
      junction {
        $encoder newPath [dict get $junctions [lindex $op 1]] [lindex $op 2] {*}$with_rule
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $op 1]] [find_layer [lindex $op 2]] [lindex $op 3] {*}$with_rule
      }
      virtual {
        $encoder newPathVirtualWire [dict get $junctions [lindex $op 1]] [find_layer [lindex $op 2]] [lindex $op 3] {*}$with_rule
      }
      point {
        dict set junctions [lindex $op 1] [$encoder addPoint {*}[lrange $op 2 end]]
      }
      via {
        set via [$block findVia [lindex $op 2]]
        if {$via eq "NULL"} { error "eco_route: no via [lindex $op 2] in the block" }
        dict set junctions [lindex $op 1] [$encoder addVia $via]
      }
      tech_via {
        set via [$tech findVia [lindex $op 2]]
        if {$via eq "NULL"} { error "eco_route: no via [lindex $op 2] in the technology" }
        dict set junctions [lindex $op 1] [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        set inst [$block findInst [lindex $op 1]]
        if {$inst eq "NULL"} { error "eco_route: no cell [lindex $op 1]" }
        $encoder addITerm [$inst findITerm [lindex $op 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
      default {
        error "eco_route: unexpected $kind in the wire of [$net getName]"
      }
    }
  }
  $encoder end
  $encoder -delete
}

# HELD NETS
# A held net becomes special without wires, so that the router leaves it alone, and
# every shape of its wire, vias box by box, becomes a blockage on its layer. Special
# wire boxes do not serve: the router reads each box as a path and extends it by half
# its width at both ends, which left 2,394 met1 spacing violations against unchanged
# wires on the routed database. Where the net has a rule with more than the layer's
# own spacing, the blockage of a segment is widened by the difference, since the
# router applies the rule only to nets that it routes.
proc hold_net {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set blockages 0
  foreach record [wire_shape_records $net] {
    if {[lindex $record 0] eq "via"} {
      lassign $record -> name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} { set via [$block findVia $name] }
      foreach box [$via getBoxes] {
        odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        incr blockages
      }
      continue
    }
    lassign $record -> layer_name x1 y1 x2 y2
    set layer [find_layer $layer_name]
    set margin 0
    if {$rule ne "NULL"} {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} { set margin [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}] }
    }
    odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    incr blockages
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net clearGuides
  $net setNonDefaultRule NULL
  $net setSpecial
  return $blockages
}

# SCRATCH SESSION
# The detailed router rips up and reroutes wires of any regular net near its work, the
# clock trunks too, whatever their wire type or dont_touch. It leaves special nets and
# blockages alone. So the changed nets are routed in a session of their own, read from
# DEF, in which every held net is special, and the wires that the router changed are
# copied back. From the .odb the router crashes on nets made special.
proc route_held_scratch {stage} {
  global flow_dir platform_dir grade_dir sram_master signal_layers clock_layers
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $grade_dir/sram/$sram_master.lef
  read_def $flow_dir/$stage.route.def
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_guides $flow_dir/$stage.route.guide
  set block [ord::get_db_block]

  # HOLD
  set channel [open $flow_dir/$stage.route.held]
  set held [split [string trim [read $channel]] "\n"]
  close $channel
  set blockages 0
  foreach name $held {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: held net $name is not in the DEF" }
    incr blockages [hold_net $net]
  }
  puts "report: $stage held_nets [llength $held] blockages $blockages"

  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [wire_shapes $net]
  }

  # ROUTE
  # Where the router finds no access point on a pin of a cell that the repair left
  # alone (DRT-1231), the nets on that cell lose their wires and the route starts
  # again, up to eight times.
  # The full ECO stage on the first run's routed database stood at 5 violations from the
  # 7th pass to the 51st, all against held clock shapes, so a round ends after 20 passes
  # and the clock nets at its violations are routed in the next (route_changed_nets).
  set route_options [list -output_drc $flow_dir/$stage.drc.rpt -droute_end_iter 20 -or_seed 1 -verbose 1]
  set log $flow_dir/$stage.route.log
  for {set attempt 1} {1} {incr attempt} {
    flush stdout
    set log_start [file size $log]
    if {![catch {detailed_route {*}$route_options} message]} break
    if {$attempt == 8 || ![string match *DRT-1231* $message]} { error $message }
    flush stdout
    set channel [open $log]
    seek $channel $log_start
    set text [read $channel]
    close $channel
    set cleared 0
    foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "report: $stage attempt $attempt stopped on DRT-1231, wires cleared on $cleared nets"
    if {!$cleared} { error $message }
  }
  set violations [detailed_route_num_drvs]

  # WIRES THAT CHANGED
  set channel [open $flow_dir/$stage.route.wires w]
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [wire_shapes $net]} continue
    puts $channel [list wire $name [wire_ops [$net getWire]]]
    incr changed
  }
  puts $channel [list violations $violations]
  close $channel
  puts "report: $stage wires_changed $changed router_violations $violations"
}

# ROUTE ROUND
# One round in the scratch session for the nets that need wires. Every clock net that
# is not among them is held. The round stops when a held net's shapes differ afterwards.
proc route_round {stage nets} {
  global flow_dir
  set block [ord::get_db_block]
  set routed {}
  foreach net $nets { lappend routed [$net getName] }
  set held {}
  foreach name [dict keys [clock_nets]] {
    if {$name ni $routed} { lappend held $name }
  }
  set channel [open $flow_dir/$stage.route.held w]
  puts $channel [join $held "\n"]
  close $channel
  write_net_shapes $flow_dir/$stage.held_before $held

  write_def $flow_dir/$stage.route.def
  write_guides $flow_dir/$stage.route.guide
  set script $flow_dir/$stage.route.tcl
  set channel [open $script w]
  puts $channel "source flow/load.tcl"
  puts $channel "source flow/eco_route.tcl"
  puts $channel "route_held_scratch $stage"
  close $channel
  set start [clock seconds]
  if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash -exit $script >& $flow_dir/$stage.route.log}]} {
    exec tail -20 $flow_dir/$stage.route.log >@ stdout
    error "eco_route: the scratch route stopped, see $flow_dir/$stage.route.log"
  }
  puts [exec grep {^report:} $flow_dir/$stage.route.log]

  # WIRES BACK
  set channel [open $flow_dir/$stage.route.wires]
  set violations ""
  set copied 0
  while {[gets $channel line] >= 0} {
    lassign $line kind name ops
    if {$kind eq "violations"} { set violations $name; continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: routed net $name is not in the database" }
    if {$name in $held} { error "eco_route: the scratch route changed held net $name" }
    build_wire $net $ops
    incr copied
  }
  close $channel
  if {$violations eq ""} { error "eco_route: no violation count from the scratch route" }
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_route: [$net getName] has no wire after the route"
    }
  }

  write_net_shapes $flow_dir/$stage.held_after $held
  set differ [compare_net_shapes $flow_dir/$stage.held_before $flow_dir/$stage.held_after]
  if {[llength $differ]} { error "eco_route: held clock nets changed: [lrange $differ 0 9]" }
  file delete $flow_dir/$stage.route.def $flow_dir/$stage.route.guide
  puts "report: $stage route_round nets [llength $nets] held [llength $held] wires_copied $copied router_violations $violations seconds [expr {[clock seconds] - $start}]"
  return $violations
}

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

# Nets among the given ones that break an antenna rule, compared without the escapes
# that the database keeps in names
proc antenna_nets {nets report} {
  check_antennas -report_file $report
  set channel [open $report]
  set reported [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  set names [dict create]
  foreach {line name} $reported { dict set names [string map {\\ {}} $name] 1 }
  set found {}
  foreach net $nets {
    if {[dict exists $names [string map {\\ {}} [$net getName]]]} { lappend found $net }
  }
  return $found
}

# CLOCK NETS AT THE ROUTER'S VIOLATIONS
# Violations against the held clock wires, which the router sees as blockages and cannot
# move, are read from its report: each held leaf net with a shape within a micron of
# such a violation is returned, to be routed with the change set in another round. A
# trunk net there is only reported, since a trunk stays as the tree stage made it. On
# the first closure run's routed database the full ECO stage kept 5 violations through
# 51 passes, each between a changed net and held clock shapes on met1 or met4.
proc clock_nets_at_violations {report routed_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $report]} { error "eco_route: no router report $report" }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  set unparsed 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $entry -> sources]} { incr unparsed; continue }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry -> x1 y1 x2 y2]} {
      incr unparsed
      continue
    }
    if {[string first obstruction $sources] < 0} continue
    set margin $dbu
    lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }
  if {$unparsed} { error "eco_route: $unparsed entries of $report not parsed" }
  set leaves {}
  set trunks {}
  if {![llength $boxes]} { return [list $leaves $trunks] }
  dict for {name kind} [clock_nets] {
    if {$name in $routed_names} continue
    set near 0
    foreach record [wire_shape_records [$block findNet $name]] {
      if {[lindex $record 0] eq "via"} {
        lassign $record -> -> x y
        set shape [list $x $y $x $y]
      } else {
        set shape [lrange $record 2 5]
      }
      lassign $shape sx1 sy1 sx2 sy2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$sx1 <= $bx2 && $sx2 >= $bx1 && $sy1 <= $by2 && $sy2 >= $by1} { set near 1; break }
      }
      if {$near} break
    }
    if {!$near} continue
    if {$kind eq "leaf"} { lappend leaves $name } else { lappend trunks $name }
  }
  return [list $leaves $trunks]
}

# ROUTE WITH RELEASE
# Routes the nets, and routes them again with the held leaf nets at any violation, up to
# twice. Returns the violation count and the nets routed.
proc route_releasing {stage nets} {
  global flow_dir
  set block [ord::get_db_block]
  set violations [route_round $stage $nets]
  for {set round 1} {$round <= 2 && $violations} {incr round} {
    set routed_names {}
    foreach net $nets { lappend routed_names [$net getName] }
    lassign [clock_nets_at_violations $flow_dir/$stage.drc.rpt $routed_names] leaves trunks
    puts "report: $stage release_round $round clock_leaf_nets [llength $leaves] clock_trunk_nets [llength $trunks]"
    foreach name [concat $leaves $trunks] { puts "clock net at a router violation: $name" }
    if {![llength $leaves]} break
    foreach name $leaves { lappend nets [$block findNet $name] }
    set violations [route_round $stage $nets]
  }
  return [list $violations $nets]
}

# CHANGED NETS
# Routes the given nets with every other clock net held, then repairs antennas on them.
# Nets that take a diode are routed again, with the same release of leaf nets: in the
# eleventh run (82da806) a diode net's wire at a register's D pin stood too close to the
# held leaf wire at its CLK pin, and the stage stopped on that one violation.
proc route_changed_nets {stage nets} {
  global flow_dir
  set block [ord::get_db_block]

  # Without changed nets the routed wires stand as the detailed route left them
  if {![llength $nets]} {
    puts "report: $stage route_round not run, no changed nets"
    return 0
  }
  lassign [route_releasing $stage $nets] violations nets
  for {set round 1} {$round <= 3 && !$violations} {incr round} {
    set violating [antenna_nets $nets $flow_dir/$stage.antenna.rpt]
    if {![llength $violating]} break
    set cells [dict create]
    foreach inst [$block getInsts] { dict set cells [$inst getName] 1 }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    global_connect
    clear_guide_congestion
    set diode_nets {}
    foreach inst [$block getInsts] {
      if {[dict exists $cells [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $diode_nets} { lappend diode_nets $net }
      }
    }
    puts "report: $stage antenna_round $round nets [llength $violating] diode_nets [llength $diode_nets]"
    if {![llength $diode_nets]} break
    lassign [route_releasing $stage $diode_nets] violations
  }
  puts "report: $stage antenna_nets [llength [antenna_nets $nets $flow_dir/$stage.antenna.rpt]]"
  puts "report: $stage router_violations $violations"
  return $violations
}
