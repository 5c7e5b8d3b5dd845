# Trunk buffers clear of the power grid's via columns
#
# Each strap of the grid above Metal4 drops a via stack to every Metal1 rail under it, which blocks Metal2 to
# Metal4 in a column as wide as the strap. A trunk buffer pin whose every Via1 point lies in or beside such a
# column cannot rise straight to its Metal4 track, and the router jogs on Metal3 to the first free one, beyond the
# specification's pin-access allowance (section Trunk pin access). On r25's global route 164 of the 1,215 repeater
# pins on trunk nets had no clear point, in 116 nets, and 36 of the 65 nets with trunk misses were among them.
#
# trunk_columns_clear moves each repeater on a trunk net (a net with the clock_trunk rule) sideways in its row,
# by whole sites, to the nearest place where every one of its trunk pins has a clear Via1 point and no fixed cell
# stands, holds the moved ones while the rows are legalized, and returns how many it moved.

# Vertical power straps above Metal4, as {x0 x1} in DBU
proc power_columns { block } {
  set limit [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  set columns {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] || [$net getSigType] ni {POWER GROUND} } { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } { continue }
        set layer [$box getTechLayer]
        if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $limit } { continue }
        if { [$box getDY] > [$box getDX] } {
          lappend columns [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [lsort -unique -integer -index 0 $columns]
}

# Via1 points of a pin on the Metal1 and Metal3 track grid, as x in DBU, with the instance at origin x
proc pin_points { iterm x } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set y [lindex [$inst getLocation] 1]
  set pitch_x [ord::microns_to_dbu 0.48]
  set pitch_y [ord::microns_to_dbu 0.42]
  set half_x [ord::microns_to_dbu 0.145]
  set half_y [ord::microns_to_dbu 0.105]
  set points {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getName] ne "Metal1" } { continue }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if { $orient in {MY R180} } { lassign [list [expr { $width - $x1 }] [expr { $width - $x0 }]] x0 x1 }
      if { $orient in {MX R180} } { lassign [list [expr { $height - $y1 }] [expr { $height - $y0 }]] y0 y1 }
      set lo_y [expr { $y + $y0 + $half_y }]
      set hi_y [expr { $y + $y1 - $half_y }]
      if { int(ceil(double($lo_y) / $pitch_y)) * $pitch_y > $hi_y } { continue }
      set lo_x [expr { $x + $x0 + $half_x }]
      set hi_x [expr { $x + $x1 - $half_x }]
      for { set k [expr { int(ceil(double($lo_x) / $pitch_x)) }] } { $k * $pitch_x <= $hi_x } { incr k } {
        lappend points [expr { $k * $pitch_x }]
      }
    }
  }
  return $points
}

proc point_clear { x columns margin } {
  foreach column $columns {
    if { $x >= [lindex $column 0] - $margin && $x <= [lindex $column 1] + $margin } { return 0 }
  }
  return 1
}

proc pins_clear { iterms x columns margin } {
  foreach iterm $iterms {
    set clear 0
    foreach point [pin_points $iterm $x] {
      if { [point_clear $point $columns $margin] } { set clear 1; break }
    }
    if { !$clear } { return 0 }
  }
  return 1
}

proc trunk_columns_clear { block } {
  set columns [power_columns $block]
  if { [llength $columns] == 0 } {
    utl::error FLW 985 "Trunk columns: no vertical power strap above Metal4"
  }
  set margin [ord::microns_to_dbu 0.8]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  # Repeaters on trunk nets, each with its trunk pins
  array set trunk_pins {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule eq "NULL" || [$rule getName] ne "clock_trunk" } { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] || ![string match sg13g2_buf_* [$master getName]] } { continue }
      lappend trunk_pins([$inst getName]) $iterm
    }
  }
  # Fixed cells by row, to keep the moves off them
  array set fixed_in_row {}
  foreach other [$block getInsts] {
    if { [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } { continue }
    set obox [$other getBBox]
    lappend fixed_in_row([$obox yMin]) [list [$obox xMin] [$obox xMax]]
  }
  set moved {}
  set blocked 0
  foreach name [array names trunk_pins] {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] ni {PLACED} } { continue }
    lassign [$inst getLocation] x y
    if { [pins_clear $trunk_pins($name) $x $columns $margin] } { continue }
    incr blocked
    set width [[$inst getMaster] getWidth]
    set found ""
    for { set step 1 } { $step <= 60 && $found eq "" } { incr step } {
      foreach sign {1 -1} {
        set nx [expr { $x + $sign * $step * $site }]
        if { $nx < [$core xMin] || $nx + $width > [$core xMax] } { continue }
        if { ![pins_clear $trunk_pins($name) $nx $columns $margin] } { continue }
        # No fixed cell (taps, macros' keep-outs are blockages) under the new place
        set hit 0
        if { [info exists fixed_in_row($y)] } {
          foreach span $fixed_in_row($y) {
            if { [lindex $span 0] < $nx + $width && [lindex $span 1] > $nx } {
              set hit 1
              break
            }
          }
        }
        if { !$hit } { set found $nx; break }
      }
    }
    if { $found eq "" } {
      utl::warn FLW 986 "Trunk columns: no clear place for $name within 60 sites"
      continue
    }
    $inst setLocation $found $y
    $inst setPlacementStatus FIRM
    lappend fixed_in_row($y) [list $found [expr { $found + $width }]]
    lappend moved $inst
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  set left 0
  foreach inst $moved {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    if { ![pins_clear $trunk_pins([$inst getName]) $x $columns $margin] } { incr left }
  }
  utl::report "Trunk columns: [llength $columns] power columns, $blocked trunk repeaters with a pin under one, [llength $moved] moved, $left still under one after legalizing"
  return [llength $moved]
}
