# Run as: ODB=ROUTED.odb GRADE_DIR=DIR openroad -exit scripts/check_trunks.tcl

set check_name check_trunks
source scripts/own_checks.tcl

set design $::env(ODB)
if {![file exists $design]} { fail "no database $design" }
read_db $design
source $::env(GRADE_DIR)/grade.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RULE WIDTHS
set rule_width {}
foreach {layer width spacing} $grade_clock_rule {
  dict set rule_width $layer [expr {round($width * $dbu)}]
}
if {[lsort [dict keys $rule_width]] ne [lsort $grade_clock_layers]} {
  fail "the grade rule covers [dict keys $rule_width], not $grade_clock_layers"
}

# TRUNK NETS
set kind [clock_net_kinds]
set trunks [dict keys [dict filter $kind value trunk]]
say "clock nets [dict size $kind], trunk nets [llength $trunks]"
check_clock_reach $kind
if {![llength $trunks]} { fail "no trunk net found below $clock_ports" }

# DETAILED ROUTES
# Guides do not count, and getGCellTileSize crashes where the database has no grid.
set routed 0
foreach name $trunks {
  if {[[$block findNet $name] getWire] ne "NULL"} { incr routed }
}
if {!$routed} { fail "the trunk nets have no routed wires" }
if {[$block getGCellGrid] eq "NULL"} { fail "the database has no gcell grid" }

# PIN ACCESS
# Cell pins are on li1 and met1, so the router has to leave met3 and met4 near each pin.
# A segment that lies within one gcell of a pin of its net counts as pin access. Its
# length is counted and listed apart, on any layer and width, and fails nothing. Every
# other segment must be on met3 or met4 at the rule width.
set gcell [$block getGCellTileSize]

proc pin_areas {net} {
  global gcell
  set areas {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend areas [list [expr {[$box xMin] - $gcell}] [expr {[$box yMin] - $gcell}] \
      [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]]
  }
  return $areas
}

proc near_pin {box areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} { return 1 }
  }
  return 0
}

# ROUTED LENGTH
# Segments are read between the points of each path, and after a via on its new layer.
# Lengths are summed in database units. Patches carry no length and are counted by
# layer only.
set length {}                              ;# layer -> length at the rule width
set narrow {}                              ;# layer -> length below the rule width
set stubs {}                               ;# layer -> pin access length
set stub_count 0
set longest_stub {0 ""}
set patches {}
set misses {}                              ;# net -> length off the rule away from pins
set net_length {}                          ;# net -> length
set unrouted {}
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]

foreach name $trunks {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set areas [pin_areas $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set started 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_codes} {
      set started 0
    } elseif {$opcode in $via_codes} {
      set started 1
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict incr patches [[$decoder getLayer] getName]
    } elseif {$opcode in $point_codes} {
      if {$started} {
        set shape [$wire getShape [$decoder getJunctionId]]
        set layer [[$shape getTechLayer] getName]
        set box [$shape getBox]
        set segment [$shape getLength]
        set width [expr {min([$box dx], [$box dy])}]
        set on_rule [expr {[dict exists $rule_width $layer] && $width >= [dict get $rule_width $layer]}]
        dict incr net_length $name $segment
        if {$on_rule} {
          dict incr length $layer $segment
        } else {
          dict incr narrow $layer $segment
        }
        if {[near_pin $box $areas]} {
          dict incr stubs $layer $segment
          incr stub_count
          if {$segment > [lindex $longest_stub 0]} { set longest_stub [list $segment $name] }
        } elseif {!$on_rule} {
          dict incr misses $name $segment
        }
      }
      set started 1
    }
  }
}

proc um {table {key ""}} {
  global dbu
  if {$key eq ""} { return [expr {[tcl::mathop::+ 0 {*}[dict values $table]] / double($dbu)}] }
  if {![dict exists $table $key]} { return 0.0 }
  return [expr {[dict get $table $key] / double($dbu)}]
}

set total [expr {[um $length] + [um $narrow]}]
if {$total == 0.0} { fail "the trunk nets have no routed length" }

# REPORT
foreach layer [lsort -unique [concat [dict keys $length] [dict keys $narrow]]] {
  say [format "%-5s %10.1f um at the rule width, %10.1f um narrower, %8.1f um of it pin access" \
    $layer [um $length $layer] [um $narrow $layer] [um $stubs $layer]]
}
set stub_total [um $stubs]
set off_rule [um $misses]
say [format "trunk wire %.1f um, pin access %.1f um in %d segments (longest %.2f um on %s)" \
  $total $stub_total $stub_count [expr {[lindex $longest_stub 0] / double($dbu)}] [lindex $longest_stub 1]]
if {[dict size $patches]} { say "patches by layer $patches" }
set away [expr {$total - $stub_total}]
say [format "on met3 and met4 at the rule width %.2f%% of all trunk wire, %.2f%% away from pins" \
  [expr {100.0 * [um $length] / $total}] [expr {$away > 0 ? 100.0 * ($away - $off_rule) / $away : 100.0}]]
set longest [lrange [lsort -integer -decreasing -stride 2 -index 1 $net_length] 0 1]
say [format "longest trunk net %s %.1f um" [lindex $longest 0] [expr {[lindex $longest 1] / double($dbu)}]]
foreach {name segment} [lrange [lsort -integer -decreasing -stride 2 -index 1 $misses] 0 39] {
  say [format "off the rule %-40s %8.1f um" $name [expr {$segment / double($dbu)}]]
}

if {[llength $unrouted]} {
  fail "[llength $unrouted] trunk nets are not routed, first [lindex $unrouted 0]"
}
if {[dict size $misses]} {
  fail [format "%.1f um on %d trunk nets is off met3 and met4 or below the rule width" $off_rule [dict size $misses]]
}
say "PASS"
