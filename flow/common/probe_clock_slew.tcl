# Probe: clock pin slews at the typical corner on a placed database, with the placement estimate.
# It reports figures only and passes or fails nothing: sign-off's clocks item judges routed slews (at most 150 ps
# at typical). The estimate reads clock nets slower than extraction does, so only comparisons between runs count.
#   PROBE_ODB   placed database (after the tree)
#   PROBE_SDC   its SDC
#   PROBE_LIBS  typical Liberty files, space-separated
read_db $::env(PROBE_ODB)
foreach library $::env(PROBE_LIBS) {
  read_liberty $library
}
read_sdc $::env(PROBE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set over 0
set worst 0
set worst_pin ""
set pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  incr pins
  if { $slew > 0.150 } {
    incr over
    puts "PROBE over [get_full_name $pin] [format %.1f [expr { $slew * 1000 }]] ps"
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if { $pins == 0 } {
  utl::error FLW 990 "Clock slew probe: no register clock pin in $::env(PROBE_ODB)"
}
puts "PROBE clock pins $pins, over 150 ps $over, worst [format %.1f [expr { $worst * 1000 }]] ps at $worst_pin"
