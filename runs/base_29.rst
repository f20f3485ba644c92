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
============= ======== ==============================================================================

The stages up to the tree gave the same figures as base_28 at 8 threads and as exp48 (the same netlist at
8 threads, stopped during its global route when this run started). The global route did not: base_28's hold
repair inserted 1,106 buffers there, this one 75.
