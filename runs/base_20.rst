base_20: one make signoff of the release flow, and the slew of two line registers
====================================================================================

base_20 is ``make signoff`` from a clean clone of 8bf78a0 (the flow of 990577f, which built bte_fair_17 and
bte_huge_17 on base_17), started at 07:28 with an empty build folder, 8 threads for the base and 4 for
each revision, with no other run on the machine but the trial below. It was to build all three revisions
in one run. Its base missed timing after the timing ECO's three rounds, its sign-off gave SIGNOFF FAIL,
and its revisions were stopped by hand when they started, since they could not end in the session's time
and would have been built on a base that misses. This record holds the run, the cause of the miss, the
change that it led to (commit 24422ce) and the trials of that change on base_20's database.

The stages
----------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     110 s
floorplan     73 s
place         757 s    setup -76.8 ps, TNS -9,550.6 ps (ideal clocks), as base_16 and base_17
tree          518 s    setup -14.0 ps at SS, TNS -122.4 ps, hold -28.6 ps, as base_17
global route  816 s    setup -3.6 ps at SS, TNS -9.1 ps (base_16 -6.7, base_17 -11.4, base_18 -2.3 ps)
route         1,398 s  0 violations
timing ECO    8,387 s  setup -1.3 ps at SS and 4 slew misses after three rounds; database kept
final         203 s    setup -2.0 ps at SS (two corners in one session)
GDS           13 s
============= ======== ==============================================================================

The global route again differed from the earlier runs of the same inputs at 8 threads, so base_20 is a
layout of its own from there on. The checks of the route: setup at SS -24.7 ps (TNS -468.5 ps), hold at
FF -11.8 ps, 184 slew misses at SS, clock-pin slew at TT 44.2 ps. The rounds:

====== =========================================================== ============= ============ ======
Round  Changes and route                                           Setup SS (ps) Hold FF (ps) Slew
====== =========================================================== ============= ============ ======
1      32 hold buffers removed; 1,645 buffers and 433 resizes for  -19.9         -6.6         7
       design rules, 947 and 163 hold buffers; 3,194 new or
       resized cells, every signal net and 86 clock nets
1      swaps (70 cells)                                            +5.5          -6.6         7
2      154 new or resized cells, 310 nets routed incrementally:    (failed)
       DRT-1231 on ``u_splitter.context_remote_addr[221]/SE``,
       the net routed again from new guides, then 216 markers
       in three attempts (FLW-0077)
2      again with every signal net routed: 299 buffers and 78      -42.5         0.9          4
       resizes for design rules (margin 50%), 159 and 1 hold
       buffers, 541 new or resized cells
2      swaps (119 cells)                                           +6.6          0.9          4
3      2 slew misses found and left (RSZ-0034), 2 buffers and 10   -19.4         10.8         4
       resizes for setup, 104 and 1 hold buffers; 115 new or
       resized cells, 236 nets, 0 markers
3      swaps (98 cells)                                            -1.3          10.8         4
====== =========================================================== ============= ============ ======

The stage then kept the database (``ECO_KEEP_MISSES=1``, reports/5_3_eco_missed.txt) for sign-off to judge.
The second round's incremental route is the weakness listed since base_15: the router found no access
point on a scan-enable pin, the flow routed that net again from new guides, and the route then held 216
markers through three attempts, so the round ran again with every signal net routed, which cost 48.0 ps
of setup at SS against the first round's swaps.

Sign-off of the base, ``signoff run signoff/bte.toml -j 8 --record`` inside the make signoff::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst _66083_/A1 0.3672 ns (at most 0.32), _67525_/A1 0.3547 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst _66083_/A1 0.3672 ns (at most 0.32), _67525_/A1 0.3547 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.001332 ns (at least 0), ack_data[6] to u_tracker.u_counts.g_128x64.u_macro/wdata_in[47]; 2 of 23255 endpoints miss, by 0.001703 ns in all

