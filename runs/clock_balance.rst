Clock balance: gated branches and leaves after the tree
=======================================================

In base_02 the ``core_clk`` registers saw the clock from 320.8 to 452.0 ps at SS, 131.2 ps of skew
(runs/clocks.txt of that base). Hold repair pays for that spread on every short path and scan link, and the
tree and timing ECO stages of base_01 inserted 9,794 and 1,238 hold buffers.

Cause
-----

The spread is between branches, not inside them. Grouped by the clock gate that feeds them, the registers of
one branch lie within 5 ps of each other, but the branch means range from 348 ps (``u_rotator``'s first merge
slice) to 459 ps (``u_rob``'s last line slice), read from base_02's extracted parasitics. The tree builder
hangs each of the 150 gates on the root's tree wherever its registers lie, at depths from 8 to 12 buffers,
and balances gated branches only coarsely. 84% of the ``core_clk`` registers are behind a gate. Gated
branches also came with leaves of up to 19 registers, whatever the cluster size, and those leaves gave the
75 clock pins over 60 ps at TT.

The runs below rebuilt only the tree stage on base_02's placement, at 6 threads, and read the clock arrival
of every ``core_clk`` register at SS from placement estimates at the saved tree (``4_1_tree``).

Runs
----

=========== ============================================================= ======== ============ ============ ======
Run         Balance after the tree                                        Mean ps  p5 to p95 ps p1 to p99 ps Max ps
=========== ============================================================= ======== ============ ============ ======
base_02     none                                                          421.9    390.8-457.5  378.4-468.5  476.4
tree_01     gates and leaves to the mean of each round, delayed or fed    438.6    421.7-476.2  416.3-486.9  492.9
            from higher up
tree_02     the same, to the first round's mean                           429.9    407.0-467.8  396.5-478.8  495.9
tree_03     delay only, to the 90th percentile of the branch means        454.9    436.6-478.9  431.9-494.5  499.4
tree_05     tree_03, with late gates fed from higher up once              454.7    436.6-478.9  431.9-494.5  499.4
=========== ============================================================= ======== ============ ============ ======

- tree_01 first stopped with EST-0104 (inconsistent parasitics) where ``insert_buffer`` and database edits
  were mixed, so every delay buffer is now made by database edits. Its target rose with each round, from
  424 to 437 ps, because the delays of one round raised the mean for the next.
- tree_02 kept the target fixed and did not settle. Feeding a late gate from higher up moves the load on the
  upper nets, and the counts of delayed and raised gates went 31/25, 5/18, 26/10 and 15/32 over four rounds.
- tree_03 converged in three rounds (99 gates and 136 leaves delayed, then 3 and 47, then none). It stopped
  at hold repair on a path point without a net in the new protection of setup paths (STA-2204), as did
  tree_04, which added the one pass of raising late gates. tree_05 is tree_04 with that fixed.
- Raising late gates found only 3 with a buffer above them to skip, so tree_05's figures equal tree_03's.
- Three BUFx4 in front of one gate at a step of 20 ps took ``u_rob``'s slice 6 from 419 to 495 ps, past the
  target, so the step is back at 25 ps, which is what a BUFx4 in front of a gate gives at SS.

Result
------

The middle 90% of the registers now lie within 42 ps instead of 67 ps, and the middle 98% within 63 ps
instead of 90 ps, for 33 ps more mean latency. In tree_05 the tree stage inserted 8,106 hold buffers for
2,527 endpoints, against 9,794 for 2,972 in base_01, and kept 929 nets on setup-critical paths out of hold
repair. The latest branches (``u_rob``'s line slices 4 to 6 and the tracker's output gate, 484 to 494 ps)
are still above the target, and the ``ctrl_clk`` paths keep hold misses that only the flow's session with
both corners loaded sees (fast hold -67.5 ps after the tree stage), so hold buffers there are partly spent
on false misses. The settings are ``clock_branch_quantile``, ``clock_branch_tolerance``,
``clock_leaf_tolerance`` and ``clock_balance_step`` in flow/bte/setup.tcl.

At the final stage
------------------

base_03 was built with this balance (runs/base_03.rst). Its clock arrivals at SS from extracted parasitics,
read the same way as base_02's, show less gain than the placement estimates did:

======== ======= ============ ============ ============ ==================
Base     Mean ps p5 to p95 ps p1 to p99 ps Min-max ps   Skew in clocks.txt
======== ======= ============ ============ ============ ==================
base_02  409.1   377.5-449.6  363.6-462.5  342.3-482.0  131.2 ps
base_03  494.8   469.5-533.0  465.3-543.2  407.0-562.2  146.0 ps
======== ======= ============ ============ ============ ==================

The middle 90% of the registers lie within 64 ps instead of 72, and the middle 98% within 78 ps instead of
99, for 86 ps more latency. The extremes spread further: the rotator's window and merge slices arrive at 541
to 549 ps after routing, later than their estimate, and two split-context branches at 428 and 455 ps. The
hold buffers in the final netlist fell from 11,626 to 10,465. Cutting the extremes needs the balance to see
routed clock wires, which the tree stage does not have, and is open.

Leaves by span, and leaf buffers moved: base_04, stopped
--------------------------------------------------------

base_03, built with the balance above, still had 57 clock pins over 60 ps at TT (76.7 ps at worst, signed
off), mostly on tracker entry leaves: one of them holds 15 registers over 40 um, with a balance load that the
tree builder added, and that load made the leaf split pass it over as not a leaf. The next base, base_04
(commit 943aa26), split every leaf over 20 um as well as over 10 registers (341 splits), moved all 993 leaf
buffers to the centre of their registers, kept nets with under 100 ps of setup slack out of hold repair at
the tree stage, and repaired slew at placement with a 25% margin. After its first timing-ECO round:

=========================== ============== ==============
Check of the first round    base_03        base_04
=========================== ============== ==============
Setup at SS, func           -16.7 ps       -48.6 ps
Setup TNS at SS, func       -107.8 ps      -1,890.3 ps
Clock-pin slew at TT        78.9 ps        103.7 ps
Slew misses at SS, TT, FF   37, 8, 9       35, 23, 25
Hold buffers, tree stage    4,689          4,328
=========================== ============== ==============

Clock-pin slew got worse, not better. The likely cause is the upper levels of the tree: each split hangs
another leaf buffer on a net that the tree builder sized for fewer loads, and a leaf buffer moved away from
its parent lengthens its input wire, so the leaves start from a slower edge. That was not measured before
the run was stopped in its second round, and the four changes went back out of the flow together. The
worst setup path is the same in both bases (``ack_data`` into the count RAM, which is clocked 26 to 43 ps
before the registers that it is timed against).

Dummy loads, branch registers and far leaf buffers: base_05
------------------------------------------------------------

The clock pins over 60 ps in base_03 sit on three kinds of net, read from its final database at TT with
its extracted parasitics:

================================================ ========== ======= ============ ==========================
Net                                              Worst (ps) Sinks   Span (um)    Cause
================================================ ========== ======= ============ ==========================
``u_tracker.g_entry[2].entry_clk`` leaf          76.7       16      19.2 x 40.2  a balance load (BUFx8)
``u_splitter.g_context[0]`` context branch       76.0       10      34.7 x 44.5  registers on a branch net
``u_tracker.accept_clk`` leaf                    61.0       13      8.7 x 44.8   leaf buffer 30 to 70 um away
================================================ ========== ======= ============ ==========================

The tree now leaves out balance loads (``-dont_use_dummy_load``), so the split reaches every leaf, gives
the registers of a net that also drives leaf buffers a leaf buffer of their own before the split, and moves a
leaf buffer that stands over ``clock_leaf_reach`` (30 um) from one of its registers to their centre. Unlike
base_04, the leaves are still split by count alone and only the far leaf buffers move (109 of them). The
three steps were tried one after another on base_03's placement with four threads, and the clock-pin slew
at TT was estimated after the tree stage from placement parasitics:

=================================== ============= ============ ============ ===================
Tree stage on base_03's placement   Worst at TT   Pins over 60 Pins over 55 Setup at SS, hold FF
=================================== ============= ============ ============ ===================
base_03's tree                      86.1 ps       59           77           -14.3 ps, -95.3 ps
tree_a, no balance loads            86.5 ps       12           26           -10.9 ps, -91.5 ps
tree_b, and branch registers        66.6 ps       7            21           -10.9 ps, -129.8 ps
tree_c, and far leaf buffers        49.8 ps       0            0            -12.0 ps, -84.8 ps
=================================== ============= ============ ============ ===================

The estimate is not the routed figure (base_03's tree gave 86.1 ps here and 76.7 ps at sign-off), so the
routed result of base_05 decides. The fast hold figures come from the tree stage's session with both corners
loaded, which shows false ``ctrl_clk`` misses.

Routed, base_05 gave 69.7 ps at TT after its first timing-ECO round, from one leaf: the clock of
``u_rotator.g_window_slice[6]``, 5 registers over 44 by 8 um. Every other clock pin was under 55 ps. From
commit a50124c a leaf longer than ``clock_leaf_span`` (30 um) is split as well as one of over 10
registers, which takes 258 splits instead of 228 on the same placement. Unlike base_04, the rule reaches
only long leaves, not every leaf over 20 um.
