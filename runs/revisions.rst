Revisions bte_huge and bte_fair on base_03
==========================================

Each revision is one change from the base's final database (doc/plan.rst, Late changes). ``make
rev-bte_huge`` and ``make rev-bte_fair`` ran on base_03 at 7 threads each, side by side, in a clone of commit
84e8640 that took flow/lib/eco_revision.tcl of commit 8514958. The base's stage stamps in that build folder were written by hand so that make took
base_03 as built, since base_03 itself was not one make run (runs/base_03.rst).

Patched RTL and benches
-----------------------

========================== ============================== ==============================
Check                      bte_huge                       bte_fair
========================== ============================== ==============================
Design, bench              14/14, 15/15                   14/14, 15/15
line_rate_pct              99.97                          99.97
line_rate_late_ack_pct     100                            100
put_latency_cycles         7                              7
Own figures                huge-page cuts checked in      get_share_pct 29.35, at most
                           ``+then=huge_pages``           three puts in a row, asserted;
                                                          get_line_rate_pct 99.9
Coverage, lines/branches   100% / 99.6%                   100% / 99.6%
Mutants                    30/30, 20/20                   30/30, 20/20
Bench of the base's RTL    fails ``huge_pages`` (cut at   fails ``fairness`` (a get
                           4 KB inside a 2 MB page)       behind 4 puts in a row)
========================== ============================== ==============================

Netlist patches
---------------

flow/lib/eco_patch.py compared base_03's final netlist with each patched synthesis, replaced one base net at
a time by a copy of the new cone where that fixed changed register inputs, and had Yosys prove every input
that an edit reaches:

================================ ============= =============
Figure                           bte_huge      bte_fair
================================ ============= =============
Changed register inputs          170           1,446
New flops                        8             2
Cells added                      138           14
Inputs proved by Yosys           1,209         1,529
================================ ============= =============

bte_fair's 1,446 changed inputs (every output and skid bit of the transmit select) all come from one base
net, the select, which the patch drives from the new counter's logic. bte_huge's first two versions changed
595 inputs and never proved within 150 cells; the third keeps every register's next state as in the base
while no entry has bit 62 set.

Physical ECO
------------

Both runs placed their new cells with every base cell locked and routed the touched nets incrementally.
Both first stopped on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_tx.g_xfer_entry\[2\].data\[78\]$_DFF_P_/SE does not have access point

With that net's wires removed the route ended at 224 markers for bte_fair, and stayed there for 64
iterations, since the net had no guides. With the net also given new guides (its pins taken off and put
back in an incremental global route), the route ended at 227 markers for bte_fair and 1,026 for bte_huge,
and the attempts that followed did not clear them. Neither revision has a final database, so their GDS,
views, own checks and sign-off runs have not run. The base's own timing ECO, which removes every signal wire
and routes the block again from new guides, routed clean in each of its rounds, so that is the next thing to
try for the revisions, at the cost of rerouting every signal net.

bte_fair_02: routed from new guides, and signed off
---------------------------------------------------

The ECO stage then removed every signal wire but the clock's and routed the block again from new guides, as
the base's timing ECO does (commit eafec7d). bte_fair routed with 0 markers: 16 cells added, 8 resized,
0 moved, 1 removed, and every one of 51,681 signal nets routed again. The repair of the ECO's own paths took
its setup from -62.3 to -37.8 ps and could go no further, since only the ECO's cells may change. The GDS
and views were written, and ``signoff run signoff/bte_fair.toml -j 10`` gave SIGNOFF FAIL with 26 checks
passed::

    FAIL  slack        fail setup/func/SS: -0.03781 ns, u_tx.pkt_count[4]$_SDFFE_PN0P_/QN to
                       u_rotator.g_put_slice[7].u_gate.u_icg/ENA; 28 of 23259 endpoints miss
                       fail hold/func/FF: -0.003324 ns, u_tracker.pick_queue[1] to the completion ring's addr_in[5]
    FAIL  clocks       fail slew/func/TT: 78.31 ps (at most 60); 58 of 11055 pins over
    FAIL  electrical   fail slew/func/FF: 31 pins over; worst rob_wr_data[10]$_DFF_P_/SE 0.3476 ns
    ERROR record       runs/signoff.csv has no row for bte_fair

