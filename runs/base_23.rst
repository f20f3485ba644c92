base_23 and base_24: a timing ECO that did not close, its fixes, and the density about the late changes
=======================================================================================================

base_23 is ``make signoff`` from a clean clone of ef28ba5 (the flow of fabc41c), started at 19:58 with an
empty build folder and 8 threads, with nothing else on the machine but two jobs of up to 4 threads. Its
timing ECO ended after four rounds with setup at SS still at -43.5 ps, on the enables of the reorder
buffer's line-slice clock gates. It was stopped by hand at 21:51, as its final stage began, so it has no
sign-off verdict and built no revision. Two faults of the ECO caused the miss, and commits 3c56b52 and
819ec3e mend them. 3c56b52 also holds the late-change registers in place while their windows are spread,
which met the density target at placement and after the tree in a trial on base_22's inputs.

The stages
----------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     71 s
floorplan     44 s
place         448 s    setup -76.8 ps, TNS -9,550.6 ps (ideal clocks), as base_16 to base_22
tree          331 s    setup -14.0 ps at SS, TNS -122.4 ps, hold -28.6 ps
global route  468 s    setup -9.9 ps at SS, TNS -22.6 ps
route         1,006 s  0 violations
timing ECO    4,336 s  setup -43.5 ps at SS after four rounds, every other check clean
============= ======== ==============================================================================

The checks of the route: setup at SS -34.0 ps, hold at FF -14.2 ps, 186 slew misses at SS, clock-pin slew
at TT 43.6 ps.

====== ============================================================ ============= ============ ======
Round  Changes and route                                            Setup SS (ps) Hold FF (ps) Slew
====== ============================================================ ============= ============ ======
1      3,138 new or resized cells, every signal net and 80 clock    -117.7        -16.6        4
       nets routed again
1      swaps (215 cells)                                            -50.0         -16.6        4
2      stopped on FLW-0107 in its design-rule step (below)
2      again with every signal net routed again: 744 new or         -46.2         -9.1         0
       resized cells, 30 clock nets
2      swaps (65 cells)                                             -46.4         -9.1         0
3      1 clock leaf split (6 registers of line slice 7), 1 driver   -51.9         +8.2         0
       upsized (FLW 118), 55 hold buffers, 8 resized, 2 pin swaps;
       136 nets
4      2 pin swaps, 1 hold buffer; 6 nets                           -43.5         +8.2         0
====== ============================================================ ============= ============ ======

The worst path runs from the transmit pipeline's packet counter to the clock gate of the reorder buffer's
line slice 7, whose clock pin sees the clock 141 ps before the counter does::

    u_tx.pkt_count[2]$_SDFFE_PN0P_/QN (SDFHx1)     94.7   569.0
    place3743/Y (BUFx3_ASAP7_75t_SL)               32.1   728.7
    _50297_/Y (OR3x1_ASAP7_75t_SL)                164.0   892.7
    ...
    u_rob.g_line_slice[7].u_gate.u_icg/ENA         15.5  1267.8
    u_rob.g_line_slice[7].u_gate.u_icg/CLK        353.4  (clock network delay)
    slack (VIOLATED)                              -51.9

``place3743`` stands at x = 146.0 um and its three loads at x = 49 to 51 um, so most of the OR3's 164 ps is
the wire delay of a 97 um net behind a BUFx3.

Cause 1: STA's names in the design-rule step
--------------------------------------------

The design-rule step of a round routed incrementally reads ``report_check_types`` for nets still over their
slew limit (24422ce). The report gives STA's names, in which the brackets that odb escapes are bare, and the
step looked the instance up in odb by that name::

    line_data[453]$_DFF_P_/SI             320.00  340.38  -20.38 (VIOLATED)
    [ERROR FLW-0107] report_check_types names line_data[453]$_DFF_P_/SI, which is neither a pin nor a port

base_22 met only a net whose violating pin had no bracket. The round then ran again with every signal net
routed again, as eco_rounds.sh does when a session of an incremental round fails, which threw away round
1's wires. From 3c56b52 the step finds the pin through STA (``get_pins``, then ``sta::sta_to_db_pin``). On
base_22's final database at SS with a 250 ps slew limit, six of whose violating pins have brackets, the
step of ef28ba5 stopped on FLW-0107 (on ``u_tracker.complete_tag[6]$_DFF_P_/D``) and that of 3c56b52 gave
seven nets.

Cause 2: pin swaps on extracted wires
-------------------------------------

In rounds 3 and 4 the setup repair closed the path as it saw it and the route opened it again. Round 4 made
two pin swaps and nothing else::

       0* | ... |  -51.915 | ... | u_rob.g_line_slice\[7\].u_gate.u_icg/ENA
    final | ... |   20.964 | ... | u_tracker.u_counts.g_128x64.u_macro/waddr_i
    [INFO RSZ-0043] Swapped pins on 2 instances.

