base_03: the base of the ID change, with the closure flow
=========================================================

base_03 is the RTL of commit e4115d6 (lowest free transfer ID, doc/plan.rst, Late changes) through the flow
of commit 995db2f at 8 threads: branch and leaf balance after the tree (runs/clock_balance.rst), hold
repair kept off nets with under 60 ps of setup slack, and the timing ECO in rounds that check every corner
and mode (runs/timing_eco_rounds.rst). Synthesis read the tracker before its comment-only change in
e4115d6 and before the array clear of e3a98ff; a synthesis of either commit gives the same netlist byte
for byte, so base_03 is the layout of the frozen RTL of e3a98ff.

The run was not one piece. The ECO's second round routed clean and saved its database, but its shift
session then stopped on ``timing_eco.tcl``, which had been edited while the run read it. The extraction, the
check of that database and the final and GDS stages were then run by hand with the flow's own scripts, and
the sign-off command ran on the result (``signoff run signoff/bte.toml -j 4``), followed by a run of the
bench, power and slack checks with ``--record`` that wrote runs/signoff.csv.

Sign-off
--------

The verdict is SIGNOFF FAIL: 25 checks passed, slack failed on one hold endpoint, clocks and electrical are
open under their rows in signoff/pending, and record failed against base_02's figures before they were
recorded again.

::

    FAIL  slack        40 of 43 items passed
            fail hold/func/FF: -0.000143 ns (at least 0), u_tracker.forward_word[20]$_DFF_P_/QN to
                 u_tracker.u_counts.g_128x64.u_macro/wdata_in[21]; 1 of 23255 endpoints miss
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 76.711 ps (at most 60), u_tracker.g_entry[2].word[42]$_DFF_P_/CLK; 57 of 11053 pins over
    OPEN  electrical   11 of 13 items passed
            fail slew/func/FF: 19 pins over; worst rob_wr_data[10]$_DFF_P_/SE 0.336 ns (at most 0.32)

DRC, LVS, equivalence, RTL simulation, gate simulation, coverage, mutants, crossings, constraints, IR drop,
power and the goals passed.

Classes of base_02's misses
---------------------------

============================== ===================================== =====================================
Class                          base_02                               base_03
============================== ===================================== =====================================
Setup, SS, func                -16.6 ps, 18 endpoints                +7.8 ps
Setup, TT and FF, func         +140.3 ps, +206.6 ps                  +141.3 ps, +197.5 ps
Hold, func, SS / TT / FF       -6.8 / -3.4 / -9.2 ps                 +15.4 / +13.3 / -0.14 ps
Hold, shift, SS / TT / FF      -6.3 / -2.8 / -12.1 ps                +15.4 / +12.6 / -0.14 ps
Hold buffers in the netlist    11,626                                10,465
Clock-pin slew at TT           73.5 ps, 75 pins                      76.7 ps, 57 pins
Slew over 320 ps               2 pins at SS, 12 at FF                19 pins at FF
Static IR drop                 2.10%                                 2.10%
Power                          139.2 mW                              142.1 mW
============================== ===================================== =====================================

- Setup at SS is met. The count RAM's loop no longer carries hold buffers on its shared net, and the
  timing ECO sized and swapped threshold voltage on the rest (SLVT is 0.9% of the cells, leakage
  1.91 mW of the 142.1 mW at TT). The first ECO round missed by 16.7 ps on ``ack_data`` into the count RAM
  through hold buffers of the tree stage, and the second met it.
- Hold is met at SS and TT. The one miss left at FF is 0.14 ps into the count RAM's write data, whose
  50 ps hold the SRAM's typical-only view gives.
- Clock-pin slew and the scan_en leaves' slew are not met (signoff/pending).

The own checks of the final database (floorplan, utilization, SLVT, scan, clocks, scan shift and the
reset simulation) are in the rows of runs/README.rst.
