read_db $::env(VIEW_ODB)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
# Early views, before routing, take placement parasitics
if { $::env(VIEW_SPEF) == "" } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(VIEW_SPEF)
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into the arcs that start at it, and the top drives the pins
# with its own cells, so the view is written from a copy of the SDC without set_driving_cell.
set sdc [open $::env(PROJECT_SDC)]
set text [read $sdc]
close $sdc
set edited [regsub -all -line {^set_driving_cell .*$} $text ""]
if { $edited == $text } {
  utl::error FLW 950 "Timing view: no set_driving_cell in $::env(PROJECT_SDC)"
}
set view_sdc $::env(VIEW_OUT).sdc
set sdc [open $view_sdc w]
puts -nonewline $sdc $edited
close $sdc
set ::clock_tree_built 1
read_sdc $view_sdc

# The model carries the tree's insertion delay; the source latency belongs to the top.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_OUT)
