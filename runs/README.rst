Runs
====

Each run of the real design through the flow gets a row here, with the RTL it used, the stage it reached
and its figures from the flow's own reports. Setup (WNS, TNS) and hold are the worst of the slow (SS) and
fast (FF) corners at the stage reached: ideal clocks at placement, propagated clocks from the tree on, routed
parasitics from global route on. Overflow is the global router's total, at placement from the congestion
estimate and later from the routing stage. The DRC count is the detailed router's, and area is the
standard-cell and macro area of the last database. A run that decided something has a short record beside
this file, and runs on a preview of the RTL, whose tracker is a stand-in, are kept to those records.

The complete RTL was first placed in ``place_01`` and first routed to a GDS in ``real_01``. Setup and hold
at the final stage come from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - ``place_01``
     - 30e6878
     - placement
     - -20.5
     - -569.0
     - 18.7
     - 19
     - not run
     - 15,084
   * - ``place_02``
     - 7f7c64d
     - placement
     - -175.9
     - -22,021.9
     - 18.9
     - 16
     - not run
     - 15,092
   * - ``place_03``
     - 0a43320
     - placement
     - -41.3
     - -1,127.9
     - 18.9
     - 14
     - not run
     - 15,099
   * - ``place_04``
     - c6c84f4
     - placement
     - -62.8
     - -3,844.2
     - 18.8
     - 19
     - not run
     - 15,098
   * - ``place_05``
     - 53d979b
     - placement
     - 19.8
     - 0.0
     - 18.8
     - 17
     - not run
     - 15,137
   * - ``real_01``
     - 130cdca
     - final database and GDS
     - -73.4
     - -2,926.8
     - -13.9
     - 0
     - 2
     - 16,334
   * - ``real_02``
     - 130cdca
     - global route, crashed after hold repair
     - -45.6 before repair
     - -1,896.2 before repair
     - -109.2
     - 0
     - not run
     - not reached

   * - ``base_01``
     - 2a9e9e4
     - final database, GDS and sign-off
     - -25.4
     - -357.7
     - -35.5
     - 0
     - 0
     - 16,258
   * - ``base_02``
     - 2a9e9e4
     - final database, GDS and sign-off
     - -16.6
     - -137.6
     - -9.2
     - 0
     - 0
     - 16,341
   * - ``tree_01`` to ``tree_04``
     - 2a9e9e4
     - clock tree on base_02's placement, stopped or superseded (clock_balance.rst)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not read
   * - ``tree_05``
     - 2a9e9e4
     - clock tree on base_02's placement
     - -5.6
     - -9.3
     - -67.5
     - not run
     - not run
     - not read
   * - ``eco_round_01``
     - 2a9e9e4
     - second timing-ECO round on base_02, stopped at DRT-1231 (timing_eco_rounds.rst)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not read
   * - ``eco_round_02``
     - 2a9e9e4
     - second timing-ECO round on base_02, 18 markers left
     - -25.9
     - -53.3
     - -11.5
     - 0
     - 18
     - not read
   * - ``eco_round_03``
     - 2a9e9e4
     - both sessions of a round on base_02, stopped in its route
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - not read
   * - ``base_03``
     - e3a98ff (netlist of e4115d6, equal)
     - final database, GDS, views and sign-off (base_03.rst)
     - 7.8
     - 0.0
     - -0.1
     - 0
     - 0
     - 16,453
   * - ``base_04``
     - e3a98ff (netlist of e4115d6, equal)
     - first timing-ECO round, stopped in the second (clock_balance.rst)
     - -48.6
     - -1,890.3
     - -0.5
     - 0
     - 0
     - not read
   * - ``tree_a``
     - e3a98ff (netlist of e4115d6, equal)
     - tree stage on base_03's placement, one of three steps of 6ee6026's tree (clock_balance.rst)
     - -10.9
     - -88.5
     - -91.5
     - not run
     - not run
     - not read
   * - ``tree_b``
     - e3a98ff (netlist of e4115d6, equal)
     - tree stage on base_03's placement, one of three steps of 6ee6026's tree (clock_balance.rst)
     - -10.9
     - -87.4
     - -129.8
     - not run
     - not run
     - not read
   * - ``tree_c``
     - e3a98ff (netlist of e4115d6, equal)
     - tree stage on base_03's placement, one of three steps of 6ee6026's tree (clock_balance.rst)
     - -12.0
     - -91.3
     - -84.8
     - not run
     - not run
     - not read
   * - ``bte_huge_01``
     - e3a98ff with eco/bte_huge.patch
     - ECO on base_03, route left 1,026 markers (revisions.rst)
     - not reached
     - not reached
     - not reached
     - not read
     - 1,026
     - not read
   * - ``bte_fair_01``
     - e3a98ff with eco/bte_fair.patch
     - ECO on base_03, route left 227 markers (revisions.rst)
     - not reached
     - not reached
     - not reached
     - not read
     - 227
     - not read
   * - ``bte_fair_02``
     - e3a98ff with eco/bte_fair.patch
     - ECO on base_03 routed from new guides, GDS, views and sign-off (revisions.rst)
     - -37.8
     - -193.6
     - -3.3
     - not read
     - 0
     - not read
   * - ``bte_fair_03``
     - e3a98ff with eco/bte_fair.patch
     - ECO on base_03 with the change's failing paths resized, trial (revisions.rst)
     - -18.8
     - -148.3
     - 12.6 at SS
     - not read
     - 0
     - not read
   * - ``bte_huge_02``
     - e3a98ff with eco/bte_huge.patch
     - ECO on base_03 routed from new guides, stopped before its repair (revisions.rst)
     - -111.7
     - -6,637.2
     - 14.9 at SS
     - not read
     - 0
     - not read
   * - ``base_05``
     - e3a98ff, flow 6ee6026
     - make signoff in one piece: final database, GDS, views, sign-off, own checks (base_05.rst)
     - -9.9
     - -98.7
     - 2.5
     - 0
     - 0
     - 16,664
   * - ``base_06``
     - e3a98ff, flow a50124c
     - make signoff, timing ECO restarted after running out of memory; final database, GDS, views (base_06.rst)
     - -5.2
     - -8.2
     - 3.4
     - 0
     - 0
     - not read
   * - ``bte_fair_04``
     - e3a98ff with eco/bte_fair.patch
     - ECO at 5aac8be on base_05, GDS, views, sign-off, own checks (revisions.rst)
     - 8.8
     - 0.0
     - 3.7
     - not read
     - 0
     - 16,667
   * - ``bte_huge_03``
     - e3a98ff with eco/bte_huge.patch
     - ECO at 5aac8be on base_05, stopped in its design-rule repair (revisions.rst)
     - -122.0
     - -7,942.2
     - 16.0 at SS
     - not read
     - 0
     - not read
   * - ``bte_huge_04``
     - e3a98ff with eco/bte_huge.patch
     - ECO at 41f55c9 on base_05, stopped in its setup repair (ODB-0372) (revisions.rst)
     - -122.0
     - -7,942.2
     - 16.0 at SS
     - not read
     - 0
     - not read
   * - ``base_07``
     - e3a98ff, flow 5a28df6
     - make signoff from a clean clone; final database, GDS, views, sign-off; make itself ended by mistake during sign-off (base_07.rst)
     - 5.3
     - 0.0
     - -4.4
     - 0
     - 0
     - 16,774
   * - ``base_07b``
     - e3a98ff, base_07's database, flow b845124
     - a hold-only round by hand on base_07's timing ECO database; stopped after its checks (base_07.rst)
     - -53.3
     - -211.9
     - 9.4
     - 0
     - 0
     - not read
   * - ``base_08``
     - e3a98ff, flow 1b64f5f
     - make signoff from a clean clone; stopped by hand in the timing ECO's first round, superseded
     - -111.0 (placed, estimated)
     - not read
     - not read
     - not read
     - 0
     - not read
   * - ``base_07c``
     - e3a98ff, base_07's database, flow 891510e
     - the hold ECO by hand on base_07's timing ECO database, final database, GDS, sign-off (base_07.rst)
     - 5.3
     - 0.0
     - 3.4
     - 0
     - 0
     - 16,775
   * - ``base_09``
     - e3a98ff, flow dc58f6e
     - make signoff from a clean clone; stopped in its first global route on 358 overflows (GRT-0116)
     - -35.4 (tree)
     - -44.2 (tree)
     - -31.1 (tree)
     - 358
     - not run
     - not read
   * - ``base_07d``
     - e3a98ff, base_07's database, flow 9f365ec
     - the hold ECO by hand on base_07's timing ECO database, final database, GDS, sign-off, own checks
       (base_07.rst)
     - 5.3
     - 0.0
     - 3.4
     - 0
     - 0
     - 16,775
   * - ``base_10``
     - e3a98ff, flow a3ff272
     - make signoff from a clean clone; final database, GDS, views, sign-off (FAIL: setup at SS, hold at FF,
       clock-pin slew at TT, scan-enable slew at FF), own checks; revision builds stopped by hand (base_10.rst)
     - -22.0
     - -191.8
     - -3.3
     - 0
     - 0
     - 16,781
   * - ``place_10r``
     - e3a98ff, flow a3ff272 with late-change reserves
     - placement and tree with 8 um squares kept free at the transmit select; stopped by hand after the
       tree, not taken into the flow (base_10.rst)
     - -6.4 (tree)
     - -48.8 (tree)
     - -41.7 (tree)
     - not read
     - not run
     - not read
   * - ``bte_huge_07i``
     - e3a98ff with eco/bte_huge.patch
     - ECO at a3ff272 on base_07d, by hand; final database with 64 open nets, sign-off FAIL (revisions.rst)
     - 3.6
     - 0.0
     - -4.8 at FF
     - not read
     - 0
     - not read
   * - ``bte_fair_07i``
     - e3a98ff with eco/bte_fair.patch
     - ECO at a3ff272 on base_07d, by hand; stopped by hand while routing every signal net (revisions.rst)
     - -68.2 (routed)
     - -558.7 (routed)
     - 16.6 at SS
     - not read
     - 0
     - not read
   * - ``bte_huge_07j``
     - e3a98ff with eco/bte_huge.patch
     - ECO at a1c6ced on base_07d, by hand; stopped by hand while routing every signal net (revisions.rst)
     - -208.9 (routed)
     - -13,587.4 (routed)
     - 6.8 at SS
     - not read
     - 0
     - not read
   * - ``bte_fair_07j``
     - e3a98ff with eco/bte_fair.patch
     - ECO at a1c6ced (final step d9a66e2) on base_07d, by hand; sign-off FAIL on hold at FF, stopped by hand after it (revisions.rst)
     - 8.2
     - 0.0
     - -1.2 at FF
     - not read
     - 0
     - not read
   * - ``bte_huge_07k``
     - e3a98ff with eco/bte_huge.patch
     - ECO at 31e6d0c (final step d9a66e2) on base_07d, by hand; sign-off FAIL on slew alone (revisions.rst)
     - 5.6
     - 0.0
     - 3.6 at FF
     - not read
     - 0
     - 9,913.5 cells
   * - ``bte_fair_07k``
     - e3a98ff with eco/bte_fair.patch
     - ECO at 31e6d0c (final step d9a66e2) on base_07d, by hand; SIGNOFF PASS, own checks, views (revisions.rst)
     - 5.9
     - 0.0
     - 3.7 at FF
     - not read
     - 0
     - 9,903.9 cells
   * - ``bte_huge_07l``
     - e3a98ff with eco/bte_huge.patch
     - bte_huge_07k continued with dfb2f78's design-rule step, by hand; 151 cells added; sign-off killed for memory (revisions.rst)
     - 5.6
     - 0.0
     - 3.6 at FF
     - not read
     - 0
     - not read
   * - ``bte_huge_07m``
     - e3a98ff with eco/bte_huge.patch
     - bte_huge_07k continued with 5fa4ee9's design-rule step, by hand (revisions.rst)
     - 5.6 (swaps)
     - 0.0
     - 3.6 at FF
     - not read
     - 0
     - not read
   * - ``eco_10a``
     - e3a98ff, base_10's final database, flow 0a50ba0 (before its commit)
     - a second round's shift session routed incrementally (116 nets), checks (base_15.rst)
     - -21.9
     - -190.1
     - 12.0 at FF
     - not read
     - 0
     - not read
   * - ``eco_10b``
     - e3a98ff, base_10's route, flow 0a50ba0
     - first round routed incrementally; 2,994 nets left without a wire, stopped by hand (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``eco_10c``
     - e3a98ff, base_10's route, flow 2d714c3
     - first round; placement check failed on 1,864 paddings (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``eco_10d``
     - e3a98ff, base_10's route, flow d587084
     - first round routed incrementally; DRT-1231, then 1,482 markers for 40 iterations, stopped by hand (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - 1,482
     - not read
   * - ``eco_10e``
     - e3a98ff, base_10's final database, flow 4a6fd32
     - a second round; GRT-0703 on removing hold buffers inside the incremental session (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``eco_10f``
     - e3a98ff, base_10's final database, flow 9853425
     - a second round, swaps and a third round, checks (base_15.rst)
     - -24.3
     - -311.9
     - -0.3 at FF
     - not read
     - 0
     - not read
   * - ``base_11``
     - e3a98ff, flow 0a50ba0
     - make signoff from a clean clone; stopped by hand in the detailed route (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``base_12``
     - e3a98ff, flow 2d714c3
     - make signoff from a clean clone; stopped by hand in the tree (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``base_13``
     - e3a98ff, flow d587084
     - make signoff from a clean clone; stopped by hand at the start of the timing ECO (base_15.rst)
     - -2.3 (global route)
     - -4.3 (global route)
     - 10.8 (global route)
     - not read
     - 0
     - not read
   * - ``base_14``
     - e3a98ff, flow 4a6fd32
     - make signoff from a clean clone; stopped by hand in placement (base_15.rst)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ``base_15``
     - e3a98ff, flow 9853425
     - make signoff from a clean clone; first round clean but for hold and 5 slew misses, second round stuck at 253 markers after DRT-1231, stopped by hand (base_15.rst)
     - 5.1 (round 1, swaps)
     - 0.0
     - -20.8 at FF
     - not read
     - 253
     - not read
   * - ``eco_10g``
     - e3a98ff, base_15's first round, flow 471068a with every signal wire removed and the guides kept
     - a second round, swaps, checks (base_15.rst)
     - 12.3
     - 0.0
     - 9.6 at FF
     - not read
     - 0
     - not read
   * - ``base_16``
     - e3a98ff, flow 471068a
     - make signoff from a clean clone; timing ECO clean after three rounds; final database, GDS, views, sign-off, own checks (base_15.rst)
     - 15.0
     - 0.0
     - 8.9 at FF
     - 0
     - 0
     - 16,678
   * - ``bte_huge_16``
     - e3a98ff with eco/bte_huge.patch
     - make rev-bte_huge at 471068a on base_16, inside base_16's make signoff; SIGNOFF FAIL on slew (1 pin, 325.2 ps at SS) and cells added (152) (base_15.rst)
     - 8.9
     - 0.0
     - 4.6 at FF
     - not read
     - 0
     - not read
   * - ``bte_fair_16``
     - e3a98ff with eco/bte_fair.patch
     - make rev-bte_fair at 471068a on base_16, inside base_16's make signoff; SIGNOFF FAIL on slew (4 pins, up to 360.9 ps at SS) (base_15.rst)
     - 5.3
     - 0.0
     - 1.1 at FF
     - not read
     - 0
     - not read

   * - ``bte_fair_16b``
     - e3a98ff with eco/bte_fair.patch
     - make rev-bte_fair at 3d73b54 on a copy of base_16's build folder; route from the kept guides clean, stopped by hand in its repair (base_17.rst)
     - -8.8
     - -8.8
     - not read
     - not read
     - 0
     - not read
   * - ``bte_huge_16b``
     - e3a98ff with eco/bte_huge.patch
     - make rev-bte_huge at 3d73b54 on a copy of base_16's build folder; repair saw +13.0 ps, extracted -26.4 ps; design-rule step stopped on RSZ-0074 (base_17.rst)
     - -26.4
     - -227.3
     - 7.9
     - not read
     - 0
     - not read
   * - ``bte_huge_16c``
     - e3a98ff with eco/bte_huge.patch
     - make rev-bte_huge at 990577f on the same copy; stopped by hand in its first route (base_17.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``base_17``
     - e3a98ff, flow 3d73b54
     - make signoff from a clean clone; timing ECO clean after two rounds; final database, GDS, views, sign-off, own checks; its revisions stopped by hand (base_17.rst)
     - 10.8
     - 0.0
     - 12.0 at FF
     - 0
     - 0
     - 16,695
   * - ``bte_fair_17``
     - e3a98ff with eco/bte_fair.patch
     - make rev-bte_fair at 990577f on a copy of base_17's build folder, sign-off and own checks; SIGNOFF PASS (base_17.rst)
     - 10.9
     - 0.0
     - 10.8 at FF
     - not read
     - 0
     - 16,697
   * - ``bte_huge_17``
     - e3a98ff with eco/bte_huge.patch
     - make rev-bte_huge at 990577f on the same copy, sign-off and own checks; SIGNOFF PASS, 138 cells added (base_17.rst)
     - 1.6
     - 0.0
     - 10.9 at FF
     - not read
     - 0
     - 16,706
   * - ``base_18``
     - e3a98ff, flow 990577f
     - make signoff from a clean clone, beside the revisions at low priority; killed by the kernel for memory in the timing ECO's first route (base_17.rst)
     - -2.3 at global route
     - -4.3
     - not read
     - not read
     - 0 at route
     - not read
   * - ``base_19``
     - e3a98ff, flow 990577f
     - make signoff from a clean clone, started at 05:15; stopped by hand in its detailed route (base_17.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``bte_huge_17d``
     - e3a98ff with eco/bte_huge.patch
     - trial on a copy of base_17's build folder: the revision's repair and design-rule steps in sessions of their own (not committed); repair saw +13.0 ps with no EST-0026, its route stopped on DRT-1231 and held 580 markers; stopped by hand (base_20.rst)
     - -258.2 at the first route
     - -7,957.2
     - 14.2 at SS
     - not read
     - 580
     - not read
   * - ``base_20``
     - e3a98ff, flow 990577f (commit 8bf78a0)
     - make signoff from a clean clone; timing ECO missed after three rounds (second round's incremental route lost to DRT-1231, full reroute); SIGNOFF FAIL on setup at SS and 4 slew pins; its revisions stopped by hand when they started (base_20.rst)
     - -1.3
     - -1.7
     - 10.8 at FF
     - 0
     - 0
     - 16,746
   * - ``base_20r``
     - e3a98ff, flow 24422ce
     - trial: base_20's timing-ECO database, a fourth round with the slew-driver step, final stage, GDS and sign-off run by hand; SIGNOFF PASS, 28 checks (base_20.rst)
     - 16.9
     - 0.0
     - 12.0 at FF
     - not read
     - 0
     - not read
   * - ``base_21``
     - e3a98ff, flow 24422ce (commit 451aa27)
     - make signoff from a clean clone, all three built; timing ECO clean after four rounds; SIGNOFF FAIL on the clocks check alone (six m_axi_rdata port registers 53.9 ps from the mean arrival at SS, behind a clock split of the second round) (base_21.rst)
     - 14.9
     - 0.0
     - 10.9 at FF
     - 0
     - 0
     - 16,701
   * - ``bte_fair_21``
     - e3a98ff with eco/bte_fair.patch
     - make rev-bte_fair inside base_21's make signoff; 17 cells added, 21 resized, 0 moved; SIGNOFF FAIL on the base's port registers alone (base_21.rst)
     - 17.0
     - 0.0
     - 10.3 at FF
     - not read
     - 0
     - not read
   * - ``bte_huge_21``
     - e3a98ff with eco/bte_huge.patch
     - make rev-bte_huge inside base_21's make signoff; 138 cells added, 75 resized, 16 moved; SIGNOFF FAIL on the base's port registers alone (base_21.rst)
     - 5.9
     - 0.0
     - 7.8 at FF
     - not read
     - 0
     - not read
   * - ``base_22``
     - e3a98ff, flow fabc41c
     - make signoff REVISIONS= from a clean clone, the base alone; timing ECO clean after two rounds; SIGNOFF PASS, 28 checks (base_21.rst)
     - 12.8
     - 0.0
     - 10.6 at FF
     - 0
     - 0
     - 16,704
   * - ``base_23``
     - e3a98ff, flow fabc41c (commit ef28ba5)
     - make signoff from a clean clone; timing ECO missed setup at SS after four rounds (FLW-0107 in the second, pin swaps on extracted wires in the third and fourth); stopped by hand before the final stage, no verdict (base_23.rst)
     - -43.5
     - -87.9
     - 8.2 at FF
     - not read
     - 0
     - not read
   * - ``base_24``
     - e3a98ff, flow 819ec3e
     - make signoff REVISIONS= from a clean clone, the base alone; timing ECO clean after two rounds; SIGNOFF PASS, 28 checks; every own check passed, the late-change density included (base_23.rst)
     - 18.5
     - 0.0
     - 8.6 at FF
     - 0
     - 0
     - 16,668
   * - ``bte_fair_24``
     - e3a98ff with eco/bte_fair.patch
     - the revision commands of make signoff by hand in base_24's build folder; 19 cells added, 8 resized, 2 moved; SIGNOFF PASS, 29 checks; every own check passed (base_23.rst)
     - 13.8
     - 0.0
     - 8.8 at FF
     - not read
     - 0
     - 16,670
   * - ``bte_huge_24``
     - e3a98ff with eco/bte_huge.patch
     - the revision commands of make signoff by hand in base_24's build folder; 138 cells added, 69 resized, 11 moved; SIGNOFF PASS, 29 checks; every own check passed (base_23.rst)
     - 13.7
     - 0.0
     - 9.4 at FF
     - not read
     - 0
     - 16,679

   * - ``base_25``
     - e3a98ff, flow 819ec3e (commit 445adcd)
     - make signoff from a clean clone, all three; timing ECO clean after two rounds; SIGNOFF PASS, 28 checks, and with ``--release``; every own check passed; release 1.0 (base_25.rst)
     - 12.6
     - 0.0
     - 7.9 at FF
     - 0
     - 0
     - 16,736
   * - ``bte_fair_25``
     - e3a98ff with eco/bte_fair.patch
     - inside base_25's make signoff; 19 cells added, 6 resized, 0 moved, 1 removed; SIGNOFF PASS, 29 checks, and with ``--release``; every own check passed (base_25.rst)
     - 11.7
     - 0.0
     - 8.0 at FF
     - not read
     - 0
     - 16,739
   * - ``bte_huge_25``
     - e3a98ff with eco/bte_huge.patch
     - inside base_25's make signoff; 139 cells added, 69 resized, 1 moved, 44 removed; SIGNOFF PASS, 29 checks, and with ``--release``; every own check passed (base_25.rst)
     - 10.5
     - 0.0
     - 7.2 at FF
     - not read
     - 0
     - 16,747
   * - ``route_5363ce7``
     - e3a98ff, flow of 5363ce7
     - detailed route, to try the port-window step (base_26.rst): ``put_data[479]`` +66.7 ps from the core_clk mean at SS after the route; two mends took the worst port register to +31.0 ps
     - -15.0 at global route
     - -26.4
     - 9.3
     - 0
     - 0
     - not read
   * - ``rel40``
     - c6549f2
     - placement, stopped; the port gating put the core reset's buffer tree into port and intake paths (base_26.rst)
     - -64.7
     - -6,605.8
     - 19.0
     - not read
     - not read
     - not read
   * - ``base_26``
     - 0ecd63f
     - make signoff from a clean clone; timing ECO missed after four rounds; SIGNOFF FAIL on setup at SS alone (``ack_data`` into the count RAM's write data); no revision built (base_26.rst)
     - -19.8
     - -29.2
     - 6.5 at FF
     - 0
     - 0
     - 16,710
   * - ``rel42``
     - dbc137b
     - global route at 12 threads, stopped: hold repair after the route (1,225 endpoints, worst -97.4 ps into
       ``table_wdata[1]`` from the scan chain) overflowed 396 gcells in the south-west corner (GRT-0232)
     - -24.2 at the tree
     - -406.7 at the tree
     - -24.3 at the tree
     - 396 gcells
     - not read
     - 13,912 (synthesis)
   * - ``rel44``
     - 20e8f34
     - tree, stopped: the transmit select reached every get entry's clock-gate enable (base_27.rst)
     - -292.3 at placement, -42.6 at the tree
     - -151,604.9 at placement, -768.5 at the tree
     - -83.7 at FF
     - not read
     - not read
     - 15,200 (synthesis)
   * - ``base_27``
     - 424ce01
     - make signoff from a clean clone; ended with its session in the timing ECO's first round, no sign-off
       result (base_27.rst)
     - -16.3 after the route
     - not read
     - -23.3 at FF after the route
     - 0
     - 0 after the route
     - 15,136 (synthesis)
   * - ``base_28``
     - cced633 (clone brought forward to 10e8b8f, no layout input changed)
     - make signoff from a clean clone; ended with its session in the timing ECO's first round, no sign-off
       result (base_28.rst)
     - -35.4 at global route, -103.7 after the route
     - -113.9 at global route, -2,618.1 after the route
     - -8.4 at FF after the route
     - 0
     - 0 after the route
     - 14,211.5 (synthesis)
   * - ``exp47``
     - cced633 with the global route's hold repair aimed at 20 ps (not committed)
     - global route from base_28's tree, stopped: 9,586 hold endpoints under 20 ps, GRT-0232 after the
       repair (base_28.rst)
     - not read
     - not read
     - not read
     - congestion too high
     - not read
     - not read
   * - ``exp48``
     - 2370e6b (the netlist of base_29)
     - make route at 8 threads, stopped during the global route when base_29 started; place and tree as
       base_28 and base_29 (base_29.rst)
     - -30.2 after the tree
     - -1,842.5 after the tree
     - -64.7 at FF after the tree
     - not reached
     - not reached
     - 14,211.5 (synthesis)
   * - ``base_29``
     - 39419d9 (clone brought forward to ee18bdd, no layout input changed)
     - make signoff from a clean clone at 12 threads; failed in the timing ECO's first round on a Tcl error
       in the swap step, no sign-off result (base_29.rst)
     - -35.7 at global route, -104.3 after the route, -61.8 after the ECO's first round
     - -93.0 at global route, -1,918.6 after the ECO's first round
     - -17.1 at FF after the ECO's first round
     - 0
     - 0 after the ECO's route
     - 14,211.5 (synthesis)
   * - ``exp50``
     - ee18bdd (base_29's route)
     - the timing ECO's incremental round on a copy of base_29's routed database at 3 threads: func session
       386 s (1,013 hold buffers), the shift session's incremental route still in its first pass after 27
       minutes when stopped (base_29.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``exp51``
     - 78aa897 (base_29's first ECO round)
     - the swap step alone on a copy of the round's database: the old step stops on the NULL error, the
       mended one swaps 312 cells (base_29.rst)
     - -61.8, then -34.8 after the swaps, at SS
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``exp52``
     - 78aa897 (base_29's first ECO round)
     - the timing ECO's later rounds on a copy of base_29's build folder: func clean at every corner after
       round 2, shift -171.0 at SS after round 4, where the stage gave up (base_29.rst)
     - +6.5 in func, -171.0 in shift, at SS
     - 0.0 in func, -28,000.1 in shift
     - +9.5 at FF
     - not read
     - 0 after each incremental route
     - not read
   * - ``exp53``
     - ee18bdd (base_29's databases)
     - shift at SS with placement parasitics and ideal clocks after placement, tree and global route
       (base_29.rst, Shift mode at SS)
     - +731.7, +499.1, +517.0 in shift
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``exp54``
     - ee18bdd with ``repair_design -buffer_gain 4.0`` at placement (not committed)
     - placement from base_29's floorplan at 3 threads: enables 4 to 7 buffers from the port, 5,740 buffers
       on 16,632 nets (base_29.rst)
     - -127.7 at placement
     - -20,501.5 at placement
     - +5.0 at placement
     - not read
     - not read
     - 17,355 (placement)

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``place_01.rst``
     - Four splitter contexts, from the first synthesis's cell counts.
   * - ``place_02.rst``
     - The tracker's in-flight clear leaves the single-cycle loop, and its counters take registered events.
   * - ``place_05.rst``
     - The tracker's write-back is decided by a prefix compare, and placement meets setup.
   * - ``queue_gap.rst``
     - The descriptor-queue macros stand 7 um back from the region's west edge.
   * - ``clock_tree.rst``
     - The tree is built without the divided clock, and the divider gate is balanced by hand.
   * - ``layer_adjustment.rst``
     - M5 to M7 keep less routing reserve than M2 to M4, since the tree's horizontal wires are all on M6.
   * - ``preview_route.rst``
     - Detailed routing stalls at about 150 violations on M4 to M6; its cause is open.
   * - ``pin_clearance.rst``
     - Edge pins keep a wide-metal spacing from supply wires, rail vias and the segment ends, so the
       route converges (2 violations, at the notch).
   * - ``hold_parasitics.rst``
     - Hold repair at global route stays on routed parasitics.
   * - ``base_01.rst``
     - The first base at the frozen outline and its first whole sign-off run; the scan_out gates, the tree's
       leaves and the timing ECO change for the next base.
   * - ``base_02.rst``
     - The base of the frozen RTL, with its sign-off run.
   * - ``clock_balance.rst``
     - Gated branches and leaves are delayed to a common target after the tree; splitting leaves by span and
       moving leaf buffers made clock slew worse and went back out.
   * - ``timing_eco_rounds.rst``
     - The timing ECO repairs in func and then hold in shift, routes every signal net again and checks each
       corner and mode, for up to three rounds.
   * - ``base_03.rst``
     - The base of the transfer-ID change and the closure flow, with its sign-off run.
   * - ``base_05.rst``
     - The first make signoff in one piece; hold and slew met, setup at SS and one clock leaf missed.
   * - ``base_06.rst``
     - Splitting leaves over 30 um meets clock-pin slew; the release keeps base_05's flow.
   * - ``revisions.rst``
     - Both late changes as proved netlist patches on base_03; their incremental route did not converge.
   * - ``base_07.rst``
     - Threshold swaps on the routed database close setup after each round; hold at FF misses by 4.4 ps
       on one register after the third round, and a hold-only round follows the full rounds.
   * - ``base_10.rst``
     - The first make signoff with the hold ECO: the rounds' routes leave setup at SS at -22.0 ps, and a
       reserve of free sites at the transmit select does not bring its density to the mean.
   * - ``base_15.rst``
     - The timing ECO's later rounds route only their changes, and registers near the clock-pin slew limit
       get a buffer of their own; base_16's make signoff met timing in three rounds.
   * - ``base_17.rst``
     - The revision's detailed route follows the base's guides, and both revisions pass sign-off on base_17,
       whose make signoff met timing in two rounds.
   * - ``base_20.rst``
     - A make signoff of the release flow misses setup and slew at SS on two line registers' nets that the
       design-rule repair sees but cannot mend; the timing ECO upsizes such drivers and allows four rounds.
   * - ``base_21.rst``
     - The first make signoff to build all three misses only the port registers' clock spread, after a
       clock split of the timing ECO; the split leaves port registers on their leaves.
   * - ``base_23.rst``
     - The timing ECO's slew step takes STA's pin names, its incremental rounds swap no pins, and the
       late-change registers stay in place while their windows are spread, which meets the density target
       at placement and after the tree.
   * - ``base_25.rst``
     - One make signoff of 445adcd passes sign-off and every own check on all three, and ``--release`` on
       each: release 1.0.
   * - ``base_26.rst``
     - The first make signoff of the mended RTL, the port-window step tried on release 1.0's route, and the
       port gating that put the reset tree into the port paths (rel40).
   * - ``base_27.rst``
     - The make signoff of the RTL with the get queue, the global-route overflow of rel42 and the transmit
       select in the get queue's clock gates (rel44).
   * - ``base_28.rst``
     - The make signoff of the get-first select, and a trial of a higher hold margin at the global route
       (exp47).
   * - ``base_29.rst``
     - The make signoff of the get queue of 8 at two contexts.

The clock report ``clocks.txt`` is written by ``scripts/check_clocks.tcl`` (``make check-clocks``) on
base_25's final database, inside its make signoff. ``signoff.csv`` holds the rows that ``signoff run ...
--record`` wrote for each design in base_25's make signoff: ``bte`` from base_25, ``bte_huge`` and
``bte_fair`` from bte_huge_25 and bte_fair_25 (base_25.rst).
