# PAIR CHANNELS
# Each SRAM pair's own cells go into the channel between its pins: the registers and slot selects behind the
# read data pins, and the stage registers, selects and ties in front of the other inputs. The global placer
# fills the channel only in part (a partial blockage); detailed placement legalizes the cells there. Past the cell
# on an input pin, a cell moves only when all its loads belong to the pair, so that the shared merge request
# registers stay where the placer put them. This comes ahead of scan stitching, which orders the chains by location.
source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set row [lindex [$block getRows] 0]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_x [ord::dbu_to_microns [lindex [$row getOrigin] 0]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set depth_limit 3

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$master getType] == "CORE" && ![string match sg13g2_tie* [$master getName]] }]
}

proc signal_pin { iterm } {
  return [expr { [$iterm getSigType] == "SIGNAL" && [[$iterm getMTerm] getName] ni {SCD SCE} }]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [signal_pin $iterm] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Tie cells that drive only this instance
proc own_ties { inst } {
  set ties {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    set driver [net_driver $net]
    if { $driver != "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      lappend ties [$driver getInst]
    }
  }
  return $ties
}

proc is_register { inst } {
  return [[$inst getMaster] isSequential]
}

# Buffers and inverters, which the timing-driven placer may have put on the pair's nets, take no level
proc is_repeater { inst } {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc level { inst depth } {
  return [expr { [is_repeater $inst] ? $depth : $depth + 1 }]
}

# Loads of the cell's outputs
proc load_cells { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      if { [llength [[$iterm getNet] getBTerms]] > 0 } {
        lappend loads port
      }
      foreach load [net_loads [$iterm getNet]] {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

# Every load of the cell is one of the pair's SRAMs, already one of its cells, or a select that only feeds
# the cell back (a register's hold select)
proc owned { inst pair_cells srams } {
  foreach other [load_cells $inst] {
    if { $other == "port" } {
      return 0
    }
    if { [lsearch -exact $srams $other] >= 0 || [dict exists $pair_cells [$other getName]] } {
      continue
    }
    if { [lsort -unique [load_cells $other]] != [list $inst] } {
      return 0
    }
  }
  return 1
}

# SRAM pairs, lower first, as the macro placement stacked them
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [list [ord::dbu_to_microns [[$inst getBBox] yMin]] $inst]
  }
}
set srams [lsort -real -index 0 $srams]

foreach {lower upper} $srams {
  set lower [lindex $lower 1]
  set upper [lindex $upper 1]
  set pair [list $lower $upper]
  if { [$lower getOrient] != "MX" || [$upper getOrient] != "R0" } {
    utl::error FLW 940 "Pair channel: [$lower getName] and [$upper getName] do not face each other"
  }

  set unit [lindex [split [$lower getName] /] 0]

  # Cells by name, each with the x of the SRAM pin it was reached from
  set cells [dict create]
  set forward {}
  set backward {}
  foreach sram $pair {
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" || [[$iterm getMTerm] getName] == "A_CLK" } {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pin_x [ord::dbu_to_microns $pin_x]
      if { [$iterm isOutputSignal] } {
        foreach load [net_loads $net] {
          lappend forward [list [$load getInst] $pin_x 0]
        }
      } else {
        set driver [net_driver $net]
        if { $driver != "" } {
          lappend backward [list [$driver getInst] $pin_x 0 0]
        }
      }
    }
  }

  # Behind the read data pins: through the slot select up to the first register
  while { [llength $forward] > 0 } {
    set next {}
    foreach entry $forward {
      lassign $entry inst pin_x depth
      if { ![is_logic $inst] || [dict exists $cells [$inst getName]] } {
        continue
      }
      dict set cells [$inst getName] [list $inst $pin_x]
      set depth [level $inst $depth]
      if { [is_register $inst] || $depth >= $depth_limit } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          foreach load [net_loads [$iterm getNet]] {
            lappend next [list [$load getInst] $pin_x $depth]
          }
        }
      }
    }
    set forward $next
  }

  # In front of the other inputs: back to the first register. Past the cell on the pin, only cells that serve
  # the pair alone. A stage register on the pin takes its data select along, or the select's output crosses
  # the SRAM to the register once for each slot; only the buffers' own cells go, since a moved receiver gate
  # would put its several inputs across instead of one (r43: 150 nets over return buffer 0, 1,075 overflow).
  while { [llength $backward] > 0 } {
    set next {}
    foreach entry $backward {
      lassign $entry inst pin_x depth beyond
      if { ![is_logic $inst] || [dict exists $cells [$inst getName]] } {
        continue
      }
      if { $depth > 0 && ![owned $inst $cells $pair] } {
        continue
      }
      if { $beyond && [lindex [split [$inst getName] /] 0] ne $unit } {
        continue
      }
      dict set cells [$inst getName] [list $inst $pin_x]
      set depth [level $inst $depth]
      set through [expr { [is_register $inst] && $depth == 1 }]
      if { ([is_register $inst] && !$through) || $depth >= $depth_limit } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [signal_pin $iterm] && [$iterm getNet] != "NULL" } {
          if { $through && [[$iterm getMTerm] getName] ne "D" } {
            continue
          }
          set driver [net_driver [$iterm getNet]]
          if { $driver != "" } {
            lappend next [list [$driver getInst] $pin_x $depth [expr { $beyond || $through }]]
          }
        }
      }
    }
    set backward $next
  }

  # Ties go along with their register
  dict for {name entry} $cells {
    lassign $entry inst pin_x
    foreach tie [own_ties $inst] {
      dict set cells [$tie getName] [list $tie $pin_x]
    }
  }

  # Rows of the channel, filled in pin order: each cell goes to the row where it lands nearest its pin
  set bottom [expr { [ord::dbu_to_microns [[$lower getBBox] yMax]] + $::plan(sram_halo_pins) }]
  set top [expr { [ord::dbu_to_microns [[$upper getBBox] yMin]] - $::plan(sram_halo_pins) }]
  set first_row [expr { int(ceil(($bottom - $core_bottom) / $row_height - 1e-6)) }]
  set last_row [expr { int(floor(($top - $core_bottom) / $row_height + 1e-6)) - 1 }]
  set free {}
  for { set index $first_row } { $index <= $last_row } { incr index } {
    lappend free $row_x
  }
  set ordered [lsort -real -index 1 [dict values $cells]]
  set area 0.0
  foreach entry $ordered {
    lassign $entry inst pin_x
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set want [expr { $row_x + round(($pin_x - $width / 2 - $row_x) / $site_width) * $site_width }]
    set best 0
    set best_x 1e9
    for { set index 0 } { $index < [llength $free] } { incr index } {
      set x [expr { max($want, [lindex $free $index]) }]
      if { $x < $best_x } {
        set best $index
        set best_x $x
      }
    }
    set y [expr { $core_bottom + ($first_row + $best) * $row_height }]
    $inst setLocation [ord::microns_to_dbu $best_x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lset free $best [expr { $best_x + $width }]
    set area [expr { $area + $width * $row_height }]
  }
  set capacity [expr { ($last_row - $first_row + 1) * $row_height * \
    ([ord::dbu_to_microns [[$lower getBBox] xMax]] - $row_x) }]
  utl::report [format "Pair channel: %d cells of %s and %s, %.0f um2 in rows %d to %d (%.0f%% of the channel)" \
    [dict size $cells] [$lower getName] [$upper getName] $area $first_row $last_row [expr { 100.0 * $area / $capacity }]]
}

# OUTPUT PORT BUFFERS
# Every output drives a top wire of up to 1.6 mm, which the top cannot repair since its driver is inside the
# partition. With the sg13g2_buf_1 that buffer_ports puts in, the partition's outputs read up to 1.3 ns of slew
# at the top in its repair stage (t41), so the output port buffers take sg13g2_buf_8.
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } { continue }
  set driver [[$bterm getNet] getFirstOutput]
  if { $driver eq "NULL" } { continue }
  set inst [$driver getInst]
  if { [[$inst getMaster] getName] eq "sg13g2_buf_1" } {
    $inst swapMaster $buffer_8
    incr upsized
  }
}
utl::report "Output port buffers: $upsized take sg13g2_buf_8"

source [file dirname [info script]]/../common/global_place_post.tcl
