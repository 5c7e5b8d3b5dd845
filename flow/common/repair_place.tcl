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
  set kept 0
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { lappend macros $inst }
  }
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
    # A buffer whose way to its port crosses a macro stays: its net has to go round the macro, and the repair's
    # repeaters on the straight line would stand at the macro's edges with the wire between them across it (t36:
    # 32 scan_out buffers moved to the south edge, two of their nets crossing the south partitions, 268 gcells
    # of global route overflow).
    set bx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set by [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set x0 [expr { min($bx, $px) }]
    set x1 [expr { max($bx, $px) }]
    set y0 [expr { min($by, $py) }]
    set y1 [expr { max($by, $py) }]
    set crossed ""
    foreach macro $macros {
      set mbox [$macro getBBox]
      if { [$mbox xMin] < $x1 && [$mbox xMax] > $x0 && [$mbox yMin] < $y1 && [$mbox yMax] > $y0 } {
        set crossed [$macro getName]
        break
      }
    }
    if { $crossed ne "" } {
      utl::report "Port buffer [$driver getName] of [$bterm getName] stays: its way to the port crosses $crossed"
      incr kept
      continue
    }
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    set x [expr { min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width) }]
    set y [expr { min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height) }]
    $driver setLocation $x $y
    utl::report "Port buffer [$driver getName] of [$bterm getName] moved [ord::dbu_to_microns [expr { $dx + $dy }]] um to its port"
    incr moved
  }
  utl::report "Port buffers: $moved moved to their ports, $kept kept where the way crosses a macro"
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
}
# SCAN ENABLE BRANCH
# A level may give the scan enables of one clock's registers a branch of their own from the scan enable's port
# buffer (SCAN_ENABLE_BRANCH_CLOCK): one buffer at the registers' centre drives them all, and repair buffers the
# wire to it. At the top the APB chain's 84 scan enables hung deep in the fanout tree of the whole scan enable,
# 1.75 ns from the port, where their bound left 1.5 ns (t36 at global route: -0.25 ns, release 1.1 -0.113 ns in
# shift). Buffers of the old tree that are left with no load are removed.
if { [env_var_exists_and_non_empty SCAN_ENABLE_BRANCH_CLOCK] } {
  set block [ord::get_db_block]
  set clock $::env(SCAN_ENABLE_BRANCH_CLOCK)
  set port [$block findBTerm scan_en]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 980 "Scan enable branch: no connected port scan_en"
  }
  set port_loads [$port getNet]
  set port_loads [lmap iterm [$port_loads getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $port_loads] != 1 } {
    utl::error FLW 981 "Scan enable branch: scan_en drives [llength $port_loads] pins, not its port buffer alone"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set source [[lindex [lmap iterm [$port_buffer getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0] getNet]
  set enables [get_pins -of_objects [all_registers -clock $clock -cells] -filter "lib_pin_name == SCE"]
  if { [llength $enables] == 0 } {
    utl::error FLW 982 "Scan enable branch: no scan enable on the registers of $clock"
  }
  set sx 0
  set sy 0
  set iterms {}
  foreach pin $enables {
    set iterm [sta::sta_to_db_pin $pin]
    lappend iterms $iterm
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set branch_net [odb::dbNet_create $block scan_enable_${clock}]
  set branch [odb::dbInst_create $block $master scan_enable_branch_${clock}]
  [$branch findITerm A] connect $source
  [$branch findITerm X] connect $branch_net
  $branch setLocation [expr { $sx / [llength $iterms] }] [expr { $sy / [llength $iterms] }]
  $branch setPlacementStatus PLACED
  set old_nets {}
  foreach iterm $iterms {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $branch_net
  }
  # Buffers of the old tree left without a load go, from the leaves up
  set removed 0
  set nets [lsort -unique $old_nets]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      if { [llength [$net getBTerms]] } { continue }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { incr loads } elseif { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
      }
      if { $loads > 0 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } { continue }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend next $input
      incr removed
    }
    set nets [lsort -unique $next]
  }
  utl::report "Scan enable branch: [llength $iterms] scan enables of $clock on scan_enable_branch_${clock}, $removed buffers of the old tree removed"
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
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
