source $::env(SCRIPTS_DIR)/load.tcl
# The stage runs once on the detailed route (5_4_route_repair), and a level may run it again in ECO rounds, each
# on the routed database before it (ROUTE_REPAIR_STEM=5_5_route_eco and on, ROUTE_REPAIR_EXTRACT_DB naming that
# database and ROUTE_REPAIR_DRC_IN its last router report).
set stem 5_4_route_repair
if { [info exists ::env(ROUTE_REPAIR_STEM)] } {
  set stem $::env(ROUTE_REPAIR_STEM)
}
set input 5_3_fillcell.odb
if { [info exists ::env(ROUTE_REPAIR_EXTRACT_DB)] } {
  set input $::env(ROUTE_REPAIR_EXTRACT_DB)
}
load_design $input 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef_prefix $::env(RESULTS_DIR)/${stem}_in

# The kit's rules hold one nominal model. Sign-off times the slow corner with max RC and the fast corner with
# min RC, so each corner reads the extraction with every capacitance scaled as in the hand-off's parasitics
# (flow/common/handoff_spef.tcl). Without it r18e read -0.275 ns where sign-off read -0.700 ns.
set rc_scale [dict create slow 1.12 fast 0.88]

proc extract { spef scale } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  if { $scale != 1 } {
    adjust_rc -cc_factor $scale -gndc_factor $scale
  }
  write_spef $spef
}

# Extraction rewrites each net's wire as one path from its driver. A detailed route later in the same session
# reads a turn there into a point with its own end extension as one diagonal wire (DRT-1010), so the routed
# database is extracted in a session of its own, once for each corner.
if { [info exists ::env(ROUTE_REPAIR_EXTRACT_ONLY)] } {
  extract $::env(ROUTE_REPAIR_EXTRACT_ONLY) $::env(ROUTE_REPAIR_RC_SCALE)
  exit
}

