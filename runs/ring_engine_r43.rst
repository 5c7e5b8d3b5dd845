ring_engine r43 to r47: the global route overflow of release 1.5's placement
============================================================================

Release 1.5's partition netlist overflowed the global route by 1,115 tracks (r41, r42 and the release's own
second start), where release 1.4 had 170. The detailed router then stalled over return buffer 0 and at the
bottom channel's east end. r43 to r47 look for the cause on the same netlist (commit 812e2f7's partition RTL,
synthesized once) and go to global route only, at 3 to 8 threads. r41 is the reference.

Cause
-----

Two things came together.

* The placer saw both pair channels as fully blocked (soft blockages), 17% of the free area, so its uniform
  density was 0.66 against ``PLACE_DENSITY`` 0.62. Its routability iterations used up the filler area in the
  third iteration and from then on could only raise the density (0.7367 at the end), and it reverted to its
  least congested snapshot (``GPL-0089``). The channels end the flow at 29% and 36% filled, with the pair's own
  cells only.
* Each return stage register is moved into the pair channel after global placement, but the select on its D
  input was left where the placer had put it, in the bottom channel under return buffer 0 (for instance
  ``u_buffers/_1716_``, ``sg13g2_o21ai_1`` at 171, 185 um). Its output then crossed the SRAM, once for each
  slot and data bit. Metal4 is obstructed over the SRAMs, so only TopMetal1 crosses there. In r43, 150 nets
  were in the overflowed cells over return buffer 0; most were these select outputs and the read response
  ports, which cross by design.

Once the crossing was gone, the rest of the overflow sat at the bottom channel's east end (x = 600 to 800 um,
y = 0 to 220 um). The bottom channel reaches the rest of the partition only there. The receiver,
configuration, clip and assembler cells that the placer put into its west part talked east through that end.

Fix
---

* ``flow/ring_engine/macro_place.tcl``: the pair channels are partial blockages. The placer may fill them up to
  ``PAIR_CHANNEL_DENSITY`` (30%), so that with the pair's own cells moved in they end near the density of the
  rest.
* ``flow/ring_engine/global_place_post.tcl``: the backward walk from an SRAM input passes through a stage
  register on the pin to the cells on its D input, if they belong to the buffers unit and serve the pair alone.
  A receiver gate is not moved, since its several inputs would then cross instead of its one output.
* ``flow/ring_engine/macro_place.tcl``: the bottom channel west of x = 500 um (the broadcast, slot,
  configuration and scan pins begin at 485 um) is a partial blockage at ``BOTTOM_CHANNEL_DENSITY`` (50%).

Results
-------

Figures are the global route stage's own, slow aged corner, after its repair. The overflow is the final
congestion report's total. r43 ran at 8 threads, r44 to r46 at 6 and r47 at 3. r41 and r42 showed that this
placement does not depend on the thread count.

=========== ======================================= ========= ========= ======== ======== ==========
run         flow                                     overflow  vertical  setup    hold     HPWL (m)
=========== ======================================= ========= ========= ======== ======== ==========
r41         release 1.5's (812e2f7)                    1,115       679   +0.055   +0.051     2.816
r43         channels at 30%                            1,075       789   -0.072   +0.051     2.670
r44         channels at 30%, walk through register       525       241   +0.050   +0.051     2.744
r45         walk through register only                   903       296   +0.017   +0.042     2.917
r46         channels at 60%, walk through register       967       722   -0.020   +0.010     2.565
r47         r44 and the bottom channel at 50%             78        33   +0.028   +0.051     2.554
=========== ======================================= ========= ========= ======== ======== ==========

Setup and hold in ns. HPWL is detailed placement's legalized figure.

r47's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          205995         95659           46.44%             0 /  0 /  0
    Metal3          289265        175076           60.52%             1 /  0 /  8
    Metal4          280057         40616           14.50%             0 /  4 / 34
    Metal5          413589         94106           22.75%             2 /  0 / 34
    TopMetal1          34181          3016            8.82%             0 /  1 /  2
    Total          1223087        408473           33.40%             3 /  5 / 78

r47's congestion report (a file of its own, which counts 87) puts 43 of the horizontal overflow at the bottom
channel's east end and the 33 vertical over return buffer 0 and the column's east edge.
In r44, 75 nets were left in the overflowed cells over return buffer 0: 37 read response ports, 22 nets
inside the buffers, and the rest from the receiver and assembler.

r46 opened the channels to 60%. The placer then filled them with logic that also talks to the bottom channel,
and the vertical overflow over return buffer 0 came back (722).

.. image:: ring_engine_r41_place.png
   :alt: r41 placement density

.. image:: ring_engine_r47_place.png
   :alt: r47 placement density

The pictures show placement density at the end of placement, r41 above and r47 below. In r47 the bottom
channel's west part is half filled and the pair channels carry more cells.

What was not checked
--------------------

None of these runs was routed in detail here. r47's flow went into release 1.6, whose partition is routed in
full (runs/release_1_6.rst). Setup after repair at global route is not the routed figure.
