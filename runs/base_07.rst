base_07: threshold swaps on the routed database, long leaves split, late-change windows spread
==============================================================================================

base_07 is ``make signoff`` from a clean clone of commit 5a28df6, started at 04:54 with an empty build
folder, 8 threads for the base and 4 for each revision. Its flow differs from base_05's (6ee6026) in four
ways:

- Clock leaves longer than 30 um are split (base_06's change, ``clock_leaf_span``).
- After each round of the timing ECO whose route leaves setup misses, ``flow/lib/timing_swap.tcl`` swaps
  the cells of every path under 5 ps at SS to their SLVT twins on the routed database. The kit's LVT and
  SLVT views differ in their implant layers only, so the wires stay as they are and the extracted slack is
  the slack that sign-off sees. A second session at FF takes back any swapped cell through whose output
  hold is then under 2 ps. Each session has one corner loaded: in a session with both corners loaded the
  timer gave -1,042.8 ps at SS after the swaps, where a fresh session found +5.4 ps.
- After global placement, the cells in the 20 um windows about the late-change registers are placed again
  by an incremental global placement under partial placement blockages of 20% density, and then padded
  as before. The padding is set on the database instances: ``get_cells`` had found none of the 959 names
  with escaped brackets, so those cells were never padded before.
- The revision ECO reroutes nets that its route left open, found as drivers with loads but without
  parasitics after extraction (``flow/lib/open_nets.tcl``).

Trials before the run
---------------------

On base_05's timing ECO database (``5_3_eco.odb`` of its ``make signoff``), the swap sessions swapped 127
cells and took setup at SS from -9.9 to +5.4 ps; the six single-corner checks then gave hold at FF
+2.5 ps as before and no other miss than base_05's one clock pin (68.9 ps at TT). On base_05's placement,
the blockages at 20% took the windows to 30.7% (page-end registers) and 29.3% (transmit select) against
the mean of 35.6%; at 35% the transmit select stood at 50.1%, and padding alone at 8 sites reached 35.6%
and 40.1% (10 sites and more left cells unplaced). On bte_fair_04's database the open-net search finds
exactly its two open nets (net20653 and net20661) after the repair, and none after the first route.

Stages
------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
place         535 s    7,946 cells placed again under the blockages; setup -76.8 ps (ideal clocks)
tree          398 s    setup -14.0 ps at SS, hold -28.6 ps; clock slew met
global route  658 s    setup -11.1 ps at SS
route         1,129 s  0 violations
timing ECO    4,807 s  three rounds, see below
final         137 s
============= ======== ==============================================================================

Placement met setup to -9.8 ps in base_05. The worst path of base_07's placement starts at a context's
``packet_at_end`` register, whose output drove 21.9 fF at 285 ps of slew once its loads had moved out of
the window; the tree stage's repair took it back to -14.0 ps.

====== ================= ============================== ============== ============ ==================
Round  Setup SS, routed  Swaps (cells), setup SS after  Hold FF        Hold TT      Clock-pin slew TT
====== ================= ============================== ============== ============ ==================
1      -141.9 ps         312, -67.8 ps                  +1.1 ps        +13.3 ps     42.9 ps
2      -35.3 ps          89, +8.7 ps                    -2.9 ps        +1.3 ps      43.1 ps
3      -17.0 ps          37, +5.3 ps                    -4.4 ps        +2.8 ps      43.1 ps
====== ================= ============================== ============== ============ ==================

The first round's worst path runs from the transmit side's ``xfer_count`` into the reorder buffer's line
slice clock gates, whose clock arrives 133 ps before the launch clock; all its cells were SLVT after the
swaps. The swaps closed setup after rounds 2 and 3, and no swapped cell had to go back for hold. Hold at FF
then missed by 2.9 ps (a rotator window slice's scan input) and 4.4 ps (a rotator merge slice's data input,
whose capture clock arrives 52 ps after the launch clock at FF), one register each, although each round's
hold repair aims at 12 ps. The shift was not traced to a net. The full rounds resize registers and route
the clock nets that reach them again (80, 29 and 11 nets in rounds 1 to 3), which moves clock arrivals; a
hold-only round resizes nothing.

Sign-off
--------

``signoff run signoff/bte.toml -j 8 --record``: SIGNOFF FAIL, 27 checks passed, slack failed::

    fail hold/func/FF: -0.004419 ns (at least 0), line_data[457]$_DFF_P_/QN to
        u_rotator.g_merge_slice[7].data[9]$_DFF_P_/D; 1 of 23255 endpoints miss
    fail hold/shift/FF: -0.004419 ns (at least 0), the same path; 1 of 34421 endpoints miss

Setup WNS: func SS +5.3, TT +128.1, FF +191.1 ps; shift SS +203.0, TT +707.8, FF +760.5 ps. Hold WNS: func
and shift SS +14.3, TT +2.8, FF -4.4 ps. Clock-pin slew at TT 35.6 ps on 11,053 pins (every pin met), slew
met on every pin (worst 269 ps at FF), port registers within 37.0 ps of the mean at SS. core_clk mean
arrival 468.3 ps at SS and 287.8 ps at FF, clock skew 98.1 ps (sign-off's figure). Power 142.7 mW (leakage
1.93 mW), IR drop 2.10%, DRC and LVS clean, 0 router violations, equivalence passes.

The own floorplan check on the final database: utilization over the L 56.2%, SLVT 2.9%, the page-end
windows at 38.2% and the transmit select's at 48.1% against the mean of 42.8%, which fails. The transmit
select's window stood at 39.4% already after placement, because the spread ran right after global
placement and the port buffers and the electrical repair then put cells back into it; the tree stage took
it to 45.9%.

At 07:09 a ``pkill`` meant for another run's ``make`` also ended base_07's ``make`` process while the
recipe of its sign-off target went on; the sign-off, the own checks and the revision builds ran to their
end in that recipe, and their output is complete in the run's log, but make's own exit status was lost.

Revisions
---------

bte_huge's build stopped at once: its patch's third hunk in doc/plan.rst no longer applied, because the
run's commit had rewritten the Late changes paragraph that the hunk carries as context. ``make
check-patches`` (commit 1b64f5f, in ``make ci``) now dry-runs both patches. bte_fair ran with the revision
ECO script of commit 5a28df6; its result is in revisions.rst.

A hold round by hand
--------------------

The hold-only round of commit 86db543 was then run by hand on a copy of base_07's build (not a make run):
its func session repaired hold with 49 new cells and routed no clock net again. Its first route stopped on
one global-routing overflow on M6 (GRT-0116), so the shift session and the rest ran again at commit
b845124, which lets the global router leave an overflow to the detailed router. After that route (0
violations) the six checks gave hold at FF +9.4 ps, but setup at SS -53.3 ps (TNS -211.9 ps) and 21 to 24
slew misses in every corner; the swaps took setup to -49.6 ps only, since the failing paths' cells were
SLVT already. The route from new global routes moves slack by tens of picoseconds whatever the round
repairs, so a hold-only round with that route is not the fix, and its final stage and sign-off were not
run.

base_07c: the hold ECO
----------------------

The hold ECO of commit 891510e (``flow/lib/hold_eco.tcl``) was then run by hand on another copy of
base_07's build, from base_07's own timing ECO database: a session at FF listed the endpoints that miss
hold in func (one, ``u_rotator.g_merge_slice[7].data[9]$_DFF_P_/D``); a session with both corners held
every other net, repaired hold on that endpoint's net (2 hold buffers), legalized the 2 new cells with every
other cell locked, gave the 3 nets that they touch new global routes in an incremental session, and
routed again (0 violations, no open net). The six single-corner checks then passed with every figure but
hold as base_07's:

====== =============== =============== ================ ===================
Corner Setup func      Hold func       Hold shift       Slew, capacitance
====== =============== =============== ================ ===================
SS     +5.3 ps         +19.4 ps        +19.4 ps         none over
TT     +128.1 ps       +9.8 ps         +9.8 ps          none over
FF     +191.1 ps       +3.4 ps         +3.4 ps          none over
====== =============== =============== ================ ===================

``final.tcl`` and the GDS stream then ran by hand with the commands of the make targets. Sign-off (``signoff
run signoff/bte.toml -j 6``, without ``--record``) gave SIGNOFF FAIL with 28 checks passed: slack and every
other design check passed (hold at FF +3.4 ps), and the check ``record`` failed on the wire length, 669,840
um against the 611,930 um that the repository's runs/signoff.csv still held from base_05, since base_07's
``--record`` had renewed the file only in its own clone. Both revisions built on base_07c then stopped in
their first legalization (DPL-0033): the hold ECO had legalized its 2 buffers without the flow's global
padding of one site, which the revision ECO's placement check holds every cell to. Commit 891510e puts the
hold ECO into the timing ECO stage in place of the hold-only round, so that ``make`` runs it when the
rounds end with hold misses alone.

base_07d: the hold ECO with the flow's padding
----------------------------------------------

The same hold ECO at commit 9f365ec, which legalizes with the global padding of one site (a first try at
0237288 also set the late-change windows' padding before locking the other cells, which then failed the
placement check on 7,522 of them), ran by hand on a fresh copy of base_07's build: the same endpoint, 2 hold
buffers, 3 nets routed again with 0 violations, and the same six checks as base_07c (setup SS +5.3 ps,
hold FF +3.4 ps, no slew or capacitance miss). ``final.tcl``, the GDS stream and ``signoff run
signoff/bte.toml --record -j 6`` followed, and the own checks of ``make checks`` ran with their targets'
commands.

Changes for the next base
-------------------------

- The hold ECO after the rounds when hold is all that misses (commit 891510e; the hold-only round of
  86db543, tried by hand above, moved setup instead).
- The late-change windows are placed again after the port buffers and the electrical repair, just before
  legalization.

base_07d's sign-off
-------------------

``signoff run signoff/bte.toml --record -j 6`` (clone at 9f365ec): SIGNOFF PASS, 28 checks passed, with
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. Setup WNS: func
SS +5.3, TT +128.1, FF +191.1 ps; shift SS +203.0, TT +771.9, FF +1,070.4 ps. Hold WNS: func and shift SS
+19.4, TT +9.8, FF +3.4 ps. Clock-pin slew at TT 35.6 ps, slew worst 269 ps at FF, port registers within
37.0 ps, power 142.7 mW (leakage 1.93 mW), IR drop 2.10%, wire length 669,839 um, 0 router violations, DRC,
LVS and equivalence pass. Its figures were committed in runs/signoff.csv (commit c5eb52b), and
``signoff run signoff/bte.toml --release -j 8`` on the same database at that commit gave SIGNOFF PASS with
29 checks passed, ``record`` among them.

The own checks, with the commands of ``make checks``: utilization over the L 56.2%, SLVT 2.9%, the
transmit select's window at 48.1% against the mean of 42.8% (the floorplan check fails on it), the scan
targets held on 16 chains, clock latency and skew held at SS, FF and TT (runs/clocks.txt: core_clk mean
468.3 ps and skew 98.1 ps at SS, 287.8 ps and 69.9 ps at FF), the scan-shift simulation passes through
all 16 chains, and the four-state reset simulation passes on the RTL and both netlists. The views (GDS,
LEF with the notch free, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) were written with the
commands of ``make views``.
