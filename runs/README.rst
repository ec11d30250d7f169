Runs
====

Each run below decided something, and has its record beside this file. The
figures are at the slow corner (SS) with 28 ps setup uncertainty and 5% OCV
(10% on the memories). Through placement the clocks are ideal. From the
clock tree on they are propagated, the port budgets count from the
registers' mean arrival, and the hold figure is the worse of SS and the fast
corner (FF). They rest on the memories' typical-only views and, at the top,
on the engine's placed timing model, so they are estimates. From detailed
routing on, timing is read on the extracted layout, and the DRC column
counts the router's markers at the end of detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first placement, ``word_*`` at 500 ps
     - gf_engine
     - place
     - +187.0
     - 0
     - -2.1
     - not routed
     - not routed
     - 1,165
     - word-link-budget
   * - ``word_*`` at 700 ps
     - gf_engine
     - place
     - +130.7
     - 0
     - -2.1
     - not routed
     - not routed
     - 1,173
     - word-link-budget
   * - first placement, no setup repair
     - pequin_ece
     - place
     - -45.9
     - -25,118
     - +19.5
     - not routed
     - not routed
     - 5,549
     - top-setup-repair
   * - setup repair added, engine model still with 780 ps of clock insertion
     - pequin_ece
     - place
     - +4.6
     - 0
     - +19.5
     - not routed
     - not routed
     - 5,550
     - engine-timing-model
   * - ``scan_en`` timed in functional mode
     - pequin_ece
     - place
     - -72.4
     - -119,858
     - +19.3
     - not routed
     - not routed
     - 5,645
     - scan-enable-buffering
   * - current flow
     - pequin_ece
     - place
     - +9.8
     - 0
     - +19.4
     - not routed
     - not routed
     - 5,763
     - top-setup-repair
   * - clock tree, banks on the tree builder's macro tree
     - gf_engine
     - cts
     - -28.4
     - -28
     - +8.6
     - not routed
     - not routed
     - 1,284
     - engine-cts-groute
   * - clock tree, banks on early leaves
     - gf_engine
     - cts
     - +0.7
     - 0
     - +11.7
     - not routed
     - not routed
     - 1,224
     - engine-cts-groute
   * - global route with repair
     - gf_engine
     - global_route
     - +3.0
     - 0
     - +8.8
     - 0
     - not routed
     - 1,224
     - engine-cts-groute
   * - a tie cell for each load, current flow
     - gf_engine
     - global_route
     - +3.8
     - 0
     - +8.5
     - 0
     - not routed
     - 1,235
     - engine-cts-groute

   * - bank pins off the M4 grid, banks 0 and 3 on an M5 track
     - gf_engine
     - route (stopped, DRT-0255)
     - +9.9
     - 0
     - +8.2
     - 0
     - stopped
     - 1,233
     - engine-route
   * - bank pins on M4 tracks and between M5 tracks
     - gf_engine
     - finish
     - +14.9
     - 0
     - -1.8
     - 0
     - 0
     - 1,234
     - engine-route
   * - port buffers, 10 ps hold margin at global route
     - gf_engine
     - finish, SIGNOFF PASS
     - +8.2
     - 0
     - +10.2
     - 0
     - 0
     - 1,253
     - engine-route
   * - top clock tree, context gates' enables from a tag lookup
     - pequin_ece
     - cts
     - -177.7
     - -78,113
     - +5.3
     - not routed
     - not routed
     - 6,226
     - top-clock-gates

   * - top global route, channels of 11.34 um
     - pequin_ece
     - global_route (stopped)
     - -177.7
     - -78,113
     - +5.3
     - 84,342 tracks
     - not routed
     - 6,226
     - top-global-route

   * - context gates on registered events (05ba5b8)
     - pequin_ece
     - cts
     - -64.1
     - -1,605
     - +4.3
     - not routed
     - not routed
     - 6,226
     - top-clock-gates

   * - gather halves under the inner engines, M7 over the engines, outline 355.75 x 88.56 um
     - pequin_ece
     - cts
     - -55.1
     - -267
     - -3.4
     - not routed
     - not routed
     - 6,329
     - top-channel-fix

   * - staging entries banked over the engines, scan heads and tails
     - pequin_ece
     - global_route (20 iterations)
     - +6.9
     - 0
     - +6.6
     - 113,545 tracks
     - not routed
     - 6,382
     - top-channel-fix

   * - staging banks out again
     - pequin_ece
     - global_route (20 iterations)
     - +9.9
     - 0
     - -2.5
     - 12,785 tracks
     - not routed
     - 6,223
     - top-channel-fix

   * - top routed, no repair after the global route, router stopped after four passes (6d8944f)
     - pequin_ece
     - finish, sign-off run (SIGNOFF FAIL)
     - -750
     - -361,400
     - -346
     - 12,785 tracks
     - 14,527
     - 6,223
     - top-channel-fix

   * - engine keeps M6 over its middle pair of banks only; release build of 7177e54
     - gf_engine
     - finish, sign-off run (SIGNOFF FAIL: two pins over the slew limit)
     - +7.9
     - 0
     - +10.6
     - 0
     - 0
     - 1,260
     - post-route-eco

   * - top, engines' M6 open outside their middle banks, density 0.72, routability-driven; release build of 7177e54
     - pequin_ece
     - finish, sign-off run (SIGNOFF FAIL)
     - -218.5
     - -25,460
     - -85.5
     - 817 tracks
     - 16
     - 6,178
     - top-timing-closure

   * - post-route ECO stage on the engine
     - gf_engine
     - eco, finish, sign-off run (all items pass; the run fails only the pending row of the slew item)
     - +8.4
     - 0
     - +10.5
     - 0
     - 0
     - 1,260
     - post-route-eco

   * - T7: credit arbiter's registers in the west column, clock buffers every 40 um
     - pequin_ece
     - global_route
     - -407.4
     - -582,143
     - -201.2
     - 0
     - not routed
     - 6,345
     - top-timing-closure

   * - T8: credit arbiter's registers in the west column
     - pequin_ece
     - global_route
     - -367.4
     - -609,865
     - -162.8
     - 0
     - not routed
     - 6,331
     - top-timing-closure

   * - T9: as T8, its copies of the context state at the hub's west edge
     - pequin_ece
     - global_route
     - -333.7
     - -410,519
     - -128.6
     - 1,725 tracks
     - not routed
     - 6,268
     - top-timing-closure

   * - T10: as T8, the context table's tag registers at the hub's west edge
     - pequin_ece
     - global_route
     - -298.2
     - -28,568
     - -68.0
     - 191 tracks
     - not routed
     - 6,171
     - top-timing-closure

   * - top routed from T10, before the ECO (the ECO stage's first extraction)
     - pequin_ece
     - route
     - -248.4
     - -10,605
     - -50.4
     - 191 tracks
     - 6
     - 6,171
     - post-route-eco

   * - top routed from T10, post-route ECO (repair without estimates for new nets)
     - pequin_ece
     - finish
     - -658.7
     - -203,936
     - -9.2
     - 191 tracks
     - 0
     - 6,279
     - post-route-eco

   * - ECO stage and register clusters; release build of 0b356f2 (ECO's detailed route up to M8)
     - pequin_ece
     - finish, sign-off run (SIGNOFF FAIL; engine SIGNOFF PASS)
     - -658.7
     - -203,700
     - -9.2
     - 191 tracks
     - 0 (322 nets on M8)
     - 6,279
     - post-route-eco

   * - grid of the release database rebuilt: channel straps to the engines' last rail, four strap pairs over each queue; static drop 1.51% VDD, 1.54% VSS (from 16.0% and 3.5%)
     - pequin_ece
     - power grid on the routed database, sign-off grid, power and ir checks
     - not timed
     - not timed
     - not timed
     - not routed
     - not checked
     - 6,279
     - top-ir-drop

   * - B0 ECO on the engine (hold uncertainty 10 ps, 90 ps transition limit), A0 final database of 0b356f2
     - gf_engine
     - B0 eco, finish, sign-off run (SIGNOFF PASS)
     - +17.8
     - 0
     - +7.6
     - 0
     - 0
     - 1,284
     - engine-b0-eco

   * - S1: queues at the hub's west edge, clock pin at the centre, branches buffered every 60 um, 50 um wire limit, engine chains port to port
     - pequin_ece
     - global_route
     - -331.1
     - -73,543
     - -194.0
     - 8,814 tracks
     - not routed
     - 6,440
     - top-structure

   * - S2: S1 on a die 14.688 um narrower
     - pequin_ece
     - global_route
     - -432.7
     - -115,257
     - -298.4
     - 5,732 tracks
     - not routed
     - 6,389
     - top-structure

   * - S3: S1 with the queues east of the coefficient memory, core reset tree
     - pequin_ece
     - global_route
     - -352.5
     - -361,717
     - -346.0
     - 1,544 tracks
     - not routed
     - 6,317
     - top-structure

   * - S4: S3 on the narrower die
     - pequin_ece
     - global_route
     - -345.1
     - -61,907
     - -119.7
     - 4,696 tracks
     - not routed
     - 6,312
     - top-structure

   * - S5: S3 without the 50 um wire limit, clock gates among their registers
     - pequin_ece
     - global_route
     - -299.6
     - -232,987
     - -206.8
     - 1,415 tracks
     - not routed
     - 6,134
     - top-structure

   * - S6: S5 on the narrower die
     - pequin_ece
     - global_route
     - -381.1
     - -48,545
     - -271.2
     - 4,620 tracks
     - not routed
     - 6,147
     - top-structure

   * - S7: S5's placement with a root buffer beside the clock pin
     - pequin_ece
     - global_route
     - -461.8
     - -480,361
     - -422.8
     - 1,409 tracks
     - not routed
     - 6,118
     - top-structure

   * - build of 30a633f: descriptor link and reset tree, queues in the hub, root buffer, new grid; post-route ECO with its detailed route cut to 4 iterations; sign-off groups slack, clocks, electrical, IR, power, grid, rtl, equiv
     - pequin_ece
     - finish, partial sign-off run (rtl, equiv, IR pass)
     - -305.2
     - -120,325
     - -22.2
     - 1,408 tracks
     - 2,096
     - 6,796
     - top-structure

   * - B1: RTL with port readies held in reset and register names kept; APB bridge's core half beside the coefficient memory
     - pequin_ece
     - global_route
     - -515.0
     - -160,664
     - -251.1
     - 1,492 tracks
     - not routed
     - 6,417
     - top-closure-b

   * - B2: B1 with the memories and engines hung again at the global route's taps
     - pequin_ece
     - global_route
     - -474.5
     - -37,982
     - -488.7
     - 1,272 tracks
     - not routed
     - 6,417
     - top-closure-b

   * - B3: B2 with the clock nets on M6 and M7
     - pequin_ece
     - global_route
     - -195.8
     - -18,177
     - -235.0
     - 1,444 tracks
     - not routed
     - 6,417
     - top-closure-b

   * - release build of 829fc69 (B3), routed with 10 iterations and extracted, before the post-route ECO
     - pequin_ece
     - route
     - -151.3
     - -9,366
     - -122.8
     - 1,444 tracks
     - 75
     - 6,417
     - top-closure-b

   * - release build of 829fc69 after the post-route ECO (1,090 buffers, 1,157 hold buffers, 10 iterations)
     - pequin_ece
     - finish
     - -197.8
     - -10,617
     - -1.5
     - 1,444 tracks
     - 893
     - 6,631
     - top-closure-b

   * - engine outline 55.296 um (columns 10.34 um), first run
     - gf_engine
     - finish, sign-off run (SIGNOFF FAIL: one router marker)
     - +0.0
     - 0
     - +11.1
     - 0
     - 1
     - 1,273
     - engine-outline

   * - engine outline 56.16 um, M5 straps 0.15 um off the outer banks' pin edges
     - gf_engine
     - finish, sign-off run (SIGNOFF FAIL: 13 clock pins over the slew limit, port skew 51.0 ps)
     - +8.1
     - 0
     - +9.5
     - 0
     - 0
     - 1,280
     - engine-outline

   * - engine outline 55.296 um, M5 at half its tracks beside the banks' pin edges
     - gf_engine
     - finish, sign-off run (SIGNOFF PASS)
     - +8.2
     - 0
     - +10.5
     - 0
     - 0
     - 1,277
     - engine-outline

   * - B0 ECO on the 55.296 um engine
     - gf_engine
     - B0 eco, finish, sign-off run (SIGNOFF FAIL: two shorts at bank 0, 32 pins over 90 ps, setup, frozen list)
     - -0.9
     - -1
     - +3.1
     - 0
     - 2
     - 1,302
     - engine-outline

   * - t1: hub 14.69 um wider, channel keep-outs at global placement
     - pequin_ece
     - global_route
     - -771.1
     - -248,894
     - -198.2
     - 33,172 tracks
     - not routed
     - 7,076
     - top-floorplan-budget

   * - t2: west column 8.64 um, hub 110.04 um, keep-outs
     - pequin_ece
     - global_route
     - -121.3
     - -17,680
     - -21.1
     - 0
     - not routed
     - 6,464
     - top-floorplan-budget

   * - t3: t2 with clock gates on every register of 32 bits or more, hub 95.64 um
     - pequin_ece
     - global_route
     - -209.9
     - -5,248
     - -63.7
     - 0
     - not routed
     - 5,791
     - top-floorplan-budget

   * - A1: 52% outline (324.864 by 82.08 um), 55.296 um engine, gates on the beat-wide registers, scan chains gated
     - pequin_ece
     - global_route
     - -1,632.0
     - -212,677
     - -388.6
     - 242,270 tracks
     - not routed
     - 6,234
     - top-floorplan-budget

   * - A2: A1 with the hub 3.46 um wider (51.6%)
     - pequin_ece
     - global_route
     - -76.8
     - -1,427
     - -63.9
     - 224 tracks
     - not routed
     - 5,690
     - top-floorplan-budget

   * - A3: A2 with the outer staging entries and the link's middle stage in clusters
     - pequin_ece
     - global_route
     - -22.2
     - -43
     - -137.0
     - 185 tracks
     - not routed
     - 5,559
     - top-floorplan-budget

   * - A4a: A3 with both channels 1.08 um taller
     - pequin_ece
     - global_route (first route)
     - not read
     - not read
     - not read
     - 4,037 tracks
     - not routed
     - not read
     - top-floorplan-budget

   * - C1: hub 107.33 um (336.384 by 82.08 um)
     - pequin_ece
     - global_route
     - -6.5
     - -7
     - -97.5
     - 152 tracks
     - not routed
     - 5,628
     - top-floorplan-budget

   * - C2: hub 105.26 um (334.08 by 82.08 um), the committed outline
     - pequin_ece
     - global_route
     - -25.1
     - -118
     - -38.0
     - 0
     - not routed
     - 5,562
     - top-floorplan-budget

   * - clean build of dce76b5 (C2's outline, engines 2 and 3 24 nm west, final engine)
     - pequin_ece
     - global_route
     - -12.9
     - -24
     - -44.0
     - 136 tracks
     - not routed
     - 5,578
     - top-floorplan-budget

   * - B0 ECO on the 55.296 um engine, touched nets routed again (514 signal, no clock net)
     - gf_engine
     - B0 handoff, sign-off groups (frozen, routing, slack and clocks pass, electrical fails on 14 pins over 90 ps)
     - +10.5
     - 0
     - +5.4
     - 0
     - 0
     - 1,300
     - engine-b0-eco

   * - release build of 829fc69: hand-off SDCs written again with the path delay to ``apb_pready`` narrowed (shift mode, A0 and B0)
     - pequin_ece
     - handoff, check_handoff_sdc (PASS at A0 and B0; shift setup +1,500.9 ps in both SDCs)
     - -197.8
     - not read
     - -1.5
     - not read
     - not read
     - not read
     - handoff-sdc-shift
   * - post-route ECO routes again only the touched nets (17 signal, no clock net, against 10,319 before); engine build of 0ca7fd7 to the route stage
     - gf_engine
     - eco, finish, sign-off groups (16 pass, antenna not applicable)
     - +9.8
     - 0
     - +9.7
     - 0
     - 0
     - 1,277
     - post-route-eco-incremental
   * - trial bal: clock tree balanced at the clock tree stage (45 ps window), no repair at the global route; clean build's placement of dce76b5
     - pequin_ece
     - global_route
     - +4.6
     - 0
     - -54.3
     - 1 (103 before the retap)
     - not routed
     - 5,558
     - top-global-route-closure
   * - trial bal3: flow of 2c4bcd5 (balance, feed repeaters, root buffers, ``scan_mode`` repair, repair from SPEF)
     - pequin_ece
     - global_route
     - -14.1
     - -190.7
     - -4.0
     - 117
     - not routed
     - 5,800
     - top-global-route-closure
   * - release run of 2c4bcd5, clean clone and empty build folder
     - pequin_ece
     - global_route
     - -58.2
     - -169.0
     - -88.6
     - 96
     - not routed
     - 5,712
     - top-global-route-closure
   * - trial tall1: both channels 1.08 um taller (die 84.24 um tall)
     - pequin_ece
     - global_route
     - -80.8
     - -169.8
     - -32.4
     - 0
     - not routed
     - 5,676
     - top-global-route-closure
   * - trial tall2: tall1 with clock nets over 60 um buffered before the balance
     - pequin_ece
     - global_route
     - -30.1
     - -30.1
     - -37.8
     - 11 (0 before the repairs)
     - not routed
     - 5,724
     - top-global-route-closure
   * - trial tall2 to the finish stage: detailed route (0 markers after 7 iterations) and post-route ECO (1,859 nets routed again, 0 markers)
     - pequin_ece
     - finish
     - -1.3
     - -1.3
     - +6.4
     - 11
     - 0
     - 5,816
     - top-global-route-closure
   * - release run of 2c4bcd5 to the finish stage and sign-off: detailed route 7 markers after 64 iterations, post-route ECO 3,824 nets routed again (four after DRT-1231)
     - pequin_ece
     - finish, sign-off (IR fails, 2.26%)
     - -44.1
     - -50.8
     - +8.7
     - 96
     - 24,412 (sign-off's routing check: 3)
     - 5,891
     - top-global-route-closure
   * - grid of the release run of 2c4bcd5 built again with 0.6 um M8 and M9 straps every 6.48 um: no M6 or M7 pad over 640 nm (835 before), static drop 1.62% VDD and 1.40% VSS (2.34% and 1.55%)
     - pequin_ece
     - finish (grid only)
     - not timed
     - not timed
     - not timed
     - not routed again
     - not checked
     - not changed
     - top-grid-pads
   * - trial gradj: the top's global route with its layer adjustments halved (M2 0.25, M3 0.15, M4 to M6 0.10), from tall2's clock tree database, four threads; registers 390.5 to 446.0 ps, 6 pins over 120 ps
     - pequin_ece
     - global_route
     - -4.5
     - -9.9
     - +7.9
     - 0
     - not routed
     - 5,636
     - top-global-route-adjustments
   * - release run of fad3383, clean clone and empty build folder, eight threads: halved layer adjustments, 0.6 um M8 and M9 straps; registers 397.7 to 455.4 ps, 1 pin over 120 ps
     - pequin_ece
     - global_route
     - +11.6
     - 0
     - +9.5
     - 0
     - not routed
     - 5,633
     - top-global-route-adjustments
   * - release run of fad3383 through the detailed route (44 iterations, 1 to 8 markers from the 14th to the 43rd) and the post-route ECO (638 cells changed, 1,141 signal nets and no clock net routed again, 22 iterations); registers 381.7 to 453.5 ps, no pin over 120 ps
     - pequin_ece
     - finish
     - +5.6
     - 0
     - +9.2
     - 0
     - 0
     - 5,691
     - top-global-route-adjustments
   * - release run of fad3383, sign-off of the top at A0: 21 groups pass; port skew 47.8 ps at TT and 48.9 ps at FF (45.7 ps at SS) against 47.15 ps
     - pequin_ece
     - sign-off
     - +8.0
     - 0
     - +9.2
     - 0
     - 0 (routing check), DRC clean on 62 windows
     - 5,691
     - top-port-skew
   * - trial feed: the west column's leaves fed from a tap at the registers' mean arrival, from the release run's placed database through sign-off's clocks, slack, electrical and routing groups; port skew 30.4, 24.8 and 31.7 ps at SS, TT and FF
     - pequin_ece
     - finish, sign-off groups
     - +5.4
     - 0
     - +9.8
     - 0
     - 0 (routing check)
     - 5,688
     - top-port-skew
   * - release run of fad3383, the top's B0 ECO and sign-off: 355 pins over 90 ps, port skew 55.4 ps at FF
     - pequin_ece
     - B0 sign-off
     - -31.8
     - -49.0
     - +1.5
     - 0
     - 0 (routing check)
     - 5,844
     - top-b0-eco
   * - B0 ECO on the engine build of 5bb2fed, nets still over 85.5 ps split on their routes (23 buffers, 46 nets routed again)
     - gf_engine
     - B0 handoff, sign-off groups (slack, electrical, frozen, routing, clocks and equiv pass; 0 pins over 90 ps, worst 87.2 ps)
     - +10.2
     - 0
     - +5.6
     - 0
     - 0
     - 1,301
     - engine-b0-eco
   * - release run of 3f13b20 (make signoff from a fresh clone): the west column's direct feed from the start; top A0 sign-off, every group passes but the stale port skew row; port skew 30.4, 24.8 and 31.7 ps at SS, TT and FF
     - pequin_ece
     - sign-off
     - +5.4
     - 0
     - +9.8
     - 0
     - 0 (routing check), DRC clean on 62 windows
     - 5,688
     - top-port-skew
   * - release run of 3f13b20, the top's B0 ECO (incremental route, no split at the top) and sign-off: 439 pins over 90 ps, port skew 35.1 ps at FF
     - pequin_ece
     - B0 sign-off
     - -37.2
     - -101.1
     - +0.3
     - 0
     - 0 (routing check)
     - 5,845
     - top-b0-eco
   * - trial b0gr: the top's B0 ECO and split route the touched nets with a plain global route after their wires are destroyed, and the split swaps setup paths; A0 database of the release run of fad3383
     - pequin_ece
     - B0 handoff, sign-off groups (slack, equiv, frozen, routing pass; 3 pins over 90 ps, worst 98.9 ps; port skew 51.4 ps at FF)
     - +3.6
     - 0
     - +2.3
     - 0
     - 0
     - 5,851
     - top-b0-eco
   * - trial b0gr, second split: a B0 session reads the LVT flops too, so that a flop over the slew limit takes a faster threshold
     - pequin_ece
     - B0 handoff, sign-off groups (slack, electrical, equiv, frozen, routing and LVS pass, worst slew 87.9 ps; port skew 51.4 ps at FF on an A0 without the direct feed)
     - +3.6
     - 0
     - +2.3
     - 0
     - 0
     - 5,851
     - top-b0-eco
   * - trial rt13: the route stage of the release run of 3f13b20 again from its global route, with the router's marker reports every fifth iteration; the tail stands at the VSS via stack at x = 190.5 um under the north M8 strap
     - pequin_ece
     - route (stopped after the reports of the 20th iteration; counts equal to the release run's)
     - not timed
     - not timed
     - not timed
     - 0
     - 1 at the 20th iteration
     - not read
     - top-grid-pads
   * - trial grfix: the global route stage of the release run of 3f13b20 again from its clock tree database, the slew repair in rounds until no pin is over the limit (15, 3, 1 and 1 pins over before rounds 1 to 4, none after)
     - pequin_ece
     - global route
     - -0.7
     - -0.7
     - +8.1
     - 0
     - not routed
     - 5,631
     - top-global-route-adjustments
   * - release run of 09a31fa, release 1.1 (make signoff from a fresh clone): engine B0 with the touched nets routed on their own, SIGNOFF PASS (worst slew 85.6 ps)
     - gf_engine
     - B0 sign-off
     - +10.1
     - 0
     - +5.2
     - 0
     - 0 (routing check), DRC clean
     - 1,299
     - engine-b0-eco
   * - release run of 09a31fa: top A0, the same DEF as the release run of 3f13b20; SIGNOFF OPEN on the interleaved-order goal alone
     - pequin_ece
     - sign-off
     - +5.4
     - 0
     - +9.8
     - 0
     - 0 (routing check), DRC clean on 62 windows
     - 5,688
     - top-port-skew
   * - release run of 09a31fa: top B0 (touched nets routed on their own, split at the top, setup swaps, LVT flops); SIGNOFF OPEN on the interleaved-order goal alone, worst slew 86.5 ps, port skew 32.9 ps at FF
     - pequin_ece
     - B0 sign-off
     - +4.8
     - 0
     - +3.3
     - 0
     - 0 (routing check), DRC clean on 62 windows
     - 5,849
     - top-b0-eco
   * - release run of 09a31fa: the top's B0 split read back from its reports and databases; the retry after DRT-1231 reported the aborted attempt's 236 markers, and the stand-alone checker finds the same 245 markers before the split, after it and at the finish
     - pequin_ece
     - B0 split (databases read, stage not run again)
     - -0.1
     - -0.1
     - +3.3
     - 0
     - 236 reported, none in the layout
     - 5,849
     - top-b0-split-retry
   * - clean build of e555c00 (make signoff from a fresh clone): global route repair in rounds, no pin over 120 ps after the fourth; its detailed route held 1 to 9 markers from the 8th to the 53rd iteration at the VDD strap at x = 190.7 um and was stopped
     - pequin_ece
     - route (stopped in the 53rd iteration)
     - -0.7 (global route)
     - -0.7 (global route)
     - +8.1 (global route)
     - 0
     - 1 at the 52nd iteration
     - 5,631 (global route)
     - top-grid-pads
   * - trial pinx: north and south pins kept 0.1 um off the core grid's M5 strap pairs; detailed route clean at its 8th iteration, but the clock tree's balance left the registers 426.2 to 555.6 ps at SS, and one pin stayed over 120 ps after six repair rounds
     - pequin_ece
     - route (timing from the global route)
     - +2.0
     - 0
     - +10.0
     - 0
     - 0 at the 8th iteration
     - 5,742
     - top-grid-pads
   * - trial pinx2: pinx with registers farther than 40 um from their leaf buffer moved to the nearest leaf of the same tree (four moved); global route with no overflow, no pin over 120 ps after one round, registers 388.4 to 458.7 ps at SS (70.3 ps); detailed route clean at its 8th iteration
     - pequin_ece
     - route (timing from the global route)
     - -1.8
     - -3.9
     - +10.2
     - 0
     - 0 at the 8th iteration
     - 5,674
     - top-grid-pads
   * - clean build of ca5e4bc (make signoff from a fresh clone, flow of 840c3f0): the same global route database as trial pinx2; detailed route clean at the 8th iteration; ECO and sign-off not ended when recorded
     - pequin_ece
     - route (timing from the global route)
     - -1.8
     - -3.9
     - +10.2
     - 0
     - 0 at the 8th iteration
     - 5,674
     - top-grid-pads
   * - trial b0eng: the same B0 stages on the engine's A0 database of the release run of fad3383
     - gf_engine
     - B0 handoff, sign-off (every group passes but record, not recorded in a trial; worst slew 85.6 ps)
     - +10.1
     - 0
     - +5.2
     - 0
     - 0
     - 1,299
     - top-b0-eco
   * - trial pinx's placement, clock tree stage again with the far-sink move off, global route of 6225b7a, two threads: ``apb_prdata[14]``'s repeater legalized back to the hub's west edge in every round, one pin over 120 ps after six rounds (137.5 ps)
     - pequin_ece
     - global_route
     - +2.0
     - 0
     - +10.0
     - 0
     - not routed
     - 5,742
     - global-route-slew-rounds
   * - the same, repeaters that a round places over an engine moved into the channel before legalization: no pin over 120 ps after the second round
     - pequin_ece
     - global_route
     - +2.0
     - 0
     - +10.0
     - 0
     - not routed
     - 5,740
     - global-route-slew-rounds
   * - trial pinx2's clock tree database, global route with the same move, two threads: 8 repeaters moved in the one round, no pin over 120 ps, figures as pinx2's
     - pequin_ece
     - global_route
     - -1.8
     - -3.9
     - +10.2
     - 0
     - not routed
     - 5,674
     - global-route-slew-rounds
   * - clean build of 6225b7a (flow of 840c3f0); 75 pins over 120 ps after the post-route ECO
     - pequin_ece
     - sign-off
     - +14.2
     - 0
     - +7.8
     - none
     - 0
     - 5,732
     - clean-build-840c3f0
   * - clean build of 6225b7a, its A0 ECO database split on the routes at the top (52 nets over 114 ps, 121 buffers, 173 signal nets routed again, four threads): no pin over 120 ps at the finish, against 75
     - pequin_ece
     - finish
     - +15.4
     - 0
     - +7.8
     - 0
     - 0 at the 6th iteration
     - 5,746
     - post-route-eco-split
   * - the same stages on the engine's A0 ECO database of that build: no pin over the limit, so nothing split, and a final database equal to the clean build's
     - gf_engine
     - finish
     - +13.0
     - 0
     - +10.0
     - not routed again
     - not routed again
     - 1,277
     - post-route-eco-split
   * - clean build of d3d63f6 (held lanes, split stage): engine A0 SIGNOFF OPEN on coverage and mutants (the locked engine bench)
     - gf_engine
     - sign-off
     - +9.1
     - 0
     - +9.7
     - 0
     - 0 at the 30th iteration
     - 1,404
     - build-d3d63f6
   * - clean build of d3d63f6: engine B0, SIGNOFF FAIL on routing (2 markers at bank 0's pin edge after 50 reports) and on the frozen list
     - gf_engine
     - B0 sign-off
     - +8.0
     - 0
     - +4.7
     - 0
     - 2
     - 1,430
     - build-d3d63f6
   * - clean build of d3d63f6: top A0, SIGNOFF OPEN on levels alone (interleaved goal 32.0 passes); 105 pins over before the ECO, 3 after, none after the split
     - pequin_ece
     - sign-off
     - +8.7
     - 0
     - +10.0
     - 0
     - 0 at the 8th iteration
     - 5,627
     - build-d3d63f6
   * - clean build of d3d63f6: top B0, SIGNOFF FAIL on levels alone (the engine's B0); worst slew 86.0 ps, 158 of 37,333 instances moved
     - pequin_ece
     - B0 sign-off
     - +7.5
     - 0
     - +2.6
     - 0
     - 0 (routing check), DRC clean
     - 5,779
     - build-d3d63f6
   * - engine's repairs before routing at the B0 limit (25% margin at placement, clock tree and global route), from the build of d3d63f6's scan-stitched engine; stopped
     - gf_engine
     - detailed route, 43rd iteration
     - +5.3 (global route)
     - 0
     - +5.7 (global route)
     - not read
     - 3 at bank 0's pin edge from the 27th iteration
     - 1,410
     - engine-b0-pin-edge
   * - the same at 32%; stopped
     - gf_engine
     - detailed route, first iterations
     - -12.1 (global route)
     - -24.5
     - +7.9 (global route)
     - not read
     - not reached
     - 1,431
     - engine-b0-pin-edge
   * - B0 ECO with M5 blocked on two tracks inside each pin edge, 10% margin; stopped
     - gf_engine
     - B0 ECO route, 28th iteration
     - not read
     - not read
     - not read
     - not read
     - 8
     - not read
     - engine-b0-pin-edge
   * - B0 ECO with the blockages and no margin, split at 5% (31 buffers); stopped
     - gf_engine
     - B0 split route, 40th iteration
     - not read
     - not read
     - not read
     - not read
     - ECO route 0, split route 2
     - not read
     - engine-b0-pin-edge
   * - B0 ECO with no margin (140 nets), split at 5% (32 buffers on 117 nets); stopped
     - gf_engine
     - B0 split route, 20th iteration
     - +6.0 (ECO route)
     - 0
     - +4.5 (ECO route)
     - 0
     - ECO route 0 at the 7th iteration, split route 5
     - 1,410
     - engine-b0-pin-edge
   * - B0 ECO with a 5% margin (260 nets), split at 5%; stopped when the next row was chosen
     - gf_engine
     - B0 split route, first iteration
     - not read
     - not read
     - not read
     - 0
     - ECO route 0, split route 70 after one iteration
     - not read
     - engine-b0-pin-edge
   * - B0 ECO and split with no margin (chosen): 69 slew buffers, 5 moved, 1 split buffer, 61 Vt swaps; sign-off fails on record alone (figures of release 1.1)
     - gf_engine
     - B0 sign-off
     - +5.5
     - 0
     - +4.3
     - 0
     - 0 at the 6th iteration of the split
     - 1,411
     - engine-b0-pin-edge
   * - clean build of 9e45888 (engine B0 margins): engine A0 SIGNOFF OPEN on coverage and mutants (the locked engine bench), the same databases as the build of d3d63f6
     - gf_engine
     - sign-off
     - +9.1
     - 0
     - +9.7
     - 0
     - 0 at the 30th iteration
     - 1,404
     - build-9e45888
   * - clean build of 9e45888: engine B0 SIGNOFF PASS, and PASS with the release bars
     - gf_engine
     - B0 sign-off
     - +5.5
     - 0
     - +4.3
     - 0
     - 0 at the 6th iteration of the split
     - 1,411
     - build-9e45888
   * - clean build of 9e45888: top A0 SIGNOFF FAIL on one setup endpoint (the tree stage mirrored one cell otherwise than in the build of d3d63f6)
     - pequin_ece
     - sign-off
     - -2.3
     - -2.3
     - +9.3
     - 0
     - 0 (routing check), DRC clean
     - 5,629
     - build-9e45888
   * - clean build of 9e45888: top B0 SIGNOFF PASS, and PASS with the release bars; 1,546 cells added, 162 of 37,352 instances moved
     - pequin_ece
     - B0 sign-off
     - +5.0
     - 0
     - +3.9
     - 0
     - 0 (routing check), DRC clean
     - 5,782
     - build-9e45888
   * - swap stage on a copy of that build's top A0 (13 cells to a faster threshold); sign-off of some groups
     - pequin_ece
     - sign-off (--only)
     - +18.7
     - 0
     - +9.3
     - not routed again
     - 0 (routing check)
     - 5,629
     - post-route-setup-swaps
   * - build of 6a3758a, pass 1: engine A0 OPEN (locked bench), engine B0 PASS after its frozen list
     - gf_engine
     - sign-off
     - +4.5 (B0 +4.8)
     - 0
     - +9.9 (B0 +2.7)
     - 0
     - 0 (routing check), DRC clean
     - 1,402.5
     - build-6a3758a
   * - build of 6a3758a, pass 1: top A0 FAIL (one net over the slew limit, shift-mode crossings), B0 FAIL (crossings); flat B0 hold -0.1 ps
     - pequin_ece
     - sign-off
     - +9.4 (B0 +8.5)
     - 0
     - +9.1 (B0 +2.7)
     - 0
     - 0 (routing check), DRC clean
     - 5,742.1
     - build-6a3758a
   * - session on pass 2 of that build: the engine's fast view against flat timing on the missed path, hierarchical hold -6.7 ps with the new views and derate (flat -0.1)
     - pequin_ece
     - OpenSTA sessions
     - not read
     - not read
     - -6.7
     - not routed again
     - not routed again
     - 5,742.1
     - engine-view-hold
   * - clean build of 2931f93: engine A0 OPEN (locked bench), engine B0 PASS
     - gf_engine
     - sign-off
     - +4.5 (B0 +4.8)
     - 0
     - +9.9 (B0 +2.7)
     - 0
     - 0 (routing check), DRC clean
     - 1,402.5
     - build-2931f93
   * - clean build of 2931f93: top A0 OPEN (levels only), B0 PASS; flat timing A0 +4.2 and +9.3 ps, B0 +4.8 and +3.1 ps
     - pequin_ece
     - sign-off
     - +3.2 (B0 +4.1)
     - 0
     - +9.5 (B0 +1.4)
     - 0
     - 0 (routing check), DRC clean
     - 5,746.3
     - build-2931f93
   * - sign-off of 617f15e (bench streams two offsets) on the layout of 2931f93: engine A0 PASS, top A0 PASS
     - both
     - sign-off
     - +4.5 (top +3.2)
     - 0
     - +9.9 (top +9.5)
     - 0
     - 0 (routing check), DRC clean
     - 1,402.5 (top 5,746.3)
     - a0-signoff-617f15e
   * - clean build of 617f15e (release 1.2): all four configurations PASS, layouts equal to the build of 2931f93
     - both
     - sign-off
     - +4.5, top +3.2 (B0 +4.8, +4.1)
     - 0
     - +9.9, top +9.5 (B0 +2.7, +1.4)
     - 0
     - 0 (routing check), DRC clean
     - 1,402.5 (top 5,746.3)
     - build-617f15e
   * - clean build of 9d41079 (register bench in the top's sign-off): all four configurations PASS, same recorded figures
     - both
     - sign-off
     - +4.5, top +3.2 (B0 +4.8, +4.1)
     - 0
     - +9.9, top +9.5 (B0 +2.7, +1.4)
     - 0
     - 0 (routing check), DRC clean
     - 1,402.5 (top 5,746.3)
     - build-9d41079

The record flow-checks shows the checks of ``make ci`` and of the floorplan
check stopping on deliberate faults. The record rtl-register-names traces
the registers that the rtl check had been told synthesis moves.

Cell counts
-----------

Counted from the current RTL. Placement adds the buffers of repair and
timing-driven placement, and taps are not counted.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - flops
     - cell area at synthesis (um2)
     - cells placed
     - cell area placed (um2)
     - SLVT share placed
   * - gf_engine (one copy)
     - 7,952
     - 783
     - 1,037
     - 8,741
     - 1,173
     - 0.0%
   * - pequin_ece (own logic)
     - 28,888
     - 7,593
     - 4,443
     - 36,342
     - 5,765
     - 0.2%
   * - block with E = 4
     - 60,696
     - 10,725
     - 8,591
     - 71,306
     - 10,457
     - 0.2%

E = 3 would come nearer the planned 50,000 cells, but it could carry at
most 24 bytes per cycle against the goal of 32.0 and would not have the 19
macros of the requirements, so E stays at 4. The table is from an earlier
RTL. The design plan, section "Sizing", gives the count of the present RTL
(62,563 cells with E = 4, 49,881 with E = 3) and the reasoning.

Bench runs that decided something
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - workload (bytes per cycle)
     - lockstep
     - interleaved
     - beat latency (cycles)
     - record
   * - drain after the last beat leaves staging, grants 16 m apart
     - 28.59
     - 27.12
     - 26.39
     - 9
     - drain-start
   * - drain from the first read-free cycle, grants 16 (m + 1) apart
     - 32.00
     - 27.12
     - 26.37
     - 9
     - drain-start
   * - core reset tree, 34-cycle minimum reset
     - 32.00
     - 27.12
     - 26.37
     - 9
     - core-reset-tree
   * - drain reads counted at each engine
     - 32.00
     - 27.12
     - 26.37
     - 9
     - interleaved-drain
   * - lanes 0 and 2 held (attempts 2 and 3)
     - 32.00
     - 27.12
     - 32.00
     - 9
     - interleaved-held-lanes
   * - readies held low in reset, 16-cycle minimum reset
     - 32.00
     - 27.12
     - 26.37
     - 9
     - port-ready-reset

Named RTL faults against the register bench
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - variant
     - register bench ``fields``
     - register bench ``drop_reset``
     - top's bench, twelve runs
     - record
   * - RTL as written
     - pass
     - pass
     - pass
     - register-bench-faults
   * - ``drop_seen_reset_lost``
     - pass
     - fail
     - pass
     - register-bench-faults
   * - ``owed_bit_12_set``
     - fail
     - pass
     - pass
     - register-bench-faults

Interleaved-order attempts
--------------------------

The engine alone, from its synthesis to its global route, at four threads,
on release 1.1's flow and outline. Setup and hold are at the global route
(hold at FF).

.. list-table::
   :header-rows: 1

   * - attempt
     - interleaved (bytes per cycle)
     - engine cells at synthesis
     - area at synthesis (um2)
     - placed utilization
     - setup WNS at placement (ps)
     - global route
     - record
   * - release 1.1
     - 26.37
     - 7,952
     - 1,037
     - 75.5%
     - +110.8
     - no overflow, +20.8 ps, hold +5.0 ps
     - interleaved-drain
   * - 1, all four lanes held
     - 32.00
     - 9,873
     - 1,449
     - failed (DPL-0036)
     - not placed
     - not reached
     - interleaved-held-lanes
   * - 2, lanes 0 and 2 held
     - 32.00
     - 9,308
     - 1,255
     - 84.2%
     - +93.9
     - 147 tracks over, -47.3 ps, stopped (GRT-0232)
     - interleaved-held-lanes
   * - 3a, 2 with the coefficients in bank order, no data reset
     - 32.00
     - 8,289
     - 1,170
     - 81.1%
     - +96.2
     - no overflow, -2.7 ps, hold +3.8 ps; chains of 652 flops
     - interleaved-held-lanes
   * - 3b, 3a with the multiply in the accumulate cycle
     - 32.00
     - 8,461
     - 1,132
     - 79.0%
     - +109.9
     - no overflow, +10.4 ps, hold +6.5 ps; chains of 572 flops
     - interleaved-held-lanes

Mutant runs of the engine
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - all drawn
     - control
     - lines and branches
     - record
   * - top bench alone
     - 26 of 30
     - 16 of 20
     - 100% and 100%
     - engine-directed-bench
   * - with the engine's directed bench
     - 27 of 30
     - 17 of 20
     - 100% and 100%
     - engine-directed-bench