A run of its bench, power and slack checks with ``--record`` then wrote bte_fair's rows into runs/signoff.csv.

Equivalence of the layout with the patched RTL's synthesis, frozen (ports, pins, pin order, outline and the
clock tree with its two new flops), LVS, DRC, RTL and gate simulation, coverage, mutants, IR drop and the
goals (cells_added 16, cells_moved 0, get_share_pct 29.35, get_line_rate_pct 99.9) passed. The setup miss
is the new fairness term on the transmit select's path into the rotator's clock-gate enables, which the
ECO's repair may not rebuild, and the full reroute moved the base's own hold and slew misses. A run of
``make rev-bte_huge`` with the same routing was started and had not finished when this record was written.

Trials on base_03 after bte_fair_02
-----------------------------------

Two trials of the ECO script followed on base_03 with four threads, neither signed off.

``bte_fair_03`` let the cells of the change's failing paths, base cells included, change threshold or size
in place (a step of the script that went into commit 6ee6026 in a wider form). The change's own paths went
from -62.3 ps after the reroute to +19.7 ps, with 16 cells added, 16 resized, 3 moved and 74 nets routed
again, but the block's worst setup at SS stayed at -18.8 ps on a base path that the full reroute had slowed
and that does not pass through the change::

    bte_fair_repaired: slow wns -18.8 tns -148.3 hold 12.6 ps fast wns 201.4 tns 0.0 hold -77.5 ps
    bte_fair paths repaired: setup 19.7 ps, hold 18.2 ps

    u_rotator.flush_pending$_SDFFE_PN0P_/QN ... u_rotator.g_window_slice[7].data[20]$_DFF_P_/D  -18.8 ps

The script therefore now frees the cells of every failing setup path, not only those through the change.

``bte_huge_02`` routed clean from new guides (0 markers), and its change's paths then missed setup at SS by
111.7 ps (TNS -6,637.2 ps). The worst path runs from a split context's ``shift_nonzero`` through the packet
walker's terms and three of the change's gates (``packet_step_only`` into ``packet_valid``) to the transmit
side's ``pkt_write_ptr``, whose clock arrives 128 ps before the context's. The base's path had 6 ps of slack
there, so sizing alone cannot recover the three gates and their wires. The run was stopped before its repair.

bte_fair_04 and bte_huge_03: on base_05
---------------------------------------

Both revisions of base_05's ``make signoff`` failed, since their ECO script at 6ee6026 held every base cell
in the design-rule repair of the base's nets, which stops on RSZ-3006 (runs/base_05.rst). Commit 54b549b
freed the cells there, and ``make rev-bte_fair`` and ``make rev-bte_huge`` then ran at 5aac8be, at 7
threads each, on a copy of base_05's build folder. Only the revision ECO's script differs from 6ee6026 in
the flow, so make took every base stage as built.

``bte_fair_04`` took 33 minutes for its ECO. After the full reroute the worst setup at SS was -73.3 ps
(TNS -1,232.3 ps), on the change's paths and on base paths that the reroute slowed. The design-rule repair
inserted 13 buffers, and the resizing of the 174 cells on failing setup paths (35 resized, 20 of them to
SLVT) took the block to +7.0 ps::

    bte_fair_repaired: slow wns 7.0 tns 0.0 hold 12.7 ps fast wns 198.0 tns 0.0 hold -56.1 ps
    bte_fair: 27 cells added, 31 resized, 6 moved, 1 removed, 125 nets rerouted, 1993 s

