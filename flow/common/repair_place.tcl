source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# A level may hold each output port's buffer at its port (PORT_BUFFER_MAX_DISTANCE, in um): a buffer farther from
# its port than that moves beside it, and the net from its driver becomes one that repair can buffer. At the top
# the placer drew two segment receive slices to the band's west end, and their ready outputs' buffers with them,
# so each buffer drove a 2.6 to 3.5 mm port net that no repair reached (release 1.1: seg2_rx_tready 1.407 ns at
# typical; design review record F6).
if { [env_var_exists_and_non_empty PORT_BUFFER_MAX_DISTANCE] } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [ord::microns_to_dbu $::env(PORT_BUFFER_MAX_DISTANCE)]
  set moved 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" } { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" || ![[$driver getMaster] isCore] || [llength [$net getITerms]] != 1 } { continue }
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } { continue }
    set port [$bterm getBBox]
    set px [expr { ([$port xMin] + [$port xMax]) / 2 }]
    set py [expr { ([$port yMin] + [$port yMax]) / 2 }]
    set box [$driver getBBox]
    set dx [expr { abs(([$box xMin] + [$box xMax]) / 2 - $px) }]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2 - $py) }]
    if { $dx + $dy <= $limit } { continue }
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set x [expr { min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    $driver setLocation $x $y
    utl::report "Port buffer [$driver getName] of [$bterm getName] moved [ord::dbu_to_microns [expr { $dx + $dy }]] um to its port"
    incr moved
  }
  utl::report "Port buffers: $moved moved to their ports"
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
estimate_parasitics -placement

# Setup only, so that placement is judged on sized logic; hold waits for the clock tree.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
detailed_placement
estimate_parasitics -placement

# REBUFFER STRINGS
# The repair can leave strings of dozens of rebuffer cells on one side path and then fail on that path.
# Such strings are taken out whole before each later pass.
proc is_rebuffer { inst } {
  return [string match {rebuffer[0-9]*} [lindex [split [$inst getName] /] end]]
}

proc rebuffer_driver { inst } {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [is_rebuffer $driver] } {
        return $driver
      }
    }
  }
  return ""
}

proc remove_rebuffer_strings { } {
  set minimum_chain 4
  set block [ord::get_db_block]

  # A string member is a rebuffer cell whose input comes from another rebuffer cell, or that feeds one.
  array set previous {}
  array set fed {}
  foreach inst [$block getInsts] {
    if { [is_rebuffer $inst] && [$inst findITerm A] != "NULL" } {
      set driver [rebuffer_driver $inst]
      # Only single-load links, so that strings never share a cell
      if { $driver != "" && [llength [[[$driver findITerm X] getNet] getITerms]] == 2 } {
        set previous([$inst getName]) [$driver getName]
        set fed([$driver getName]) 1
      }
    }
  }
  set chains {}
  foreach name [array names previous] {
    if { [info exists fed($name)] } {
      continue
    }
    set chain [list $name]
    while { [info exists previous([lindex $chain end])] } {
      lappend chain $previous([lindex $chain end])
    }
    if { [llength $chain] >= $minimum_chain } {
      lappend chains $chain
    }
  }

  # Each string is taken out by hand: its loads move to the net ahead of its first cell. remove_buffers
  # crashed on these strings, and with an empty argument it would strip every buffer, the clock tree's too.
  set removed 0
  foreach chain $chains {
    set first [$block findInst [lindex $chain end]]
    set last [$block findInst [lindex $chain 0]]
    set source [[$first findITerm A] getNet]
    set sink [[$last findITerm X] getNet]
    if { [llength [$sink getBTerms]] > 0 } {
      continue
    }
    foreach iterm [$sink getITerms] {
      if { [$iterm getInst] != $last } {
        $iterm disconnect
        $iterm connect $source
      }
    }
    foreach name $chain {
      set inst [$block findInst $name]
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        odb::dbNet_destroy $output
      }
    }
    incr removed [llength $chain]
  }
  utl::report "Repair: [llength $chains] rebuffer strings of $minimum_chain or more, $removed cells removed"
}

# LEGALIZATION
# Legalizing the repaired cells cost up to 0.85 ns on the partition, so the repair runs twice more on the
# legal placement, where each legalization moves fewer cells. Repair without buffering ended 1.4 ns worse,
# so only the last pass, after the strings are removed once more, leaves buffering out.
foreach round {1 2} {
  remove_rebuffer_strings
  estimate_parasitics -placement
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
}
remove_rebuffer_strings
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -skip_buffering
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
