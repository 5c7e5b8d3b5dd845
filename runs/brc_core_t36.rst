brc_core t36 to t40: the merge's output selects, the channel mouth, the APB scan enables and the SRAM clocks
============================================================================================================

Release 1.1's top missed setup by 0.768 ns at slow aged from ``u_merge/control[7][12]`` (``control[7].shift``)
into ``u_merge/m8_data[54]``, and its shift mode by 0.113 ns on ``scan_en`` into the APB chain's scan enables.
These runs take the top from synthesis with the merge change and then fix, one at a time, what its global route
showed. Each was built by the flow's stage commands at 3 threads beside the release 1.2 run, on release 1.1's
partition views (``RING_VIEWS=handoff`` on release 1.1's hand-off), and judged at global route with the
global route's parasitics at the slow aged corner unless named. None is routed or signed off here.

t36: the merge's output selects decoded at edge 7 (RTL)
-------------------------------------------------------

At edge 8 the start constant's decode from the shift, each lane's position add (lane + shift) and its compares
for the FCS insertion lay between ``control[7]`` and ``m8_data``: 3.3 ns of logic in release 1.1, with a 1.9 ns
wire behind it. The start constant and each lane's 9 byte selects are now decoded from ``control[6]`` and
registered at edge 7 beside ``control[7]``, which they follow exactly because the control moves every cycle; the
FCS bytes reach ``m8_data`` through one AND-OR. Latencies are unchanged. The bench passes 10 of 10; three
hand-made mutants of the change (held byte index one off, the word kept under the held FCS, the start constant a
stage late) each fail 8 to 10 of its runs.

- Global route: overflow 140 tracks (release 1.1: 12); before repair -2.018 ns, after -0.249 ns, hold +0.027 ns.
- The merge's edge-8 path left the worst paths. On t40's global route (same RTL) the worst ``m8_data`` endpoint
  has +0.41 ns.
- Worst after repair: the APB chain's scan enables (``scan_en`` to ``u_apb_slave/request_write`` SCE, -0.25 ns on
  their 7.5 ns bound), then ``u_merge/m5_carry[21]`` (-0.13 ns) and the holding buffer 1 read registers.
- The overflow: 268 gcells of capacity 0 inside the south partitions, on two nets only, each running straight
  down through a partition for 134 gcells: ``net5680`` (chain 36's end, ``u_seg2_rx_slice/tail_data[9]`` at the
  band's east end, to ``scan_out[36]`` under the vertical channel at the south edge, through repair's repeaters at
  (2954, 1013) and (2578, 26) um) and ``net9317`` (a moved ``scan_out`` buffer at the south edge to
  ``u_ring2/scan_in[7]``). 32 ``scan_out`` port buffers had been moved to their ports at the south edge.

t37: a scan enable branch for the APB chain
-------------------------------------------

The bound on ``scan_en`` into the APB chain counts the core clock's mean arrival (3.7 ns) in the port's 2.5 ns
budget and gives 7.5 ns plus the ``pclk`` latency, about 1.5 ns to cross from the south edge to the APB slave. In
t36 the 84 scan enables of the APB chain hung 1.75 ns deep in the fanout tree of the whole enable. t37 gives them
one buffer of their own at their centre, fed from the enable's port buffer (``SCAN_ENABLE_BRANCH_CLOCK = pclk``,
``flow/common/repair_place.tcl``), and repair buffers the wire to it.

- On t36's placement: the APB scan enables from -0.25 to +0.02 ns; worst after repair -0.071 ns
  (``u_merge/m5_carry[21]``); overflow unchanged.

t38: port buffers kept where their way crosses a macro
------------------------------------------------------

Output port buffers farther than 500 um from their ports are moved beside them (design review F6). A buffer
whose straight way to its port crosses a macro now stays, since its net must go round the macro. On t36's
placement 21 buffers stayed and 40 moved; the overflow went from 140 to 135, since the net5680 path is a chain end
and not a moved buffer. Setup after repair +0.011 ns, -0.015 ns after the antenna repair.

t39: buffers at the vertical channel's mouth
--------------------------------------------

The 14 scan pins under the vertical channel reach the band only through the channel between the south
partitions. Each of them with a port buffer of its own (13; ``scan_mode`` has none) now gets a second buffer at
the channel's mouth on the band's south edge (x 1850.1, y 1014.2 um; ``flow/brc_core/global_place_post.tcl``),
so that one leg of its net runs along the band and the other down the channel. t39 runs t36's synthesis from
global placement with t37's, t38's and this change.

- Global route overflow 0, the first top global route without overflow (release 1.1: 12).
- Before repair -0.555 ns, after -0.070 ns; hold +0.045 ns; APB scan enables +0.02 ns.
- Worst: holding buffer 1's read registers, ``u_buffer1/u_macro/A_DOUT[31]`` into ``read_data_1[31]``, -0.070 ns.

t40: the SRAM clocks ahead of the balance
-----------------------------------------

In t39 the tree builder had put a chain of 17 delay buffers ahead of the holding buffers' clock pins: the SRAM
clock arrived at 4.24 ns, its read registers' at 3.08 ns, and the SRAM's read takes 5.86 ns from its clock at
slow aged. The SRAM inputs had over 4 ns to spare. t40 takes out, after the tree, the delay buffers that serve
only SRAM clock pins until the SRAM clock is ``SRAM_CLOCK_ADVANCE`` (1.0 ns) earlier (``flow/brc_core/clock_tree.tcl``),
on t39's placement.

- 10 delay buffers out; SRAM clocks 4.346 and 4.540 ns to 3.278 and 3.424 ns.
- Global route overflow 0; setup after repair -0.033 ns (``u_parser/context_last[9]``), the read path out of the
  worst; hold at fast +0.04 ns; hold at slow aged -0.044 ns on ``u_holding_buffers/u_buffer1/u_macro/A_DIN[63]``.
- Detailed route, at 4 threads under heavy load, with the committed route stage, which now also gives the trunk
  rule to every net between the clock port and a partition's clock pin (4 nets more than the list: ``net9456``,
  ``net9454``, ``delaynet_10_clk``, ``net9516``). The first attempt stopped at once with DRT-0218 ("guide is not
  connected to design") on 7 listed clock nets: their global route ran a stretch on Metal3 in its middle after the
  repair's reroute (``net9528``: 29 um at y 1,303 um), and the guides' cut below Metal4 had removed it. With the
  cut kept to pin gcells (693e44e) the route ran: 13 violations left after its 13 passes (40,964, 14,276, 13,006,
  2,284, 826, 453, 230, 205, 159, 157, 22, 13, 13) in 2 h 04 min; release 1.2 left 27. The repair stage was still
  running when this record was written; t40 has no routed timing or sign-off yet.

What the runs show
------------------

Each change acts where the global route said: the merge's edge-8 logic is off the worst paths, the APB scan
enables meet their bound, the overflow was two scan nets forced through the south partitions by the placement of
their repeaters and is gone, and the SRAM read path gains the 1.1 ns that its clock had lost to the balance. All
are committed and enter the next release. The remaining worst path at global route (-0.033 ns) is in the
parser, and the slow aged hold miss at one SRAM input (-0.044 ns) is left to the repair stage.