proc summary { label } {
  puts "ROUTE_REPAIR $label setup_wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
  puts "ROUTE_REPAIR $label hold_wns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  puts "ROUTE_REPAIR $label setup_tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
  puts "ROUTE_REPAIR $label setup_endpoints [sta::endpoint_violation_count max]"
  puts "ROUTE_REPAIR $label hold_endpoints [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The incremental route takes the layers and adjustments with which the global routing step routed the nets
# around it (flow/common/fastroute.tcl and flow/common/global_route_pre.tcl).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The incremental route opens ahead of the parasitics, which it would otherwise leave inconsistent (EST-0104).
remove_fillers
global_route -start_incremental -allow_congestion

# Nets that repair adds or changes take an estimate, and every other net keeps its extraction. Without an
# estimate, repair read each new net as bare pins (EST-0027) and gave a 1.35 mm stretch of the scan enable tree to
# an sg13g2_buf_1 (r18f: -1.910 ns on 3,564 endpoints after the repair). The placement estimate read short on
# routed nets: r23e's worst path stood at +0.140 ns in the session and -0.197 ns routed. With the global route's
# estimate (ROUTE_REPAIR_ESTIMATE=global_routing) the same path stood at -0.148 ns in the session and -0.164 ns
# routed (r23z). That estimate warns of missing routes (EST-0026) on 188 nets, every one a clock net (the trunk
# and the gated clocks, which repair leaves alone); they keep their extraction. It still read some nets short:
# r24h stood at +0.065 ns in the session and -0.308 ns routed, on the window start gates' enables.
set estimate placement
if { [info exists ::env(ROUTE_REPAIR_ESTIMATE)] } {
  set estimate $::env(ROUTE_REPAIR_ESTIMATE)
}
estimate_parasitics -$estimate
dict for {corner scale} $rc_scale {
  set spef ${spef_prefix}_$corner.spef
  file delete $spef
  exec env ROUTE_REPAIR_EXTRACT_ONLY=$spef ROUTE_REPAIR_RC_SCALE=$scale $::env(OPENROAD_EXE) -exit -no_init \
    -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}
summary before
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

# What each instance and net is before repair, to find the nets to route again
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set inst_state [dict create]
foreach inst [$block getInsts] {
  dict set inst_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_state [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } { continue }
  dict set net_state [$net getName] [net_signature $net]
}

# An ECO patch (ROUTE_REPAIR_PATCH, a Tcl file) may move cells here, ahead of repair: the moved cells are
# legalized with the new ones and their nets are routed again. Their nets keep the extraction of their old
# routes in this session.
if { [info exists ::env(ROUTE_REPAIR_PATCH)] && $::env(ROUTE_REPAIR_PATCH) ne "" } {
  source $::env(ROUTE_REPAIR_PATCH)
}

# ROUTE_REPAIR_SIZING = 1 resizes cells and swaps pins only. Buffers that repair added on the routed database
# came with new nets whose routes were longer than their estimates (r18g: -0.215 ns in the session, -1.063 ns
# once routed and extracted).
# ROUTE_REPAIR_DESIGN = 1 repairs slew and capacitance in that mode too, resizing drivers first and buffering
# what resizing cannot reach: r23d, sized only, kept 128 slew pins, most on small gates with no larger size, and
# r23e with it kept 21.
# ROUTE_REPAIR_SETUP_MARGIN repairs setup past zero on the session's parasitics. A net that repair touches takes
# the placement estimate until it is routed again, which read short: r23e's worst path stood at +0.140 ns in the
# session and -0.197 ns routed and extracted (two of its nets estimated at 23 and 36 fF routed at 31 and 56 fF).
set setup_args {}
if { [env_var_equals ROUTE_REPAIR_SIZING 1] } {
  set setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
}
if { ![env_var_equals ROUTE_REPAIR_SIZING 1] || [env_var_equals ROUTE_REPAIR_DESIGN 1] } {
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
  summary design

  # repair_design buffers on the route's estimate and leaves nets whose extracted route runs longer: r27 kept 23
  # pins over the slew limit after it, on flop outputs and small buffers driving detoured routes. Each net within
  # the slew margin of the limit gets a buffer beside its driver, or its driving buffer a larger size
  # (flow/common/driver_buffers.tcl). On r27's route this left one pin over, at 0.92 ns, without the margin.
  source [file join [file dirname [info script]] driver_buffers.tcl]
  set slow_nets [slow_driver_nets [expr { $::env(ROUTE_REPAIR_SLEW_MARGIN) / 100.0 }]]
  set upsized 0
  foreach net $slow_nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    set inst [$driver getInst]
    if { [regexp {^sg13g2_buf_(1|2|4)$} [[$inst getMaster] getName]] } {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
    }
  }
  # A new net has no route to estimate from yet, so repair_design may leave a small buffer on a long one: on r28
  # an sg13g2_buf_1 that it put in drove loads 525 um apart, and read 2.4 ns of slew once routed. Its own
  # buffers on nets over 200 um across take the larger size too.
  foreach inst [$block getInsts] {
    if { [dict exists $inst_state [$inst getName]] } { continue }
    if { ![regexp {^sg13g2_buf_(1|2|4)$} [[$inst getMaster] getName]] } { continue }
    set net [[$inst findITerm X] getNet]
    if { $net == "NULL" } { continue }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } { lassign [[$iterm getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
    if { [ord::dbu_to_microns $span] > 200 } {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
    }
  }
  set driver_buffers [buffer_drivers $slow_nets sg13g2_buf_8]
  utl::report "Driver buffers: $driver_buffers inserted, $upsized buffers upsized, of [llength $slow_nets] nets"
  summary driver_buffers
}

# ROUTE_REPAIR_DRIVERS = 1 without the design repair: each net within ROUTE_REPAIR_DRIVER_MARGIN (percent) of
# the slew limit on the extraction gets a buffer beside its driver, or its driving buffer the largest size, and
# every other net keeps its route. t56's top stood at 23 pins over the limit (1.23 ns at worst) after its first
# round, where the design repair on t55's had rerouted 692 nets (t55c). A net that an sg13g2_buf_8 or a
# partition already drives gets its buffer halfway between the driver and its loads' centre instead: t56's worst
# three were a channel feed's input, a partition's scan output and a partition-driven gate.
if { [env_var_equals ROUTE_REPAIR_DRIVERS 1] && ![env_var_equals ROUTE_REPAIR_DESIGN 1] } {
  source [file join [file dirname [info script]] driver_buffers.tcl]
  set slow_nets [slow_driver_nets [expr { $::env(ROUTE_REPAIR_DRIVER_MARGIN) / 100.0 }]]
  set upsized 0
  set midway 0
  set unbuffered {}
  set macro_boxes {}
  foreach macro [$block getInsts] {
    if { [[$macro getMaster] isBlock] } {
      set box [$macro getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net $slow_nets {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_buf_(1|2|4)$} $master] } {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_8
      incr upsized
    } elseif { $master eq "sg13g2_buf_8" || [[$inst getMaster] isBlock] } {
      lassign [$driver getAvgXY] found x y
      if { !$found } { lassign [$inst getLocation] x y }
      set loads {}
      set load_x 0.0
      set load_y 0.0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        lassign [$iterm getAvgXY] found lx ly
        if { !$found } { lassign [[$iterm getInst] getLocation] lx ly }
        set load_x [expr { $load_x + $lx }]
        set load_y [expr { $load_y + $ly }]
        lappend loads [get_pins [$iterm getName /]]
      }
      if { [llength $loads] == 0 } { continue }
      set middle_x [expr { round(($x + $load_x / [llength $loads]) / 2.0) }]
      set middle_y [expr { round(($y + $load_y / [llength $loads]) / 2.0) }]
      # A point over a partition moves out past its nearest edge, where the rows are
      foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if { $middle_x <= $x0 || $middle_x >= $x1 || $middle_y <= $y0 || $middle_y >= $y1 } { continue }
        set step [ord::microns_to_dbu 10.0]
        set exits [list [list [expr { $middle_x - $x0 }] [expr { $x0 - $step }] $middle_y] \
          [list [expr { $x1 - $middle_x }] [expr { $x1 + $step }] $middle_y] \
          [list [expr { $middle_y - $y0 }] $middle_x [expr { $y0 - $step }]] \
          [list [expr { $y1 - $middle_y }] $middle_x [expr { $y1 + $step }]]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] distance middle_x middle_y
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] \
        -buffer_name midway_buffer_$midway -net_name midway_buffer_net_$midway
      incr midway
    } else {
      lappend unbuffered $net
    }
  }
  set driver_buffers [buffer_drivers $unbuffered sg13g2_buf_8]
  utl::report "Driver buffers: $driver_buffers inserted, $midway midway, $upsized buffers upsized, of [llength $slow_nets] nets"
  summary driver_buffers
}

