Release 1.5, not finished
=========================

Release 1.5 was meant to lay out the RTL after release 1.4 at both levels and sign it off: the window end's
prefix sum, the registered hold flag, LOST counting both slots lost on one edge, the assembly queue's almost-full
level at 7 words, and the merge's ``crc_next`` without the first-word select, with sign-off power taken over the
workload's traffic. It was started twice from a clean clone with ``build/`` linked to an empty folder, and both
starts were stopped in the partition's detailed route. Neither level was signed off, and no figure below comes
from a finished ``make signoff``.

::

    git clone <repository> release && cd release && git checkout <commit> && ln -s <empty folder> build
    make signoff NUM_CORES=12 SIGNOFF_JOBS=4

First start, commit 89ae4f0
---------------------------

Started 2026-12-26T17:39Z with the partition's core Metal5 straps of g2 (runs/ring_engine_g0.rst). Global route
read +0.008 ns after repair and -0.010 ns after its antenna repair. The detailed route went 26,535, 9,040, 7,779,
870, 602, 548, 527, 508, 464, 423 and 371 violations in its first eleven passes, each pass longer than the last
(35 s to 8 min). Of the 371, 328 were shorts and 38 spacing violations between signal nets on Metal4, Metal5 and
TopMetal1, all but three between y = 200 and 400 um. The run was stopped at 18:38Z, the straps were taken out
(commit 812e2f7), and the release was started again. The first start's folder was emptied by the second.

Second start, commit 812e2f7
----------------------------

Started 2026-12-26T18:38:34Z with the old core grid. Synthesis to the global-routed database took 10 min. Global route
overflowed 1,115 tracks before repair (release 1.4: 170; g0 and r40, the same RTL but the queue level, at 4
threads: 200), and read +0.055 ns and hold +0.051 ns after repair. The detailed route went::

    26,366  8,810  8,084  713  428  346  315  311  311  289  201  162  118  110

in its first fourteen passes, the fourteenth taking 16 min. It was stopped at 20:11Z, since the partition could
no longer be routed, the top built on it and both signed off before the work had to land.

The violations of the second start lie where those of the first did, so the Metal5 straps were not the cause,
although the first start, with them, had more left after the same number of passes (371 after 11 against 311
after 8 and 289 after 10). The cause is the global route's overflow. Its worst gcells are over the west end of
return buffer 0 (x = 0 to 200 um, y = 200 to 300 um, vertical, most of the nets the buffers' own repeater nets),
and at the east end of the bottom channel beside the macro column (x = 650 to 800 um, y = 0 to 300 um,
horizontal, the window table's ``window_start`` and ``window_end`` buses and the clip's, configuration's,
buffers' and receiver's nets). Against r40's placement of nearly the same netlist, the slots moved from (519,
147) to (1,051, 412) um, the watchdog from (349, 157) to (1,414, 434) and the configuration from (908, 148) to
(1,214, 217) (mean cell positions), while the cell density along the bottom channel did not rise.

The overflow does not depend on the thread count: the same commit taken from synthesis to global route at 4
threads (r41) and at 8 (r42) overflowed by exactly 1,115 tracks as well. It depends on the netlist: r40, whose
only difference is the assembly queue's almost-full constant (5 instead of 7), overflowed by 200 at 4 threads.
The partition's placement is therefore this sensitive to a small change of its logic, and the next release needs
the congestion over return buffer 0 and at the bottom channel's east end taken out first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release 1.4
     - r40 (4 threads)
     - second start
   * - global route overflow
     - 170
     - 200
     - 1,115
   * - setup after repair at global route (ns)
     - +0.033
     - +0.034
     - +0.055
   * - detailed route
     - 0 after 11 passes
     - stopped
     - 110 after 14 passes, stopped

.. image:: release_1_5_ring_place.png
   :width: 700

The second start's placement (density map; the four SRAMs in the west column, the pins on the south edge).

Not run
-------

The top was not built, and no sign-off, power, IR drop, current density, hand-off or own check ran on either
start. The README, the integration notes and the pending list therefore still follow release 1.4.