``signoff run signoff/bte_fair.toml -j 7 --record`` gave SIGNOFF FAIL with 25 checks passed. Setup, hold,
slew and capacitance are met in every corner and mode (setup +8.8 ps at SS, hold +3.7 ps at FF),
equivalence with the patched RTL's synthesis, frozen and the goals pass (27 cells added, 6 moved, get
share 29.35%), and so do DRC, gate simulation, coverage, mutants, power and IR drop. It failed on::

    FAIL  routing      fail opens: 2 of 73228 signal nets open: net20661 (eco_fair_u4/A2 on M1 at
                       120.069 35.253 um does not reach wire20687/Y), net20653 (wire20679/Y on M1 at
                       136.008 34.326 um does not reach eco_fair_u8/A)
    FAIL  lvs          the same two opens
    FAIL  parasitics   the same two nets with no or partial parasitics
    FAIL  clocks       fail slew/func/TT: 71.961 ps (at most 60), u_rotator.g_window_slice[6].data[15]$_DFF_P_/CLK

The two open nets join the change's new gates to two buffers that the design-rule repair put on a long
wire. The route after the repair reported no marker, so the ECO stage did not see them; it has no check
for opens of its own yet. The clock pin is base_05's last one. The own checks passed on the scan shift
(the two new flops on chain 8, now 727 flops) and on the reset simulation of the patched RTL and both
netlists, and failed on the late-change density, as on the base.

``bte_huge_03`` routed clean from new guides, with its change's paths at -122.0 ps of setup at SS (TNS
-7,942.2 ps), and then stopped in its first design-rule repair, which covers only the change's nets::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_50318_/B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _16364_

Commit 41f55c9 frees the base's cells in that repair too, and ``bte_huge_04`` ran with it.

A restructured bte_huge patch
-----------------------------

Because the ECO can only size cells, the patch itself was rewritten once so that no new gate sits between
the packet walker's terms and ``packet_valid``. ``packet_valid`` and ``packet_go`` kept the base's
expressions, and the step over the flush packet inside a 2 MB page became an update of the walker's own
registers (``packet_segment_done``, ``packet_line`` and ``packet_flush_phase``), made on the page-end
packet or on the clock edge where the next entry arrives. The patched bench passed all 15 items with the
huge-page cases, coverage was 100% of lines and 99.6% of branches, and both mutant items passed; with the
entry-arrival trigger removed the huge-page case failed as it should. The netlist patch, however, grew
from 138 cells to 176 in the first version and to 218 and 219 in the second, whose proof found
counterexamples and was stopped, against the 150 allowed. About 46 of the cells copy the read-yield logic
behind 64 tag registers of ``u_axi_read`` in every version, and advancing ``packet_line`` without a packet
takes most of the rest. The patch in eco/ is therefore unchanged.

``bte_huge_04`` ran ``make rev-bte_huge`` at 41f55c9, at 14 threads, on the same copy of base_05. It
routed clean again (-122.0 ps at SS on the change's paths), its two design-rule repairs inserted 6 buffers
in 3 nets, and the setup repair of the change's paths then stopped on a pin swap::

    [ERROR ODB-0372] Attempt to disconnect iterm _51237_/A1 of dont_touch net net3740

The swap move disconnects the inputs of the cell it swaps, and that input's net is the base's, held
dont_touch. The next commit leaves pin swaps out of that repair, as the resizing of the failing paths
already does; it has not run. bte_huge therefore has no routed layout, views or sign-off in this release,
and even with the repair running through, a miss of 122 ps is beyond what sizing and threshold swaps
recovered on bte_fair (80 ps).

Revisions on base_07
--------------------

Inside base_07's ``make signoff`` (commit 5a28df6), bte_huge stopped at once: its patch's plan hunk no
longer applied (runs/base_07.rst). bte_fair (``bte_fair_07``) routed clean at -97.7 ps of setup at SS,
resized 165 cells of its failing paths, and after the repair's incremental route one net stayed open,
``net21831`` from a design-rule buffer (``wire21857``) to the change's ``eco_fair_u8``, without any wire,
through three reroutes from new guides; the ECO then stopped as it should::

    [ERROR FLW-0093] 6_2_eco_repair: 1 nets still open after 3 reroutes: net21831

In bte_fair_04 the open nets also ended at ``eco_fair_u8``. Commit 0bb4b19 routes every signal net again
when a net stays open after one reroute from new guides.

Two trials of the revision ECO on base_05's database, run by hand, led to the rest of the changes of
this release: with the nets held, a threshold swap met ODB-0372 as the pin swap had in bte_huge_04, so the
sizing repairs now hold the cells alone; bte_huge's worst path then went from -122.0 to +7.7 ps at SS in
its repair of the failing paths' cells (59 cells resized, 38 of them threshold swaps, and pins swapped on
5, as the resizer reported), and its hold repair stopped
(RSZ-3009) on a net of the change whose every load was a held base cell, which the ECO now reports and
goes past. bte_fair's trial was ended by an edit of its running script and is not a result.

