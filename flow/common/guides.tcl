# Global-route guides for the detailed router
#
# repair_antennas reroutes the nets that get diodes and marks their guides congested wherever global routing
# still has overflow, and the detailed router then stops on them (DRT-0352, partition r15), although the global
# route before it was allowed that overflow. release_guides writes those guides again unmarked, as
# -allow_congestion does, and returns how many it wrote.
proc release_guides { block } {
  set released 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if { ![$guide isCongested] } { continue }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr released
    }
  }
  return $released
}

# Global routing gives each pin of a net the pin's whole gcell on every layer from the pin up to the net's lowest
# routing layer. The detailed router saves vias and runs the last microns to a trunk pin on Metal2 or Metal3
# inside that gcell (partition r21: 857 of the 1,011 clock-trunk misses). pin_guides cuts a net's guides below
# min_level that hold one of its pins back to the boxes of its pins, so that the router leaves each pin on a via
# stack, and returns how many guides it cut. A guide below min_level that holds no pin is a stretch of the route
# itself, which global routing put there; it stays, since without it the guides fall apart (t40: a pclk net
# rerouted on Metal3 after repair lost its middle, and the detailed router stopped with DRT-0218 on 7 nets).
proc pin_guides { net min_level } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set grid [lsort -integer -unique [[[$net getBlock] getGCellGrid] getGridX]]
  set gcell [expr { [lindex $grid 2] - [lindex $grid 1] }]
  set cut 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getRoutingLevel] >= $min_level } { continue }
    set box [$guide getBox]
    set holds_pin 0
    foreach pin $pins {
      if { [$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin] } {
        set holds_pin 1
        break
      }
    }
    # A longer guide that holds a pin is also a stretch of the route, and stays whole
    if { !$holds_pin || [$box dx] > $gcell || [$box dy] > $gcell } { continue }
    foreach pin $pins {
      set x0 [expr { max([$box xMin], [$pin xMin]) }]
      set y0 [expr { max([$box yMin], [$pin yMin]) }]
      set x1 [expr { min([$box xMax], [$pin xMax]) }]
      set y1 [expr { min([$box yMax], [$pin yMax]) }]
      if { $x0 < $x1 && $y0 < $y1 } {
        set copy [odb::dbGuide_create $net $layer [$guide getViaLayer] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      }
    }
    odb::dbGuide_destroy $guide
    incr cut
  }
  return $cut
}

# At the top, the trunk runs from the clock port to each partition's clock pin. The tree builder shares its
# nets with the top's registers, and the repairs after it insert repeaters whose nets carry no rule (release
# 1.1: three nets into the partitions without the rule, 2.1 to 2.3 mm long, most of the top's trunk misses).
# partition_clock_nets returns every net from which a clock pin of a partition instance is reached through
# repeaters, as the clock-trunk report counts the top's trunk.
proc is_repeater { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } { continue }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr { $inputs == 1 && $outputs == 1 }]
}

proc partition_clock_nets { block partition clock_pin } {
  # Walk up from each partition clock pin through the repeaters that drive it, to the clock port.
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $partition } { continue }
    set iterm [$inst findITerm $clock_pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 961 "Clock trunk: [$inst getName]/$clock_pin is not connected"
    }
    set net [$iterm getNet]
    set steps 0
    while { $net != "NULL" } {
      if { [lsearch -exact $found [$net getName]] < 0 } {
        lappend found [$net getName]
      }
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
          break
        }
      }
      if { $driver == "NULL" } { break }
      set inst_up [$driver getInst]
      if { ![is_repeater $inst_up] } {
        utl::error FLW 962 "Clock trunk: [$inst_up getName] drives the clock towards [$inst getName] and is no repeater"
      }
      set net "NULL"
      foreach term [$inst_up getITerms] {
        if { [$term isInputSignal] && [$term getNet] != "NULL" } {
          set net [$term getNet]
        }
      }
      if { [incr steps] > 1000 } {
        utl::error FLW 963 "Clock trunk: no clock port above [$inst getName]/$clock_pin"
      }
    }
  }
  return $found
}
