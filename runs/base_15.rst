base_15 and base_16: the timing ECO's later rounds routed incrementally, and far registers near the clock-pin slew limit on a buffer of their own
==============================================================================================================================================

base_10's timing ECO did not converge on itself: each of its three rounds repaired on extracted
parasitics and then removed every signal wire and routed the block again from a new global route, and each
route took setup at SS to between -42 and -59 ps (runs/base_10.rst). Its clock-pin slew at TT, 78.0 ps on
one rotator leaf, came from the global route and no round touched it. This record holds the flow's changes
against both, the probes on base_10's databases that found them, and the ``make signoff`` runs of this
series: base_15 (commit 9853425) and base_16 (commit 471068a), each from a clean clone with an empty
build folder, 8 threads for the base and 4 for each revision.

The changes (flow/lib/timing_eco.tcl, eco_rounds.sh, eco_route.tcl, timing_check.tcl)
-------------------------------------------------------------------------------------

- Rounds after the first route only what they changed. The func session records every net's pins before
  its repairs; after legalization the shift session removes the wires of the nets whose pins changed and
  of the new, resized and moved cells' nets, gives them new guides in the global router's incremental
  session and routes them; every other wire stays as extracted. The first round, which changes thousands
  of cells, still routes every signal net again (eco_10d below).
- Both sessions of such a round keep the global router's incremental session open while their repairs
  make nets, legalize their new and resized cells with the padding and every other cell locked until the
  incremental session has ended, remove the hold buffers on failing setup paths before the session opens,
  let setup repair remove no buffer inside it, and repair design rules without margin, since the wires
  that they do not touch are the extracted ones.
- When a session of such a round fails, ``eco_rounds.sh`` runs the round again from the same input with
  every signal net routed again (``ECO_FULL=1``).
- The checks before the first round and after each round list the register clock pins within
  ``clock_split_margin`` (5 ps) of the clock-pin slew limit at TT; the next round moves those farther than
  ``clock_split_reach`` (8 um) from their leaf's driver to a BUFx4 of their own at their centre.

The timing ECO's rounds on base_10's databases
----------------------------------------------

base_10's rounds routed every signal net again after each repair, and each route took setup at SS to
between -42 and -59 ps (runs/base_10.rst). The probes below ran the changed rounds on copies of base_10's
databases, at 6 threads (4 for the first), one after the other as each found the next fault.

