source flow/load.tcl
load_design $flow_dir/01_synth.v
constrain

# OUTLINE
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
source $platform_dir/make_tracks.tcl

# SUPPLY NETS
# Cells and SRAMs share one supply. The rules stay in the database, so every later
# stage only runs global_connect after it adds cells.
add_global_connection -net VDD -power -pin_pattern {^(VPWR|VPB|vccd1)$}
add_global_connection -net VSS -ground -pin_pattern {^(VGND|VNB|vssd1)$}
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# SRAM COLUMNS
# Each column is centred on the core's mid-height, so that the clock trunk along the
# middle passes through a channel.
proc snap_up {y offset} {
  global routing_cell
  return [expr {ceil(($y - $offset) / $routing_cell - 1e-9) * $routing_cell + $offset}]
}

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {^(u_[a-z]+)[./]u_ram_([0-9]+)[./]macro$} [$inst getName] -> group index]} {
    error "floorplan: SRAM [$inst getName] is in no known column"
  }
  dict lappend columns $group [list $index $inst]
}

foreach {group left} $column_left {
  if {![dict exists $columns $group]} { error "floorplan: no SRAMs in $group" }
  set stack [lsort -integer -index 0 [dict get $columns $group]]
  set count [llength $stack]
  set master [[lindex $stack 0 1] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set channels [dict get $column_channels $group]
  if {[llength $channels] != $count - 1} { error "floorplan: $group has $count SRAMs and [llength $channels] channels" }
  set span [expr {$count * $height + [tcl::mathop::+ {*}$channels]}]
  set next_bottom [expr {$core_middle - $span / 2}]
  foreach entry $stack orient [lrange $column_orient 0 [expr {$count - 1}]] channel [concat $channels 0] {
    set inst [lindex $entry 1]
    switch $orient {
      R0 {
        set top [snap_up [expr {$next_bottom + $height}] [expr {-$pin_edge_inset}]]
        set bottom [expr {$top - $height}]
      }
      MX {
        set bottom [snap_up $next_bottom $pin_edge_inset]
        set top [expr {$bottom + $height}]
      }
      default { error "floorplan: no read port edge known for orientation $orient" }
    }
    if {$bottom < $core_bottom + $column_margin || $top > $core_top - $column_margin} {
      error "floorplan: [$inst getName] at $bottom..$top is closer than $column_margin um to the core edge"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] $orient at ($left, [format %.3f $bottom])"
    set next_bottom [expr {$top + $channel}]
  }
}

# KEEP-OUT
# The north-east corner is kept for the chip's temperature sensor and process monitor.
# Cells and wires on every layer are barred, and the power grid stops at its edge.
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
create_blockage -region $keepout
foreach layer {met1 met2 met3 met4 met5} {
  create_obstruction -region $keepout -layer $layer
}

# Rows end at the keep-out's west edge, so no tap, filler or rail lands in it.
set keepout_left [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_bottom [expr {round([lindex $keepout 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_left - $x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}

# Rows that cross a wire corridor end at its edges, so that no tap or cell lands in it
proc cut_rows {left bottom right top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set sites [expr {($left - $x) / $spacing}]
    if {$sites > 0} { odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $sites $spacing }
    set start [expr {$x + (($right - $x + $spacing - 1) / $spacing) * $spacing}]
    set sites [expr {($end - $start) / $spacing}]
    if {$sites > 0} { odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $spacing }
  }
}

# CHANNEL MOUTHS
# Routes into a channel converge at its two ends, and global routing overflowed there
# when the placer filled them. Soft blockages keep the placer out while still letting
# repair and legalization use the space, since a capture register's buffers can't go far.
foreach {group left} $column_left {
  set boxes {}
  foreach entry [dict get $columns $group] {
    lappend boxes [[lindex $entry 1] getBBox]
  }
  set boxes [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set below [lindex $boxes [expr {$i - 1}]]
    set above [lindex $boxes $i]
    set y0 [expr {[$below yMax] / double($dbu)}]
    set y1 [expr {[$above yMin] / double($dbu)}]
    set x0 [expr {[$below xMin] / double($dbu)}]
    set x1 [expr {[$below xMax] / double($dbu)}]
    create_blockage -soft -region [list [expr {$x0 - $mouth_reach}] $y0 [expr {$x0 + $mouth_depth}] $y1]
    create_blockage -soft -region [list [expr {$x1 - $mouth_depth}] $y0 [expr {$x1 + $mouth_reach}] $y1]
    if {$group in $routing_corridors && $y1 - $y0 > 150.0} {
      create_blockage -region [list $x0 $y0 $x1 $y1]
      cut_rows [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      puts "floorplan: $group corridor $y0..$y1 kept free of cells"
    }
  }
}

# PINS
# West edge, north to south: stream input, core clock and reset, status stream, test.
# East edge: pixel clock and reset, then the pixel bus in bit order below the keep-out.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [sta::sort_by_name [get_ports $pattern]] { lappend names [get_full_name $port] }
  }
  return $names
}

set west_groups [dict create \
  clock {clk_core rst_core_n} \
  st {st_data[*] st_valid st_ready} \
  test {test_mode scan_en scan_in[*] scan_out[*]}]
foreach {group range} $west_pins {
  if {$group eq "in"} continue
  lassign $range y0 y1
  set_io_pin_constraint -region left:$y0-$y1 -pin_names [port_names [dict get $west_groups $group]]
}

# in_ready comes from a register of the receiver's skid buffer, whose other
# registers take in_data, so it stands among the data pins.
set stream_pins {in_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit == 28} { lappend stream_pins in_ready }
  lappend stream_pins "in_data\[$bit\]"
}
lassign [dict get $west_pins in] y0 y1
set_io_pin_constraint -region left:$y0-$y1 -pin_names $stream_pins -group -order

set pixel_pins {}
for {set bit 0} {$bit < 60} {incr bit} { lappend pixel_pins "pix_data\[$bit\]" }
lappend pixel_pins pix_de pix_hsync pix_vsync
lassign [dict get $east_pins pix] y0 y1
set_io_pin_constraint -region right:$y0-$y1 -pin_names $pixel_pins -group -order
lassign [dict get $east_pins clock] y0 y1
set_io_pin_constraint -region right:$y0-$y1 -pin_names {clk_pix rst_pix_n}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

source flow/report.tcl
stage_report 02_floorplan
save_stage 02_floorplan
