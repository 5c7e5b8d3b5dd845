# SRAM column on the west side, in placement order from the band-facing (south) edge, the return buffers first.
# The two buffers of a role face one channel: slot 0 is mirrored (MX) with its pins on top, slot 1 above it
# is R0 with its pins below, so the slot select and read registers of both sit between their pins.
set ::plan(sram_order) {return transmit}
set ::plan(sram_pair_channel) 128.52
set ::plan(sram_pair_gap) 7.56
set ::plan(sram_halo_pins) 8.0
set ::plan(sram_halo_side) 4.0
set ::plan(sram_halo_east) 40.0

# Pin slots along the south edge, alternating Metal2 and Metal4
set ::plan(pin_pitch) 0.96
set ::plan(pin_layers) {Metal2 Metal4}
set ::plan(segment_pin_start) 60.0
