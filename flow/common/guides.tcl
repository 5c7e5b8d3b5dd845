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
