base_21: make signoff of 451aa27, and six port registers behind a clock split
=============================================================================

base_21 is ``make signoff`` from a clean clone of 451aa27 (the flow of 24422ce), started at 13:49 with an
empty build folder, 8 threads for the base and 4 for each revision. Until 16:45 nothing else ran on the
machine but short probes at 2 threads, and from then on base_22 (below) ran beside it at lower priority.
It was the first make signoff to build all three revisions to the end, in 3 h 52 min. Its timing ECO was
clean after four rounds, but sign-off failed the base and both revisions on one item: six registers at the
``m_axi_rdata`` port were clocked 53.9 ps after the mean arrival at SS, against 47.1 ps allowed. Every
other check passed on all three. The cause is a clock buffer that the ECO's second round gave those
registers for their clock-pin slew. Commit fabc41c keeps port registers on their leaves.

The stages
----------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     122 s
floorplan     78 s
place         783 s    setup -76.8 ps, TNS -9,550.6 ps (ideal clocks), as base_16 to base_20
tree          525 s    setup -14.0 ps at SS, TNS -122.4 ps, hold -28.6 ps
global route  775 s    setup -2.3 ps at SS, TNS -4.3 ps
route         1,277 s  0 violations
timing ECO    4,256 s  clean after four rounds, setup +14.9 ps at SS
final         146 s    setup +14.3 ps at SS (two corners in one session)
GDS           8 s
============= ======== ==============================================================================

The checks of the route: setup at SS -36.1 ps, hold at FF -19.5 ps, 161 slew misses at SS, clock-pin slew
at TT 79.2 ps. No incremental route failed, and no net needed a stronger driver (no FLW 118).

====== ============================================================ ============= ============ ======
Round  Changes and route                                            Setup SS (ps) Hold FF (ps) Slew
====== ============================================================ ============= ============ ======
1      3 clock leaves split (6 rotator registers); 1,664 buffers    -55.2         -9.5         0
       for design rules, 1,082 and 264 hold buffers; 3,476 new or
       resized cells, every signal net and 93 clock nets
1      swaps (390 cells)                                            +0.4          -9.5         0
2      1 clock leaf split (6 ``m_axi_rdata`` registers), 120 hold   -29.3         -5.8         0
       buffers; 137 new or resized cells, 271 nets, 0 markers
2      swaps (46 cells)                                             -24.6         -5.8         0
3      65 hold buffers; 65 new or resized cells, 162 nets           -20.4         +10.9        0
3      swaps (5 cells)                                              -11.4         +10.9        0
4      15 hold buffers; 15 new or resized cells, 33 nets            +14.9         +10.9        0
====== ============================================================ ============= ============ ======

The fourth round, which 24422ce added, was needed. Clock-pin slew at TT went from 79.2 ps after the route
to 56.4 ps after the first round and 42.5 ps after the second.

Sign-off of the base
--------------------

``signoff run signoff/bte.toml -j 8 --record`` inside the make signoff::

    FAIL  clocks       12 of 13 items passed, 1027 s
            fail port_skew/func/SS/core_clk: 0.053866 ns (at most 0.047059), rob_wr_data[210]$_DFF_P_/CLK at 0.532, mean 0.4782; 6 of 1563 port registers over

with the verdict ``SIGNOFF FAIL bte (not signed off): 27 passed; failed: clocks``. Every other check
passed: equivalence, LVS, DRC, electrical (worst slew 305.5 ps at SS), slack, power, IR drop, bench,
coverage, mutants and gate-level simulation. The same registers were 42.7 ps from the mean at TT and 36.0
ps at FF, within the limit.

======== ============ ============ ============ ============ ============ ============
Mode     Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
======== ============ ============ ============ ============ ============ ============
func     +14.9 ps     +120.8 ps    +176.0 ps    +20.7 ps     +16.2 ps     +10.9 ps
shift    +296.6 ps    +694.3 ps    +752.0 ps    +22.0 ps     +15.9 ps     +10.9 ps
======== ============ ============ ============ ============ ============ ============

