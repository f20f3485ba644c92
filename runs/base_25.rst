base_25: release 1.0, one make signoff of all three
===================================================

base_25 is ``make signoff`` from a clean clone of 445adcd (the flow of 819ec3e), started at 01:09 with an
empty build folder and 8 threads. Beside it ran two single-threaded formal searches for most of the base's
build (doc/models.rst, CE-T2). The base reached its views at 02:59, and its sign-off and own checks then
ran beside the builds of both revisions at 4 threads each. make exited 0 at 04:25, 3 h 16 min after its start, with **SIGNOFF PASS** on all three and every own check
passing on each. ``signoff run signoff/NAME.toml --release`` then ran for each from a clone of d411c28, which
carries this run's rows of runs/signoff.csv, on this run's build folder (below).

The base
--------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     64 s
floorplan     42 s
place         415 s    setup -37.0 ps, TNS -570.3 ps (ideal clocks), as base_24
tree          328 s    setup -26.6 ps at SS, TNS -355.1 ps, hold -17.3 ps, as base_24
global route  1,351 s  setup -15.0 ps at SS, TNS -51.1 ps (base_24: -19.5 ps in 460 s)
route         923 s    0 violations; setup -38.7 ps at SS, 50 slew misses at SS
timing ECO    2,398 s  clean after two rounds: 3,384 and 159 new or resized cells, 298 swaps
final         147 s
GDS           9 s
============= ======== ==============================================================================

The global route repeated base_24's placement and tree exactly and then went its own way, as the flow does
at 8 threads (listed under Open in the README). Why the stage took three times as long was not looked into.
The first round's route gave -108.5 ps at SS and its swaps -18.1 ps. The second round, routed incrementally
with the sizing-only repair (325 nets), gave -32.0 ps, and its 11 swaps +12.6 ps. No round split a clock
leaf, and no slew step or incremental route failed.

============================= ============================================= ===============
Item                          base_25                                       Limit
============================= ============================================= ===============
Verdict                       SIGNOFF PASS, 28 checks                       SIGNOFF PASS
Setup func SS / TT / FF       +12.6 / +136.4 / +203.9 ps                    met
Setup shift SS / TT / FF      +466.1 / +702.3 / +760.3 ps                   met
Hold func and shift SS/TT/FF  +23.1 / +15.8 / +7.9 ps                       met
Worst slew                    257.1 ps (``_69781_/A``)                      320 ps
Clock-pin slew at TT          37.6 ps                                       60 ps
Port registers at SS          32.6 ps from the mean (1,564 registers)       47.1 ps
core_clk at SS                mean 438.1 ps, skew 111.3 ps                  reported
Static IR drop                2.10% (14.7 mV)                               3%
Power                         141.6 mW, leakage 1.92 mW                     reported
Utilization over the L        56.0%                                         70%
SLVT share                    1.9%                                          35%
Page-end windows              18.2% against the block's mean of 42.7%       the mean
Transmit-select windows       38.0% against 42.7%                           the mean
Scan                          16 chains (15 of 724 or 725 flops, 1 of 172)  within 10%
Scan shift, reset simulation  16 chains through; outputs known after resets passes
============================= ============================================= ===============

The revisions
-------------

Each revision started from the base's final database at 03:00, at 4 threads, beside the base's sign-off.
The edits' detailed route runs over the whole block from the kept guides, so sign-off counts every signal
net as rerouted, though the edits themselves touched 51 and 488 nets.

============================== ============================== ==============================
Item                           bte_fair_25                    bte_huge_25
============================== ============================== ==============================
Verdict                        SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
Added, resized, moved, removed 19, 6, 0, 1                    139, 69, 1, 44
Nets rerouted (sign-off)       45,572, 51 of them by edits    45,923, 488 of them by edits
Setup at SS after the route    -31.6 ps                       -159.4 ps
Repair                         12 cells new or resized        98 cells new or resized
Setup at SS after the repair   +11.7 ps                       +10.5 ps (the change's paths +22.4)
Setup func SS / TT / FF        +11.7 / +144.2 / +205.3 ps     +10.5 / +144.6 / +205.7 ps
Setup shift SS / TT / FF       +443.5 / +702.3 / +760.4 ps    +452.9 / +702.5 / +760.3 ps
Hold SS / TT / FF (both modes) +23.2 / +15.8 / +8.0 ps        +23.2 / +15.8 / +7.2 ps
Worst slew                     245.7 ps                       259.0 ps
Equivalence with patched RTL   passed                         passed
Get share, gets alone          29.35%, 99.9                   not in this revision
Late-change windows            18.2% and 38.0%, mean 42.7%    18.4% and 38.0%, mean 42.7%
SLVT share, utilization        1.9%, 56.0%                    2.1%, 56.1%
Scan                           16 chains, 11,047 flops        16 chains, 11,053 flops
Own checks                     all passed                     all passed
Build time (synthesis to GDS)  3,660 s                        3,664 s
============================== ============================== ==============================

Neither revision's design-rule step or threshold swap changed a cell. Both revisions' worst setup path at
SS runs from the transmit pipeline's packet counter (``u_tx.pkt_count[2]``) to ``tx_payload[39]``. The
base's is from ``ack_data[0]`` to the tracker's count RAM (+12.6 ps). bte_huge_25's repair logged no
EST-0026 warning (62 in bte_huge_24, 288 in bte_huge_21).

Release runs
------------

The release runs ran side by side at 4 threads each, from 04:26, with ``--out`` in a folder of their own, in
a clone of d411c28 whose build folder was this run's:

========== ====================== ============== ========
Revision   Verdict                Record check   Time
========== ====================== ============== ========
bte        SIGNOFF PASS, 29       18 of 18 items 27 min
bte_fair   SIGNOFF PASS, 30       20 of 20 items 27 min
bte_huge   SIGNOFF PASS, 30       18 of 18 items 29 min
========== ====================== ============== ========

With ``--release`` the record check compares the figures with the rows of runs/signoff.csv that this run
wrote, and nothing may be pending.

Not checked
-----------

- The global route took 1,351 s against base_24's 460 s from the same placement and tree, and its result
  differs (-15.0 against -19.5 ps). Only the run-to-run spread at 8 threads is known as a cause of the
  second, and the first was not looked into.
- The revisions' figures hold for base_25's layout. A make signoff gives a layout of its own after
  placement, so another run's revisions will differ in detail.
