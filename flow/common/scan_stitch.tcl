set block [ord::get_db_block]
set max_length 800

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 910 "Scan: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_q_[[$iterm getInst] getId]"]
    $iterm connect $net
  }
  return $net
}

# FREE PORTS
# A chain port is free while the RTL still passes scan_in straight to scan_out.
set free_ports {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if { $net == $in_net } {
    $bterm disconnect
    lappend free_ports $index
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
    set buffer [[lindex $iterms 0] getInst]
    set input [$buffer findITerm A]
    if { $input != "NULL" && [$input getNet] == $in_net } {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      lappend free_ports $index
    }
  }
}
set free_ports [lsort -integer $free_ports]
utl::report "Scan: free chain ports [join $free_ports {, }]"

# SCAN FLOPS BY CLOCK
# SCAN_CHAINS lists clock:count pairs, so that no chain mixes clocks.
set scan_enable [port_net $block scan_en]
set chains {}
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
  set flops {}
  foreach cell [all_registers -edge_triggered -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] findMTerm SCE] != "NULL" } {
      lappend flops $inst
    }
  }
  if { [llength $flops] == 0 } {
    utl::error FLW 911 "Scan: no scan flops on clock $clock"
  }

  # Vertical slices of equal count, each walked north on its west half and back south on its east half,
  # so that every chain starts and ends near the scan ports on the south edge.
  set flops [lsort -command {apply {{a b} { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }}}} $flops]
  set size [expr { int(ceil([llength $flops] / double($count))) }]
  for { set first 0 } { $first < [llength $flops] } { incr first $size } {
    set slice [lrange $flops $first [expr { $first + $size - 1 }]]
    set half [expr { [llength $slice] / 2 }]
    set north [lsort -command {apply {{a b} { expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }}}} \
      [lrange $slice 0 [expr { $half - 1 }]]]
    set south [lsort -decreasing -command {apply {{a b} { expr { [lindex [$a getLocation] 1] - [lindex [$b getLocation] 1] }}}} \
      [lrange $slice $half end]]
    lappend chains [list $clock [concat $north $south]]
  }
}
if { [llength $chains] != [llength $free_ports] } {
  utl::error FLW 912 "Scan: [llength $chains] chains but [llength $free_ports] port pairs passed straight through"
}

# STITCH
set removed_ties 0
foreach chain $chains port $free_ports {
  if { $chain == "" } {
    utl::error FLW 913 "Scan: port pair $port has no chain"
  }
  lassign $chain clock flops
  # An over-long chain is stitched all the same, so that placement can still be judged, and is left to the
  # test-structure check to refuse.
  if { [llength $flops] > $max_length } {
    utl::warn FLW 914 "Scan: chain $port has [llength $flops] flops, over $max_length"
  }
  set previous [port_net $block "scan_in\[$port\]"]
  foreach inst $flops {
    foreach {pin net} [list SCD $previous SCE $scan_enable] {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if { $old != "NULL" } {
        $iterm disconnect
        # scan_replace ties the new pins off; drop ties left without a load
        foreach driver [$old getITerms] {
          set tie [$driver getInst]
          if { [string match *tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1 } {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
            incr removed_ties
            break
          }
        }
      }
      $iterm connect $net
    }
    set previous [output_net $block [$inst findITerm Q]]
  }
  [$block findBTerm "scan_out\[$port\]"] connect $previous
  utl::report "Scan: chain $port on $clock, [llength $flops] flops"
}
utl::report "Scan: removed $removed_ties tie cells"

# PORT BUFFERS
# The flow buffers ports before global placement, when a chain's ports still pass straight through and scan_en
# drives nothing, so the stitched scan_in, scan_out and scan_en ports would meet flops directly (partition r16:
# 10 ports with no buffer). Each gets a buffer at the port, which the legalizer places and later repair sizes.
proc scan_port_buffer { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_[$bterm getId]"]
  set inner [odb::dbNet_create $block "scan_port_net_[$bterm getId]"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    $bterm connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc is_port_buffer { iterm } {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^scan_(in|out)\[\d+\]$|^scan_en$} $name] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [$bterm getIoType] == "INPUT" } {
    set buffered [expr { [llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]] }]
  } else {
    set driver [$net getFirstOutput]
    set buffered [expr { $driver != "NULL" && [llength $iterms] == 1 && [is_port_buffer $driver] }]
  }
  if { !$buffered } {
    scan_port_buffer $block $name
    incr port_buffers
  }
}
utl::report "Scan: $port_buffers port buffers"