set setup_margin $::env(SETUP_SLACK_MARGIN)
if { [info exists ::env(ROUTE_REPAIR_SETUP_MARGIN)] } {
  set setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -max_passes $::env(ROUTE_REPAIR_PASSES) \
  -skip_last_gasp {*}$setup_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_passes $::env(ROUTE_REPAIR_PASSES)
summary repaired

# ROUTE_REPAIR_DIODES = 1 puts a diode beside each gate that the antenna check finds over the ratio on the routed
# wires. The diodes are legalized with the repair's cells and their nets are routed again in this stage's route.
# An antenna round after the route instead (repair_antennas and a route of its own) took t55's top from 38 nets
# to 3,052 router violations in its first pass and still left 8 after ten.
if { [env_var_equals ROUTE_REPAIR_DIODES 1] } {
  source [file join [file dirname [info script]] routed_diodes.tcl]
}

# Only new, resized and moved cells move: every other cell is held in place while the rows are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $inst_state $name] && [dict get $inst_state $name] eq $now } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Nets to route again: new nets, nets whose pins changed, and nets on any cell that is new, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $inst_state $name] && [dict get $inst_state $name] eq $now } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" && $type ne "CLOCK" } { continue }
  set name [$net getName]
  if { ![dict exists $net_state $name] || [dict get $net_state $name] ne [net_signature $net] } {
    dict set touched $name 1
  }
}

# Nets that the detailed route left in a violation are routed again too. Release 1.3's top kept a Metal2 short
# between a clock net with the trunk rule and a parser net from its detailed route, and the stage's route, which
# holds the clock net as a fixed wire, reported none. Of each pair, the nets without a non-default rule go.
set leftover 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [info exists ::env(ROUTE_REPAIR_DRC_IN)] } {
  set drc_report $::env(REPORTS_DIR)/$::env(ROUTE_REPAIR_DRC_IN)
}
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if { ![regexp {^\s*srcs:\s*(.*)$} $line -> sources] } { continue }
    foreach source [split [string trim $sources] " "] {
      if { ![regsub {^net:} $source {} name] } { continue }
      set net [$block findNet $name]
      if { $net eq "NULL" } { set net [$block findNet [string map {\\ {}} $name]] }
      if { $net eq "NULL" || [$net getNonDefaultRule] ne "NULL" } { continue }
      if { ![dict exists $touched [$net getName]] } {
        dict set touched [$net getName] 1
        incr leftover
      }
    }
  }
}
puts "ROUTE_REPAIR leftover_nets $leftover"
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ROUTE_REPAIR nets_touched [dict size $touched] wires_removed $destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_[string map {5_4_ {} 5_5_ {}} $stem].rpt
set_propagated_clock [all_clocks]

