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
# min_level back to the boxes of its own pins, so that the router leaves each pin on a via stack, and returns
# how many guides it cut.
proc pin_guides { net min_level } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set cut 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getRoutingLevel] >= $min_level } { continue }
    set box [$guide getBox]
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