Clock-pin slew at TT 37.8 ps, IR drop 2.10% (14.7 mV), power 142.4 mW, cell area 9,826.8 um2. The own
checks: utilization over the L 55.9%, SLVT 2.4% of 71,793 cells, scan shift through all 16 chains and the
four-state reset simulation on the RTL and both netlists pass; the floorplan check fails on the late-change
density (transmit select 47.8% against the block's mean of 42.5%, page-end registers 38.1%). The clock
report at SS (make check-clocks) shows the miss as well::

    clock     registers    min_ps   mean_ps    max_ps   skew_ps   port_ps  ports  worst_port
    core_clk      10877     433.2     478.2     566.7     133.5      53.9   1563  rob_wr_data[210]$_DFF_P_

Its rows of runs/signoff.csv and runs/clocks.txt are not committed, since the base fails; base_17's stay.

The cause
---------

The timing ECO gives registers whose clock pin is within 5 ps of the 60 ps clock-pin slew limit, and far
from their leaf buffer, a BUFx4 of their own. After the first round six ``rob_wr_data`` registers, which
capture ``m_axi_rdata``, were at 55 to 56.4 ps at TT, so the second round moved them from
``clkbuf_3_7_0_u_axi_read.g_data_slice[3].slice_clk`` to ``eco_2_clock_split_0``. The clock path of
``rob_wr_data[210]`` at SS after the final stage::

    34.20  524.40 ^ clkbuf_3_7_0_u_axi_read.g_data_slice[3].slice_clk/Y (BUFx12_ASAP7_75t_L)
    39.50  563.91 ^ eco_2_clock_split_0/Y (BUFx4_ASAP7_75t_L)
     2.14  566.05 ^ rob_wr_data[210]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The buffer's 39.5 ps took them from about 14 ps to 53.9 ps after the mean. Port budgets count from the mean
arrival, so sign-off holds every port register within 5% of the period of it, and the timing ECO's checks
do not measure that spread. The three leaves split in the first round hold rotator registers that no port
reaches.

The fix
-------

Commit fabc41c keeps port registers on their leaves. ``port_registers`` (flow/lib/eco_route.tcl) finds the
registers that ports reach or leave from, with scan_en and the resets aside, as scripts/check_clocks.tcl
does, and the clock split leaves them out with info FLW 120. On base_21's final database the procedure
finds 1,708 registers (the 1,563 and 107 port registers of the two clocks that sign-off counts, and the
macros) in 10 s, and all six registers on ``eco_2_clock_split_net_0`` are among them, while none of the
first round's six is. Given the route's list of pins near the limit with those six added, on base_21's
routed database, the split moved the rotator registers as the first round did and kept the six::

    [INFO FLW-0120] 6 clock pins of port registers near the clock-pin slew limit kept on their leaves
    [INFO FLW-0114] 3 clock pins of clknet_3_1_0_u_rotator.g_merge_slice\[7\].slice_clk near the clock-pin slew limit moved to eco_t_clock_split_2

Left on their leaf, those registers were at 56.4 ps at TT, under the limit. A port register whose clock pin
goes over the limit would now stay over it, and the ECO's check would report it as a clock-pin slew miss.
No run of the whole flow with the fix has been made.

The revisions
-------------

Both revisions started at 16:06, when the base's views were written, and ran beside the base's sign-off.
Each ECO took under an hour at 4 threads: its detailed route from the kept guides ended at 0 markers, and
no incremental route failed.

============================== ============================================== =============================================
                               bte_fair_21                                    bte_huge_21
============================== ============================================== =============================================
ECO stage (make rev-NAME)      3,302 s                                        3,479 s
Setup at SS after route        +0.9 ps                                        -224.5 ps
Repair                         3 buffers in 2 nets, 1 resize for design rules 160 resizes, estimate +13.0 ps, route +5.9 ps
Threshold swaps                21 cells, +17.0 ps                             none, +5.9 ps
Added, resized, moved, removed 17, 21, 0, 1                                   138, 75, 16, 46
Nets rerouted                  47,844                                         48,484
Equivalence                    passed (patched RTL)                           passed (patched RTL)
Frozen ports, pins, tree       passed                                         passed
Sign-off                       SIGNOFF FAIL, 28 passed, clocks                SIGNOFF FAIL, 28 passed, clocks
Port registers from the mean   53.5 ps at SS                                  51.1 ps at SS
============================== ============================================== =============================================

Sign-off timing of the revisions:

============ ======== ============ ============ ============ ============ ============ ============
Revision     Mode     Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
============ ======== ============ ============ ============ ============ ============ ============
bte_fair_21  func     +17.0 ps     +122.0 ps    +176.5 ps    +23.8 ps     +18.3 ps     +10.3 ps
bte_fair_21  shift    +259.7 ps    +693.4 ps    +751.2 ps    +23.7 ps     +18.3 ps     +10.3 ps
bte_huge_21  func     +5.9 ps      +116.2 ps    +170.6 ps    +22.0 ps     +11.3 ps     +7.8 ps
bte_huge_21  shift    +318.9 ps    +694.0 ps    +751.6 ps    +22.0 ps     +11.3 ps     +7.8 ps
============ ======== ============ ============ ============ ============ ============ ============

Neither revision touches the clock tree, so both carry the base's port-register miss. Their own checks
passed (scan shift through all 16 chains, the four-state reset simulation on the patched RTL and both
netlists, the notch-free LEF) but for the late-change density (transmit select 47.8% against 42.5% and
42.6%). In bte_huge_21 the repair estimated +13.0 ps at SS and the extracted route of the repaired nets gave
+5.9 ps, 7.1 ps less, where bte_huge_17's estimate was 39 ps high. The resizer again warned of routes
missing on the change's nets (288 EST-0026).

base_22: a make signoff of fabc41c for the base alone
-----------------------------------------------------

base_22 is ``make signoff REVISIONS=`` from a clean clone of fabc41c, started at 16:45, 8 threads, at lower
priority than base_21's revisions and sign-off runs, which had the machine until 17:41. It builds and signs
off the base only, since the revisions could not have ended within the session.

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     74 s
floorplan     52 s
place         625 s    setup -76.8 ps, TNS -9,550.6 ps, as base_16 to base_21
tree          385 s    setup -14.0 ps at SS, TNS -122.3 ps, hold -28.6 ps
global route  647 s    setup -7.5 ps at SS, TNS -12.9 ps (base_21 -2.3 ps)
route         1,266 s  0 violations; setup at SS -27.8 ps, 237 slew misses, clock-pin slew at TT 69.3 ps
timing ECO    2,098 s  clean after two rounds, setup +12.8 ps at SS
final         138 s    setup +12.8 ps at SS
GDS           8 s
============= ======== ==============================================================================

The global route again differed from base_21's with the same inputs, so base_22 is a layout of its own. The
first round found no port register among the far clock pins near the limit (``FLW-0120 0 clock pins of port
registers ... kept``) and split one leaf; after its full route and 190 threshold swaps setup at SS was +7.4
ps with two slew misses. In the second round the design-rule repair found one of them and left it, and the
step of 24422ce gave its driver the strongest twin::

    [INFO FLW-0118] 5_3_round_2: _10453_ over its slew limit: line_data\[280\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx4_ASAP7_75t_L

That round took 142 new or resized cells and 289 nets, routed at 0 markers, and ended clean: setup at SS
+12.8 ps, hold at FF +10.6 ps, no slew or capacitance miss. The base was at its views 1 h 30 min after the
start.

Sign-off, ``signoff run signoff/bte.toml -j 8 --record`` inside the make signoff: ``SIGNOFF PASS bte: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The clocks check::

    port_skew/func/SS/core_clk 0.029425 ns (at most 0.047059), put_data[507]$_DFF_P_/CLK at 0.5067, mean 0.4773; 0 of 1563 port registers over

======== ============ ============ ============ ============ ============ ============
Mode     Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
======== ============ ============ ============ ============ ============ ============
func     +12.8 ps     +137.2 ps    +198.5 ps    +18.6 ps     +16.8 ps     +10.6 ps
shift    +328.5 ps    +698.0 ps    +755.1 ps    +18.5 ps     +16.7 ps     +10.6 ps
======== ============ ============ ============ ============ ============ ============

Worst slew 304.1 ps at SS, clock-pin slew at TT 41.9 ps, IR drop 2.10% (14.7 mV), power 142.5 mW, cell area
9,829.9 um2. The own checks: utilization over the L 55.9% (16,704 of 29,864 um2), SLVT 2.1% of 71,820
cells, the clock report held at SS, FF and TT (core_clk at SS: mean 477.3 ps, skew 118.3 ps, port
registers within 29.4 ps of the mean), scan shift through all 16 chains and the four-state reset
simulation on the RTL and both netlists pass; the floorplan check fails on the late-change density (transmit
select 47.7% against 42.5%, page-end registers 37.9%).

base_22 signs off the base of fabc41c from a clean checkout, but it is not a release run: its make signoff
built no revision, and its rows of runs/signoff.csv are not committed, so the release's rows stay base_17's
and its revisions' on base_17.

The revisions on base_22
------------------------

At 18:18, once base_22's views were written, both revisions were started by hand in base_22's build folder
with the commands that ``make signoff`` runs for each (``make rev-NAME``, ``signoff run ... -j 4 --record``
and ``make rev-NAME-checks``, 4 threads each), beside the base's sign-off. This is not one make signoff,
since the base's make signoff ran with ``REVISIONS=``.

``bte_fair_22``: the route from the kept guides ended at 0 markers with setup at SS -9.7 ps, the repair
took it to +14.9 ps, and no swap was needed. ``SIGNOFF PASS bte_fair: 29 passed`` (``--record``, rows not
committed): 18 cells added, 5 resized, 1 moved, 1 removed, 47,348 nets rerouted; setup at SS, TT and FF
+14.9, +138.1 and +200.3 ps in func and +292.9, +696.6 and +753.9 ps in shift; hold +21.3, +17.1 and +10.5
ps in func and +21.8, +17.1 and +10.5 ps in shift. Its own checks had not ended when this record was
written.

``bte_huge_22``: the route gave -232.5 ps at SS, the repair and 42 threshold swaps +6.0 ps. ``SIGNOFF PASS
bte_huge: 29 passed`` (``--record``, rows not committed): 138 cells added, 85 resized, 16 moved, 44
removed, 47,837 nets rerouted; setup at SS, TT and FF +6.0, +138.5 and +201.3 ps in func and +287.8,
+697.9 and +755.1 ps in shift; hold +16.4, +11.3 and +6.6 ps in func and +16.3, +11.3 and +6.6 ps in
shift. Its own checks had not ended when this record was written. Neither revision had a ``--release``
run.
