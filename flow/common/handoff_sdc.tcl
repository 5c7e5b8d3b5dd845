read_db $::env(VIEW_ODB)

# CORNERS
# All three are loaded, so that the register chosen for the mean clock arrival lies near the mean at each of them.
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach corner $::env(VIEW_CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# CONSTRAINTS
# Written back in plain SDC, so that the view needs none of the project's commands: each port delay names its
# reference register pin.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