with the verdict ``SIGNOFF FAIL bte (not signed off): 26 passed; failed: slack, electrical``. Setup at SS,
TT and FF -1.3, +112.5 and +173.0 ps in func and +324.6, +709.2 and +762.0 ps in shift; hold +26.0, +18.4
and +10.8 ps in func and +25.3, +18.4 and +10.8 ps in shift; clock-pin slew at TT 43.1 ps; IR drop 2.11%;
power 142.6 mW. The own checks inside the make signoff: utilization over the L 56.1% (16,746 of 29,864
um2), SLVT 2.4% of 72,094 cells, the clock report held at SS, FF and TT, the scan-shift simulation passes
through all 16 chains and the four-state reset simulation on the RTL and both netlists; the floorplan check
fails on the late-change density (transmit select 47.9% against the block's mean of 42.7%).

Its rows of runs/signoff.csv are not committed, since the run fails; base_17's stay.

The cause of the slew misses
----------------------------

The four pins are on two nets of the transmit line registers, driven from the registers' QN outputs over
about 55 um to loads at the transmit select, with the next register's scan input and a hold buffer on the
way (a probe in the final session's database at SS, func):

============ ============================= ====== ======== ========= ===================================
Net          Driver                        Loads  Wire     Slew SS   Pins over 320 ps
============ ============================= ====== ======== ========= ===================================
``_10382_``  ``line_data[352]``, SDFHx2    3      42.4 fF  367.2 ps  ``_66083_/A1``
``_10650_``  ``line_data[80]``, SDFHx2     4      38.3 fF  354.7 ps  ``_67525_/A1``, ``_66285_/A``,
                                                                     ``hold20278/A``
============ ============================= ====== ======== ========= ===================================

``_10382_`` is the net that base_16's revisions had taken from 159.9 to 357.6 ps by routing the block
again. In base_20 the second round's full route made both. The third round's design-rule repair found
them (``Found 2 slew violations``) and changed nothing: its session reads the extracted parasitics and has
no estimate of the wires (EST-0027, ``Using wire load models``), so the resizer cannot buffer a wire that it
does not model, and it did not resize the registers. The third round routed only its own changes, so the
two nets kept their wires, and the stage ended with them.

Commit 24422ce
--------------

- After ``repair_design``, every round gives the driver of a net still over its slew limit on the loaded
  parasitics the strongest cell of its kind (same name but the drive, same threshold and pins, outside the
  placement's dont_use list), registers included and clock gates not (``upsize_slew_drivers``, FLW 118; a
  driver without a stronger twin is left with warning FLW 119). The new cell's footprint differs, so the
  round legalizes it and routes its nets again, as it does for every resized cell.
- The stage allows four rounds in place of three, since a round whose incremental route fails runs again
  with every signal net routed, as base_20's second did, and the rounds after it then have one fewer try.
- ``slew_violators`` and ``stronger_twin`` move from flow/lib/eco_revision.tcl to flow/lib/eco_route.tcl,
  which both ECOs source; the revision's design-rule step uses them as before.

Trial: a fourth round on base_20
--------------------------------

A copy of base_20's timing-ECO database took a fourth round (``ECO_ROUND=4``, func and shift sessions, the
checks of every corner and mode, as flow/lib/eco_rounds.sh runs them) with the flow of 24422ce, 8 threads,
beside base_20's sign-off run::

    [INFO FLW-0118] 5_3_round_4: _10382_ over its slew limit: line_data\[352\]$_DFF_P_ from SDFHx2_ASAP7_75t_L to SDFHx4_ASAP7_75t_L
    [INFO FLW-0118] 5_3_round_4: _10650_ over its slew limit: line_data\[80\]$_DFF_P_ from SDFHx2_ASAP7_75t_L to SDFHx4_ASAP7_75t_L
    [INFO FLW-0061] timing ECO round 4: 8 new or resized cells; 25 nets routed again, 16 of them with changed pins
    5_3_eco_route: 0 violations

It took 16 minutes and ended clean without swaps:

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
====== ============ ============ ============ ============ ============ ============
func   +16.9 ps     +127.2 ps    +184.9 ps    +25.8 ps     +18.4 ps     +12.0 ps
shift  +324.9 ps    +709.2 ps    +762.0 ps    +25.5 ps     +18.4 ps     +12.0 ps
====== ============ ============ ============ ============ ============ ============

No slew or capacitance miss at any corner; clock-pin slew at TT 43.1 ps.

``base_20r``: the trial's database then took the final stage and the GDS (the commands of ``make gds``, 8
threads) in a clone of 24422ce and ``signoff run signoff/bte.toml -j 8 --out`` a folder of its own, with
neither ``--record`` nor ``--release``: ``SIGNOFF PASS bte: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` (the lock check found no locked limits beside the clone's folder, so it
did not run; the limits themselves come from signoff/bte.limits.toml, which the clone holds). Setup at
SS, TT and FF +16.9, +127.2 and +184.9 ps in func and +324.9, +709.2 and +762.0 ps in shift; hold +25.8,
+18.4 and +12.0 ps in func and +25.5, +18.4 and +12.0 ps in shift; worst slew 314.9 ps (``_69782_/A`` at
SS); clock-pin slew at TT 43.1 ps; port registers 40.1 ps about the mean clock arrival at SS; IR drop
2.11%; power 142.6 mW; cell area 9,872.9 um2. base_20r is a trial, steps run by hand on a make signoff's
database, and signs off nothing; it shows that the step and the fourth round close what base_20 missed.

``bte_fair_20r``: ``make rev-bte_fair`` at 487efaf on base_20r's build folder (the base's stamps made with
``make -t final gds`` on base_20r's database, 8 threads), a trial of the revision ECO with the procedures
that 24422ce moved. The route from the kept guides removed 71,251 signal wires and ended at 0 markers, with
the change's paths at +3.5 ps at SS; the repair took 5 cells; the design-rule step gave one net of the
base (``_10455_``, ``line_data[278]`` into three loads) a stronger driver, SDFHx1 to SDFHx4 (FLW 116); the
threshold swaps took setup at SS from +3.5 to +12.6 ps; no net was over its slew limit at the end. The
final database: setup +12.6 ps at SS, 16 cells added, 18 resized, 1 moved, 1 removed. Its sign-off run
(``signoff run signoff/bte_fair.toml -j 8 --out`` a folder of its own) timed setup at SS, TT and FF +12.6,
+129.5 and +186.7 ps in func and +351.1, +707.8 and +760.7 ps in shift, hold +25.5, +18.3 and +11.5 ps in
func and +25.8, +18.3 and +11.5 ps in shift; its frozen, equiv, electrical, slack, lvs, power, ir, gatesim
and macros checks had passed when this record was written, and the run had not ended, so it has no verdict
here. It is a trial and signs off nothing.

What stays open
---------------

- No ``make signoff`` of 24422ce has run. The trial shows the new step and the fourth round on one
  database; a clean run of the whole flow takes about 2.8 hours for the base here (the timing ECO alone 2.3
  hours, with the failed incremental route) and 2.1 to 2.4 hours more for the revisions, so the three
  revisions in one run need a run of their own from the start of a session.
- The incremental route's loss to a pin without access point (DRT-1231) recurs: base_20's second round
  (a scan-enable pin of a splitter context register) and the trial below (a scan-enable pin of a transmit
  register). Routing that net again from new guides did not bring the route to 0 markers in either.

Trial: the revision's repair and design-rule steps in sessions of their own
---------------------------------------------------------------------------

``bte_huge_17d`` tried, on a copy of base_17's build folder, the revision ECO with its repair and design-rule
steps each in a session of its own, as the base's timing ECO runs its repairs (a change outside the flow,
not committed). The first route from the kept guides gave -258.2 ps at SS, as in bte_huge_17. The repair
session warned of no missing route (0 EST-0026, where bte_huge_17's in-session repair gave 276) and saw the
change's paths at +13.0 ps after 108 cells new or resized, but the route of its nets stopped on a pin without
access point (``u_tx.xfer_head_addr[51]/SE``, DRT-1231); after that net's new guides the route stayed at
580 markers through two attempts, and the trial was stopped by hand at 09:15 to free the machine for
base_20. It gave no extracted figure, so whether the separate session's estimate holds after the route is
not known.