A swapped pin has no node in the extracted wires, so its wire delay drops out. Run on base_23's final ECO
database at SS (a probe session that loads it as the round does), the same repair took the OR3's delay from
155.5 to 54.7 ps and the path from -43.5 to +58.6 ps, with the net's capacitance unchanged (35.5 and 34.9
fF).

3c56b52 first left pin swaps out of the rounds routed incrementally (``-skip_pin_swap``). A fifth round
with that flow, run by hand on a copy of base_23's build folder, then went on to buffering the OR3's net,
which reads global routes that a routed database has only in part, and stopped::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _50297_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2638/Y' and net 'net2638'

In a make signoff, eco_rounds.sh would then have routed every net again, as in round 2. From 819ec3e those
rounds repair setup by threshold and size alone (``-sequence vt_swap,sizeup``), as the revision ECO does
for the same reason, so every net keeps its extracted wires and the estimate holds. The fifth round with
819ec3e's flow, on a fresh copy of the same folder, resized 24 cells (14 up, 10 to another threshold) and
saw +20.4 ps; its route (9 new or resized cells, 24 nets, 0 violations) and checks gave:

========== ============ ============ ==========
Corner     Setup func   Hold func    Slew
========== ============ ============ ==========
SS         +4.3 ps      +21.9 ps     0 misses
TT         +136.8 ps    +17.0 ps     0 misses
FF         +199.7 ps    +8.2 ps      0 misses
========== ============ ============ ==========

Shift met at every corner (+278.7 ps of setup at SS), and clock-pin slew at TT was 43.2 ps. That round is
a trial on base_23's database and was not carried on to a final stage or sign-off.

Density about the late changes
------------------------------