# Every detailed route reads the wires back and writes them again. It reads a trunk wire at the layer's default
# width, reroutes parts of the trunk, and writes a segment that starts with a zero extension and ends with a
# non-default one as its start point alone. That left 61 trunk nets open, with 108 minimum-area faults on Metal4
# and Metal5 (r22). The router leaves a wire alone, and writes nothing back for it, only when the wire's own
# paths are FIXED. It does not read the net's wire type, which is why holding the trunk that way changed nothing
# (r22i). The trunk nets are therefore held by rewriting their paths as FIXED around each detailed route. Trunk
# nets whose pins changed have no wire left, so they are routed afresh.
proc wire_ops { net } {
  # The decoder gives no patch rectangles in Tcl, so they are read from the raw data, in order.
  set wire [$net getWire]
  set rects {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 0x1f) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] [$wire getData [expr { $i + 2 }]] \
        [$wire getData [expr { $i + 3 }]]]
    }
  }

  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer]] } \
      $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_VWIRE { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_RULE { lset ops end [linsert [lindex $ops end] end [$decoder getRule]] } \
      $odb::dbWireDecoder_POINT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] } \
      $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] } \
      $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[lindex $rects 0]]; set rects [lrange $rects 1 end] } \
      $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
      default { error "Wire of [$net getName] holds opcode $op." }
  }
  return $ops
}
proc write_wire { net ops type { outline 0 } } {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  foreach item $ops {
    set args [lrange $item 1 end]
    switch [lindex $item 0] {
      path { $encoder newPath [lindex $args 0] $type {*}[lrange $args 1 end] }
      junction { $encoder newPath [dict get $junctions [lindex $args 0]] $type {*}[lrange $args 2 end] }
      short {
        $encoder newPathShort [dict get $junctions [lindex $args 0]] [lindex $args 1] $type {*}[lrange $args 2 end]
      }
      vwire {
        set junction [dict get $junctions [lindex $args 0]]
        $encoder newPathVirtualWire $junction [lindex $args 1] $type {*}[lrange $args 2 end]
      }
      point { dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      tech_via { dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      via { dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [lindex $args 0] }
      bterm { $encoder addBTerm [lindex $args 0] }
    }
  }

  # The router reads a path at the layer's default width whatever its rule, and it routed other nets too close
  # to the held trunk (r23b: 4 spacing faults on Metal4 and Metal5). A held wire therefore also carries the
  # drawn outline of each segment as a patch.
  if { $outline } {
    set points [dict create]
    set layer NULL
    set rule NULL
    set last {}
    foreach item $ops {
      set args [lrange $item 1 end]
      switch [lindex $item 0] {
        path {
          lassign [concat $args NULL] layer rule
          set last {}
        }
        junction - short - vwire {
          lassign [concat [lrange $args 1 end] NULL] layer rule
          set last [dict get $points [lindex $args 0]]
        }
        point {
          lassign $args id x y ext
          set width [expr { $rule eq "NULL" ? [$layer getWidth] : [$rule getWidth] }]
          if { $ext eq "" } { set ext [expr { $width / 2 }] }
          if { [llength $last] == 3 } {
            lassign $last x0 y0 ext0
            if { $ext0 eq "" } { set ext0 [expr { $width / 2 }] }
            if { $x0 > $x || $y0 > $y } {
              lassign [list $x $y $ext $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
            } else {
              lassign [list $x $y $ext] x1 y1 ext1
            }
            set half [expr { $width / 2 }]
            if { $y0 == $y1 && ($x0 != $x1 || [$layer getDirection] eq "HORIZONTAL") } {
              set box [list [expr { $x0 - $ext0 }] [expr { $y0 - $half }] [expr { $x1 + $ext1 }] [expr { $y0 + $half }]]
            } elseif { $x0 == $x1 } {
              set box [list [expr { $x0 - $half }] [expr { $y0 - $ext0 }] [expr { $x0 + $half }] [expr { $y1 + $ext1 }]]
            } else {
              error "Wire of [$net getName] holds a diagonal segment."
            }
            $encoder newPath $layer $type
            $encoder addPoint $x0 $y0
            $encoder addRect [expr { [lindex $box 0] - $x0 }] [expr { [lindex $box 1] - $y0 }] \
              [expr { [lindex $box 2] - $x0 }] [expr { [lindex $box 3] - $y0 }]
          }
          set last [list $x $y $ext]
          dict set points $id [list $x $y ""]
        }
        tech_via - via {
          set via [lindex $args 1]
          set layer [expr { [$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer] }]
          if { $rule ne "NULL" } {
            set rule [[$rule getNonDefaultRule] getLayerRule $layer]
          }
          set last [list [lindex $last 0] [lindex $last 1] ""]
          dict set points [lindex $args 0] $last
        }
      }
    }
  }
  $encoder end
}

# Trunk nets with a wire are held until release_trunks writes their wires back as they were.
proc hold_trunks { block } {
  set held [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" } { continue }
    set ops [wire_ops $net]
    write_wire $net $ops FIXED 1
    dict set held [$net getName] $ops
  }
  return $held
}
proc release_trunks { block held } {
  dict for {name ops} $held {
    write_wire [$block findNet $name] $ops ROUTED
  }
}

# A path of one point with no via or patch on it is a segment that lost its far end.
proc lost_segments { block } {
  set nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    $decoder begin $wire
    set points -1
    set lost 0
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
           || $op == $odb::dbWireDecoder_VWIRE || $op == $odb::dbWireDecoder_END_DECODE } {
        if { $points == 1 } { incr lost }
        if { $op == $odb::dbWireDecoder_END_DECODE } { break }
        set points [expr { $op == $odb::dbWireDecoder_PATH ? 0 : 1 }]
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        incr points
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA
                 || $op == $odb::dbWireDecoder_RECT } {
        set points -1
      }
    }
    if { $lost > 0 } { lappend nets [$net getName] }
  }
  return $nets
}

