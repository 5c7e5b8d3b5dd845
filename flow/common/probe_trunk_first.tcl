# Probe, not part of the flow: the clock trunk routed alone, before any other net, on a global-routed database.
# Every other signal net is set special with its guides kept aside, the detailed router routes the trunk nets
# (those listed before global routing, and at the top those on the way to a partition's clock pin), the other
# nets get their guides back, and the trunk nets are written as FIXED wires with their outlines. The clock-trunk
# report then judges the trunk as the router lays it with nothing else in its way (partition r25: 223 misses;
# runs/ring_engine_r25.rst).
#   TRUNK_IN    global-routed database
#   TRUNK_LIST  its clock_trunk_nets.txt
#   TRUNK_OUT   database written
# The wire procedures below are copies of those in flow/common/route_repair.tcl, which cannot be sourced alone.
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


source [file join [file dirname [info script]] guides.tcl]
read_db $::env(TRUNK_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule clock_trunk]
set trunk_level [[$tech findLayer Metal4] getRoutingLevel]
set trunk {}
foreach name [split [string trim [read [open $::env(TRUNK_LIST)]]] "\n"] {
  lappend trunk $name
}
foreach name [partition_clock_nets $block ring_engine clk] {
  if { [lsearch -exact $trunk $name] < 0 } { lappend trunk $name }
}
array set is_trunk {}
set cut 0
foreach name $trunk {
  set net [$block findNet $name]
  $net setNonDefaultRule $rule
  incr cut [pin_guides $net $trunk_level]
  set is_trunk($name) 1
}
set guides_before 0
foreach net [$block getNets] { incr guides_before [llength [$net getGuides]] }
set hidden {}
foreach net [$block getNets] {
  if { [info exists is_trunk([$net getName])] || [$net isSpecial] } { continue }
  if { [$net getSigType] ni {SIGNAL CLOCK} } { continue }
  $net setSpecial
  lappend hidden $net
}
# The router stops on guides of nets it does not read, so the hidden nets' guides are kept aside
set saved {}
foreach net $hidden {
  set kept {}
  foreach guide [$net getGuides] {
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  lappend saved $kept
}
utl::report "Trunk route: [llength $trunk] trunk nets, $cut guides cut, [llength $hidden] other nets hidden, $guides_before guides"
set t0 [clock seconds]
set_routing_layers -signal Metal2-TopMetal1
detailed_route -output_drc $::env(TRUNK_OUT).drc.rpt -droute_end_iter 20 -verbose 1 -no_pin_access
utl::report "Trunk route: detailed route took [expr { [clock seconds] - $t0 }] s"
set unrouted 0
foreach name $trunk {
  if { [[$block findNet $name] getWire] eq "NULL" } { incr unrouted; utl::report "Trunk route: $name has no wire" }
}
foreach net $hidden kept $saved {
  $net clearSpecial
  foreach item $kept {
    lassign $item layer via_layer box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
set guides_after 0
foreach net [$block getNets] { incr guides_after [llength [$net getGuides]] }
set held [hold_trunks $block]
utl::report "Trunk route: $unrouted trunk nets without a wire, [dict size $held] held FIXED, guides $guides_before -> $guides_after"
write_db $::env(TRUNK_OUT)