Revisions on base_07d
---------------------

Both revisions were built by hand on base_07d with the steps of ``make rev-NAME`` (patch, synthesis, the
proved netlist patch against base_07d's netlist, the ECO, the GDS stream and sign-off), 4 threads each.

- ``bte_huge_07d`` (ECO at 9f365ec): routed clean with the change's worst path at -208.9 ps at SS; the
  repair of the change's paths resized 127 cells (94 threshold swaps) and left -23.4 ps, and the resizing
  of every failing path's cells (29 more) reached +8.1 ps before the route. After the repair's route three
  nets were open (net21838, net21839, net21842), and the detailed router, routing them again, stopped on
  writing its markers (``ODB-0269 Unable to open clkbuf_0_u_desc_queue.g_intake_slice\[1\].u_gate.gated_clk/Y
  to write markers``). Commit cbf4671 then routes every signal net when that route stops; bte_huge was
  started again with it (``bte_huge_07h``).
- ``bte_fair_07d``: its first build was killed by the kernel when memory ran out (two revision ECOs, a
  sign-off run and CI at once). The second routed clean at -68.2 ps at SS, resized 94 cells of its failing
  paths, and after the repair's route routed three open nets again (net21833, ``_01381_``, ``_02935_``).
- ``bte_huge_07h`` (ECO at cbf4671) repeated bte_huge_07d up to the same three open nets and stopped on
  the same ODB-0269 at the same call, so the error does not come from the detailed route that cbf4671
  catches; the likely source is the global router's incremental step before it (``renew_guides``), which
  was not checked. bte_huge has no final database on base_07d.
- bte_fair_07d was still routing every signal net again when this record was written, and was then stopped
  by hand at the end of the working session, so it has no final database either.

Revisions on base_07d at a3ff272
--------------------------------

Both revisions were built again by hand on base_07d with the steps of ``make rev-NAME`` at commit a3ff272,
which names the global router's congestion report at the end of every incremental global route and goes
on to the route of every signal net when the open nets' new guides stop (``bte_huge_07i`` at 4 threads,
``bte_fair_07i`` at 3).

- bte_huge_07i repeated bte_huge_07d up to its three open nets after the repair's route. ODB-0269 came
  again at their new guides, although that call's end named its file, so the report's name is not the
  whole story; the stop was caught this time (``FLW-0102``), every signal net was routed again, and the
  extraction in a session of its own found no net open. The repaired paths stood at -36.8 ps at SS, and
  the threshold swaps by ``repair_timing -sequence vt_swap`` in the same session took them to +3.0 ps.
  The final database then had 64 open nets, and sign-off failed on them::

      FAIL  lvs          6 of 7 items passed
              fail opens: 64 of 74460 nets open: _01393_ (_50604_/A on M1 at 45.288 52.884 um does not reach place5447/A), ...
      FAIL  parasitics   0 of 3 items passed
      FAIL  slack        40 of 42 items passed
              fail hold/func/FF: -0.004774 ns (at least 0), ack_data[4] to u_tracker.update_id[4]$_DFF_P_/D; 1 of 23271 endpoints miss
      FAIL  routing      4 of 7 items passed
      SIGNOFF FAIL bte_huge (not signed off): 25 passed; failed: routing, lvs, parasitics, slack

  Equivalence, the frozen items, the bench and DRC passed. Read from the two databases, all 64 nets had
  their whole wire in the repair's database and none in the final one, and 63 of them reach a cell whose
  master the swaps had changed: swapped in a session whose global router still followed the netlist, the
  swapped cells' nets lost their wires. The base's swaps run in sessions of their own and never lost one.
