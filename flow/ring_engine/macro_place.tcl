source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# SRAMS BY ROLE
set srams {}
foreach role $::plan(sram_order) {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "*${role}*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 2 } {
    utl::error FLW 920 "Macro placement: expected two $role buffers, found [llength $found]"
  }
  lappend srams {*}[lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# COLUMN
# The pairs stand at the column's north end, the transmit pair against the core's north edge. The channel
# along the pin edge takes the rest of the height, for the port registers and the logic that reaches the pins.
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set pairs [expr { [llength $srams] / 2 }]
set pair_height [expr { 2 * $sram_height + $::plan(sram_pair_channel) }]
set spare [expr { $core_top - $core_bottom - $pairs * $pair_height - ($pairs - 1) * $::plan(sram_pair_gap) }]
set bottom_channel [expr { floor($spare / $row_height) * $row_height }]
set y [expr { $core_bottom + $bottom_channel }]
set index 0
foreach inst $srams {
  set orientation [expr { $index % 2 == 0 ? "MX" : "R0" }]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation
  utl::report "Macro placement: [$inst getName] at ($core_left, $y) $orientation"
  if { $index % 2 == 0 } {
    set y [expr { $y + $sram_height + $::plan(sram_pair_channel) }]
  } else {
    set y [expr { $y + $sram_height + $::plan(sram_pair_gap) }]
  }
  incr index
}
utl::report "Macro placement: channel of $bottom_channel um along the pin edge, $::plan(sram_pair_channel) um in each pair"

# HALOS
# A deeper halo on the pin side keeps the pins reachable; the east halo is the column's routing channel.
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if { [$inst getOrient] == "MX" } {
    set below $::plan(sram_halo_side)
    set above $::plan(sram_halo_pins)
  } else {
    set below $::plan(sram_halo_pins)
    set above $::plan(sram_halo_side)
  }
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] \
    [ord::microns_to_dbu [expr { $y0 - $below }]] \
    [ord::microns_to_dbu [expr { $x1 + $::plan(sram_halo_east) }]] \
    [ord::microns_to_dbu [expr { min($y1 + $above, $core_top) }]]
}

# PAIR CHANNELS
# Partial blockages let the global placer fill a channel only up to PAIR_CHANNEL_DENSITY percent; the placement
# step then puts the pair's own registers and slot selects there (flow/ring_engine/global_place_post.tcl), which
# take about a third of it. Kept out entirely, the channels left the placer at its uniform density elsewhere
# and pushed the return buffers' write logic under return buffer 0, where only TopMetal1 crosses (r41).
# Logic that served two channels ran round the column's east end when the channels were open (r7).
set channel_density [expr { [info exists ::env(PAIR_CHANNEL_DENSITY)] ? $::env(PAIR_CHANNEL_DENSITY) : 0 }]
foreach {lower upper} $srams {
  set x0 [ord::dbu_to_microns [[$lower getBBox] xMin]]
  set x1 [expr { [ord::dbu_to_microns [[$lower getBBox] xMax]] + $::plan(sram_halo_east) }]
  set y0 [expr { [ord::dbu_to_microns [[$lower getBBox] yMax]] + $::plan(sram_halo_pins) }]
  set y1 [expr { [ord::dbu_to_microns [[$upper getBBox] yMin]] - $::plan(sram_halo_pins) }]
  set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $channel setSoft
  $channel setMaxDensity $channel_density
  utl::report "Macro placement: pair channel from y $y0 to $y1 open to the placer up to $channel_density%"
}

# BOTTOM CHANNEL
# The channel along the pin edge reaches the rest of the partition only at its east end, since only TopMetal1
# crosses return buffer 0. West of the trunk-side pins, the logic that the placer puts there talks east through
# that end (r44: 306 of 525 overflow there), so the placer fills it only up to BOTTOM_CHANNEL_DENSITY percent.
if { [info exists ::env(BOTTOM_CHANNEL_DENSITY)] && $::env(BOTTOM_CHANNEL_DENSITY) > 0 } {
  set x1 $::env(BOTTOM_CHANNEL_WEST_END)
  set y1 [expr { [ord::dbu_to_microns [[[lindex $srams 0] getBBox] yMin]] - $::plan(sram_halo_side) }]
  set west [odb::dbBlockage_create $block [ord::microns_to_dbu $core_left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $west setSoft
  $west setMaxDensity $::env(BOTTOM_CHANNEL_DENSITY)
  utl::report "Macro placement: bottom channel west of x $x1 open to the placer up to $::env(BOTTOM_CHANNEL_DENSITY)%"
}

# METAL4 OVER THE SRAMS
# The SRAM blocks Metal4 only under its supply stripes, so global routing sent nets across the column on Metal4
# between them and the detailed router was left with shorts against the supply pins (r10, 867 violations after
# pass 13). Metal4 is obstructed over each SRAM, short of its pin edge, so crossings use TopMetal1.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst $srams {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 1.0]
  if { [$inst getOrient] == "MX" } {
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [expr { [$box yMax] - $margin }]
  } else {
    odb::dbObstruction_create $block $metal4 [$box xMin] [expr { [$box yMin] + $margin }] [$box xMax] [$box yMax]
  }
}
