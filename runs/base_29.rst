base_29: make signoff with the get queue of 8 at two contexts
=============================================================

base_29 is ``make signoff`` from a clean clone of 39419d9, started at 23:31 with an empty build folder, 12
threads for the flow, 5 for the base's sign-off and 5 for each revision. 39419d9 gives the get queue 8
entries at ``SPLIT_CONTEXTS`` = 2 and leaves it at 4 elsewhere, so the netlist at the default of 4 is the
netlist of cced633 (``1_synth.v`` compared byte for byte with a synthesis of 2370e6b). The clone was brought
forward to ee18bdd by a fast-forward pull during placement, so that its sign-off and its revisions read the
new bench test and the patches brought onto 39419d9. That commit changes the bench, the Makefile's ``ci``
target, one document and the patches, no input of a layout stage, and ``make -n place`` in the clone found
nothing to do after the pull.

Cause and fix
-------------

At two contexts two gets in a row hold both contexts, so no read issues until the get queue has taken one
of them, and a 512-byte get that crosses a local page takes two entries. The queue of 4 then filled, and
the reads missing while it was full showed up 48 cycles later as idle cycles at ``tx_*``. At three to six
contexts the queue of 4 already held every page-crossing mix above 99.

================================================ ==================== ====================
``make bench-contexts``, seeds 1 to 32           2370e6b              39419d9
================================================ ==================== ====================
Lowest of the four page-crossing mixes           98.03                99.62
Seeds below 99                                   6 (all at 0xFC0)     0
``bte_fair`` / ``bte_huge``, lowest (patched)    not run              99.58 / 99.58
================================================ ==================== ====================

The base
--------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     210 s    57,659 cells, 14,211.5 um2 (as cced633)
floorplan     96 s
place         1,147 s  setup -160.8 ps, TNS -16,874.8 ps (ideal clocks), as base_28
tree          1,026 s  setup -30.2 ps at SS, TNS -1,842.5 ps; hold -12.8 ps at SS, -64.7 ps at FF, as
                       base_28
global route  2,370 s  0 overflow; -134.4 ps at SS before repair; setup repair on 556 endpoints (143
                       buffers in the design repair first); hold repair found 1,283 endpoints and
                       inserted 75 buffers, leaving ``scan_in[3]`` into ``table_wdata[26]``'s scan input
                       at -72.1 ps at FF (RSZ-0064); then setup -35.7 ps at SS, TNS -93.0 ps
route         7,228 s  0 violations (24,996 after the first pass, 9 after the 16th iteration, 0 after
                       the 42nd); at SS setup -104.3 ps in func, -234.4 ps in shift (TNS -39,179.6 ps),
                       502 slew misses; hold -19.0 ps at FF in both modes
timing ECO    round 1  design repair with 821 cells resized and 2,053 buffers on 1,247 nets; setup
                       repair on 76 endpoints; hold repair on 805 endpoints (1,128 buffers) and 71 more
                       (121 buffers); 4,144 new or resized cells; every signal net and 107 clock nets
                       routed again (0 violations after 6 iterations), then setup -61.8 ps at SS in func
                       and -171.2 ps in shift, hold -17.1 ps at FF, 179 slew misses at SS and clock-pin
                       slews up to 89.5 ps at TT; the SLVT swaps after it stopped on a Tcl error
                       (``timing_swap.tcl``, invalid command name "NULL"), and make signoff exited 2 at
                       04:00
============= ======== ==============================================================================

base_29 therefore has no sign-off result, and neither revision was built. The timing ECO's stage failed in
its first round, 4 h 29 min after the start.

The stages up to the tree gave the same figures as base_28 at 8 threads and as exp48 (the same netlist at
8 threads, stopped during its global route when this run started). The global route did not: base_28's hold
repair inserted 1,106 buffers there, this one 75.

Where the time goes
-------------------

Twelve threads took the stages up to the tree a few percent faster than base_28's eight, and the global
route and the detailed route longer (2,370 s and 7,228 s against 2,291 s and 6,172 s). The detailed route's
first pass and first two iterations took 30 minutes and brought 24,996 violations to 4,799. The other 40
iterations took 90 minutes, and the last 9 violations (metal spacing and shorts on M2 to M4) alone held it
for 26 iterations. In those the router worked on a few regions, one or two threads at a time (CPU time
about equal to the elapsed time, one to five minutes an iteration), so more threads do not shorten them.

The hold repair at the global route stopped after 75 buffers (RSZ-0064) with the port path from
``scan_in[3]`` still at -72.1 ps at FF, against base_28's 1,106 buffers there. The route then left 805
endpoints under the ECO's hold margin, and the ECO's first round inserted 1,249 hold buffers and 2,053
design-repair buffers (502 slew misses at SS after the route) before routing every signal net again.

