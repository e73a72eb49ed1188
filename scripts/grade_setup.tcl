# Run as: openroad -no_init -exit scripts/grade_setup.tcl, with GRADE_DIR set

set kit_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set out $::env(GRADE_DIR)
file mkdir $out

# GRADE 1 FIGURES
set aging_late 1.06
set data_transition 0.75
set clock_transition 0.40

proc library_value {path key} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp "$key\\s*:\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    error "grade: no $key in $path"
  }
  return $value
}

# TRANSITION LIMITS
# The kit's own limit stands wherever it is already tighter than the grade's.
set limits {}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  set kit [library_value $kit_lib_dir/sky130_fd_sc_hd__$corner.lib default_max_transition]
  dict set limits $corner data [expr {min($kit, $data_transition)}]
  dict set limits $corner clock [expr {min($kit, $clock_transition)}]
}

# CLOCK NON-DEFAULT RULE
read_lef $kit_lef_dir/sky130_fd_sc_hd.tlef
set tech [ord::get_db_tech]
set ndr_lines {}
foreach name {met3 met4} {
  set layer [$tech findLayer $name]
  set width [expr {[$layer getWidth] / 1000.0}]
  set spacing [expr {[$layer getSpacing] / 1000.0}]
  if {$width <= 0 || $spacing <= 0} { error "grade: no minimum width or spacing for $name" }
  lappend ndr_lines "  $name [expr {2 * $width}] [expr {2 * $spacing}]"
  puts "grade: $name minimum width $width spacing $spacing, clock rule [expr {2 * $width}] / [expr {2 * $spacing}]"
}

set widths {}
set spacings {}
foreach line $ndr_lines {
  lassign $line name width spacing
  lappend widths $name $width
  lappend spacings $name $spacing
}
set channel [open $out/clock_ndr.tcl w]
puts $channel "create_ndr -name clock_double -width {$widths} -spacing {$spacings}"
close $channel

set channel [open $out/grade.tcl w]
puts $channel "set grade_aging_late $aging_late"
puts $channel "set grade_transition {$limits}"
puts $channel "set grade_clock_layers {met3 met4}"
puts $channel "set grade_clock_rule {"
puts $channel [join $ndr_lines "\n"]
puts $channel "}"
close $channel

# SRAM LIBERTY
# The view asks 0.04 ns on its address and mask pins, which no cell can drive, and
# repair_design stops on it (RSZ-0090). The flow's copy drops that limit and the SDC's
# 0.75 ns applies instead. The pins are listed for sign-off's macro_pin entries.
set source [glob $sram_dir/lib/${sram}_TT_1p8V_25C.lib]
set channel [open $source]
set text [read $channel]
close $channel
set kept {}
set pins {}
set group ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:bus|pin)\s*\(\s*([A-Za-z0-9_]+)} $line -> name]} { set group $name }
  if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
    lappend pins $group
    continue
  }
  lappend kept $line
}
if {![llength $pins]} { error "grade: no 0.04 ns limit found in $source" }
file mkdir $out/sram
set channel [open $out/sram/[file tail $source] w]
puts -nonewline $channel [join $kept "\n"]
close $channel
set channel [open $out/sram/limited_pins.txt w]
puts $channel [join [lsort -unique $pins] "\n"]
close $channel

# SRAM LEF
# The abstract carries no antenna figures, so input pins get a gate area that lets the
# flow's antenna repair see them.
set channel [open $sram_dir/lef/$sram.lef]
set text [read $channel]
close $channel
set lines {}
set inputs 0
set direction ""
foreach line [split $text "\n"] {
  lappend lines $line
  if {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction] && $direction eq "INPUT"} {
    lappend lines "      ANTENNAGATEAREA 0.06 ;"
    incr inputs
  }
}
set channel [open $out/sram/$sram.lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "grade: [llength $pins] SRAM pin groups without the 0.04 ns limit, $inputs SRAM inputs with antenna area"
