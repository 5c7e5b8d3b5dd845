# Designed clock trunk of the partition, sourced by flow/common/clock_tree.tcl in place of the stock tree when
# CLOCK_TRUNK_TCL names this file.
#
# Buffers are placed by script from the clock pin: a Metal4 spine east of the SRAM column, halved at each level
# down to one head per SRAM channel, which drives its channel westwards on Metal5, and a 4 x 4 H-tree over the
# logic area. Registers and clock gates go to the nearest tap of their own region, and the tree builder makes
# the leaf level under the taps (clock_tree_synthesis -clk_nets). No trunk branch crosses the SRAM column
# upright. Trial run trunk1 (from r6's placement, through global routing only): register skew 0.222 ns against
# 0.462 ns with the stock tree, no trunk wire on TopMetal1. Not yet used by any routed run.
# SETTINGS
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set fanout_limit 8
set channel_taps 4
set logic_columns 4
set logic_rows 4
set spine_offset 12.0

# GEOMETRY
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [list [ord::dbu_to_microns [[$inst getBBox] yMin]] $inst]
  }
}
if { [llength $srams] == 0 } {
  utl::error FLW 970 "Clock trunk: no SRAM column found"
}
set srams [lsort -real -index 0 $srams]

# The halos are the placement blockages around the SRAMs; their east edge is the column's.
set column_east 0.0
set halo_bottom {}
set halo_top {}
foreach entry $srams {
  set box [[lindex $entry 1] getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set column_east [expr { max($column_east, [ord::dbu_to_microns [$box xMax]]) }]
  foreach blockage [$block getBlockages] {
    set halo [$blockage getBBox]
    if { [$halo xMin] <= [$box xMax] && [$halo xMax] >= [$box xMin] && [$halo yMin] <= [$box yMax] \
      && [$halo yMax] >= [$box yMin] } {
      set bottom [expr { min($bottom, [ord::dbu_to_microns [$halo yMin]]) }]
      set top [expr { max($top, [ord::dbu_to_microns [$halo yMax]]) }]
      set column_east [expr { max($column_east, [ord::dbu_to_microns [$halo xMax]]) }]
    }
  }
  lappend halo_bottom $bottom
  lappend halo_top $top
}

# A channel lies below each SRAM; its sinks reach up to that SRAM's clock pin. Where two SRAMs stand halo to
# halo there is no channel between them, and the clock pins of a pair facing one channel both belong to it.
set channels {}
set sram_top $core_bottom
set floor $core_bottom
set minimum_channel [expr { 4 * $row_height }]
foreach entry $srams bottom $halo_bottom top $halo_top {
  set sram_bottom [ord::dbu_to_microns [[[lindex $entry 1] getBBox] yMin]]
  if { $bottom - $floor >= $minimum_channel } {
    lappend channels [list [expr { ($floor + $bottom) / 2 }] $sram_top $sram_bottom]
  }
  set sram_top [ord::dbu_to_microns [[[lindex $entry 1] getBBox] yMax]]
  set floor $top
}
set spine_x [expr { $column_east + $spine_offset }]

# SINKS
# Register and SRAM clock pins, and clock gates: a gate is any other cell on the clock port's net.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
array set register_clock {}
foreach pin [all_registers -clock_pins] {
  set register_clock([[sta::sta_to_db_pin $pin] getId]) $pin
}
set registers {}
set macros {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend macros [list $iterm $x $y]
  } elseif { [info exists register_clock([$iterm getId])] } {
    lappend registers [list $iterm $x $y]
  } else {
    lappend gates [list $iterm $x $y]
  }
}

proc sink_region { x y } {
  global column_east channels
  if { $x > $column_east } {
    return logic
  }
  set index 0
  foreach channel $channels {
    if { $y <= [lindex $channel 2] + 1.0 } {
      return channel$index
    }
    incr index
  }
  return logic
}

# BUFFERS
# Each trunk buffer is placed on the nearest site and row; detailed placement after the tree legalizes it.
array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
set trunk_buffers {}
array set trunk_input {}

