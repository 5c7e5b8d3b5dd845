run,level,rtl,stage,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record,note
r1,ring_engine,first with eight windows,3_place,41955,970331,59,-11.507,-7411.8,-0.211,507,not run,ring_engine_r1.rst,unsized fanout buffer trees from repair_design
r1,ring_engine,first with eight windows,3_6 stock repair,42414,985430,60,-1.972,-337.2,-0.020,570,not run,ring_engine_r1.rst,45-cell rebuffer string on one path
r1,ring_engine,first with eight windows,3_6 strings removed,,,,-1.345,,,,not run,ring_engine_r1.rst,0.5 ns lost in legalization after repair
r1,brc_core,first top with partition views from the floorplan,3_place,26493,7264060,89,-144.880,-8410.2,-10.771,52690,not run,brc_core_r1.rst,band congestion over the holding buffers; partition views unusable; own worst -13.181
r2,brc_core,as r1 with views from the placed partition,3_5 (3_6 failed),,,,-15.525,-8316.7,,,not run,brc_core_r1.rst,RSZ-0060 in hold repair against the unrepaired partition view
r3a,ring_engine,reworked partition RTL,3_6 repair and two more passes,37865,939383,57,-2.934,-1830.2,-0.324,270,not run,ring_engine_r3.rst,u_clip window compare; a 28-cell rebuffer string came back in the last pass
r3b,ring_engine,reworked partition RTL,3_6 later passes without buffering,37440,945316,58,-4.369,-370.7,-0.324,271,not run,ring_engine_r3.rst,no strings but 1.4 ns worse
r3,brc_core,reworked RTL; views of ring_engine r3a,3_6 repair,27393,7276722,89,-12.579,-7272.3,-10.170,47818,not run,brc_core_r3.rst,partition view carries a 10.9 ns clock tree delay; own worst -6.033 (merge CRC)
r3c,ring_engine,reworked partition RTL,3_6 strings removed before each pass; last pass without buffering,37549,945904,58,-3.427,-242.0,-0.324,287,not run,ring_engine_r3.rst,script as committed
r4,ring_engine,split RTL of bdddf2f on the r3 outline; four chains,3_6 repair,41728,1015330,62,+0.002,0.0,-0.711,,not run,ring_engine_r6.rst,ideal clocks; chains of 1296 flops
r6,ring_engine,eight chains; outline for 56% at the floorplan,3_6 repair,41905,1018572,59,+0.001,0.0,-0.717,,not run,ring_engine_r6.rst,ideal clocks; 55.9% at the floorplan
r6,ring_engine,eight chains; outline for 56% at the floorplan,4 clock tree,,,,-0.109,,+0.050,,not run,ring_engine_r6.rst,391 trunk nets on the trunk rule; 738 hold cells
r6,ring_engine,eight chains; outline for 56% at the floorplan,5_1 global route (stopped),,,,,,,616,not run,ring_engine_r6.rst,overflow at the bottom channel's east end; trunk rule dropped net by net
t1,brc_core,keep-outs; holding buffers off the bus path; grid to the plan,3_6 repair,26031,,,-4.340,-8714.0,,31504,not run,brc_core_t3.rst,repair stopped on a 171.8 ns rst_n arc of the floorplan view
t3,brc_core,t1 at density 0.52; view without input arcs (trial),3_6 repair,26478,7626194,,-0.441,-4.74,,28005,not run,brc_core_t3.rst,own logic only; holding-buffer read register 1 mm from the pins
f1,brc_core,registered parser ready (b16416a); five clk chains; views from ring_engine r6 after its clock tree,3_6 repair,26549,7627805,,-0.433,-4.197,-0.535,27793,not run,brc_core_t3.rst,only sram_read misses; partition_in +1.143 partition_out +0.106; floorplan check passes
r6,ring_engine,eight chains; outline for 56% at the floorplan,5_1 global route (one pass; no repair),,,,-3.667,,-0.185,171,not run,ring_engine_r6.rst,global-route parasitics; 282 slew violations left for repair after routing
t6,brc_core,read registers and their ties at the holding buffers' pins,3_6 repair,,,,+0.009,,,26863,not run,brc_core_t3.rst,placement-stage layer adjustments
t7,brc_core,t6 with routability-driven placement,3_6 repair,,,,+0.001,,,29373,not run,brc_core_t3.rst,placer saw the partitions as full
t8,brc_core,t6 with a tie cell beside each tied macro pin,3_6 repair,,,,-0.001,-0.001,,26283,not run,brc_core_t3.rst,sram_read +1.113; partition_in +1.139; partition_out +0.074
r6,ring_engine,eight chains; outline for 56% at the floorplan,5_2 detailed route,,,,,,,0,0 router violations,ring_engine_r6.rst,91 minutes at 8 threads; antenna repair left to the repair stage
r6,ring_engine,eight chains; outline for 56% at the floorplan,5_4 repair on the routed database,,,,-6.265,-2862.0,-0.271,,stopped,ring_engine_r6.rst,extracted before repair; detailed route stopped with DRT-1010 after the edits
r6,ring_engine,eight chains; outline for 56% at the floorplan,6 final without repair (signoff),,,,-7.444,,-0.250,,see record,ring_engine_r6.rst,lvs ir equiv pass; 1984 slew 118 cap 214 antenna misses
t9,brc_core,t8 on the current flow; early views of r6 with a fast view,5_1 global route,,,,-1.160,,-0.286,17559,not run,brc_core_t3.rst,around holding buffer 0; detailed route stopped 70% through pass 0 at 38638
t10,brc_core,t9 with holding buffer 0 in the middle of the band's west half,5_1 global route,,,,-1.388,,-0.068,14456,not run,brc_core_t3.rst,overflow moved with the buffer
r7,ring_engine,r6 rebuilt from the committed files (14 threads),5_1 global route (one pass; no repair),,,,-3.667,,-0.185,171,not run,ring_engine_r6.rst,same as r6
r7,ring_engine,r6 rebuilt from the committed files (14 threads),6 final without repair (signoff),,,,-7.444,,-0.250,,0 router violations; signoff drc pass,ring_engine_r6.rst,gatesim passes with the top's reset fix; record written
t11,brc_core,t10 on the hand-off of r6 with diodes and the band grid through Metal2 stripes,5_1 global route,,,,-1.693,,-0.206,15315,stopped,brc_core_t11.rst,old reset; detailed route 18039 after pass 2
t13,brc_core,t11 with the reset fix on r7's hand-off; tree legalized with a wider window,5_1 global route,,,,-1.408,,-0.175,12449,not run,brc_core_t11.rst,719 hold cells; 1732 diodes
t13,brc_core,t11 with the reset fix on r7's hand-off; tree legalized with a wider window,6 final (signoff),,515320,,-1.678,,-0.087,,9671 router violations,brc_core_t11.rst,eight router passes; shorts over holding buffer 0
r8,ring_engine,r7's RTL; SRAM pairs facing one channel (90.72 um); timing-driven placement; repair at global route,3_6 repair,,,,-0.120,,,,not run,ring_engine_r8.rst,pair channel cells only half moved (repeaters counted as levels)
r8,ring_engine,r7's RTL; SRAM pairs facing one channel (90.72 um); timing-driven placement; repair at global route,5_1 global route (repaired),,,,-0.570,,-0.039,378,not run,ring_engine_r8.rst,before repair -2.119 and hold -0.549
r9,ring_engine,r8 with the pair cells moved whole; 105.84 um pair channels,3_6 repair,,,,+0.016,,,,not run,ring_engine_r8.rst,after the tree +0.011 and hold +0.050
r9,ring_engine,r8 with the pair cells moved whole; 105.84 um pair channels,5_1 global route (repaired),,,,-0.058,,-0.298,1498,not run,ring_engine_r8.rst,before repair -1.455; overflow at the transmit pair's east end
r10,ring_engine,r9 with 128.52 um pair channels,3_6 repair,,1026372,60,+0.003,,,,not run,ring_engine_r8.rst,after the tree +0.059 and hold +0.051
r10,ring_engine,r9 with 128.52 um pair channels,5_1 global route (repaired),,,,-0.275,,-0.009,531,not run,ring_engine_r8.rst,before repair -2.449; 325 buffers for 193 slew violations
t14,brc_core,west partitions mirrored; holding buffers at the band's ends; scan port buffers; scan_mode repaired,3_6 repair,,,,-0.097,,,,not run,brc_core_t14.rst,synthesized from the work tree of 14:27 (draft merge change)
t14,brc_core,west partitions mirrored; holding buffers at the band's ends; scan port buffers; scan_mode repaired,5_1 global route (no repair),,,,-1.087,,-0.446,7222,not run,brc_core_t14.rst,overflow at the parser and the merge; none over the holding buffers
t15,brc_core,t14 with the shared units in an inclusive region,3_3 global placement,,,,,,,,not run,brc_core_t14.rst,stopped: GPL-0301 (region utilization 235.8%)
t16,brc_core,t14 at density 0.60 with routability-driven placement,4_1 clock tree,,,,0.000,,,,not run,brc_core_t14.rst,placement WNS 0.000; cuts worse; tree legalization stopped (DPL-0036)
r10,ring_engine,r9 with 128.52 um pair channels,5_2 detailed route (stopped),,,,,,,,867 router violations after pass 13,ring_engine_r8.rst,stopped after 1 h 44 min at 7 threads; shorts with the SRAM's Metal4 supply pins over return buffer 0
r11,ring_engine,r10 with Metal4 taken from global routing over the SRAMs,5_1 global route (repaired),,,,-0.275,,-0.009,531,not run,ring_engine_r8.rst,no effect; change withdrawn
r12,ring_engine,r10 with the designed clock trunk entering each pair channel from the east,5_1 global route (repaired),,,,-0.311,,+0.050,466,not run,ring_engine_r8.rst,before repair -2.691 and hold +0.025; one trunk net on TopMetal1 over an SRAM
r13,ring_engine,r12 rebuilt from the files (designed trunk in the configuration),5_1 global route (repaired),,,,-0.311,,+0.050,466,not run,ring_engine_r8.rst,same as r12 in every stage; 13 minutes from synthesis
t17,brc_core,t14 on the committed RTL (e5f588c) with repair at global route,5_1 global route (repaired),,,,-0.764,,-0.091,7222,not run,brc_core_t14.rst,overflow before repair; before repair -3.333 and hold -0.446
r14,ring_engine,r13 with Metal4 obstructed over each SRAM (12 threads),5_1 global route (repaired),,,,-0.311,,+0.050,466,not run,ring_engine_r8.rst,same as r13
r14,ring_engine,r13 with Metal4 obstructed over each SRAM (12 threads),5_2 detailed route (stopped),,,,,,,,629 router violations,ring_engine_r8.rst,after pass 13 (r10 867); 430 of 678 on TopMetal1 after pass 12
r15,ring_engine,r14 with TopMetal1 tracks at 3.28 um (8 threads),5_1 global route (repaired),,,,-0.231,,+0.053,1013,not run,ring_engine_r15.rst,before repair -2.263 and hold +0.026; TopMetal1 capacity now counted at its own pitch
r15,ring_engine,r14 with TopMetal1 tracks at 3.28 um (8 threads),5_2 detailed route,,,,,,,,0 router violations after pass 17,ring_engine_r15.rst,1 h 06 min at 8 threads (r14 stopped at 629)
r15,ring_engine,r14 with TopMetal1 tracks at 3.28 um (8 threads),5_4 repair after routing (stopped),,,,-0.511,-2.419,-0.001,,773 router violations in the antenna round,ring_engine_r15.rst,figures extracted before repair; repaired route left 33 clock nets broken (DRT-0206); stage stays off
r15,ring_engine,r14 with TopMetal1 tracks at 3.28 um (8 threads),6 final without repair (signoff),45908,739528,64.5,-0.903,-26.56,+0.021,,0 router violations; signoff drc pass,ring_engine_r15.rst,trunk nets renamed apart from their buffers; signoff open on slack electrical antenna
t18,brc_core,t17 on partition r15 (views from its tree) with TopMetal1 tracks at 3.28 um,5_1 global route (repaired),,,,-0.591,,-0.178,7061,not run,brc_core_t18.rst,before repair -3.719 and hold -0.485; at most 3 tracks over on any edge
t18,brc_core,t17 on partition r15 (views from its tree) with TopMetal1 tracks at 3.28 um,5_2 detailed route (eight passes),,,,,,,,564 router violations,brc_core_t18.rst,43 min 50 s at 6 threads (t13 9671)
t18,brc_core,t17 on partition r15 (views from its tree) with TopMetal1 tracks at 3.28 um,6 final on the hand-off of r15 (signoff),,,,-1.828,-153.5,+0.007,,564 router violations; drc undecided (deck killed),brc_core_t18.rst,signoff fails rtl row crossings macros clocks
r16,ring_engine,r15 on a new build folder (committed flow of c28fc88; 8 threads),5_1 global route (repaired),,,,-0.391,,+0.052,1018,not run,ring_engine_r16.rst,before repair -2.340
r16,ring_engine,r15 on a new build folder (committed flow of c28fc88; 8 threads),6 final without repair (signoff),,739790,,-0.768,-29.16,+0.033,,0 router violations; signoff drc pass,ring_engine_r16.rst,signoff open on slack electrical (572 slew; 6 fanout; 10 port buffers) antenna (226)
r16e,ring_engine,r16's route through the repair stage (ROUTE_REPAIR=1),5_4 route repair,,,,-0.341,-3.829,+0.031,,0 router violations then 577 in the antenna round (stopped),ring_engine_r16.rst,clk port net detached from its pin after the stage's route
r17,ring_engine,r16 with antenna diodes on the global route and the tree's fanout split (6 threads),5_1 global route (repaired),,,,-0.387,,+0.052,,not run,ring_engine_r16.rst,antenna 243 nets to 0 at global route; detailed route stopped at 58 violations
r18,ring_engine,r17 with scan port buffers; reset release through the stage; driver buffers (6 threads),6 final without repair (signoff),,739930,,-0.700,-26.43,+0.035,,0 router violations after 14 passes; signoff drc pass,ring_engine_r16.rst,signoff open on slack electrical (650 slew) antenna (38); recorded in runs/signoff.csv
t19,brc_core,merge CRC term at edge 7 and APB reset stage (c8e85c7) on r16's abstract,4 tree,,,,-0.902,,+0.049,,not run,brc_core_t19.rst,scan_en into the APB registers' scan enables
t20,brc_core,t19 with scan_en timed against each chain's clock,5_1 global route on the abstract (repaired),,,,-0.819,,+0.014,5254,not run,brc_core_t19.rst,after the tree -0.033; antenna step hung and was stopped
t21,brc_core,t20 with the CRC state's term registered (b13aaa3); routing on r16's hand-off LEF,5_1 global route (repaired),,,,-1.589,,-0.086,6061,not run,brc_core_t19.rst,detailed route 51445 then 12281 after two passes (stopped)
t22,brc_core,t21 with reset release through the stage and a one-hot queue select,5_1 global route (repaired),,,,-0.767,,-0.046,12229,not run,brc_core_t19.rst,one-hot select doubled overflow at the queue; reverted
t23,brc_core,t22 without the one-hot select on r18's abstract; routing on r16's hand-off LEF,5_1 global route (repaired),,,,-0.818,,+0.020,6011,not run,brc_core_t19.rst,before repair -4.329; 21 driver buffers
t23,brc_core,t22 without the one-hot select on r18's abstract; routing on r16's hand-off LEF,6 final on the hand-off of r18 (signoff),,579990,,-2.722,-122.8,-0.128,,571 router violations after eight passes,brc_core_t19.rst,signoff fails constrained; open routing lvs slack clocks electrical antenna; crossings and macros pass
r19,ring_engine,r18 with each stage register's select moved into its pair channel; reset stage out of scan; pin edge strip,5_1 global route (repaired),,,,-1.094,,+0.043,2099,not run,ring_engine_r19.rst,select move not taken: overflow up from 1256 and the stage data worse at global route
r20,ring_engine,r18 with the reset stage out of scan and Metal3 and Metal5 kept out of the pin edge strip,5_1 global route (repaired),,,,-0.448,,+0.050,1450,1 router violation after detailed routing (2 h 17 min),ring_engine_r19.rst,before repair -2.095; watchdog rebuffer chains
r18e,ring_engine,r18's route through the repair stage as committed at the session's start,5_4 route repair,,,,-1.997,,,,0 router violations; antennas 0,ring_engine_r19.rst,figures from a 1.12-scaled extraction in a session of its own; 3261 endpoints; 176 slew pins
r18f,ring_engine,r18e with the extraction scaled per corner and the global routing settings,5_4 route repair,,,,-1.910,,+0.011,,0 router violations; antennas 0,ring_engine_r19.rst,new scan enable stretch on sg13g2_buf_1; 3564 endpoints; 195 slew pins
r18g,ring_engine,r18f with the placement estimate for new nets,5_4 route repair,,,,-1.063,-30.05,+0.023,,0 router violations; antennas 0,ring_engine_r19.rst,183 endpoints; 138 slew pins (r18 650); stage stays off
t24,brc_core,committed RTL and constraints; reset stages out of scan; r18 hand-off views from synthesis,4_1 clock tree,,,,-0.846,,+0.049,,not run,brc_core_t24.rst,scan_en into APB scan enables
t24,brc_core,committed RTL and constraints; reset stages out of scan; r18 hand-off views from synthesis,5_1 global route (repaired),,,,-0.572,,+0.023,6645,567 router violations after 12 passes,brc_core_t24.rst,final stage and signoff not run
r20,ring_engine,r18 with the reset stage out of scan and Metal3 and Metal5 kept out of the pin edge strip,6_final signoff,,741320,,-1.069,-43.55,+0.031,,1 router violation (a Metal5 short; LVS 1 short),ring_engine_r21.rst,247 endpoints; 603 slew pins; 27 antenna nets
r21,ring_engine,input stages loaded through clock gates; 20% slew and capacitance margins at global route,5_1 global route (repaired),,,,-0.189,,+0.051,288,not run,ring_engine_r21.rst,r20 overflow 1278 and -0.448
r21,ring_engine,input stages loaded through clock gates; 20% slew and capacitance margins at global route,6_final signoff,,736280,,-1.000,-10.53,+0.000,,0 router violations after 14 passes (51 min),ring_engine_r21.rst,68 endpoints; 173 slew pins; 26 antenna nets; routing and LVS pass
r21e,ring_engine,r21's route through the repair stage resizing only,5_4 route repair,,,,-0.294,,,,0 router violations,ring_engine_r21.rst,in session +0.006; own extraction without the clk net; clk port net cut from its pin (ODB-0395); not handed off
t24,brc_core,committed RTL and constraints; reset stages out of scan; r18 hand-off views from synthesis,6_final signoff,,581850,,-2.450,-166.8,-0.034,,567 router violations after 12 passes,brc_core_t25.rst,output queue read pointer; shift -0.395 on scan_en; LVS 82 macro-edge faults and 2 shorts; 1864 slew pins; 201 antenna nets
t25,brc_core,t24 with the band's thinner global-route adjustments; r20 views,5_1 global route (repaired),,,,-1.214,,+0.012,33,stopped in pass 6 at 1684 after pass 5,brc_core_t25.rst,t24 overflow 6645
t26,brc_core,t25 with the scan_en bound and 20% repair margins,5_1 global route (repaired),,,,-2.028,,-0.011,96,not run,brc_core_t25.rst,output queue read pointer fanout 4.4 ns
t27,brc_core,t26 with a binary read pointer copy for each byte lane of the output queue,5_1 global route (repaired),,,,-1.012,,+0.012,159,not run,brc_core_t25.rst,lane 0 copy fanout 4.2 ns
t28,brc_core,t27 with one-hot read selects for each byte lane,5_1 global route (repaired),,,,-0.415,,-0.122,136,not run,brc_core_t25.rst,worst the selects' next state; scan_en into APB SCE -0.312
t28,brc_core,t27 with one-hot read selects for each byte lane,5_2 detailed route,,,,,,,,78 router violations after 12 passes (2 h 27 min at 10 threads),brc_core_t25.rst,t24 567 after 12; final stage and sign-off not run to the end
t28,brc_core,t27 with one-hot read selects for each byte lane,6_final signoff,,588630,,-1.410,-117.4,-0.240,,78 router violations; LVS 10 shorts and no partition-edge fault,brc_core_t25.rst,shift -0.428 on scan_en; 425 slew pins; 162 antenna nets; port skew 1.057; drc not ended
t29,brc_core,t28 with a clock gate per entry and byte lane and lane selects advanced a cycle late,5_1 global route (repaired),,,,-1.317,,0.006,1018,not run,brc_core_t29.rst,on r21 views; ready input into the head mux; not taken
t30,brc_core,t28 (committed RTL) as control for t29,5_1 global route (repaired),,,,-0.362,,-0.157,76,not run,brc_core_t29.rst,on r21 views; t28's path into lane_select
r22,ring_engine,r21 RTL; scan_mode free for the design-rule repair at global route,5_1 global route (repaired),,,,-0.028,,0.050,343,not run,ring_engine_r22.rst,one slew miss left (an SRAM A_BM pin); every SCE pin on scan_mode within the limit
r22,ring_engine,r21 RTL; scan_mode free for the design-rule repair at global route,5_2 detailed route,,,,,,,,0 router violations after 9 passes (1 h 01 min at 4 threads),ring_engine_r22.rst,clock trunk 1012 misses
r22,ring_engine,r21 RTL; scan_mode free for the design-rule repair at global route,5_4 repair after routing (resizing) and signoff,,,,-0.135,-0.59,0.014,,61 opens and 108 minimum-area faults on the clock trunk,ring_engine_r22.rst,SIGNOFF FAIL 22 passed; 140 slew pins; the trunk nets rerouted by the repair's router
r23,ring_engine,r22 global route; trunk guides below Metal4 cut back to the pins,5_2 detailed route,,,,,,,,0 router violations after 10 passes (1 h 07 min at 3 threads),ring_engine_r22.rst,clock trunk 236 misses (r22 1012); not finished or signed off
r22i,ring_engine,r22's route through the repair stage with the trunk wires held,5_4 repair after routing (resizing) and signoff,,,,-0.135,-0.59,0.014,,the same 61 trunk opens and 108 minimum-area faults as r22,ring_engine_r22.rst,routing lvs antenna parasitics slack electrical clocks only; holding the trunk did not keep its wires; reverted
rel1.0,ring_engine,release 1.0 (e5ec0a4),6_final signoff,34417,736474,,-0.460,-15.36,-0.022,343,0 router violations after 7 passes (26 min at 12 threads),release_1_0.rst,SIGNOFF FAIL 26 passed (record held r21's setup); 171 slew pins; 22 antenna nets; trunk 1080 misses
rel1.0,brc_core,release 1.0 (e5ec0a4),6_final signoff,22657,589626,,-1.988,-143.3,-0.379,109,836 router violations after 12 passes (2 h 40 min at 12 threads),release_1_0.rst,SIGNOFF OPEN 22 passed; 415 shorts; LVS 18 shorts; DRC 78; 508 slew pins; 177 antenna nets; port skew 1.218; shift -0.016
r23a,ring_engine,r23 through the repair stage with the trunk held FIXED,5_4 repair after routing (resizing),,,,,,,,stopped: nets left unrouted after the antenna round,ring_engine_r23.rst,6 trunk nets lost their wires in the antenna repair; led to writing them back
r23b,ring_engine,r23a with the trunk wires written back,5_4 repair after routing and signoff,,,,,,,,4 spacing faults at the held trunk (M4.b M5.b M5.e),ring_engine_r23.rst,router read the held trunk at default width; led to outline patches
r23c,ring_engine,r23 finished without the repair stage,6_final signoff (routing antenna slack electrical parasitics),,,,-0.580,,-0.021,,0 router violations,ring_engine_r23.rst,16 antenna nets; 139 slew pins; trunk 236 misses
r23d,ring_engine,r23 through the repair stage with the trunk held and outlined,5_4 repair after routing and signoff (+lvs drc),,,,-0.209,-0.60,0.049,,0 router violations; routing lvs drc pass,ring_engine_r23.rst,0 antenna nets; 128 slew pins; trunk wires identical to the input; stage 20 min at 5 threads
t31,brc_core,holding buffer 0 at the band's north edge (release 1.0 synthesis and partition views),5_1 global route,,,,-0.066,,0.050,11,,brc_core_t31.rst,overflow 109 to 11 and -0.917 to -0.066 ns against release 1.0; output queue entries all under the buffer
t31,brc_core,holding buffer 0 at the band's north edge (release 1.0 synthesis and partition views),6_final signoff,,,,-1.188,-78.12,0.015,11,21 router violations after 12 passes (1 h 10 min at 10 threads),brc_core_t31.rst,13 shorts; LVS 3 shorts; 174 antenna nets; 475 slew pins; port skew passes; shift -0.220
t32,brc_core,t31 with the segment slices moved to the band's east end after global placement,5_1 global route,,,,-1.854,,,2499,,brc_core_t31.rst,overflow at the packed slices (x 3200 to 3600); not taken
t31e,brc_core,t31's route through the repair stage with antenna rounds,5_4 repair after routing,,,,,,,,first route 0 after 8 passes; antenna round 154 after 10 passes,brc_core_t31.rst,stopped in the first antenna round
t31f,brc_core,t31's route through the repair stage without antenna rounds,5_4 repair after routing and signoff,,,,-0.595,-10.7,0.050,,0 router violations; routing clean,brc_core_t31.rst,171 antenna nets; 463 slew pins; no LVS short; shift met; stage 22 min at 8 threads
r23e,ring_engine,r23 through the repair stage with slew repair in the resizing mode and a 0.25 ns setup margin,5_4 repair after routing (stage report),,,,-0.197,-0.885,0.046,,0 router violations; two antenna rounds clean,ring_engine_r23.rst,21 slew pins (r23d 128); worst path unchanged (window end sum); in the session +0.140; not signed off
r23x,ring_engine,r23e's stage stopped after repair with the window end path reported,5_4 repair in the session,,,,0.140,,0.050,,,ring_engine_r23.rst,path -0.260 before repair and +0.140 after on the placement estimate of touched nets; routed -0.197 (r23e)
r23y,ring_engine,as r23x with the global route's estimate for touched nets,5_4 repair in the session,,,,-0.148,-0.412,0.050,,,ring_engine_r23.rst,window end path -0.148 in the session
r23z,ring_engine,r23 through the stage as r23e with the global route's estimate for touched nets,5_4 repair after routing (stage report),,,,-0.164,-0.686,0.047,,0 router violations; two antenna rounds clean,ring_engine_r23.rst,14 slew pins; in the session -0.148; not signed off
t33,brc_core,t31's tree with antenna repair on the global route,5_2 detailed route,,,,-0.066,,0.049,11,0 router violations at the 12th pass (1 h 18 min at 4 threads),brc_core_t33.rst,148 jumpers and 42 diodes; 73 antenna nets after detailed routing (t31 174)
t33s,brc_core,t33's route through the repair stage with slew repair and a 0.25 ns setup margin,5_4 repair after routing,,,,-0.146,-0.407,0.050,,stopped: 27 violations after 5 passes and no progress for 40 minutes in the sixth,brc_core_t33.rst,in-session figures; 1211 nets touched; 142 slew pins in the session
t34,brc_core,t31's placement through the tree step with repeaters on clock wires over 400 um,4_1 clock tree (probe at typical),,,,-0.835,,0.050,,,brc_core_t33.rst,clock pins over 150 ps at typical on the placement estimate 19 (t31) to 0; worst 126.5 ps
t35,brc_core,t31's placement with output port buffers held at their ports then t34's tree and the antenna repair at global route,5_1 global route,,,,-0.138,,0.051,40,,brc_core_t33.rst,seg0/seg2_rx_tready slew at slow on the placement estimate 2.135/3.396 to 0.064/0.071 ns; 60 port buffers moved; not routed
rel1.1,ring_engine,release 1.1 (4b0b46d),6_final signoff,34417,738000,,-0.209,-0.595,0.049,343,0 router violations after 12 passes (24 min at 12 threads); repair stage routes clean,release_1_1.rst,SIGNOFF OPEN 28 passed; 128 slew pins; no antenna net; trunk 236 misses; power 60.91 mW typical and 48.97 slow aged
rel1.1,brc_core,release 1.1 (4b0b46d),6_final signoff,22657,596280,,-0.768,-21.24,0.046,12,0 router violations after 12 passes (1 h 01 min at 12 threads); repair stage routes clean,release_1_1.rst,SIGNOFF FAIL 23 passed (drc and lvs pass with stale pending rows); 523 slew pins; 162 antenna nets; clock slew 260 ps; shift -0.113; trunk 260 misses
r24,ring_engine,window end taken in two edges (421d6db) from synthesis at 3 threads,5_2 detailed route,,,,-0.161,,0.051,458,0 router violations after 13 passes (1 h 20 min at 3 threads),ring_engine_r24.rst,slack after repair at global route (4 endpoints in the assembler); window end path gone from the worst; stage stopped
r24g,ring_engine,r24's route through the stage with slew repair and the global route's estimate,5_4 repair after routing,,,,0.065,0.000,0.050,,failed at the first antenna round: script edited on disk during the run,ring_engine_r24.rst,in-session figures only
r24h,ring_engine,r24's route through the stage with slew repair and the global route's estimate (as r24g),5_4 repair after routing (stage report),,,,-0.308,-2.809,0.049,,0 router violations; two antenna rounds clean,ring_engine_r24.rst,window end path gone; worst a window start gate's enable (o21ai_1 at 1.28 ns slew); 32 slew pins; in the session +0.065; sign-off -0.308 on 48 endpoints; SIGNOFF FAIL 27 passed (record only)
t36,brc_core,merge output selects decoded at edge 7 (c28b4c9) from synthesis at 3 threads; release 1.1 partition views,5_1 global route,,,,-0.249,,0.027,140,not routed,brc_core_t36.rst,merge edge-8 path off the worst; APB scan enables -0.25 on their bound; overflow in two scan nets forced through the south partitions
t37,brc_core,t36 with the APB chain's scan enable branch (t36 placement),5_1 global route,,,,-0.071,,0.039,140,not routed,brc_core_t36.rst,APB scan enables +0.02; worst u_merge/m5_carry
t38,brc_core,t37 with port buffers kept where their way crosses a macro (t36 placement),5_1 global route,,,,-0.015,,0.029,135,not routed,brc_core_t36.rst,21 port buffers kept; overflow still from chain 36's end to scan_out[36]
t39,brc_core,t38 with buffers at the vertical channel's mouth (from global placement),5_1 global route,,,,-0.070,,0.045,0,not routed,brc_core_t36.rst,first top global route without overflow; worst the holding buffer 1 read (SRAM clock 1.17 ns after its read registers'); routing stopped to route t40
t40,brc_core,t39 with the SRAM clocks 1.0 ns ahead (t39 placement),5_1 global route,,,,-0.033,,-0.044,0,13 router violations after 13 passes (2 h 04 min at 4 threads); stage not finished,brc_core_t36.rst,hold +0.04 at fast; -0.044 at slow aged on one SRAM data input; worst u_parser/context_last
r25,ring_engine,idle status registered (70a1158) from synthesis at 3 threads,5_4 repair after routing (stage report),,,,-0.388,-1.298,0.026,148,0 router violations after 11 passes; three antenna rounds,ring_engine_r25.rst,global route +0.056 after repair (r24 -0.161); worst the write decode into a window start gate enable
r25n,ring_engine,r25's tree with trunk repeaters clear of the power columns; trunk routed alone (probe),probe,,,,,,,,,ring_engine_r25.rst,trunk report 185 misses in 57 of 238 nets (r25 trunk alone 223 in 65)
rel1.2,ring_engine,release 1.2 (ceaf2c4),6_final signoff,35489,748781,,-0.308,-2.809,0.049,458,0 router violations after 14 passes (39 min at 12 threads); repair stage routes clean,release_1_2.rst,SIGNOFF FAIL 27 passed (record only; since recorded); 32 slew pins; no antenna net; trunk 317 misses; power 61.69 mW typical and 49.59 slow aged
rel1.2,brc_core,release 1.2 (ceaf2c4),6_final signoff,22657,596422,,-0.635,-27.43,0.055,19,27 router violations after 13 passes (59 min at 12 threads); repair stage routes clean,release_1_2.rst,SIGNOFF OPEN 26 passed; 462 slew pins; 59 antenna nets; port skew 0.535; clock slew 121.7 ps; trunk 78 misses; flat func -0.855 and shift -0.106
r27,ring_engine,window write strobes registered (bb98ce3) with idle registered and trunk repeaters clear of the power columns; from synthesis at 3 threads,6_final signoff,,,,-0.309,-0.756,0.050,166,0 router violations after 12 passes; two antenna rounds,ring_engine_r25.rst,window gates off the worst; worst the receiver's read pointer fanout into the return buffer's mask staging; trunk 279 misses; SIGNOFF FAIL 27 passed (record only; not recorded); 23 slew pins; power 62.02 mW
rel1.3,ring_engine,release 1.3 (62d2af1),6_final signoff,35667,748390,,-0.309,-0.756,0.050,166,0 router violations after 12 passes (17 min at 12 threads); repair stage routes clean,release_1_3.rst,SIGNOFF FAIL 27 passed (record only; partition since recorded from r28e); 23 slew pins; no antenna net; trunk 279 misses; power 62.02 mW typical and 49.85 slow aged
rel1.3,brc_core,release 1.3 (62d2af1),6_final signoff,22403,,,-0.473,-4.934,0.054,0,10 router violations after 13 passes (1 h 41 min at 12 threads); repair stage routes to 0 but one Metal2 short at sign-off,release_1_3.rst,SIGNOFF FAIL 22 passed (routing drc and lvs on one short; clocks on a stale pending row; record); 386 slew pins; 44 antenna nets; port skew 0.414 passes; trunk 53 misses; flat func -0.499 and shift -0.006
r27d,ring_engine,r27's route through the stage with driver buffers after repair_design (no margin),5_4 route repair,,,,-0.176,-0.554,0.050,166,0 after the stage's route,ring_engine_r28.rst,stage report only; slew pins 23 to 1 (0.92 ns)
r28,ring_engine,read pointer copies and ranking magnitude tree (60cd31d); from synthesis at 3 threads,6_final signoff,35442,747108,65.0,0.007,0.000,0.051,175,0 router violations after 9 passes (1 h 07 min),ring_engine_r28.rst,SIGNOFF FAIL 27 passed (stale slack row and record); setup met; 18 slew pins and 1 capacitance pin (a repair buf_1 on a 525 um net); power 62.45 mW
r28e,ring_engine,r28's route through the stage with driver buffers and repair's long-net buffers upsized (fc17d39),6_final signoff,35442,,,0.047,0.000,0.023,175,0 after the stage's route (two antenna rounds),ring_engine_r28.rst,SIGNOFF FAIL 27 passed (stale slack row and record; since recorded); 4 slew pins at 0.915 ns; power 62.45 mW
r29,ring_engine,r28's RTL with output port buffers at sg13g2_buf_8 (10d7c06); from synthesis at 3 threads,5_1 global route,,,,0.033,,0.051,170,not run,ring_engine_r28.rst,178 output port buffers at buf_8; not routed
t41,brc_core,t40's route through the partition's stage mode,5_4 route repair (stopped),,,,-0.399,-2.091,0.047,0,94 left after 9 passes of the stage's route (stopped),brc_core_t41.rst,session figures only; 220 slew pins left after repair_design; not taken
t43,brc_core,receive slices' head load (cce03f5) and mask quarter selects (ec00ffe); from synthesis on release 1.2 views,5_4 route repair (stopped),,,,-0.465,-2.796,0.059,0,38 left after 13 passes (2 h 54 min at 3 threads); stage route stopped at 47,brc_core_t41.rst,global route +0.004 and hold +0.052; stage session figures only (stopped: script edited under it); worst now a partition output through its buf_1 port buffer
r28f,ring_engine,as r28e with a 20% slew margin in the stage,5_4 route repair (failed),,,,,,,175,not run,ring_engine_r28.rst,failed at the end of the stage: script edited on disk while it ran; figures not taken
t44,brc_core,release 1.3's route through the stage that routes the detailed route's leftover nets again (3819a32),5_4 route repair (stopped),,,,-0.486,-2.460,0.053,0,3 left after 7 passes of the stage's route; stopped in the 8th,brc_core_t41.rst,session figures equal the release's; 4 leftover nets routed again; route never ended so the short was not checked
rel1.4,ring_engine,release 1.4 (b32971f),6_final signoff,35442,747682,65,-0.249,-0.425,0.051,170,0 router violations after 11 passes (21 min at 12 threads); repair stage routes clean,release_1_4.rst,SIGNOFF FAIL 27 passed (slack on a removed pending row; record); setup on the window end's 16-bit sum; 10 slew pins; no antenna net; trunk 218 misses; power 61.49 mW typical and 49.44 slow aged
rel1.4,brc_core,release 1.4 (b32971f),6_final signoff,22808,575570,,-0.302,-3.953,0.056,0,0 router violations after 11 passes (1 h 10 min at 12 threads); repair stage routes clean in 4 passes; routing LVS and DRC clean,release_1_4.rst,SIGNOFF FAIL 23 passed (routing drc and lvs on stale pending rows; record); worst path the merge's CRC state; 340 slew pins; 45 antenna nets; trunk 59 misses; flat func -0.302 and shift -0.130
t45a,brc_core,release 1.3's repair-stage checkpoint through antenna rounds (probe_antenna_round.tcl),5_5 antenna round (stopped),,,,,,,0,20 left after 8 passes (1 h 12 min at 3 threads; stubborn passes of 30 min),brc_core_t45.rst,44 nets got 59 diodes; the round's route did not converge; not taken
t46,brc_core,main at e4e1aa0 with SLEW_MARGIN=45 and the 50% antenna margin; release 1.4 views,6_final signoff (routing antenna slack electrical),,,,-0.567,-5.998,0.053,19,63 left after 12 passes (8 threads); the stage routes clean after 13 passes,brc_core_t45.rst,94 slew pins at slow aged (release 1.4 340) but 2 at typical and fast; 42 antenna nets (45); setup on a partition output into returned_mask; slew margin not taken
t47,brc_core,crc_next without the first-word select (43792c9); release 1.4 views,5_1 global route,,,,0.044,,0.053,0,not run,brc_core_t45.rst,global route after repair (release 1.4 -0.002 on the same path); not routed
t48,brc_core,t47 with SLEW_MARGIN=45; release 1.4 views,5_1 global route,,,,-0.278,,0.051,,not run,brc_core_t45.rst,one endpoint at -0.261 after timing repair (u_top_registers/rx_frames[7]); the slew margin costs setup at global route as in t46
r30,ring_engine,window end's sum as a prefix function (91c8ff0),5_4 route repair,35461,,,-0.310,-0.535,0.049,219,0 after 17 passes (1 h 08 min at 3 threads),ring_engine_r30.rst,stage figures; synthesis rebuilt the ripple (21 gates); 2 slew pins in the stage's last report
r30m,ring_engine,r30's route through the stage at 20% slew and capacitance margins,5_4 route repair,35461,,,-0.254,-0.574,0.047,219,0 (stage route and 3 antenna rounds),ring_engine_r30.rst,stage figures; 977 nets routed again (683); 5 slew pins in its last report (2); not taken
r31,ring_engine,window end's prefix with its steps kept (96d9806),5_4 route repair,36381,,,-0.316,-3.269,0.036,154,0 after 8 passes (37 min at 4 threads),ring_engine_r30.rst,stage figures; the sum 12 gates and off the worst paths; worst the watchdog's hold flag into the transmitter; 5 slew pins and one fanout pin in its last report
r31g,ring_engine,r31's clock tree database with SETUP_SLACK_MARGIN=0.4 at global route,5_1 global route,36381,,,-1.155,,0.052,154,not run,ring_engine_r30.rst,the repair stopped on u_watchdog/hold_count[10] (r31 with 0.05: -0.291); not taken
r32,ring_engine,the post-reset hold flag registered (c96e497),5_2 detailed route (stopped),,,,0.034,,0.049,190,5 left after 7 passes of its second start (38 min at 4 threads),ring_engine_r30.rst,global route after repair; the watchdog path gone from the worst; stopped unfinished to land; no routed figure
g0,ring_engine,main at 089d224; core grid of Metal1 rails and TopMetal1 straps,5_1 global route,46660,,,0.034,0.0,0.050,200,not run,ring_engine_g0.rst,before repair -1.970; Metal5 resource 413589
g1,ring_engine,g0 with core Metal5 straps midway between rails every 20 rows,5_1 global route,46595,,,-0.263,,0.051,371,not run,ring_engine_g0.rst,PDN clean; overflow in the bottom and transmit pair channels; -0.047 before the antenna repair; not taken
g2,ring_engine,g0 with core Metal5 straps midway between rails in the SRAMs' rows only,5_1 global route,46666,,,0.000,0.0,0.050,203,not run,ring_engine_g0.rst,PDN clean; before repair -1.026; Metal5 resource 405205; in release 1.5's first start its detailed route stood at 371 after 11 passes and was stopped; the second start without it met the same shorts; not routed in full
rel1.5a,ring_engine,89ae4f0 (release 1.5 first start; core Metal5 straps of g2),5_2 detailed route (stopped),,,,-0.010,,,,371 left after 11 passes,release_1_5.rst,global route +0.008 after repair and -0.010 after its antenna repair; stopped
rel1.5b,ring_engine,812e2f7 (release 1.5 second start),5_2 detailed route (stopped),,,,0.055,,0.051,1115,110 left after 14 passes,release_1_5.rst,global route after repair; shorts over return buffer 0 and the bottom channel's east end; stopped; top not built
r41,ring_engine,812e2f7 at 4 threads,5_1 global route,,,,0.055,,0.051,1115,not run,release_1_5.rst,the release's second start repeated at 4 threads: the same overflow
r42,ring_engine,812e2f7 at 8 threads,5_1 global route,,,,0.055,,0.051,1115,not run,release_1_5.rst,the same at 8 threads; r40 (the queue constant at 5) gave 200
r43,ring_engine,812e2f7 with the pair channels open to the placer up to 30% (8 threads),5_1 global route,46429,,,-0.072,,0.051,1075,not run,ring_engine_r43.rst,vertical overflow over return buffer 0 789; the stage registers' selects still under the SRAM
r44,ring_engine,r43 and the stage registers' D-input selects moved into the pair channel (6 threads),5_1 global route,46557,,,0.050,,0.051,525,not run,ring_engine_r43.rst,241 vertical (37 of the 75 nets are read response ports) and 306 horizontal at the bottom channel's east end
r45,ring_engine,r44's walk with the channels closed as before (6 threads),5_1 global route,46692,,,0.017,,0.042,903,not run,ring_engine_r43.rst,horizontal overflow at the column's east edge; not taken
r46,ring_engine,r44 with the channels open up to 60% (6 threads),5_1 global route,46231,,,-0.020,,0.010,967,not run,ring_engine_r43.rst,vertical overflow over return buffer 0 back to 722; not taken
r47,ring_engine,r44 and the bottom channel west of 500 um filled up to 50% (3 threads),5_1 global route,46275,,,0.028,,0.051,78,not run,ring_engine_r43.rst,taken into release 1.6 (28e367d)
rel1.6,ring_engine,release 1.6 (3c31202),6_final signoff,36411,745727,65,-0.034,-0.046,0.049,78,0 router violations after 7 passes (15 min at 12 threads); repair stage routes clean,release_1_6.rst,SIGNOFF FAIL 27 passed (electrical on a pending row with nothing under it; record); setup open on 2 scan_en endpoints; no slew pin; no antenna net; trunk 165 misses; power 64.99 mW typical and 52.36 slow aged over the traffic; IR 0.092%; current density 37.8% of the derated limit
rel1.6,brc_core,release 1.6 (3c31202),5_1 global route (stopped),,,,,,,,not run,release_1_6.rst,the placement check refused 6 of the antenna repair's 91 diodes (DPL-0010 and DPL-0033); the top was not laid out
t52,brc_core,release 1.6's top tree with the diodes legalized again (2492b01; 10 threads),5_1 global route,,,,-0.231,,0.051,0,not run,release_1_6.rst,the six diodes moved 15.1 um at most and the check passed; worst path u_parser/admit_q behind the header window's selects; detailed route stopped unfinished to free threads
t53,brc_core,5b0498e (the port's third idle cycle from registers) on release 1.6's partition views (10 threads),5_4 route repair,,,,-0.759,-5.262,0.053,0,0 router violations after 13 passes (1 h 02 min); repair stage routes clean in 3 passes,release_1_6.rst,global route -0.016 after the antenna repair; routed -0.771 before repair and -0.759 after it (stage session figures) from trunk_rx_tvalid through the slot admission into u_parser/admit_q over five wire buffers; not extracted or signed off
r48,ring_engine,release 1.6's partition flow with g2's core Metal5 straps (3 threads),5_2 detailed route,,,,0.017,,0.022,134,0 after 13 passes (1 h 27 min at 3 threads),ring_engine_g0.rst,global route figures after repair; not taken through the repair stage or signoff; the straps made the default
t54,brc_core,f3d0aae (admit_q's final select) on release 1.6's partition views (3 threads),5_1 global route,,,,-0.057,,-0.020,0,not run,release_1_7.rst,worst path u_parser/header_end into u_parser/write_data after repair and the antenna repair (87 + 2 diodes); admit_q no longer the worst path (t53: -0.016 here and -0.759 after the route); hold left to the repair stage
rel1.7,ring_engine,release 1.7 (c15a6c2),6_final signoff,36411,742676,65,-0.120,-0.146,0.052,129,0 router violations after 9 passes (20 min at 12 threads); repair stage routes clean after 3 antenna rounds,release_1_7.rst,SIGNOFF FAIL 28 passed (record on the new scan_en multicycle); setup open on 2 u_clip endpoints; no slew pin; no antenna net; trunk 202 misses; power 63.39 mW typical and 51.10 slow aged over traffic; IR 0.139%; current density 46.3%
rel1.7,brc_core,release 1.7 (c15a6c2),5_4 route repair (stopped),,,,-0.257,-0.978,0.050,3,16 router violations after 13 passes (59 min at 12 threads); the repair stage's route stood at 25 after 13 passes,release_1_7.rst,all violations shorts of u_ring2's scan_in 4 to 6 across the partition on TopMetal1 and Metal5; setup -0.816 before repair and -0.257 in the stage's session; stopped at 06:21Z
r49,ring_engine,release 1.7's partition through the ECO round (d7133e2; 3 threads),5_5 route ECO,,,,0.102,0.000,0.052,,37 nets rerouted clean in 4 passes; one antenna round clean,release_1_7.rst,resizing only on the routed and extracted database; -0.120 before; hand-off views within 28 ps of the release's
t55,brc_core,release 1.7's top from its detailed route through the repair stage with the channel-feed patch (c5167b3) and the ECO round on r49's views (12 threads),6_final signoff,22523,585423,91,-0.312,-1.728,0.043,3,0 after the repair stage's route (6 passes) and the ECO round's (4 passes),release_1_7.rst,SIGNOFF FAIL 26 passed (record and a stale levels row) then SIGNOFF OPEN 28 passed once recorded: antenna 38 nets; slew 315 pins; setup 16 parser endpoints; routing LVS and DRC clean; IR 0.373%; current density 89.1%; power 303.0 mW typical and 245.0 slow aged over traffic; trunk 48 misses; flat func -0.481 and shift -0.015
t55a,brc_core,t55's first repair round through the ECO round with two antenna rounds (5 threads),5_5 route ECO (stopped),,,,,,,,8 router violations after about ten passes of the first antenna round's route (3052 in its first),brc_core_t56.rst,stopped; the antenna round after a route does not converge at the top
t55b,brc_core,t55's first repair round through the ECO round with slew and capacitance repair and two antenna rounds (5 threads),5_5 route ECO (stopped),,,,0.041,,0.050,,22 router violations in the first antenna round's route,brc_core_t56.rst,session figure only; stopped for t55c
t55c,brc_core,t55's first repair round through the ECO round with slew and capacitance repair and routed diodes (5 threads),5_5 route ECO,,,,-0.873,-6.679,0.050,,0 after the ECO round's route,brc_core_t56.rst,stage figures; 692 nets rerouted and some with long detours; slews up to 6.9 ns; 21 antenna nets; not taken
t55d,brc_core,t55's first repair round through the ECO round resizing only with routed diodes (5 threads),5_5 route ECO (stopped),,,,,,,,92 router violations after seven passes,brc_core_t56.rst,stopped: route_repair.tcl edited on disk while it ran; figures not taken
t56,brc_core,5f99f22's top from synthesis with fitted wire estimates (2625023) on r49's views; repair stage at e0d124b and ECO round at ce36437 (10 threads),6_final signoff,22603,612957,91,0.087,0.000,0.051,31,12 after 13 passes; 0 after the repair stage (8 passes) and the ECO round (4 passes),brc_core_t56.rst,SIGNOFF PASS 31 passed after the partition's run on the current RTL (a first whole run with record failed only on levels); no slew pin; no antenna net; IR 0.335%; current density 66.2%; power 303.3 mW typical and 245.2 slow aged over traffic; flat func and shift +0.021; trunk 86 misses
r49s,ring_engine,r49's hand-off signed off again on 5f99f22's RTL (the bench and mutants run the whole core),6_final signoff,36411,742750,65,0.102,0.000,0.052,,,brc_core_t56.rst,SIGNOFF PASS 29 passed; power 63.39 mW typical and 51.10 slow aged
rel1.8,ring_engine,release 1.8 (46d7e9b; clean clone of fbff7da pulled to 46d7e9b in global placement; 12 threads),6_final signoff,36411,742748,65,0.102,0.000,0.052,129,0 router violations after 9 passes (28 min); the repair stage and its ECO round route clean,release_1_8.rst,SIGNOFF PASS 30 passed with the record compared; repair stage -0.486 before and -0.120 after; ECO round +0.102 with nothing open; no slew pin; no antenna net; IR 0.139%; current density 46.3%; power 63.39 mW typical and 51.10 slow aged over traffic; trunk 202 misses
rel1.8,brc_core,release 1.8 (46d7e9b) on its own partition (12 threads),6_final signoff,22603,612981,91,0.088,0.000,0.051,31,12 after 13 passes (1 h 41 min); 0 after the repair stage (8 passes) and after each of three ECO rounds (6 then 5 then 4 passes),release_1_8.rst,SIGNOFF PASS 31 passed with the record compared; the repair stage left 1 antenna net and 23 slew pins; round 1 left 3 slew pins; round 2 left 1 antenna net; round 3 nothing; worst slew 0.876; IR 0.335%; current density 66.2%; power 303.3 mW typical and 245.2 slow aged over traffic; flat func +0.014 and shift +0.021; trunk 86 misses; 22 hand-off views
r51,ring_engine,make signoff at the Makefile's defaults (4 threads) on a clean clone of 46d7e9b,6_final signoff,36411,742748,65,0.102,0.000,0.052,129,0 router violations after the same 9 passes as release 1.8,release_1_8.rst,SIGNOFF PASS 30 passed; hand-off netlist LEF and timing views byte for byte release 1.8's; SPEF differs in its date line only; the run's top was in detailed routing when recorded and is not taken
t57a,brc_core,release 1.8's repair-stage database through the first ECO round (4 threads),5_5 route ECO,,,,0.088,0.000,0.051,,0 after 6 passes as in release 1.8,release_1_8.rst,the same work and open line as release 1.8's first round (1 slow net; 3 slew pins)
t58,brc_core,46d7e9b's top from synthesis on release 1.8's partition views (4 threads),6_final,22603,,,0.088,0.000,0.051,31,12 after the same 13 passes (1 h 58 min); 0 after the repair stage and each of three ECO rounds,release_1_8.rst,final netlist DEF and SPEF the same as release 1.8's but for date lines; every stage's figures and open lines the same; not signed off on its own
