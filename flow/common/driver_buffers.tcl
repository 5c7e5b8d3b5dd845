# Buffers beside drivers that repair leaves over the slew limit
#
# repair_design leaves nets whose driver has no larger size and whose route crosses an SRAM, where no buffer can
# stand: in partition r16 the stage data selects in front of the pair channels kept up to 1.9 ns of slew at the
# stage registers after repair at global route, and 572 pins over the limit once routed. Each net whose driver
# pin or a load is still over the limit (less the margin, a fraction) gets one buffer of the given cell beside its
# driver, which then drives the whole net. slow_driver_nets reads the nets on the parasitics in use;
# buffer_drivers puts the buffers in and returns their number. Each insertion updates the parasitics, so the
# caller estimates them from the placement for the insertions: on the global route's parasitics every insertion
# rerouted the congested nets around it, and 200 insertions had not ended after 10 minutes (partition r18).
proc slow_driver_nets { margin } {
  set limit_report [sta::with_output_to_variable report { report_check_types -max_slew -violators -digits 3 }]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)} $line -> pin limit slew slack] } {
      continue
    }
    if { $slew < $limit * (1.0 - $margin) } {
      continue
    }
    set sta_pin [get_pins -quiet $pin]
    if { [llength $sta_pin] != 1 } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc buffer_drivers { nets buffer_cell } {
  set count 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    # A buffer that repair put in already drives this net, and a macro's output is repair's to buffer: the
    # buffer would stand at the macro's pin, inside its keep-out
    if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if { !$found } {
      lassign [$inst getLocation] x y
    }
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [get_pins [$iterm getName /]] : [continue] } }]
    if { [llength $loads] == 0 } {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name driver_buffer_$count -net_name driver_buffer_net_$count
    incr count
  }
  return $count
}