proc trunk_buffer { name x y input { output "" } } {
  global block trunk_master core_left core_bottom site_width row_height row_orient trunk_buffers trunk_input
  set x [expr { $core_left + round(($x - $core_left) / $site_width) * $site_width }]
  set y [expr { $core_bottom + round(($y - $core_bottom) / $row_height) * $row_height }]
  set inst [odb::dbInst_create $block $trunk_master $name]
  set y_dbu [ord::microns_to_dbu $y]
  $inst setLocation [ord::microns_to_dbu $x] $y_dbu
  if { [info exists row_orient($y_dbu)] } {
    $inst setOrient $row_orient($y_dbu)
  }
  $inst setPlacementStatus PLACED
  if { $output == "" } {
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend trunk_buffers $inst
  set trunk_input($name) $input
  return $output
}

# A buffer at the centre of its taps drives two halves, split across the wider side, down to one tap each.
proc trunk_tree { name input region points } {
  global tap_sites
  if { [llength $points] == 1 } {
    lassign [lindex $points 0] x y
    set tap [trunk_buffer ${name} $x $y $input]
    lappend tap_sites($region) [list $x $y $tap $input]
    return
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set output [trunk_buffer $name $x $y $input]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  trunk_tree ${name}_0 $output $region [lrange $sorted 0 [expr { $half - 1 }]]
  trunk_tree ${name}_1 $output $region [lrange $sorted $half end]
}

# The spine runs upright just east of the column on Metal4 and is halved at each level, so that every
# channel head is the same distance from the spine's middle. A head drives its channel westwards on Metal5.
proc spine_tree { name input indexes } {
  global spine_x channels channel_taps core_left column_east
  set ys [lmap index $indexes { lindex [lindex $channels $index] 0 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set output [trunk_buffer $name $spine_x $y $input]
  if { [llength $indexes] == 1 } {
    set pitch [expr { ($column_east - $core_left) / $channel_taps }]
    set points {}
    for { set tap 0 } { $tap < $channel_taps } { incr tap } {
      lappend points [list [expr { $core_left + ($tap + 0.5) * $pitch }] $y]
    }
    trunk_tree clock_trunk_channel$indexes $output channel$indexes $points
    return
  }
  set half [expr { [llength $indexes] / 2 }]
  spine_tree ${name}_0 $output [lrange $indexes 0 [expr { $half - 1 }]]
  spine_tree ${name}_1 $output [lrange $indexes $half end]
}

# The tap of the same region nearest to a sink
proc nearest_tap { x y } {
  global tap_sites
  set best {}
  set best_distance 1e9
  foreach tap $tap_sites([sink_region $x $y]) {
    set distance [expr { abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y) }]
    if { $distance < $best_distance } {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# TRUNK
# The trunk is placed here from the clock pin down to the taps, and the tree builder makes only the levels below
# the taps. Every channel under and between the SRAMs is entered from its east end, so no trunk wire crosses the
# SRAM column upright, where Metal4 is blocked. From the spine's middle every branch has the same number of
# buffers and about the same wire length.
set root_box [$clock_port getBBox]
set root_x [ord::dbu_to_microns [expr { ([$root_box xMin] + [$root_box xMax]) / 2 }]]
set root [trunk_buffer clock_trunk_root $root_x $core_bottom $clock_net]
set channel_ys [lmap channel $channels { lindex $channel 0 }]
set spine_middle [expr { ([tcl::mathfunc::min {*}$channel_ys] + [tcl::mathfunc::max {*}$channel_ys]) / 2 }]
set spine [trunk_buffer clock_trunk_spine $spine_x $spine_middle $root]

set indexes [lsearch -all $channels *]
set half [expr { [llength $indexes] / 2 }]
spine_tree clock_trunk_spine_0 $spine [lrange $indexes 0 [expr { $half - 1 }]]
spine_tree clock_trunk_spine_1 $spine [lrange $indexes $half end]

# Logic taps on a grid over the registers east of the column
set logic_xs {}
set logic_ys {}
foreach sink $registers {
  lassign $sink iterm x y
  if { [sink_region $x $y] == "logic" } {
    lappend logic_xs $x
    lappend logic_ys $y
  }
}
set logic_left [tcl::mathfunc::min {*}$logic_xs]
set logic_bottom [tcl::mathfunc::min {*}$logic_ys]
set logic_width [expr { [tcl::mathfunc::max {*}$logic_xs] - $logic_left }]
set logic_height [expr { [tcl::mathfunc::max {*}$logic_ys] - $logic_bottom }]
set points {}
for { set column 0 } { $column < $logic_columns } { incr column } {
  for { set row 0 } { $row < $logic_rows } { incr row } {
    lappend points [list [expr { $logic_left + ($column + 0.5) * $logic_width / $logic_columns }] \
      [expr { $logic_bottom + ($row + 0.5) * $logic_height / $logic_rows }]]
  }
}
trunk_tree clock_trunk_logic $spine logic $points

# REGISTERS TO TAPS
array set tap_load {}
foreach sink $registers {
  lassign $sink iterm x y
  set tap [lindex [nearest_tap $x $y] 2]
  $iterm disconnect
  $iterm connect $tap
  incr tap_load([$tap getName])
}

# SRAMS
# Each SRAM gets a buffer of its own beside the register taps. The tree builder would otherwise split a tap
# into an SRAM branch and a register branch one level deeper than its neighbours. The SRAMs are therefore
# clocked about half a nanosecond ahead of the registers, which the read path, the longest, gains.
set sram_taps {}
foreach sink $macros {
  lassign $sink iterm x y
  set parent [lindex [nearest_tap $x $y] 3]
  set name [$parent getName]_sram[llength $sram_taps]
  set sram_tap [trunk_buffer $name $x [expr { $y - 2 * $row_height }] $parent]
  $iterm disconnect
  $iterm connect $sram_tap
  lappend sram_taps $name
}

# CLOCK GATES
# The gates of one scope (a window's start, length and end gates) share a gate tap, so that the paths between
# their registers keep a common clock path down to it. A gate tap takes whole scopes up to eight gates. Its wires
# to the gates are long and a gate is slower than a buffer, so the gate taps start one level above the lowest
# trunk buffer common to the nearest taps of their gates, through a branch buffer of their own beside it that
# keeps their load off the trunk. The gated nets get trees of their own.
proc trunk_ancestors { net } {
  global trunk_input
  set ancestors {}
  while { [info exists trunk_input([$net getName])] } {
    set net $trunk_input([$net getName])
    lappend ancestors [$net getName]
  }
  return $ancestors
}

array set scope_gates {}
foreach gate $gates {
  set name [[[lindex $gate 0] getInst] getName]
  if { ![regsub {\.[^./]*/[^/]*$} $name {} scope] } {
    set scope [file dirname [file dirname $name]]
  }
  lappend scope_gates($scope) $gate
}
set groups {}
set group {}
foreach scope [lsort [array names scope_gates]] {
  if { [llength $group] + [llength $scope_gates($scope)] > $fanout_limit && [llength $group] > 0 } {
    lappend groups $group
    set group {}
  }
  foreach gate $scope_gates($scope) {
    if { [llength $group] == $fanout_limit } {
      lappend groups $group
      set group {}
    }
    lappend group $gate
  }
}
if { [llength $group] > 0 } {
  lappend groups $group
}

set gated_nets {}
set gate_taps {}
foreach group $groups {
  set common {}
  foreach gate $group {
    lassign $gate iterm x y
    set ancestors [trunk_ancestors [lindex [nearest_tap $x $y] 2]]
    if { [llength $common] == 0 } {
      set common $ancestors
    } else {
      set common [lmap name $common { expr { $name in $ancestors ? $name : [continue] } }]
    }
  }
  set source_name [lindex $common [expr { [llength $common] > 2 ? 1 : 0 }]]
  set branch_name ${source_name}_gates
  set parent [$block findNet $branch_name]
  if { $parent == "NULL" } {
    set source [$block findInst $source_name]
    set box [$source getBBox]
    set parent [trunk_buffer $branch_name [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] \
      [[$source findITerm X] getNet]]
  }
  set x [mean [lmap gate $group { lindex $gate 1 }]]
  set y [mean [lmap gate $group { lindex $gate 2 }]]
  set gate_net [trunk_buffer ${branch_name}[llength $gate_taps] $x $y $parent]
  lappend gate_taps [$gate_net getName]
  foreach gate $group {
    set iterm [lindex $gate 0]
    $iterm disconnect
    $iterm connect $gate_net
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend gated_nets [[$output getNet] getName]
      }
    }
  }
}

# FANOUT
foreach inst $trunk_buffers {
  set net [[$inst findITerm X] getNet]
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { ![info exists tap_load([$net getName])] && $loads > $fanout_limit } {
    utl::error FLW 971 "Clock trunk: [$net getName] drives $loads loads, over $fanout_limit"
  }
}
if { [llength [$clock_net getITerms]] != 1 } {
  utl::error FLW 972 "Clock trunk: [expr { [llength [$clock_net getITerms]] - 1 }] sinks left on the clock port"
}

set tap_nets {}
foreach region [lsort [array names tap_sites]] {
  set loads {}
  foreach tap $tap_sites($region) {
    set name [[lindex $tap 2] getName]
    lappend tap_nets $name
    lappend loads [expr { [info exists tap_load($name)] ? $tap_load($name) : 0 }]
  }
  utl::report "Clock trunk: $region [llength $loads] taps, registers [join $loads { }]"
}
utl::report "Clock trunk: [llength $trunk_buffers] buffers, [llength $tap_nets] taps, [llength $sram_taps] SRAM taps,\
  [llength $gate_taps] gate taps for [llength $gated_nets] gated nets"

# LEAF LEVELS
# Only the taps and the gated nets are listed, so the trunk above them is not buffered again.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets] " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# BALANCE
# The tree builder gives a tree two to four levels by its registers' count and spread, a buffer apart. Trees
# whose registers are early on the median register tap by a buffer or more get that many buffers in front of them
# (ahead of a register tap, behind a gate), at the slow corner. The median rather than the latest tap keeps a
# single deep tree from delaying all the others.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc register_arrivals { net } {
  global register_clock
  set arrivals {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [info exists register_clock([$iterm getId])] } {
      lappend arrivals [get_property $register_clock([$iterm getId]) arrival_max_rise]
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend arrivals {*}[register_arrivals [$output getNet]]
      }
    }
  }
  return $arrivals
}

set roots [concat $tap_nets $gated_nets]
array set root_mean {}
foreach name $roots {
  set root_mean($name) [mean [register_arrivals [$block findNet $name]]]
}
set tap_means [lsort -real [lmap name $tap_nets { set root_mean($name) }]]
set target [lindex $tap_means [expr { [llength $tap_means] / 2 }]]
set stage [mean [lmap name $tap_nets { expr { [get_property [get_pins $name/X] arrival_max_rise] - \
  [get_property [get_pins $name/A] arrival_max_rise] } }]]

set delay_buffers 0
set late_trees 0
foreach name $roots {
  set count [expr { int(floor(($target - $root_mean($name)) / $stage + 0.5)) }]
  if { $count < 0 } {
    incr late_trees
  }
  set driver [[$block findNet $name] getFirstOutput]
  set box [[$driver getInst] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set gated [lsearch -exact $gated_nets $name]
  for { set index 0 } { $index < $count } { incr index } {
    if { $gated < 0 } {
      set tap_input [[$driver getInst] findITerm A]
      set input [$tap_input getNet]
      $tap_input disconnect
      $tap_input connect [trunk_buffer ${name}_delay$index $x $y $input]
    } else {
      set output [$driver getNet]
      set input [odb::dbNet_create $block clock_trunk_gated${gated}_delay$index]
      $input setSigType CLOCK
      $driver disconnect
      $driver connect $input
      trunk_buffer clock_trunk_gated${gated}_delay$index $x $y $input $output
    }
    incr delay_buffers
  }
}
estimate_parasitics -placement
set means [lmap name $roots { mean [register_arrivals [$block findNet $name]] }]
utl::report [format "Clock trunk: target %.3f ns, stage %.3f ns, %d delay buffers, %d trees late by half a stage or more" \
  $target $stage $delay_buffers $late_trees]
utl::report [format "Clock trunk: tree means %.3f to %.3f ns at the slow corner" [tcl::mathfunc::min {*}$means] \
  [tcl::mathfunc::max {*}$means]]

# TREE FANOUT
# The tree builder's first buffer under a tap drove up to 16 buffers in r15 (six under channel 1), over the kit's
# fanout limit of 8, which binds clock nets too. Such a buffer gets a twin of its own cell on the same input net,
# and the twin takes the loads on one side of their median, along the axis in which they spread more. Both
# drive the same kind of load from the same net, so their arrivals stay equal. The parent net gains a load and
# is split in turn if it goes over the limit.
set fanout_limit 8

proc clock_net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_clock_net { block net } {
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $inputs] != 1 } {
    utl::error FLW 976 "Clock fanout: [$inst getName] has [llength $inputs] inputs, one expected"
  }
  set input_net [[lindex $inputs 0] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [clock_net_loads $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $spread_x >= $spread_y ? 1 : 2 }]
  set loads [lsort -integer -index $axis $loads]
  set moved [lrange $loads [expr { [llength $loads] / 2 }] end]

  set base [$inst getName]_twin
  set name $base
  set index 0
  while { [$block findInst $name] != "NULL" || [$block findNet ${name}_net] != "NULL" } {
    incr index
    set name $base$index
  }
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  $twin_net setSigType CLOCK
  if { [$net getNonDefaultRule] != "NULL" } {
    $twin_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$twin findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $input_net
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $twin setPlacementStatus PLACED
  return [list $input_net $twin_net]
}

set twins 0
set pending [lmap net [$block getNets] { expr { [$net getSigType] == "CLOCK" ? $net : [continue] } }]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[[$driver getInst] getMaster] isSequential] || ![[[$driver getInst] getMaster] isCore] } {
    continue
  }
  if { ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [llength [clock_net_loads $net]] <= $fanout_limit } {
    continue
  }
  lassign [split_clock_net $block $net] parent twin_net
  incr twins
  # Both halves and the parent are looked at again
  lappend pending $net $twin_net $parent
}
if { $twins > 0 } {
  global_connect
  detailed_placement
}
utl::report "Clock trunk: $twins buffers split for the fanout limit of $fanout_limit"

# NET NAMES
# Each trunk buffer's output net was created under the buffer's own name. A Verilog module cannot hold a net and
# an instance of one name (Yosys stopped reading r15's netlist), and the parasitics then named an instance's
# pin where a node of the net was meant (STA-1652). Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::report "Clock trunk: $renamed nets renamed apart from their buffers"