exp50 took this run's routed database as the input of a round routed incrementally (``ECO_ROUND=2`` on a
copy, 3 threads), to see what the first round would cost without the full route. Its func session took
386 s: 66 buffers for slew (no margin in an incremental round), 60 cells resized or swapped for setup
(an incremental round does not buffer for setup), and 1,013 hold buffers on 714 endpoints. Its shift
session then routed 2,440 nets incrementally, met a pin without access point on
``u_splitter.context_frame[53]``'s scan input and routed that net again, and was still in its first pass
after 27 minutes at 3 threads, when it was stopped to free the threads. So at this size an incremental
route is not clearly faster than the full one at 12 threads, which took 46 minutes to 0 violations in the
first round.

The swap step's error
---------------------

The first round left a path to the output port ``m_axi_arvalid`` under the swap margin. The step walks each
path's output pins, and for the port ``get_cells`` gives its driving buffer while ``sta::sta_to_db_pin``
gives NULL, so the call on the port's net failed. exp51 ran the step alone on a copy of the round's
database, 3 threads:

=========================== ================================================================
Step                        Result
=========================== ================================================================
as in base_29               Error: timing_swap.tcl, 89 invalid command name "NULL"
ports passed over           312 cells swapped to SLVT, setup -61.8 ps before, -34.8 ps after at SS
=========================== ================================================================

Shift mode at SS
----------------

After the route and after the ECO's first round, setup in ``shift`` at SS was -234.4 and -171.2 ps, with
TNS -39,179.6 and -28,044.8 ps. Every worst path runs from the ``scan_en`` port (2 ns of input delay) to
the scan enables, and the worst, into ``tx_payload[57]``, passes 42 BUFx24 in series, ``wire*`` and
``load_slew*`` repeaters of the resizer's design repair, for about 3.0 ns. The placement stage leaves the
enable's distribution to ``repair_design``, which buffers the net along its Steiner tree, so the far
enables sit at the end of a long chain. No round of the ECO rebuilds that tree: its repair only resizes
and adds repeaters on nets over their slew limits. From the tree stage on, the flow also sets the enable's
setup paths false (``free_scan_enable`` in ``flow/lib/openroad.tcl``), so no setup repair sees them before
the checks after the route. exp53 timed shift at SS on base_29's databases with placement parasitics
(M3 wire values) and ideal clocks: +731.7 ps after placement, +499.1 ps after the tree and +517.0 ps after
the global route, the last two on ``tx_payload[75]``'s enable behind 25 repeaters. The same paths with
extracted wires and the built tree read -234.4 ps after the route, so the estimate at the earlier stages
misses the chain's delay by about 750 ps.

Where the depth comes from: counted in buffers from the port to each of the 11,977 scan enables, the
placed database's enable tree is 1 to 26 deep (the median near 10), from ``repair_design`` along the
Steiner tree. The tree stage adds 14 to every enable: its hold repair put 8 BUFx2 in series between the
``scan_en`` port and the port buffer, and more behind it, for the enables nearest the port. That repair
sees no setup cost there, since the flow has set the enable's setup paths false, while sign-off's shift
mode times them against a 2 ns input budget at SS. After the tree the enables are 16 to 40 deep, and the
route and the ECO's design repair lengthened the worst path to 42 repeaters. base_25 met shift at SS with +466.1 ps on the earlier
RTL's placement. The installed ``repair_design`` also has ``-buffer_gain``, which buffers by fanout; it was
not tried here.

exp54 placed base_29's floorplan again with ``repair_design -buffer_gain 4.0`` in place of the plain repair
(3 threads, not committed). The enables then sat 4 to 7 buffers from the port (1,870 at 4, 9,906 at 5),
against 1 to 26. But the option buffered every net by fanout: 5,740 buffers on 16,632 nets, 17,355 um2 of
cells against 15,671 um2 after placement, and the option is marked deprecated (RSZ-0149). Setup at
placement was -127.7 ps, TNS -20,501.5 ps, against -160.8 and -16,874.8 ps. A tree built for the enable
alone would keep the depth without that area.

exp52 continued base_29's timing ECO from its first round's database with the mended swap step (a copy of
the build folder, ``flow/lib/eco_rounds.sh`` from its checks after round 1 on, 12 threads, not a make
signoff):

============================ ============================================================================
Step                         Result
============================ ============================================================================
swaps after round 1          312 cells to SLVT; setup -34.8 ps at SS in func, hold -17.1 ps at FF
round 2 (incremental)        343 new or resized cells, 652 nets routed again; func clean at every corner
                             (setup +7.0 ps at SS, hold +0.8 ps at FF, clock-pin slew 54.7 ps at TT);
                             shift -171.0 ps at SS; 120 to 129 slew misses
round 3 (incremental)        16 new or resized cells, 30 nets routed again, 0 route violations
round 4 (incremental)        1 resized cell, 2 nets routed again; func +6.5 ps at SS, hold +9.5 ps at FF;
                             shift -171.0 ps at SS (TNS -28,000.1 ps); 120 to 129 slew misses; the stage
                             gave up after its last round and kept the database (05:44)
============================ ============================================================================

So the ECO closes the functional mode in two rounds once the swap step works. What is left is the scan
enable's chain in shift and 120 to 129 slew misses, which were not traced to their nets. exp52's final
stage was stopped soon after it started, because its sign-off could not end in the time left, so it has no
sign-off result.
