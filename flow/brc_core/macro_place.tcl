source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set channel $::env(CHANNEL)
set row_height 3.78

proc instances_of { block master } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

# Span along x of a master's pins whose names match a pattern
proc pin_span { master pattern } {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    if { ![regexp $pattern [$mterm getName]] } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        if { $low == "" || $x0 < $low } { set low $x0 }
        if { $high == "" || $x1 > $high } { set high $x1 }
      }
    }
  }
  if { $low == "" } {
    utl::error FLW 943 "Macro placement: [$master getName] has no pin matching $pattern"
  }
  return [list $low $high]
}

# A halo holds its margins on the west, south, east and north sides
proc set_halo { inst margins } {
  odb::dbBox_create $inst {*}[lmap margin $margins { ord::microns_to_dbu $margin }]
}

# PARTITIONS
set partitions [instances_of $block ring_engine]
if { [llength $partitions] != 4 } {
  utl::error FLW 940 "Macro placement: expected four ring_engine instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set x(west) $channel
set x(east) [expr { 2 * $channel + $partition_width }]
set y(south) $channel
set y(north) [expr { $die_height - $channel - $partition_height }]

foreach inst $partitions slot $::plan(partition_slots) {
  lassign $slot column row orientation
  place_macro -macro_name [$inst getName] -location [list $x($column) $y($row)] -orientation $orientation
  set_halo $inst [lrepeat 4 $::plan(partition_halo)]
  utl::report "Macro placement: [$inst getName] $column $row $orientation"
}

# HOLDING BUFFERS
# Pins facing south, holding buffer 1 on the band's centre line and holding buffer 0 at its north edge. The east partitions are R0 and MX, so their pin spans
# count from their west edge in both rows.
set trunk_pins [pin_span $partition_master {^(bc|mr|rr|sl|cfg)_}]
set segment_pins [pin_span $partition_master {^seg_}]
set center(east) [expr { $x(east) + ([lindex $trunk_pins 1] + [lindex $segment_pins 0]) / 2 }]

set band_bottom [expr { $y(south) + $partition_height }]
set band_top $y(north)
set band_middle [expr { ($band_bottom + $band_top) / 2 }]
set holding [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if { [llength $holding] != 2 } {
  utl::error FLW 941 "Macro placement: expected two holding buffers, found [llength $holding]"
}
set sram_width [ord::dbu_to_microns [[[lindex $holding 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $holding 0] getMaster] getHeight]]
set sram_y [expr { round(($band_middle - $sram_height / 2) / $row_height) * $row_height }]
# West: flush with the core's west edge. East: midway between the east partitions' trunk-side pins and their
# segment pins.
set left(west) [expr { $core_west + $::plan(holding_halo) }]
set left(east) [expr { $center(east) - $sram_width / 2 }]
set sram_bottom(middle) $sram_y
set sram_bottom(north) [holding_north_y $band_top $sram_height]
foreach inst $holding slot $::plan(holding_slots) row $::plan(holding_rows) {
  set sram_x [expr { ceil($left($slot) / 0.48) * 0.48 }]
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_bottom($row)] -orientation R0
  set_halo $inst [lrepeat 4 $::plan(holding_halo)]
  utl::report "Macro placement: [$inst getName] $slot at x $sram_x y $sram_bottom($row)"
}
utl::report "Macro placement: band $band_bottom to $band_top"

# PLAIN CHANNELS
# The global placer keeps logic out of the channels. The blockages are soft, so that port buffers and repair
# buffers on the APB, clock and scan nets that cross the channels can still be legalized there.
proc block_area { block x0 y0 x1 y1 } {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
foreach row {south north} {
  set bottom $y($row)
  set top [expr { $y($row) + $partition_height }]
  block_area $block 0 $bottom $channel $top
  block_area $block [expr { $x(west) + $partition_width }] $bottom $x(east) $top
  block_area $block [expr { $x(east) + $partition_width }] $bottom $die_width $top
}
block_area $block 0 0 $die_width $y(south)
block_area $block 0 [expr { $y(north) + $partition_height }] $die_width $die_height
