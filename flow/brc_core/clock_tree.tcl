# SCAN MODE
# scan_mode is held by case analysis in both modes, so repair leaves its net alone, and in t13 it reached the
# clock gates, the reset bypasses and the four partitions through one unbuffered net (6.40 ns slew at slow aged),
# and a gate behind it drove 25 loads. Repair runs once here with the port free, ahead of the tree, whose
# legalization places the new buffers. In the global placement step the same repair stopped with EST-0104.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
# Long clock wires get repeaters (CTS_MAX_WIRE_LENGTH, in um; flow/brc_core/config.mk gives the reason).
if { [env_var_exists_and_non_empty CTS_MAX_WIRE_LENGTH] } {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
}

# SRAM CLOCKS EARLY
# The tree builder gives each holding buffer's clock pin the registers' latency and more: in t39 a chain of 17
# delay buffers took it to 4.24 ns against 3.08 ns at its read registers, and the SRAM's 5.86 ns clock-to-output
# at slow aged then missed them by 0.07 ns at global route, while its inputs had over 4 ns to spare. The delay
# buffers that serve only SRAM clock pins are taken out, one at a time from the SRAMs up, until the SRAMs'
# clock arrives SRAM_CLOCK_ADVANCE ns (in the level's config) earlier than the tree built it.
proc sram_clock_sinks { net } {
  # Clock pins reached from the net through buffers; returns {sram_pins other_pins}
  set srams 0
  set others 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
      incr srams
    } elseif { [string match sg13g2_buf_* [$master getName]] } {
      set out [[$inst findITerm X] getNet]
      lassign [sram_clock_sinks $out] s o
      incr srams $s
      incr others $o
    } else {
      incr others
    }
  }
  return [list $srams $others]
}
if { [env_var_exists_and_non_empty SRAM_CLOCK_ADVANCE] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set removed 0
  # Every SRAM's arrival as built, before any buffer goes, since SRAMs can share a chain
  set built [dict create]
  foreach sram [$block getInsts] {
    set master [$sram getMaster]
    if { [$master isBlock] && [string match RM_IHPSG13_* [$master getName]] } {
      dict set built [$sram getName] [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    }
  }
  dict for {name start} $built {
    set sram [$block findInst $name]
    set clock_pin [get_pins $name/A_CLK]
    # Walk up from the clock pin through buffers that drive only SRAM clock pins, delay buffers first in line
    set net [[$sram findITerm A_CLK] getNet]
    while { 1 } {
      set arrival [get_property $clock_pin arrival_max_rise]
      if { $start - $arrival >= $::env(SRAM_CLOCK_ADVANCE) } { break }
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } { break }
      set buffer [$driver getInst]
      if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } { break }
      set input [[$buffer findITerm A] getNet]
      lassign [sram_clock_sinks $net] srams others
      if { $others > 0 || [llength [$input getBTerms]] > 0 } { break }
      if { ![string match *delaybuf* [$buffer getName]] } {
        set net $input
        continue
      }
      # Its loads move to its input net, and the buffer and its net go.
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] != $buffer } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input
      incr removed
      estimate_parasitics -placement
    }
    utl::report "SRAM clock: [$sram getName] clock from [format %.3f $start] to [format %.3f [get_property $clock_pin arrival_max_rise]] ns"
  }
  utl::report "SRAM clock: $removed delay buffers removed"
}

# The clock comes down the vertical channel from the north edge, and the tree builder puts its repeaters and
# latency buffers in that channel too. The legalizer's default window of 100 rows then found no site for a
# repeater 400 um up the channel (DPL-0036), so the tree is legalized here with a window that reaches the band.
detailed_placement -max_displacement {300 1000}
