source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set channel $::env(CHANNEL)
set partition_width [expr { ($die_width - 3 * $channel) / 2 }]
set partition_height [expr { ($die_height - $::env(BAND_HEIGHT) - 2 * $channel) / 2 }]
set band_middle [expr { $die_height / 2 }]
set pitch $::plan(pin_pitch)

# Holding buffer 1 sits on the band's centre line, so the east edge's pins go to the logic rows above and below it.
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_half [expr { [ord::dbu_to_microns [$sram getHeight]] / 2 + $::plan(holding_halo) }]
set upper_row [expr { $band_middle + ($sram_half + $::env(BAND_HEIGHT) / 2) / 2 }]
set lower_row [expr { $band_middle - ($sram_half + $::env(BAND_HEIGHT) / 2) / 2 }]

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# A row of pins centred on a point of one edge, alternating between two layers
proc place_row { ports edge center pitch layers die_width die_height } {
  set first [expr { $center - ([llength $ports] - 1) * $pitch / 2 }]
  set index 0
  foreach port $ports {
    set offset [expr { $first + $index * $pitch }]
    set layer [lindex $layers [expr { $index % 2 }]]
    switch $edge {
      west { set location [list 0 $offset] }
      east { set location [list $die_width $offset] }
      north { set location [list $offset $die_height] }
      south { set location [list $offset 0] }
    }
    set size [expr { $edge == "west" || $edge == "east" ? {0.8 0.2} : {0.2 0.8} }]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# TRUNK
# West end of the band, next to the trunk MAC, in the rows under holding buffer 0: the receive stream in the upper
# half, the transmit stream in the lower half
set band_top [expr { $band_middle + $::env(BAND_HEIGHT) / 2 }]
set band_bottom [expr { $band_middle - $::env(BAND_HEIGHT) / 2 }]
set rows_top [expr { [holding_north_y $band_top [ord::dbu_to_microns [$sram getHeight]]] - $::plan(holding_halo) }]
set rows_bottom [expr { $band_bottom + $::plan(partition_halo) }]
set receive_row [expr { $rows_bottom + 3 * ($rows_top - $rows_bottom) / 4 }]
set transmit_row [expr { $rows_bottom + ($rows_top - $rows_bottom) / 4 }]
place_row [ports_matching {trunk_rx_*}] west $receive_row $pitch {Metal3 Metal5} $die_width $die_height
place_row [ports_matching {trunk_tx_*}] west $transmit_row $pitch {Metal3 Metal5} $die_width $die_height

# SEGMENTS
# East end of the band: segments 0 and 1 serve the north partitions, 2 and 3 the south ones
place_row [ports_matching {seg0_* seg1_*}] east $upper_row $pitch {Metal3 Metal5} $die_width $die_height
place_row [ports_matching {seg2_* seg3_*}] east $lower_row $pitch {Metal3 Metal5} $die_width $die_height

# CLOCKS, RESETS AND APB
# Above the vertical channel, with the core clock in the middle
set center [expr { $die_width / 2 }]
place_row clk north $center $pitch {Metal2 Metal4} $die_width $die_height
set north [ports_matching {pclk rst_n presetn apb_*}]
set half [expr { [llength $north] / 2 }]
place_row [lrange $north 0 [expr { $half - 1 }]] north [expr { $center - 2 - $half * $pitch / 2 }] $pitch {Metal2 Metal4} $die_width $die_height
place_row [lrange $north $half end] north [expr { $center + 2 + ([llength $north] - $half) * $pitch / 2 }] $pitch {Metal2 Metal4} $die_width $die_height

# SCAN
# Each partition's chains come up the edge channel beside it, so that only the top's own chains and the
# enables share the vertical channel with nothing else.
proc chain_ports { first last } {
  set names {}
  for { set index $first } { $index <= $last } { incr index } {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  return $names
}
set west_chains [concat [chain_ports 0 7] [chain_ports 16 23]]
set east_chains [concat [chain_ports 8 15] [chain_ports 24 31]]
set middle_chains [concat {scan_en scan_mode} [chain_ports 32 [expr { [llength [ports_matching {scan_in*}]] - 1 }]]]
place_row $west_chains south [expr { $channel / 2 }] $pitch {Metal2 Metal4} $die_width $die_height
place_row $east_chains south [expr { $die_width - $channel / 2 }] $pitch {Metal2 Metal4} $die_width $die_height
place_row $middle_chains south $center $pitch {Metal2 Metal4} $die_width $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 942 "Pin placement: ports without a place: $unplaced"
}
