# The top's step ahead of global routing: the partition's routing view, the common step, then antenna diodes at
# the partitions' edges

# PARTITION VIEW
# The database holds the partition's abstract that the floorplan read, which may be an early one. Routing and
# the layout follow the LEF that this stage is given (BLOCK_LEF, the routed partition's in a hand-off build):
# the partition instances move to a master read from it, and the earlier abstract's library is dropped, so that
# the top routes against the obstructions that the partition's layout has. With the same LEF it changes nothing.
proc use_partition_lef { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set old [$db findMaster ring_engine]
  if { $old == "NULL" } {
    utl::error FLW 970 "Partition view: no master ring_engine in the database"
  }
  set old_lib [$old getLib]
  # The library takes the file's name, which must differ from the abstract's. The copy stays out of the results
  # folder: KLayout reads every LEF beside the final DEF, and a second ring_engine macro stops the GDS merge.
  set copy $::env(OBJECTS_DIR)/ring_engine_routing.lef
  file copy -force $::env(BLOCK_LEF) $copy
  read_lef -library $copy
  set new_lib [$db findLib ring_engine_routing]
  if { $new_lib == "NULL" } {
    utl::error FLW 971 "Partition view: $copy gave no library"
  }
  set new [$new_lib findMaster ring_engine]
  if { $new == "NULL" } {
    utl::error FLW 972 "Partition view: $::env(BLOCK_LEF) has no macro ring_engine"
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] == $old } {
      if { ![$inst swapMaster $new] } {
        utl::error FLW 973 "Partition view: [$inst getName] does not take the master of $::env(BLOCK_LEF)"
      }
      incr moved
    }
  }
  if { $moved != 4 } {
    utl::error FLW 974 "Partition view: $moved partition instances moved, 4 expected"
  }
  if { [llength [$old_lib getMasters]] != 1 } {
    utl::error FLW 975 "Partition view: the library [$old_lib getName] holds more than the partition"
  }
  odb::dbLib_destroy $old_lib
  utl::report "Partition view: 4 instances on the master of $::env(BLOCK_LEF)"
}
use_partition_lef

source $::env(COMMON_GLOBAL_ROUTE_PRE_TCL)

# The band takes thinner adjustments than the partition. The global router counts the partitions' area as
# zero capacity but still routes there when the band is full, and 470 of the 567 violations that t24's router
# left lay inside the partitions or against their obstructions, on those guides. Rerouted with these
# adjustments, t24's global route went from 6,449 tracks of overflow to 162, and inside the partitions from
# 2,300 to 134.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.05

# The top's clock nets cross no SRAM, so they keep to the trunk layers of the grade.
set_routing_layers -clock Metal4-Metal5
source $::env(BLOCK_ANTENNA_TCL)
