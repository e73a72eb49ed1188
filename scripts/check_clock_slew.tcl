# Run as: ODB=DESIGN.odb CORNER=slow|fast SPEF=CORNER.spef GRADE_DIR=DIR openroad -exit scripts/check_clock_slew.tcl

set check_name check_clock_slew
source scripts/own_checks.tcl
source scripts/load_corner.tcl
set slew_limit 0.40

# CLOCK PINS
# Every pin on the clock nets, from the ports through the tree to the register and SRAM
# clock pins. The SDC sets the same limit with -clock_path, but report_check_types
# leaves that limit out in this build, so sign-off's slew check holds clock pins to the
# 0.75 ns data limit only.
set pins [concat [get_ports $clock_ports] [get_pins -of_objects $clock_nets]]
check_clock_reach [clock_net_kinds]

set worst {0.0 ""}
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { fail "no slew at [get_full_name $pin]" }
  if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  if {$slew > $slew_limit} { lappend over [list $slew [get_full_name $pin]] }
}
say "clock nets [llength $clock_nets], pins [llength $pins]"
say [format "worst transition %.3f ns at %s (limit %.2f)" {*}$worst $slew_limit]
foreach entry [lsort -real -decreasing -index 0 $over] {
  say [format "over the limit %-60s %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}

if {[llength $over]} { fail [format "%d clock pins over %.2f ns, worst %.3f ns" [llength $over] $slew_limit [lindex $worst 0]] }
say "PASS"
