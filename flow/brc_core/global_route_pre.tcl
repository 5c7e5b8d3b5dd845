# The top's step ahead of global routing: the common one, then antenna diodes at the partitions' edges
source $::env(COMMON_GLOBAL_ROUTE_PRE_TCL)

# The top's clock nets cross no SRAM, so they keep to the trunk layers of the grade.
set_routing_layers -clock Metal4-Metal5
source $::env(BLOCK_ANTENNA_TCL)
