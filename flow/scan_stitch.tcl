# SCAN CHAINS
# Flops are sorted by height, core flops first, and cut into chains of equal length, so
# that each chain holds a band across the block. The pixel flops close the last chains
# behind a lockup latch, because in shift they run on their own branch of the clock tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round($scan_stripe_height * $dbu)}]
set pixel_flops {}
foreach cell [all_registers -clock clk_pix -cells] { dict set pixel_flops [[sta::sta_to_db_inst $cell] getName] 1 }

set core_order {}
set pixel_order {}
foreach inst [$block getInsts] {
  if {![regexp {__se?df} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $y $x [$inst getName] $inst]
  if {[dict exists $pixel_flops [$inst getName]]} {
    lappend pixel_order $entry
  } else {
    lappend core_order $entry
  }
}
set sorted {}
foreach group [list $core_order $pixel_order] {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $group]]] {
    lappend sorted [lindex $entry 3]
  }
}
set total [llength $sorted]
if {$total < $scan_chains} { error "scan: only $total scan flops" }

# Returns the net on an instance pin, making one when the pin is free.
set new_nets 0
proc pin_net {inst pin} {
  global block new_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[incr new_nets]"]
    $iterm connect $net
  }
  return $net
}

# Removes a cell whose outputs no longer reach anything, and then its drivers alike.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { remove_unloaded [$iterm getInst] }
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster $scan_lockup_master]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set latches 0
set lengths {}

# Each chain snakes across its band in an even number of stripes, east first, so that
# both its ends lie near the west edge, where its scan_in and scan_out pins are. Cut
# from one serpentine over the whole block, chain 4 of the thirteenth run started at
# u_reorder/u_write, 3.45 mm from its pin, and its scan_in path missed the functional
# clock by 0.257 ns at the global route. The pixel flops keep their place behind the
# core flops.
proc band_order {flops} {
  global stripe
  if {[llength $flops] < 2} { return $flops }
  set heights {}
  foreach flop $flops { lappend heights [lindex [$flop getLocation] 1] }
  set bottom [tcl::mathfunc::min {*}$heights]
  set height [expr {[tcl::mathfunc::max {*}$heights] - $bottom + 1}]
  set stripes [expr {2 * max(1, round($height / (2.0 * $stripe)))}]
  set rows [lrepeat $stripes {}]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {min($stripes - 1, int(($y - $bottom) * $stripes / $height))}]
    lset rows $row [concat [lindex $rows $row] [list [list $x [$flop getName] $flop]]]
  }
  set order {}
  for {set row 0} {$row < $stripes} {incr row} {
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 0 [lsort -index 1 [lindex $rows $row]]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set core_part {}
  set pixel_part {}
  foreach flop [lrange $sorted $first $last] {
    if {[dict exists $pixel_flops [$flop getName]]} {
      lappend pixel_part $flop
    } else {
      lappend core_part $flop
    }
  }
  set flops [concat [band_order $core_part] [band_order $pixel_part]]

  # A chain must not end on a synchronizer's first stage, so such a flop trades places
  # with the one before it.
  set end [lindex $flops end]
  if {[regexp {/stage1$} [$end getName]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end $end [lindex $flops end-1]]
  }

  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [dict exists $pixel_flops [$flop getName]] != [dict exists $pixel_flops [$previous getName]]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_[incr latches]"]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      lassign [$flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set source [pin_net $latch Q]
    }
    [$flop findITerm SCD] connect $source
    set source [pin_net $flop Q]
    set previous $flop
  }

  # The scan output was tied low in the RTL. Its driver goes, with whatever fed only
  # that driver, and a buffer takes over.
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  lassign [$previous getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $flops]
}
# SCAN ENABLE TREE
# repair_design would string the enable's buffers into one long chain, so the flops get
# a tree of their own: a buf_4 for every run of neighbours in chain order, and a buf_8
# for every group of those.
set sinks {}
foreach flop $sorted {
  lassign [$flop getLocation] x y
  lappend sinks [list [$flop findITerm SCE] $x $y]
}
set level 0
foreach {size master} $scan_enable_tree {
  set drivers {}
  set master [[ord::get_db] findMaster $master]
  incr level
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lrange $sinks $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_[llength $drivers]"]
    set net [odb::dbNet_create $block "scan_enable_${level}_[llength $drivers]"]
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  set sinks $drivers
}
foreach sink $sinks { [lindex $sink 0] connect $scan_enable }

global_connect
puts "scan: $scan_chains chains of [join $lengths { }] flops, $latches lockup latches"
