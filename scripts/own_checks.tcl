set clock_ports {clk_core clk_pix}
set note ""

proc say {text} {
  puts "$::check_name: $text$::note"
}

proc fail {reason} {
  say "FAIL $reason"
  exit 1
}

# CLOCK NETS
# Buffers, inverters, delay cells, the test clock mux and the clock gates pass the clock
# on. A net whose loads all pass it on is a trunk net, and a net with a register, latch
# or SRAM clock pin is a leaf net. The search goes on below leaf nets, since a clock gate
# there starts a trunk of its own.
proc clock_input {master pin} {
  if {[regexp {__s?dlclkp_\d+$} $master]} { return [expr {$pin eq "CLK"}] }
  if {[regexp {__mux2_\d+$} $master]} { return [expr {$pin in {A0 A1}}] }
  if {[regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufinv|inv|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]} {
    return [expr {$pin eq "A"}]
  }
  return 0
}

proc clock_pin {master mterm} {
  return [expr {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [regexp {^clk\d$} [$mterm getName]])}]
}

# Antenna diodes take no clock and leave a trunk net a trunk. Any other load that neither
# passes the clock on nor is a clock pin stops the check, because a cell that the search
# does not know would cut its subtree off unseen.
proc clock_load {iterm} {
  set mterm [$iterm getMTerm]
  set master [$mterm getMaster]
  if {[clock_input [$master getName] [$mterm getName]]} { return pass }
  if {[string match *__diode_* [$master getName]]} { return none }
  if {[clock_pin $master $mterm]} { return sink }
  fail "clock net [[$iterm getNet] getName] reaches [[$iterm getInst] getName]/[$mterm getName] ([$master getName]), neither a clock cell nor a clock pin"
}

proc clock_net_kinds {} {
  set block [ord::get_db_block]
  set kind {}
  set pending {}
  foreach port $::clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $kind [$net getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [clock_load $iterm] {
        sink { set leaf 1 }
        pass {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        }
      }
    }
    dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
  }
  return $kind
}

# Every clock pin in the block must be on a clock net. A clock cell that the search took
# for a register would otherwise hide the tree below it.
proc check_clock_reach {kind} {
  set pins_of {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        if {[clock_pin $master $mterm]} { dict lappend pins_of [$master getName] [$mterm getName] }
      }
    }
  }
  set count 0
  set missed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pins_of $master]} continue
    foreach pin [dict get $pins_of $master] {
      incr count
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || ![dict exists $kind [$net getName]]} { lappend missed "[$inst getName]/$pin" }
    }
  }
  if {[llength $missed]} { fail "[llength $missed] of $count clock pins are on no net below $::clock_ports, first [lindex $missed 0]" }
  say "clock pins $count, all on the clock nets"
}

# The timer's names differ from the database's where they hold escapes, so nets are
# matched through the database.
proc timer_nets {kinds} {
  set nets {}
  foreach net [get_nets *] {
    if {[dict exists $kinds [[sta::sta_to_db_net $net] getName]]} { lappend nets $net }
  }
  if {[llength $nets] != [dict size $kinds]} { fail "the timer holds [llength $nets] of the [dict size $kinds] clock nets" }
  return $nets
}

# PARASITICS OF THE CLOCK NETS
# A net that the SPEF names wrongly draws only a warning and stays unannotated, so no
# driver of a clock net may be on the timer's list of unannotated drivers.
proc check_annotation {nets} {
  set drivers {}
  foreach pin [concat [get_ports $::clock_ports] [get_pins -of_objects $nets -filter "direction == output"]] {
    dict set drivers [get_full_name $pin] 1
  }
  tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { fail "report_parasitic_annotation was not understood" }
  set missing {}
  foreach line [split $report "\n"] {
    if {[dict exists $drivers [string trim $line]]} { lappend missing [string trim $line] }
  }
  if {[llength $missing]} { fail "[llength $missing] clock net drivers have no parasitics, first [lindex $missing 0]" }
  say "parasitics on all [dict size $drivers] clock net drivers"
}
