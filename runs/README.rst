====
Runs
====

Each row is one run of the flow on the base outline. Timing is setup at the
slow corner and hold at the fast corner, in ps, and rests on the
typical-only SRAM views, so every timing figure is an estimate. TNS is in
ns. Overflow is the global router's total after its extra iterations, and
DRC is the detailed router's count of violations at its last iteration.
Area is the standard-cell area in um2. A dash marks a figure that the run
did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - cells
   * - :doc:`place_1`
     - detailed placement
     - -296
     - -601
     - -17
     - `-`
     - `-`
     - 6,510
     - 51,616
   * - :doc:`place_2`
     - detailed placement, new RTL
     - -81
     - -8.9
     - `-`
     - `-`
     - `-`
     - `-`
     - 49,135
   * - :doc:`place_2`
     - detailed placement, RTL f9b97ef
     - -81
     - -8.9
     - `-`
     - `-`
     - `-`
     - `-`
     - 49,135
   * - :doc:`cts_1`
     - clock tree, hold repair only
     - -381
     - `-`
     - -51
     - `-`
     - `-`
     - `-`
     - 53,183
   * - :doc:`grt_1`
     - global route, no repair
     - `-`
     - `-`
     - `-`
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`route_1`
     - detailed route, failed (DRT-0255)
     - `-`
     - `-`
     - `-`
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`cts_2`
     - clock tree, new RTL
     - -191
     - -84.8
     - -121
     - `-`
     - `-`
     - `-`
     - 43,688
   * - :doc:`grt_2`
     - global route, new RTL, overflow at 5 of 30 extra iterations
     - `-`
     - `-`
     - `-`
     - 57,755
     - `-`
     - `-`
     - `-`
   * - :doc:`place_3`
     - detailed placement, RTL 6189f97
     - -49.9
     - -0.50
     - `-`
     - `-`
     - `-`
     - 6,623
     - 49,946
   * - :doc:`grt_3`
     - global route probe of place_3, first iteration
     - `-`
     - `-`
     - `-`
     - 27,308 (7,483 with 0.10 on M5 to M7)
     - `-`
     - `-`
     - `-`
   * - :doc:`place_4`
     - detailed placement, RTL 0328e35, density 0.60
     - -55.2
     - -1.48
     - `-`
     - 5,744 (first iteration)
     - `-`
     - 6,636
     - 49,895
   * - :doc:`place_5 <place_4>`
     - detailed placement, RTL 0328e35, density 0.70
     - -26.8
     - -0.13
     - `-`
     - 2,205 (first iteration)
     - `-`
     - 6,607
     - 49,763
   * - :doc:`place_6 <place_4>`
     - detailed placement, RTL 0328e35, density 0.78
     - -82.6
     - -0.26
     - `-`
     - 1,627 (first iteration)
     - `-`
     - `-`
     - 49,017
   * - :doc:`place_7`
     - detailed placement, commit 37f05e1 (the flow's folder)
     - -35.8
     - -0.16
     - `-`
     - `-`
     - `-`
     - 6,547
     - 49,194
   * - :doc:`cts_3`
     - clock tree, setup and hold repair, commit 37f05e1
     - -11.6
     - `-`
     - -72.5
     - `-`
     - `-`
     - `-`
     - 57,655
   * - :doc:`route_2`
     - global route; detailed route failed (DRT-0255), commit 25374da
     - `-`
     - `-`
     - `-`
     - 989
     - `-`
     - `-`
     - 57,655
   * - :doc:`route_3`
     - route_2's global route, detailed route with the 192 M5 lines
       (attempt F); stopped after the first iteration (DRT-0206)
     - `-`
     - `-`
     - `-`
     - 989
     - 38,957 (first iteration)
     - `-`
     - 57,655
   * - :doc:`route_3`
     - detailed placement, commit 3b5eab3 (access strips on M5 tracks)
     - -41.3
     - -0.38
     - `-`
     - `-`
     - `-`
     - 6,341
     - 49,103
   * - :doc:`route_3`
     - clock tree, setup and hold repair, commit 3b5eab3
     - -35.5
     - `-`
     - -28.4
     - `-`
     - `-`
     - 7,131
     - 54,992
   * - :doc:`route_3`
     - global and detailed route, commit 3b5eab3; stopped after the first
       iteration (DRT-0206, one net)
     - `-`
     - `-`
     - `-`
     - 702
     - 33,518 (first iteration)
     - `-`
     - 54,992
   * - :doc:`route_3`
     - as the last, with M5 strips outside the pin edges (attempt H);
       stopped after the first iteration (DRT-0206, two nets)
     - `-`
     - `-`
     - `-`
     - 702
     - 51,984 (first iteration)
     - `-`
     - 54,992
   * - :doc:`route_4`
     - route_3's global route with the macros 3 nm north (experiment I);
       stopped by hand in the second iteration
     - `-`
     - `-`
     - `-`
     - 702
     - 33,606 (first iteration)
     - `-`
     - 54,992
   * - :doc:`route_4`
     - detailed placement, commit 1646ae8 (pin centres off the gcell lines)
     - 0
     - 0
     - `-`
     - `-`
     - `-`
     - 6,521
     - 48,886
   * - :doc:`route_4`
     - clock tree, setup and hold repair, commit 1646ae8
     - -7.4
     - `-`
     - -113.4
     - `-`
     - `-`
     - 7,426
     - 56,514
   * - :doc:`route_4`
     - global and detailed route, commit 1646ae8; stopped by hand after
       13 of 21 iterations (0 to 20)
     - `-`
     - `-`
     - `-`
     - 884
     - 2,561 (iteration 12)
     - 7,426
     - 56,514
   * - :doc:`route_4`
     - experiment J: soft blockage at the south mouth of the channel
       between banks 0 and 2; global route
     - -6.3
     - `-`
     - -69.5
     - 2,549
     - `-`
     - 7,403
     - `-`
   * - :doc:`route_4`
     - experiment K: as J, and over the south strip under banks 0 to 4;
       global route
     - -15.0
     - `-`
     - -42.9
     - 3,823
     - `-`
     - 7,390
     - `-`
   * - :doc:`route_5`
     - detailed route (iterations 0 to 10), fill, final report, GDS,
       sign-off (SIGNOFF FAIL), commit 5c4035e on the databases of 1646ae8
     - -275.4
     - -138.4
     - -85.8
     - 884
     - 3,309
     - 7,426
     - 56,514
   * - :doc:`route_5`
     - experiment L: the ECO's setup repair on a copy of the routed
       database; stopped by RSZ-0074 after 60 iterations
     - -203.6
     - -112.8
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`route_6`
     - pass B: cell padding of one site and a 40 ps setup margin; the
       flow's legalization after the tree stopped (DPL-0036)
     - -6.0 against the 40 ps margin
     - `-`
     - -27.6
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`route_6`
     - clock tree, setup and hold repair, clean checkout, M5 straps every
       2.7 um
     - +0.35
     - `-`
     - -35.4
     - `-`
     - `-`
     - 7,371
     - 48,612
   * - :doc:`route_6`
     - global route, on its own parasitics
     - -387.4
     - -92.7
     - `-`
     - 3,320
     - `-`
     - `-`
     - `-`
   * - :doc:`route_6`
     - experiment N on route_5's routed database: the ECO's sizing-only
       setup repair and hold repair, before legalization
     - -64.1
     - -8.0
     - -42.1
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`route_6`
     - detailed route (iterations 0 to 10), clean checkout
     - `-`
     - `-`
     - `-`
     - 3,320
     - 12,132
     - `-`
     - `-`
   * - :doc:`route_7`
     - detailed placement at 0.70, 0.78 and 0.85, rebuilt from committed
       files; global route probe of each (ideal clocks)
     - -26.1 / -12.0 / -50.7
     - -0.11 / -0.03 / -2.9
     - `-`
     - 2,065 / 1,143 / 1,376
     - `-`
     - 6,541 / 6,529 / `-`
     - 42,088 / 42,081 / `-`
   * - :doc:`route_7`
     - clock tree, setup and hold repair, placement density 0.78
     - +0.11
     - `-`
     - +10.0
     - `-`
     - `-`
     - 7,292
     - 47,746
   * - :doc:`route_7`
     - global route, on its own parasitics
     - -314.2
     - -399.6
     - `-`
     - 732
     - `-`
     - `-`
     - `-`
   * - :doc:`route_7`
     - experiment D: tree with buffers every 50 um, global route
     - -194.0
     - -166.4
     - -44.4 (after the tree)
     - 937
     - `-`
     - `-`
     - `-`
   * - :doc:`route_7`
     - detailed route (iterations 0 to 8); extracted timing before the ECO
     - -315.8
     - -431.9
     - -191.9
     - 732
     - 4,824
     - `-`
     - `-`
   * - :doc:`route_7`
     - sign-off (``make signoff``): SIGNOFF FAIL, 18 passed, 6 open
     - -315.8
     - -431.7
     - -191.9
     - 732
     - 4,797 (signoff trace); 377 DRC markers
     - 7,292
     - 47,746
   * - :doc:`route_8`
     - route_7's placement; tree with the trunk buffers at their loads
     - +1.39
     - `-`
     - +10.0
     - `-`
     - `-`
     - 7,258
     - 47,290
   * - :doc:`route_8`
     - global route, on its own parasitics
     - -233.8
     - -28.4
     - `-`
     - 750
     - `-`
     - `-`
     - `-`
   * - :doc:`route_8`
     - detailed route (iterations 0 to 8) and sign-off (``make
       signoff``): SIGNOFF FAIL, 18 passed, 6 open
     - -308.9
     - -118.8
     - -68.1
     - 750
     - 5,500 (router); 5,482 (signoff trace); 421 DRC markers
     - 7,258
     - 47,290
   * - :doc:`floorplan_1`
     - 50% outline, handle beside the data row (probe, placement)
     - -71.6
     - `-`
     - `-`
     - 3,046
     - `-`
     - `-`
     - `-`
   * - :doc:`floorplan_1`
     - 50% outline, handle in the west leg (probe, placement)
     - -38.9
     - `-`
     - `-`
     - 182
     - `-`
     - `-`
     - `-`
   * - :doc:`route_9`
     - global route (its own parasitics), route gate passed
     - -42.0
     - -0.76
     - +10.0
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`route_9`
     - detailed route (iterations 0 to 12) and sign-off (``make
       signoff``): SIGNOFF FAIL, 20 passed, ir failed, 7 open
     - -139.9
     - -57.07
     - -22.7
     - 0
     - 569 (router); 146 DRC markers
     - 7,066
     - 45,740
   * - :doc:`eco_2`
     - route_9's routed database with the ECO stage's repair and route
     - -643.1
     - -512.5
     - -14.6
     - `-`
     - 9,417 (router)
     - `-`
     - `-`
   * - :doc:`route_10a`
     - global route, wire model scaled to the extraction (trial, stopped)
     - -436.7
     - `-`
     - -212.5
     - 3,349
     - `-`
     - `-`
     - 51,134
   * - :doc:`route_10b`
     - global route with 10 extra iterations and its repair (probe); with
       50 iterations no overflow
     - -13.2
     - `-`
     - -13.2
     - 127
     - `-`
     - `-`
     - `-`
   * - :doc:`route_10`
     - global route and its repair, route gate passed
     - -0.7
     - `-`
     - +5.1
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`route_10`
     - detailed route (iterations 0 to 12) and sign-off (``make
       signoff``): SIGNOFF OPEN, 19 passed, 8 open
     - -86.7
     - -13.35
     - -20.5
     - 0
     - 493 (router); 174 DRC markers
     - 7,344
     - 49,257
   * - :doc:`eco_3`
     - route_10's routed database, ECO threshold-swap round (no wire
       changed); sign-off found 1,070 nets open, so its figures do not
       stand
     - -15.7
     - -0.03
     - -25.7
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`eco_4`
     - route_10's routed database, the same swap round with the ECO
       stage's wire check: stopped, 1,070 nets lost their wires
     - -86.7
     - -13.36
     - -26.0
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`clock_2`
     - route_10's placement, tree stage probes (placement parasitics);
       no tree setting changed
     - -96.8
     - `-`
     - -60.2
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`clock_3`
     - route_11's placement, tree stage with repairs (4 threads) and
       padding trimmed; clock check on the global route passes skew and
       macro offset at every corner, insertion misses
     - -0.7
     - `-`
     - 10.0
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`clock_4`
     - route_11's placement, tree stage with repairs (4 threads), port
       buffer, gates' delay buffers out (probe, not in the flow);
       insertion 423.8 ps at SS on the global route, macro offset fails
     - +3.0
     - `-`
     - 10.0
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`clock_5`
     - route_13's placement, tree stage with repairs (4 threads), SLVT
       tree, leaf buffers centred and macro feed copies; clock check on the
       global route passes at SS, insertion misses at TT and FF
     - +8.8
     - `-`
     - 10.0
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`west_1`
     - global route and its repair, west part held to 80% in global
       placement (probe, 4 threads); no detailed route
     - +6.6
     - 0
     - +15.0
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`eco_5`
     - route_11's routed database, the ECO stage's own threshold-voltage
       round (400 swaps, no wire changed), to the final database
     - -8.0
     - -0.01
     - -5.4
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`eco_6`
     - route_11's routed database, the ECO round with a slew pass (412
       swaps, no wire changed); slew over at 38, 47 and 73 pins at SS, TT
       and FF (route_11 95, 56 and 80)
     - -8.0
     - -0.01
     - -5.4
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`grt_4`
     - clock_3's tree database, global route with a wire model scaled to
       route_11's extraction (probe, 4 threads); stopped by the route gate
     - -122.7
     - -7.87
     - +13.7
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`route_11`
     - sign-off (full run at bb47981): routed, extracted, ``signoff run``
     - -85.2
     - -3.56
     - -12.3
     - 0
     - 634
     - 7,255
     - 48,052
   * - :doc:`route_12`
     - sign-off (full run at 343e7a1): routed, ECO threshold swaps,
       extracted, ``signoff run``; slack and LVS pass
     - +2.5
     - 0
     - +1.8
     - 0
     - 86
     - 7,234
     - 47,896
   * - :doc:`route_13`
     - sign-off (full run at 8413292): trunk rule at the layers' own
       width; DRC passes, setup misses at the AXI ID ports
     - -19.6
     - -0.09
     - +2.9
     - 0
     - 8
     - 7,299
     - 48,759
   * - :doc:`route_14`
     - sign-off (full run at aeb24f9): slew repair margin, ECO reads
       sign-off's port budgets; LVS and slew pass
     - -0.8
     - -0.001
     - +1.0
     - 0
     - 2
     - 7,336
     - 49,065
   * - :doc:`route_15`
     - sign-off (full run at f9fe34d): notch obstructions one pitch
       further; routing, LVS and slack pass, one net over the slew limit
     - +0.9
     - 0
     - +5.1
     - 0
     - 0
     - 7,318
     - 48,766
   * - :doc:`route_16`
     - sign-off (run at c051f58 from route_15's placement): SLVT tree,
       fanout limit; port skew and clock slew pass, hold misses at inputs
     - +2.5
     - 0
     - -1.9
     - 0
     - 0
     - 7,211
     - 46,925
   * - :doc:`route_17`
     - sign-off (run at 5aa9413 from route_16's tree stage): port
       budgets read again at the global route; slack passes
     - +5.4
     - 0
     - +3.5
     - 0
     - 0
     - 7,245
     - 47,391
   * - :doc:`route_18`
     - sign-off (full run at fcad6a7): leaf buffers for registers on
       trunk nets, scan enable split; clock pins and port skew pass,
       setup and slew miss
     - -4.1
     - -0.004
     - +1.3
     - 0
     - 0
     - 7,247
     - 47,378
   * - :doc:`route_19`
     - sign-off (full run at 212438f): counter carry split, slew repair on
       scaled wires, capture registers in the ECO; slack and slew pass,
       port skew and clock slew miss
     - +1.8
     - 0
     - +2.3
     - 0
     - 0
     - 7,321
     - 47,756
   * - :doc:`route_20`
     - global route (full run at 8dc4003, mended register crossings): ended
       congested at the inner corner, 209 of overflow after two rounds of
       50 extra iterations; stopped in hold mending
     - -2.4
     - -0.874
     - `-`
     - 209
     - `-`
     - `-`
     - 48,444
   * - :doc:`route_21`
     - global route (full run at b2e1976, far leaves fed one buffer up):
       route_20's placement, ended congested at the same corner; stopped
       in its repair
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`route_22`
     - global route (full run at c3d7231, inner corner's rows at 30%):
       no overflow after 42 extra iterations, but the route after the
       slew repair ended congested at the same corner (49 of overflow)
     - `-`
     - `-`
     - `-`
     - 0
     - `-`
     - `-`
     - `-`
   * - :doc:`place_23`
     - placement of route_22's netlist with the data row east of the inner
       corner at 25%: a one-iteration global route overflowed by 18 (route_22's
       placement 1,042)
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
     - `-`
   * - :doc:`route_23`
     - sign-off (full run at 14e12de, east channels at 25%): first routed
       layout of the mended RTL; SIGNOFF OPEN at 6bd257e (crossings
       pattern mended): five slew pins on one net, one clock pin at
       61.5 ps, the die area goal
     - +10.5
     - 0
     - +5.9
     - 0
     - 0
     - 7,281
     - 47,915
   * - :doc:`eco_7`
     - route_23's routed database, a resize of the one driver left over
       its slew limit with its nets routed again: 31 router violations
       left in the south edge's strip; not in the flow
     - `-`
     - `-`
     - `-`
     - `-`
     - 31
     - `-`
     - `-`
   * - :doc:`eco_8`
     - route_23's routed database, a buffer beside the same driver taking
       its loads: moved 34.1 um by legalization, 20 router violations left;
       not in the flow
     - `-`
     - `-`
     - `-`
     - `-`
     - 20
     - `-`
     - `-`
   * - :doc:`route_24`
     - sign-off (full run at 46218ad, south strip at 50%, branch buffers
       moved to their loads; ECO again at 79a5b7f with margins): SIGNOFF
       OPEN at 5b94bf8, only the die area goal open; clock targets met at
       every corner; port skew 39.8 ps
     - +12.9
     - 0
     - +8.6
     - 0
     - 0
     - 7,415
     - 49,628

The ``notch`` revision's runs have records of their own: :doc:`notch_1`
(route_9's base: legalized and checked, repair stopped), :doc:`notch_2`
(route_10's base: legalization stopped with DPL-0036) and :doc:`notch_3`
(route_11's base: legalized and repaired, stopped in its global route; route_12's base: 16 cells without a site, runs/route_13.rst),
and :doc:`notch_4` (route_13's base: the strip's cells alone left 15,490
gcells over capacity, placed again with their neighbours 513 but 85.4% of
the instances moved; stopped in its global route), and :doc:`notch_5`
(route_18's base, placed again with their neighbours, M5 to M7 released,
the clock trunk kept: 52 gcells over capacity after 50 extra iterations
at 85.1% moved; stopped in its global route).

:doc:`clock_8` found route_23's latest registers on a branch of the
record register's gate whose buffer the tree builder had kept off the data
row, 120 um from its registers, and compared five trees on the scaled
wires: with the builder's branch points free to fall on the macros, far
branch buffers moved to their loads (FLW-0169) and the south strip at 50%,
the latest register came from 466.6 to 425.7 ps and the spread from 113.3
to 101.7 ps; that tree is route_24's.

:doc:`clock_7` fed the far, late leaf buffers one buffer up on route_20's
placement, judged on the scaled wires: the port registers came from -22.8
to +50.0 ps off the mean to -23.2 to +28.3 ps, and the step went into the
flow (FLW-0158).

:doc:`clock_6` built the tree on clock wires scaled to the extraction, on
route_19's placement: the fill register's branch stayed as late (+48.3 ps
on the scaled model, 19 port registers beyond 45.5 ps), so the change
stays out of the flow.

:doc:`strip_3` held the notch strip to 30% and 45% of its sites in global
placement: the base's global route kept 677 gcells over capacity after 20
extra iterations at 30% and 40 of overflow after 50 at 45%, and the
revision on the 45% base moved 7.4% of the instances but left 11,299
gcells over capacity after 5 extra iterations, so the setting stays off.