``eco_10a`` (the shift session of a second round as committed in 0a50ba0, but with the clock leaves over
the clock-pin slew limit in its list of nets to route again, on base_10's final database standing in for
the func session's output): hold repair put 58 buffers, and only the 116 nets whose pins
had changed or whose cells had moved lost their wires and were routed again, incrementally (10 minutes of
detailed route, 0 markers, no open net). The checks of each corner and mode in a session of their own:

============ ==================== ==================== ===================== ====================
Corner/mode  Setup before (ps)    Setup after (ps)     Hold before (ps)      Hold after (ps)
============ ==================== ==================== ===================== ====================
SS func      -22.0                -21.9                18.9                  27.5
TT func      98.4                 98.4                 11.6                  18.2
FF func      161.0                161.0                -3.3                  12.0
============ ==================== ==================== ===================== ====================

The wires that stayed kept their slack to a tenth of a picosecond, where a full route had moved setup
at SS by 40 to 60 ps. The same probe also removed the wires of the two clock leaves over the clock-pin
slew limit (``u_rotator.g_merge_slice[1]`` and ``[7]``) and gave them new guides: the guides came out as
before, up to y = 54 um and back, with the clock's layers at M5 to M7, at M4 to M7, at M2 to M7 and with
every layer adjustment at 0, and the clock-pin slew at TT stayed at 78.6 ps. That leaf's global route in
base_10 runs 105 um (19.0 fF in the extracted parasitics) where base_07's, on the same placement and tree,
ran 45 um (8.6 fF): its far register, ``data[3]`` at x = 86 um, lies 15.7 um west of the leaf buffer
across a stretch without horizontal room. The flow now gives such a register a BUFx4 of its own in the
next round (``clock_split_*`` in flow/bte/setup.tcl).

``eco_10b`` (0a50ba0, ``eco_rounds.sh`` from base_10's routed database): the first round changed 3,458
cells, and its incremental route (6,482 nets) left 2,994 nets without a wire, all of them made by the
repairs before the global router's incremental session opened. Stopped by hand; from 2d714c3 each
session opens the router's incremental session before its repairs.

``eco_10c`` (2d714c3, the same input): the end of the func session's incremental session legalized the
block without the padding, and the shift session's placement check failed on 1,864 paddings (DPL-0011,
DPL-0033). From d587084 each session legalizes its own new and resized cells with the padding and every
other cell locked through the router's incremental end.

``eco_10d`` (d587084, the same input): the first round's incremental route met a pin without access point
(DRT-1231), routed that net again from new guides, and then stopped at 1,482 markers (shorts, end-of-line
keep-outs and spacing on M2 and M3) that 40 iterations did not reduce. Stopped by hand. From 4a6fd32 the
first round routes every signal net again, as before, and the later rounds route only their changes.
Runs stopped by hand
--------------------

Each fault that the probes found stopped the ``make signoff`` then running, since its timing ECO would
have met it:

- base_11 (0a50ba0): stopped in its detailed route, after eco_10b.
- base_12 (2d714c3): stopped in its tree, after eco_10c.
- base_13 (d587084): stopped at the start of its timing ECO, after eco_10d.
- base_14 (4a6fd32): stopped in its placement, after eco_10e (below).
- base_15 (9853425): stopped in its second round (below).

``eco_10e`` (4a6fd32, a second round on base_10's final database): removing 31 hold buffers on failing
setup paths inside the incremental session stopped with GRT-0703 (no segment at the pin position). From
9853425 they come out before the session opens, setup repair removes no buffer inside it, and a failed
round runs again in full.

``eco_10f`` (9853425, the same input): the second round (132 buffers and 37 cells resized for design
rules, 78 hold buffers, 273 new or resized cells, 590 nets routed again in four iterations) and the swaps
after it, then a third round (60 hold buffers removed, 71 put, 193 nets routed again):

============================== ============= =========== ============== =====================
Step                           Setup SS (ps) Hold FF (ps) Slew misses    Clock-pin slew TT (ps)
============================== ============= =========== ============== =====================
base_10's final database       -22.0         -3.3        13 at FF       78.0
second round                   -29.5         7.6         0              54.9
swaps (48 cells)               -14.7         7.6         0              54.9
third round                    -24.3         -0.3        40 at FF       55.3
============================== ============= =========== ============== =====================

The registers of the rotator leaf got their own buffer in the second round, and the clock-pin slew at TT
fell from 78.0 to 54.9 ps. The worst setup path after the second round ran from ``ack_data[6]`` through a
hold buffer (``hold22200``, 24.1 ps) that the round's hold repair had put at the port, to the tracker's
``update_queued[18]``, whose clock arrived 74 ps before the port's reference (517.3 against 443.4 ps).
In the third round, design-rule repair with its 50 ps margin rebuilt scan-enable nets that met the limit,
and a BUFx24 on 62 scan-enable pins reached 359 ps at FF once routed. From 471068a a round routed
incrementally repairs design rules without margin.

base_15
-------

base_15 is ``make signoff`` from a clean clone of 9853425. Placement and tree as base_10's (tree: setup at
SS -14.0 ps, TNS -122.4 ps); global route -9.3 ps at SS (base_10: -2.3 ps); detailed route 1,087 s, 0
violations. The checks of the route found clock-pin slew at TT 87.7 ps, on another leaf this time
(``u_axi_read.g_data_slice[3]``, 8 registers), and 209 slew misses at SS.

====== =============================================== ============= ============ ============ ==============
Round  Route                                           Setup SS (ps) Hold FF (ps) Hold TT (ps) Clock-pin TT
====== =============================================== ============= ============ ============ ==============
1      3,242 cells, every signal net and 99 clock nets -35.4         -20.8        -5.6         50.4 ps
1      swaps (206 cells)                               +5.1          -20.8        -5.6         50.4 ps
2      626 cells, 1,298 nets, incremental              stopped by hand
====== =============================================== ============= ============ ============ ==============

The first round gave 13 registers on four leaves a buffer of their own (8 of
``u_axi_read.g_data_slice[3]``, 4 of two rotator leaves, 1 of a get entry's leaf), and the clock-pin slew
at TT fell from 87.7 to 50.4 ps. The second round's detailed route stopped on a pin without access point
(DRT-1231, ``u_tx.g_xfer_entry[5].data[79]/D``); routed again from new guides, the route stayed at 253 to
255 markers for over 40 iterations, as eco_10d's had after its own DRT-1231. base_16 had started by then
with the later fix, so base_15 was stopped by hand.
``eco_10g`` (471068a, with every signal wire removed and the guides kept, as 'signoff help closing'
suggests for a route that stops on DRT-1231): a second round on base_15's first-round database (269 new or
resized cells, 543 nets with new guides, then all 70,890 signal wires removed and the block routed in
detail from the kept guides) and the swaps after it (21 cells) met every corner and mode: setup at SS
+12.3 ps, hold at FF +9.6 ps, at TT +16.8 ps, no slew miss, clock-pin slew at TT 49.7 ps. It took about
25 minutes of detailed route where an incremental route of a few hundred nets took 10. It is not in the
flow; it stands as the next step if a later round's incremental route stops again.

base_16
-------

base_16 is ``make signoff`` from a clean clone of 471068a, started at 21:18 with an empty build folder.

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     71 s
floorplan     49 s
place         500 s    setup -76.8 ps, TNS -9,550.6 ps (ideal clocks), as base_10
tree          360 s    setup -14.0 ps at SS, TNS -122.4 ps, hold -28.6 ps (base_10: -122.3 ps)
global route  613 s    setup -6.7 ps at SS (base_10: -2.3 ps, base_15: -9.3 ps)
route         1,133 s  0 violations
timing ECO    3,540 s  clean after three rounds
final         177 s    setup +14.5 ps at SS, hold +16.1 ps at SS (two corners in one session)
GDS           11 s
============= ======== ==============================================================================

The checks of the route, each corner and mode in a session of its own: setup at SS -48.8 ps (TNS
-1,396.4 ps), hold -9.6 ps at SS, -6.3 ps at FF, 147 slew misses at SS, clock-pin slew at TT 48.5 ps (no
register within 5 ps of the limit, so no leaf was split). The rounds:

====== ======================================================= ============= ============ ============ ============ ======
Round  Changes and route                                        Setup SS (ps) Hold SS (ps) Hold TT (ps) Hold FF (ps) Slew
====== ======================================================= ============= ============ ============ ============ ======
1      29 hold buffers removed; 1,658 buffers and 427 resizes   -37.7         2.2          -3.9         -13.9        4 at SS
       for design rules, 919 hold buffers; 3,013 new or
       resized cells, every signal net and 91 clock nets
1      swaps (306 cells)                                        +8.3          2.2          -3.9         -13.9        4 at SS
2      1 buffer, 144 hold buffers; 149 new or resized cells,    -22.0         22.9         15.1         8.9          0
       293 nets routed again (0 markers)
2      swaps (78 cells)                                         -17.9         22.9         15.1         8.9          0
3      5 hold buffers removed, 8 put; 23 nets routed again      +15.0         22.9         15.1         8.9          0
====== ======================================================= ============= ============ ============ ============ ======

After the third round every corner and mode met setup, hold, slew, capacitance and the clock-pin slew
(46.1 ps at TT), and the stage ended with ``5_3_eco: clean after 3 round(s)``. The second round's worst
path ran from ``ack_data[8]`` to the count RAM's ``wdata_in[27]`` through two hold buffers of that round
(``hold15159`` at the port, 20.5 ps, and ``hold20847``, 20.2 ps); the third round removed the hold
buffers on failing setup paths and put 8 others.

Sign-off of the base, ``signoff run signoff/bte.toml -j 8 --record`` inside the make signoff::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks from the sign-off run's timing (ps):

====== ====== ============ ===========
Mode   Corner Setup        Hold
====== ====== ============ ===========
func   SS     +15.0        +22.9
func   TT     +118.7       +15.1
func   FF     +171.1       +8.9
shift  SS     +360.4       +22.9
shift  TT     +717.6       +15.1
shift  FF     +769.9       +8.9
====== ====== ============ ===========

Setup TNS and hold TNS are 0 at every corner and mode. Worst clock-pin slew at TT 46.1 ps; static IR drop
2.104% (14.7 mV); power 142.5 mW, leakage 1.92 mW; cell area 9,804.7 um2 (base_07d: 9,900.7); bench line
rates 99.97 and 100, put latency 7 cycles.

``signoff run signoff/bte.toml -j 4 --release`` on base_16's final database, from a clone of 8318430
(whose ``runs/signoff.csv`` holds base_16's ``bte`` rows): SIGNOFF PASS, 29 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults.

The own checks inside the make signoff (``make checks``): utilization over the L 55.8% (16,678 of
29,864 um2), SLVT 2.3% of 71,463 cells; 10,893 hold buffers in the final netlist (base_07d: 11,368);
core_clk at SS mean 468.9 ps, skew 84.7 ps, at FF 289.1 and 60.7 ps, at TT 354.6 and 66.5 ps
(runs/clocks.txt); the scan-shift simulation passes through all 16 chains; the four-state reset
simulation passes on the RTL and the netlists. The floorplan check fails on the late-change density: the
transmit select's windows hold 47.7% against the block's mean of 42.4% (the page-end registers' 37.9%),
the item of the ``spare_cells`` row in signoff/pending.

Revisions in base_16
--------------------

``make signoff`` built both revisions (``make rev-bte_huge`` and ``make rev-bte_fair`` at 471068a, 4
threads each) from base_16's final database after the base's views, side by side with the base's sign-off
run, and signed each off with ``--record``. Both failed:

========== ========================================================= =============== ===============
Revision   ECO                                                       Setup SS/FF     Hold SS/FF
========== ========================================================= =============== ===============
bte_huge   152 cells added, 110 resized, 15 moved, 45 removed;        +8.9/+197.3 ps  +23.1/+4.6 ps
           576 nets rerouted
bte_fair   23 cells added, 93 resized, 2 moved, 1 removed;            +5.3/+179.9 ps  +20.6/+1.1 ps
           79 nets rerouted
========== ========================================================= =============== ===============

::

    bte_huge: FAIL  electrical: slew/func/SS: 1 pins over; worst _66052_/A1 0.3252 ns (at most 0.32)
              FAIL  goals: cells_added: 152 (at most 150)
              SIGNOFF FAIL bte_huge (not signed off): 27 passed; failed: electrical, goals
    bte_fair: FAIL  electrical: slew/func/SS: 4 pins over; worst _66052_/A1 0.3609 ns (at most 0.32),
                    _66083_/A1 0.3576 ns (at most 0.32)
              SIGNOFF FAIL bte_fair (not signed off): 28 passed; failed: electrical

Every other check passed in both, equivalence with the patched RTL and the frozen table among them. The
slew misses are on two base nets, ``_10380_`` and ``_10382_``, each driven by a transmit line register's
``QN`` (``line_data[354]`` and ``[352]``, SDFHx2) into three loads: 214.1 and 159.9 ps at SS in base_16,
361.0 and 357.6 ps after bte_fair's first route, which routes every signal net again, and unchanged
through its repair and design-rule steps (bte_fair's databases after each step). The design-rule step's
``repair_design`` found them on the routed wires (its last ``RSZ-0034 Found 2 slew violations``) and left
them, as it had left net3924 in bte_huge_07k, and its own pass over the nets still over the limit skips
nets of fewer than five pins (flow/lib/eco_revision.tcl), so these two nets of four pins were neither
rebalanced nor split; the step then reported 0 cells and 0 nets. bte_huge's 152 added cells are two over
the limit (bte_huge_07m on base_07d used 150). The own checks of each revision fail on the late-change
density (47.8% against 42.4% in bte_fair). The revisions that pass sign-off remain bte_fair_07k and
bte_huge_07m on base_07d (runs/revisions.rst).