- bte_fair_07i routed clean at -68.2 ps at SS, resized 46 cells, and after the repair's route routed its
  three open nets again from new guides; one (``net21833``) stayed open, so every signal net was being
  routed again when the build was stopped by hand to make room for the corrected ECO.

Commit a1c6ced splits the revision ECO: an edit step up to the repair's route and its open nets, saved as
``5_3_eco`` with its parasitics; the base's ``timing_swap.tcl`` at SS and at FF, each in a session of its
own; and a final step with fill, the outputs, the scan trace, extraction, the open-net check and the
figures. It also holds the congestion report's name in a session-long variable before each incremental
global route. Tried on bte_huge_07i's repaired database (the swap and final steps only): 45 cells
swapped, -36.8 to -6.2 ps at SS, no cell taken back at FF (hold +0.6 ps there in the swap session), no
open net, and 150 cells added, 124 resized, 17 moved and 46 removed against base_07d. The swaps stopped
at -6.2 ps because every cell of the worst path was SLVT by then.

Revisions on base_07d at a1c6ced and after
------------------------------------------

``bte_fair_07j`` (a1c6ced, 3 threads; its final step ran at d9a66e2) routed clean at -68.2 ps at SS,
resized 46 cells, and its repair's route left three nets open; from new guides two closed and
``net21833`` did not, so every signal net was routed again. The swaps then took 16 cells to SLVT (-19.3
to +8.2 ps at SS), no net was over its slew limit, and the final database had 22 cells added, 49 resized,
10 moved and 1 removed, 123 nets rerouted. Sign-off failed on hold alone::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.001231 ns (at least 0), u_tracker.complete_id[3]$_DFF_P_/QN to u_tracker.u_ring.g_256x34.u_macro/wd_in[6]; 1 of 23259 endpoints miss

Commit bfdc9db therefore runs the base's hold ECO (``hold_eco.tcl``) after the swaps wherever an endpoint
misses hold at FF.