The own floorplan check has missed the density about the transmit select in every final database (47.7%
in base_22's against the mean of 42.5%). The windows are 20 um squares about the registers that the late
changes edit, as they stand in the database. The flow clears a square about each register after global
placement, but it placed the registers again together with their neighbours, and they followed their loads
out of it. In base_22, ``tx_valid`` went from (210.1, 23.0) to (222.9, 18.0) um and ``skid_valid`` from
(210.5, 23.8) to (172.1, 19.0) um, while the cleared square about (209, 21) um held 0.1 to 0.3%.
``skid_valid``'s new window lay among the transmit side's header queues and their gated clocks. Its growth
on base_22, in the two transmit-select windows together (um2 of 800, fill and taps left out):

=================== ======= ============== ========== ============ ===== ====== ======
Stage               Windows Block mean     Transmit   Other        Clock Hold   Repair
                    (%)     (%)            registers  logic        bufs  bufs   bufs
=================== ======= ============== ========== ============ ===== ====== ======
after the spread    38.8    34.4           144.6      155.6        1.3   0      8.7
placement           39.4    35.6           145.4      157.7        1.5   0      10.9
tree                45.9    40.7           145.4      156.9        40.5  13.6   10.8
final               47.7    42.5           145.4      157.1        40.5  16.7   21.8
=================== ======= ============== ========== ============ ===== ====== ======

With the registers held (FIRM) through the spread, the square keeps about the placement density plus the
blockage's less 100%, so the flow's 20% left it nearly empty. Trials at placement on base_22's inputs, at
4 threads (an unchanged run there repeated base_22 exactly, -76.8 ps and 712,845 um of wire):

======================================= =============== ============ ============ ============
Figure                                  base_22         Held, 20%    Held, 60%    Held, 65%
======================================= =============== ============ ============ ============
Transmit select / mean, placement (%)   39.4 / 35.6     0.7 / 35.6   18.2 / 35.6  26.5 / 35.6
Transmit select / mean, tree (%)        45.9 / 40.7     4.7 / 40.9   23.8 / 40.6  33.7 / 40.6
Transmit select / mean, global route    not measured    not run      not run      34.0 / 41.1
Page-end windows, placement / tree (%)  35.1 / 36.6     1.3 / 1.8    12.6 / 13.6  16.0 / 17.2
Setup at placement, WNS / TNS (ps)      -76.8 / -9,551  -46.5/-4,596 -60.5 / -505 -37.0 / -570
Setup at the tree, WNS (ps)             -14.0           -49.2        -31.8        -26.6
Setup at global route, WNS (ps)         -7.5            -10.0        -11.9        -23.3
Global-route overflow                   0               0            0            0
======================================= =============== ============ ============ ============

At 60% the congestion estimate at the end of placement stopped on
GRT-0228 twice, though the stage's own global route later ran clean. 3c56b52 takes 65%, the registers
held: the own floorplan check held every target on that trial's placement, tree and global-route
databases. Its setup at global route is 15.8 ps worse than base_22's, on the error counters
(``count_read_errors``), which lie in no window, and the tree stage's worst path in every trial ran from
``u_regs.response_toggle`` to ``s_axil_rdata`` (-26.6 ps against -1.3 ps), which the global route's repair
closed. Neither is understood yet.

base_24: the base alone at 819ec3e
----------------------------------

base_24 is ``make signoff REVISIONS=`` from a clean clone of 819ec3e (the base alone), started at 22:08 with
an empty build folder and 8 threads, beside base_23's fifth round (6 threads) and a CI run until 22:44. It
exited 0 at 23:49, 1 h 41 min after its start: **SIGNOFF PASS** on ``bte`` (28 checks), and every own
check passed, the late-change density included, for the first time in a final database.

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     68 s
floorplan     44 s
place         482 s    setup -37.0 ps, TNS -570.3 ps (ideal clocks), as the 65% trial
tree          338 s    setup -26.6 ps at SS, TNS -355.1 ps, hold -17.3 ps
global route  460 s    setup -19.5 ps at SS, TNS -24.6 ps
route         937 s    0 violations; setup -27.4 ps at SS, 41 slew misses at SS (base_23: 186)
timing ECO    2,017 s  clean after two rounds: 2,789 and 148 new or resized cells, 174 swaps
final         133 s
GDS           8 s
============= ======== ==============================================================================

The first round's route gave -34.3 ps at SS and its swaps +7.9 ps. The second, routed incrementally with the
sizing-only repair, left setup at SS at +18.5 ps and took hold at FF from -10.7 to +8.6 ps. No round split a
clock leaf, and no slew step or incremental route failed.

============================= ============================================= ===============
Item                          base_24                                       Limit
============================= ============================================= ===============
Setup func SS / TT / FF       +18.5 / +141.0 / +201.8 ps                    met
Setup shift SS / TT / FF      +443.4 / +684.9 / +746.9 ps                   met
Hold func and shift SS/TT/FF  +18.4 / +12.0 / +8.6 ps                       met
Worst slew at SS              285.8 ps (``_69705_/A``)                      320 ps
Port registers at SS          38.5 ps from the mean (1,564 registers)       47.1 ps
core_clk at SS                mean 440.9 ps, skew 115.4 ps                  reported
Static IR drop                2.10% (14.7 mV)                               3%
Power                         141.6 mW, leakage 1.92 mW                     reported
Utilization over the L        55.8%                                         70%
SLVT share                    1.7%                                          35%
Page-end windows              18.1% against the block's mean of 42.4%       the mean
Transmit-select windows       36.0% against 42.4%                           the mean
Scan shift, reset simulation  16 chains through; outputs known after resets passes
============================= ============================================= ===============

base_24 is the base alone. Both revisions were started on its build folder at 23:29 with the commands that
make signoff runs (``make rev-NAME``, ``signoff run signoff/NAME.toml --record``, ``make rev-NAME-checks``),
4 threads each, beside the base's sign-off, so they are not part of one make signoff. Both passed sign-off
and every own check, and ended at 00:53:

============================== ============================== ==============================
Item                           bte_fair_24                    bte_huge_24
============================== ============================== ==============================
Verdict                        SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks
Added, resized, moved, removed 19, 8, 2, 1                    138, 69, 11, 44
Nets rerouted by the edits     60                             484
Setup at SS after the route    -35.2 ps                       -166.3 ps
Setup at SS after the repair   +13.8 ps (session saw +18.2)   +15.5 ps (session saw +17.8)
Setup func SS / TT / FF        +13.8 / +139.1 / +200.8 ps     +13.7 / +141.7 / +203.9 ps
Setup shift SS / TT / FF       +403.8 / +684.3 / +746.5 ps    +425.2 / +684.4 / +746.6 ps
Hold SS / TT / FF (both modes) +19.1 / +12.3 / +8.8 ps        +19.6 / +13.0 / +9.4 ps
Equivalence with patched RTL   passed                         passed
Late-change windows            18.1% and 36.0%, mean 42.4%    18.4% and 36.0%, mean 42.4%
SLVT share, utilization        1.7%, 55.8%                    1.8%, 55.9%
Scan shift                     16 chains, 11,047 flops        16 chains, 11,053 flops
Own checks                     all passed                     all passed
Build time (edits to final)    2,837 s                        2,880 s
============================== ============================== ==============================

bte_huge_24's repair saw its result within 2.3 ps of the extracted figure and logged 62 EST-0026 warnings,
against +13.0 seen and +5.9 ps extracted with 288 warnings in bte_huge_21. Neither revision had a
``--release`` run, and their rows of runs/signoff.csv were not committed, since runs/signoff.csv holds the
release's rows.

Not checked
-----------

- base_23 has no sign-off verdict and no revision, since it was stopped once its timing ECO had missed.
- base_24 and its two revisions ran the fixes and the density change through sign-off and the own checks,
  but as a make signoff of the base alone and two revision builds by hand, with no ``--release`` run, so
  they are not a release run.
