# READ DATA REGISTERS
# Each register that takes an SRAM output goes right under its pin on the bottom edge, in as many rows below
# the keep-out as its width needs. The global placer drew these registers towards their loads, up to 2 mm away,
# and an inclusive region around them made it diverge (GPL-0304). Detailed placement legalizes them later.
# This comes ahead of scan stitching, which orders the chains by location.
#
# A register without a reset has its own tie cell on the reset pin. It moves along, or its net runs back to the
# old place, over the partitions.
source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set row_height 3.78
set core_south [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# Tie cells that drive only this instance
proc own_ties { inst } {
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if { $driver != $inst && [string match sg13g2_tie* [[$driver getMaster] getName]] } {
        lappend ties $driver
      }
    }
  }
  return $ties
}

foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] != "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    continue
  }
  if { [$sram getOrient] != "R0" } {
    utl::error FLW 950 "Read registers: [$sram getName] is not in R0, so its output pins do not face south"
  }
  set sram_box [$sram getBBox]
  set keepout_south [expr { [ord::dbu_to_microns [$sram_box yMin]] - $::plan(holding_halo) }]
  set top_row [expr { floor(($keepout_south - $core_south) / $row_height) - 1 }]

  # Registers in pin order along the edge
  set registers {}
  foreach iterm [$sram getITerms] {
    if { ![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [[$inst getMaster] isSequential] } {
        lappend registers [list [ord::dbu_to_microns $pin_x] $inst]
      }
    }
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 951 "Read registers: no register takes an output of [$sram getName]"
  }
  set registers [lsort -real -index 0 $registers]

  # Rows enough that neighbours in one row do not overlap
  set width [ord::dbu_to_microns [[[lindex $registers 0 1] getMaster] getWidth]]
  set pitch [expr { ([lindex $registers end 0] - [lindex $registers 0 0]) / max(1, [llength $registers] - 1) }]
  set rows [expr { int(ceil($width / max($pitch, 0.01))) }]

  set index 0
  foreach entry $registers {
    lassign $entry pin_x inst
    set row [expr { $top_row - $index % $rows }]
    set x [expr { $pin_x - [ord::dbu_to_microns [[$inst getMaster] getWidth]] / 2 }]
    set y [expr { $core_south + $row * $row_height }]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    foreach tie [own_ties $inst] {
      $tie setLocation [ord::microns_to_dbu [expr { $x + $width }]] [ord::microns_to_dbu $y]
      $tie setPlacementStatus PLACED
    }
    incr index
  }
  utl::report "Read registers: [llength $registers] under [$sram getName] in $rows rows from y $y"
}

# MACRO TIES
# A constant into the partitions comes from one tie cell, so its net ran across the die to all four of them.
# Each macro pin gets a tie of its own beside it.
set split 0
foreach tie [$block getInsts] {
  if { ![string match sg13g2_tie* [[$tie getMaster] getName]] } {
    continue
  }
  set output ""
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output == "" || [$output getNet] == "NULL" } {
    continue
  }
  set net [$output getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { $load == $tie || ![[$load getMaster] isBlock] } {
      continue
    }
    set copy [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_macro$split"]
    set copy_net [odb::dbNet_create $block "[$copy getName]_net"]
    $iterm disconnect
    $iterm connect $copy_net
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    lassign [$iterm getAvgXY] found x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr split
  }
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::report "Macro ties: $split added"

source [file dirname [info script]]/../common/global_place_post.tcl

# SCAN INPUT BUFFERS
# The top's own chains are stitched after the flow buffered the ports, so their inputs met the first flop
# straight from the pin (scan_in[34], [35] and [37] in t13). Each gets a port buffer at its pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && ![string match sg13g2_buf_* [$master getName]] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set name "scan_port_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set buffered [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "Scan ports: $name on [$bterm getName]"
}


# CHANNEL MOUTH BUFFERS
# The ports under the vertical channel (the top's own chains and the scan enables) reach the band only through
# the channel between the south partitions. Repair placed the repeaters of such a net along whichever leg of the
# straight route it chose, and in t36 and t38 the net from chain 36's end at the band's east end to scan_out[36]
# went straight down through the south-east partition, with 134 gcells of global route overflow there. Each of
# these ports therefore gets a buffer at the channel's mouth on the band's south edge, so that one leg of its net
# runs along the band and the other down the channel.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set mouth_x [expr { $die_width / 2 }]
set mouth_y [expr { $die_height / 2 - $::env(BAND_HEIGHT) / 2 + $::plan(partition_halo) + $row_height }]
set mouth_master [[ord::get_db] findMaster sg13g2_buf_4]
set channel_half [expr { $::env(CHANNEL) / 2.0 }]
set mouths 0
foreach bterm [$block getBTerms] {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set px [ord::dbu_to_microns [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]
  set py [ord::dbu_to_microns [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]
  if { $py > $die_height / 4 || abs($px - $mouth_x) > $channel_half || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } { continue }
  # The port's own buffer sits at the pin; the mouth buffer goes between it and the band.
  set port_buffer ""
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set port_buffer [$iterm getInst]
    }
  }
  if { $port_buffer eq "" || [llength [$net getITerms]] != 1 } {
    utl::report "Channel mouth: [$bterm getName] has no port buffer of its own, left as it is"
    continue
  }
  set name "channel_mouth_[regsub -all {[^0-9a-z_]} [$bterm getName] {}]"
  set mouth [odb::dbInst_create $block $mouth_master $name]
  set mouth_net [odb::dbNet_create $block "${name}_net"]
  if { [$bterm getIoType] == "INPUT" } {
    # port -> port buffer -> mouth -> loads
    set inner [[$port_buffer findITerm X] getNet]
    foreach iterm [$inner getITerms] {
      if { [$iterm getInst] != $port_buffer } {
        $iterm disconnect
        $iterm connect $mouth_net
      }
    }
    [$mouth findITerm A] connect $inner
    [$mouth findITerm X] connect $mouth_net
  } else {
    # driver -> mouth -> port buffer -> port
    set inner [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$mouth findITerm A] connect $inner
    [$mouth findITerm X] connect $mouth_net
    [$port_buffer findITerm A] connect $mouth_net
  }
  $mouth setLocation [ord::microns_to_dbu [expr { $mouth_x - [ord::dbu_to_microns [$mouth_master getWidth]] / 2 }]] \
    [ord::microns_to_dbu $mouth_y]
  $mouth setPlacementStatus PLACED
  incr mouths
}
utl::report "Channel mouth: $mouths buffers at x $mouth_x, y $mouth_y um"
