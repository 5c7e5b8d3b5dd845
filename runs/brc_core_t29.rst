brc_core t29 and t30
====================

t28's sign-off left three misses in the output queue: setup from ``trunk_tx_tready`` into the one-hot lane
selects (-1.410 ns), port skew (1.057 ns, the queue entries' clocks 1.06 ns after the mean) and hold from the port
register into the entries' scan inputs (-0.240 ns). t29 tried an RTL answer to all three, and t30 is its control:
the committed RTL, run the same way. Both were built by ``make top-grt`` from synthesis with the partition r21's
hand-off views (``RING_VIEWS=handoff RING_VARIANT=r21``, the hand-off files held by ``-o``), t29 at 3 threads and
t30 at 2, and both carry the global-route repair with ``scan_mode`` free (466b8e6). Slow aged corner.

t29: gates per byte lane, selects a cycle late
----------------------------------------------

In t28 each queue entry had one clock gate, and the tree builder hung the entry's 73 flops five buffer levels
below it. t29 gives every entry a gate for each byte lane (81 gates, the last lane of a word taking nine bits), so
that a gate drives one leaf. The lane selects load every cycle and advance one edge late through a registered
take, so that ``trunk_tx_tready`` reaches none of their 90 flops. Bench 10 of 10, the four-state run, coverage and
mutants (the same four survivors) passed. The assertion ``lane_select_follows`` was shown failing on a copy whose
lane 3 never advances, in the backpressure run (the workload run never fills the queue's storage).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure at global route
     - t28 (r20 views)
     - t29
     - t30 (control)
   * - overflow, first route
     - 136
     - 1,018
     - 76
   * - setup before repair
     - -1.712 ns
     - -2.186 ns
     - -1.909 ns
   * - setup after repair and its incremental route
     - -0.415 ns
     - -1.317 ns
     - -0.362 ns
   * - hold after repair
     - -0.122 ns
     - +0.006 ns
     - -0.157 ns
   * - mean register clock arrival (entries' latest)
     - 3.88 ns (4.73 ns)
     - 4.25 ns (4.56 ns)
     - not read

The mean and the entries' latest arrival were read from each run's global route in a session of their own. The
per-lane gates brought the entries' latest clock to within 0.31 ns of the mean, but t29's worst path is worse than
t28's and t30's, and its overflow is 13 times t30's::

    trunk_tx_tready (in) ... u_output_queue/_1971_ (nand2b) ... rebuffer10583 ... _1975_ (inv_16)
      _2895_ (nand2_1) _2896_ (a221oi_1, 0.77 ns) _2902_ _2903_ _2904_  out_data[19] D      -1.317 ns

With the selects off its path, the ready input now meets the port register's data, where synthesis had merged
the load enable into the head mux (five gates after the fanout tree). t29 is not taken and the RTL stays as
committed. t30's worst is t28's path (``trunk_tx_tready`` through the head-free and take trees into
``lane_select[47]``, -0.362 ns), so the control reproduces t28 on r21's views.

Open from here: the queue's ready input needs one fanout tree to the port register's load selects and the
pointer flops, with nothing of the head mux after it. The entries' clock latency is still open at the top.
