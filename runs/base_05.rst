base_05: the first make signoff in one piece
============================================

base_05 is ``make signoff`` from a clean clone of commit 6ee6026, with an empty build folder and no stamp
touched: the frozen RTL of e3a98ff, the tree of runs/clock_balance.rst (no balance loads, branch
registers behind leaf buffers of their own, far leaf buffers moved), the timing ECO in three rounds at a
slew margin of 50 ps on every net, and the revisions built beside the base's sign-off. It ran at 8 threads
from 23:13 on and took 1 h 55 min to the base's views:

======================== ======== =================================================================
Stage                    Time (s) Figures from its log
======================== ======== =================================================================
1_synth.v                73       54,870 cells
3_place.odb              550      WNS -9.8 ps, TNS -27.0 ps, ideal clocks
4_cts.odb                405      slow WNS -12.0 ps, hold -20.8 ps before routing
5_2_route.odb            1,019    0 violations
5_3_eco.odb              4,185    three rounds, setup at SS still missed (kept for sign-off)
6_final.odb              157      slow WNS -10.5 ps, hold 17.7 ps
======================== ======== =================================================================

The timing ECO's rounds, each checked in every corner and mode from extracted parasitics:

====== ============== ============== ============== ============ ===================
Round  Setup SS func  Hold TT        Hold FF        Slew misses  Clock-pin slew TT
====== ============== ============== ============== ============ ===================
1      -49.7 ps       -0.3 ps        -10.3 ps       0            69.7 ps
2      -12.2 ps       +8.3 ps        +1.9 ps        0            67.7 ps
3      -9.9 ps        +14.7 ps       +2.5 ps        0            68.9 ps
====== ============== ============== ============== ============ ===================

Sign-off
--------

``signoff run signoff/bte.toml -j 8 --record`` gave SIGNOFF FAIL with 25 checks passed::

    FAIL  slack        fail setup/func/SS: -0.009891 ns (at least 0), ack_data[3] to
                       u_tracker.u_counts.g_128x64.u_macro/wdata_in[44]; 30 of 23255 endpoints miss, by 0.09866 ns in all
                       fail pending/hold/*: nothing fails under the pending row bte:slack:hold/*: remove the row
    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row bte:electrical:slew/*: remove the row
    OPEN  clocks       fail slew/func/TT: 68.892 ps (at most 60), u_rotator.g_window_slice[6].data[15]$_DFF_P_/CLK;
                       1 of 11053 pins over

Hold and slew are met in every corner and mode, so their pending rows failed as stale. DRC, LVS,
equivalence, RTL and gate simulation, coverage, mutants, crossings, constraints, IR drop and power passed.

=============================== ====================== ======================
Figure                          base_03                base_05
=============================== ====================== ======================
Setup SS func (WNS, TNS)        +7.8 ps, 0             -9.9 ps, -98.7 ps
Hold FF func                    -0.14 ps               +2.5 ps
Clock-pin slew at TT            76.7 ps, 57 pins       68.9 ps, 1 pin
Slew over 320 ps                19 pins at FF          none
core_clk at SS: mean, skew      464.9 ps, 146.0 ps     460.7 ps, 81.3 ps
core_clk at FF: mean, skew      285.8 ps, 85.0 ps      282.9 ps, 46.4 ps
Hold buffers                    10,465                 10,806
Utilization over the L, SLVT    55.1%, 0.9%            55.8%, 1.4%
Power, leakage, IR drop         142.1, 1.91 mW, 2.10%  142.3, 1.92 mW, 2.10%
=============================== ====================== ======================

The own checks: the scan-shift simulation passed through all 16 chains and the reset simulation on the RTL
and both netlists, the clock check held at SS, FF and TT, and the floorplan check failed on the late-change
density (46.3% at the page compare and 55.1% at the transmit select, against a mean of 42.3%).

Both revisions failed in this run. Their ECO script holds every base cell during the design-rule repair
of the base's nets, which had stopped on RSZ-3006 in a trial on base_03 the same hour, so their routes were
stopped before that step, and their sign-off runs then found no database. The fix is in commit 54b549b.
