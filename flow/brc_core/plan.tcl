# PARTITIONS
# Slots in instance order: u_ring0 north-west, u_ring1 north-east, u_ring2 south-west, u_ring3 south-east.
# The north row is R0 and the south row MX, so every partition's pins face the band.
set ::plan(partition_slots) {{west north R0} {east north R0} {west south MX} {east south MX}}
set ::plan(partition_halo) 4.0

# HOLDING BUFFERS
# Buffer 0 stands under the west partitions' trunk-side pins, beside the parser and the merge. Buffer 1 stands
# east of the east partitions' trunk-side pins, where only the segment streams pass. The span between the two
# pin columns then keeps the band's full height for the buses to the east partitions.
set ::plan(holding_slots) {west east}
if { [info exists ::env(HOLDING_SLOTS)] } {
  set ::plan(holding_slots) $::env(HOLDING_SLOTS)
}
set ::plan(holding_halo) 10.0

# PINS
set ::plan(pin_pitch) 0.96