set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] } { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] } { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
set held [hold_trunks $block]
puts "ROUTE_REPAIR trunk_nets_held [dict size $held]"
detailed_route {*}$route_args
release_trunks $block $held

# Checkpoint of the repaired, routed database before the antenna rounds
orfs_write_db $::env(RESULTS_DIR)/${stem}_routed.odb

source [file join [file dirname [info script]] guides.tcl]

# Antennas: diodes go in while the rows are still free of filler, and the router repairs the nets that get them.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(ROUTE_REPAIR_ANTENNA_ROUNDS) } {
  set trunk_wires [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      dict set trunk_wires [$net getName] [list [net_signature $net] [wire_ops $net]]
    }
  }
  repair_antennas
  puts "ROUTE_REPAIR guides_released [release_guides $block]"

  # The router reads the design once a session, and a net that it read as held stays held in its later routes.
  # The antenna repair's global reroute takes the wires of a few trunk nets away, and the router then leaves
  # them unrouted (r23a: 6 nets), so they are written back as they were.
  set restored 0
  dict for {name state} $trunk_wires {
    set net [$block findNet $name]
    if { [net_signature $net] ne [lindex $state 0] } {
      error "Clock trunk net $name got an antenna diode, and the router holds its wire."
    }
    if { [$net getWire] eq "NULL" } {
      write_wire $net [lindex $state 1] ROUTED
      incr restored
    }
  }
  puts "ROUTE_REPAIR trunk_nets_restored $restored"

  set held [hold_trunks $block]
  puts "ROUTE_REPAIR trunk_nets_held [dict size $held]"
  detailed_route {*}$route_args
  release_trunks $block $held
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]
puts "ROUTE_REPAIR antenna_rounds $antenna_rounds"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if { ![design_is_routed -verbose] } {
  error "Nets are left unrouted after the repair."
}
set lost [lost_segments $block]
if { [llength $lost] > 0 } {
  error "The router dropped the far end of a segment on [llength $lost] nets: [lrange $lost 0 9]"
}
# Written ahead of extraction, with the router's own wires
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb

dict for {corner scale} $rc_scale {
  set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  exec env ROUTE_REPAIR_EXTRACT_ONLY=$spef ROUTE_REPAIR_RC_SCALE=$scale ROUTE_REPAIR_EXTRACT_DB=${stem}.odb \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}
summary after

# What the stage leaves open on its routed and extracted database, which decides whether a further ECO round runs
# (flow/common/eco_open.sh): antenna nets, signal nets that the driver step would take up (within
# ROUTE_REPAIR_DRIVER_MARGIN of the slew limit), pins over the slew and capacitance limits, and endpoints that miss
# setup or hold.
source [file join [file dirname [info script]] driver_buffers.tcl]
set open_margin 0.0
if { [info exists ::env(ROUTE_REPAIR_DRIVER_MARGIN)] } {
  set open_margin [expr { $::env(ROUTE_REPAIR_DRIVER_MARGIN) / 100.0 }]
}
puts "ROUTE_REPAIR open antenna_nets $antenna_nets slow_nets [llength [slow_driver_nets $open_margin]]\
 slew_pins [sta::max_slew_violation_count] cap_pins [sta::max_capacitance_violation_count]\
 setup_endpoints [sta::endpoint_violation_count max] hold_endpoints [sta::endpoint_violation_count min]"

report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
