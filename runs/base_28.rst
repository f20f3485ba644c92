base_28: make signoff of the get-first select
=============================================

base_28 is ``make signoff`` from a clean clone of cced633, started at 14:27 with an empty build folder, 8
threads for the flow, 6 for the base's sign-off and 4 for each revision. Its RTL is the RTL of the README's
This commit table, the last mend being the transmit select that lets get requests go first once two get
entries wait, with a get queue of 4 entries. The commits after cced633 up to 10e8b8f change only the
testbench, the documents and the two patches, none of them an input of a layout stage (the Makefile keys
each stage on the content of its inputs). The run's clone was brought forward to 10e8b8f by a fast-forward
pull during the global route, so that its sign-off and its revisions read the page-crossing bench phase
and the patches brought onto this RTL.

Cause and fix
-------------

A get waits for the put packets of up to 56 cycles of earlier reads. The queue of 16 segment entries held
only 32 requests of 256-byte gets that cross a local page, and once full it stopped the splitter. The fix
bounds the queue instead of sizing it: from two waiting entries on, the head get request wins the select,
and the put lines it holds back wait in the ROB, whose 64 slots cover them (doc/plan.rst, Throughput).

====================================== ================ ================
Figure                                 015e4dc          cced633
====================================== ================ ================
Synthesized area                       15,136 um2       14,211.5 um2
Starting utilization over the L        50.7%            47.6%
Cells after synthesis                  64,036           57,659
``line_rate_mixed_pages_pct``, seed 1  83.47            99.90
``line_rate_mixed_pct``, seed 1        99.90            99.67
====================================== ================ ================

The base
--------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     185 s    57,659 cells, 14,211.5 um2
floorplan     95 s
place         1,229 s  setup -160.8 ps, TNS -16,874.8 ps (ideal clocks); worst from ``u_tracker.id_free``
                       through four wire buffers into ``in_flight_count``
tree          1,132 s  setup -30.2 ps at SS, TNS -1,842.5 ps, on ``u_tracker.id_free`` into the
                       splitter's ``context_id``; hold -12.8 ps at SS, -64.7 ps at FF
global route  2,291 s  0 overflow; -136.2 ps at SS before repair (``tx_payload``, the transmit select);
                       setup repair on 538 endpoints (186 cells resized); hold repair 1,107 endpoints,
                       1,106 buffers; then setup -35.4 ps at SS, TNS -113.9 ps, hold +7.5 ps at SS
============= ======== ==============================================================================
route         6,172 s  0 violations (24,745 after the first pass); at SS setup -103.7 ps in func
                       (``m_axi_rvalid`` into ``rob_wr_poison``), -249.5 ps in shift, 526 slew misses;
                       hold -8.4 ps at FF in func, -14.7 ps in shift
timing ECO    round 1  setup repair on 82 endpoints (66 cells resized); hold repair in func (942
                       endpoints, 1,305 buffers) and shift (73 endpoints, 137 buffers); 4,343 new or
                       resized cells; every signal net and 100 clock nets routed again, at 71
                       violations after 5 optimization iterations at 18:47
============= ======== ==============================================================================

The run had not ended when this record was written, and it ends with the working session that started it:
base_28 has no sign-off result, and neither revision was built. The stages up to the route took 2 h 55 min
at 8 threads, and the route alone 103 minutes (72 in base_27, 22 in base_26). The timing ECO's first
round routes every signal net again, which took longer than the route in base_27, and base_26 needed four
rounds (3 h). A whole make signoff of this RTL therefore takes longer than one working session here.

A trial on the ECO's hold work
------------------------------

The global route repairs hold to 10 ps and the timing ECO to 12 ps. At base_28's global route the fast
corner's worst endpoints sat at +9.6 to +10.2 ps after the repair, so the detailed route leaves hundreds of
them under the ECO's margin, and its first round then inserts over a thousand hold buffers and routes every
net again. ``exp47`` took base_28's tree database and ran the global route with its hold repair aimed at
20 ps (a setting of its own for that stage, not committed). The repair found 9,586 endpoints under 20 ps,
against 1,107 under 10, and the incremental global route after it stopped with GRT-0232 (congestion too
high), as rel42's did after 1,225 endpoints. Raising the margin is therefore not the way to cut the ECO's
hold work, and the two overflows suggest that hold buffers are what fills the routing at that step.

What is open
------------

Everything after the ECO's first round: its timing, the later rounds, the port window, the hold ECO, the
final stage, sign-off on the base and both revisions, and the own checks on the layout. The flow's run
time is the next thing to mend, since a make signoff has to end inside one session.
