# PARTITIONS
# Slots in instance order: u_ring0 north-west, u_ring1 north-east, u_ring2 south-west, u_ring3 south-east.
# Every partition's pins face the band: the north row is R0 and the south row MX, and the west column is mirrored
# (MY, R180) so that the west partitions' bus pins lie next to the vertical channel, beside the east partitions'.
set ::plan(partition_slots) {{west north MY} {east north R0} {west south R180} {east south MX}}
set ::plan(partition_halo) 4.0

# HOLDING BUFFERS
# One at each end of the band, where no partition has bus pins. With unmirrored partitions every place on the
# centre line lay under or between bus pins, and global routing overflowed over whichever buffer stood there
# (t3, t9, t10, t13).
set ::plan(holding_slots) {west east}
set ::plan(holding_halo) 10.0

# Holding buffer 0 stands at the band's north edge, so that the rows below it take its registers, both trunk port
# slices and the output queue in one piece. On the centre line the queue's entries lay on both sides of it, and
# their gated clock nets ran 540 to 910 um round it (release 1.0: port skew 1.22 ns, and the router's leftovers
# under its pins).
set ::plan(holding_rows) {north middle}

# Bottom edge of a holding buffer at the band's north edge, on the row grid and clear of both halos
proc holding_north_y { band_top sram_height } {
  set top [expr { $band_top - $::plan(partition_halo) - $::plan(holding_halo) }]
  return [expr { floor(($top - $sram_height) / 3.78) * 3.78 }]
}

# PINS
set ::plan(pin_pitch) 0.96