``bte_huge_07j`` (a1c6ced, 4 threads) held the congestion report's name and met no ODB-0269: its three
open nets after the repair's route were routed from new guides without a stop, but stayed open, with no
guide at all (read from the database: ``net21838``, ``net21839`` and ``net21842``, each driven by a buffer
that the repair's ``repair_design`` had added). The global router's incremental session had opened after
those nets were made, so it never learned of them; the help's ECO round opens it before the repair. The
build was stopped by hand during the route of every signal net, and commit 31e6d0c opens the session
before the repairs.

``bte_huge_07k`` (31e6d0c, 8 threads; its final step at d9a66e2) routed clean at -208.9 ps, resized the
change's and the failing paths' cells (118 new or resized) and routed their 529 nets with no net open:
the repair's route took the change's paths from the repair's +8.1 ps to -29.8 ps at SS, and 52 swaps to
+5.6 ps (hold at FF +3.6 ps). 150 cells added, 132 resized, 17 moved and 46 removed against base_07d.
Sign-off::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 19 pins over; worst _65885_/C 0.3373 ns (at most 0.32), _68808_/A1 0.3365 ns (at most 0.32)
    SIGNOFF FAIL bte_huge (not signed off): 28 passed; failed: electrical

with setup at SS +5.6 ps and hold at FF +3.6 ps, equivalence with the patched RTL, the frozen items
(cells added 150 of 150, moved 17 of 400), LVS, DRC and the bench passing. Every pin over the limit is a
load of ``net3924``, a base placement buffer (BUFx6f) with 28 loads, rerouted in the revision's first
route of every signal net; in its first final step (31e6d0c) the pins saw up to 339.5 ps, and the final
step's SLVT swap of that driver (d9a66e2) brought them only to 337.3 ps, so the wire sets the slew. Commits
6ec53df and dfb2f78 repair the design rules again on the last route's extracted parasitics, where the
resizer found the miss and inserted nothing, and give such a net a buffer for its far loads.

``bte_fair_07k`` (31e6d0c, 6 threads; its final step at d9a66e2, pulled into the clone before that step
began) routed clean at -68.2 ps at SS, resized the change's and the failing paths' cells (46 new or
resized) and routed their 123 nets with no net open, since the repairs now ran inside the global router's
incremental session; the repaired paths stood at -5.9 ps at SS, and 21 swaps took them to +5.9 ps (hold
at FF +3.7 ps, no swap taken back). 22 cells added, 53 resized, 10 moved and 1 removed against base_07d.
Sign-off (``--record``)::

    SIGNOFF PASS bte_fair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +5.9, +126.3 and +188.5 ps (func, SS, TT, FF), +227.7, +706.4 and +759.2 ps (shift), hold
+18.0, +10.1 and +3.7 ps (func) and +17.8, +10.1 and +3.7 ps (shift), clock-pin slew 34.8 ps at TT, IR
drop 2.10%, power 142.7 mW, and the bench's fairness figures: gets alone at 99.9 lines per 100 cycles and
a get share of 29.35% under saturating puts. The own checks on it (``make rev-bte_fair-checks``' commands,
run by hand): scan targets held with the new flops, the scan shift through all 16 chains and the
four-state reset simulation of the patched RTL and both netlists pass, clocks held at SS, FF and TT
(core_clk SS mean 471.5 ps, skew 103.8 ps; FF 290.0 and 72.3 ps), utilization 56.2%, SLVT 2.9%; the
floorplan check fails on the transmit select's density (48.1% against the mean of 42.8%), as on the base.
Its views were written with the views target's commands, and the LEF read back with the notch free.

``bte_huge_07l``: bte_huge_07k continued by hand from its repair's routed database with the design-rule
step of dfb2f78. The resizer again found net3924's miss and inserted nothing, and the new step put 13 of
its 27 far loads behind a new BUFx6f; the route closed (0 markers), setup at SS came to +5.6 ps after 52
swaps, and no net was over its slew limit in the final step. That buffer made 151 cells added against the
limit of 150, and the sign-off run was killed by the kernel when memory ran out (three builds and two
sign-off runs at once), so it has no verdict. Commit 5fa4ee9 hands a slew-missing net's nearer loads to a
buffer among its own loads instead, which adds no cell: ``bte_huge_07m``, continued in the same way, moved
20 of net3924's 27 loads to ``place3921``'s net, routed clean, and came to +5.6 ps at SS after 52 swaps.
Its final step found no net over its slew limit, and 150 cells added, 131 resized, 17 moved and 46 removed
against base_07d (532 nets rerouted). Sign-off (``--record``)::

    SIGNOFF PASS bte_huge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +5.6, +108.8 and +165.3 ps (func, SS, TT, FF), +180.8, +711.6 and +764.8 ps (shift), hold
+17.5, +10.0 and +3.6 ps (func) and +17.4, +10.0 and +3.6 ps (shift), clock-pin slew 44.0 ps at TT, IR drop
2.10%, power 142.8 mW, equivalence with the patched RTL, and the frozen items with 150 cells added of 150
and 17 moved of 400. The own checks (by hand, with the target's commands): scan targets held, the scan
shift through all 16 chains and the reset simulation pass, clocks held (core_clk SS mean 472.1 ps, skew
101.6 ps; FF 290.5 and 71.3 ps), utilization 56.2%, SLVT 3.1%; the floorplan check fails on the transmit
select's density (48.1% against 42.9%). Its views were written and the LEF read back with the notch free.

bte_huge_07m is not the output of one revision build: its edit step is 31e6d0c's up to the repair's route,
its design-rule step 5fa4ee9's run by hand on that database, and its swaps and final step those of the
release. A build of ``make rev-bte_huge`` at the release commit from base_07d has not run.

``signoff run signoff/bte_fair.toml --release`` on bte_fair_07k, from a clone of bef6cfb, whose
``bte_fair`` rows in runs/signoff.csv are this release's::

    SIGNOFF PASS bte_fair: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/bte_huge.toml --release`` on bte_huge_07m, from a clone of 83094ee::

    SIGNOFF PASS bte_huge: 30 passed; not applicable: antenna, rebuilt, levels, faults
