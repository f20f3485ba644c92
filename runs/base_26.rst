base_26: the first make signoff of the mended RTL
=================================================

base_26 is ``make signoff`` from a clean clone of 0ecd63f, started at 20:21 with an empty build folder and
8 threads. Its RTL mends four defects of release 1.0 (README, This commit), and its timing ECO measures the
port registers' clock window on the routed database and mends registers beyond 38 ps (doc/plan.rst,
Clocks). It gave SIGNOFF FAIL on the base, on setup at SS alone (-19.8 ps), and it built no revision,
because the session that ran it ended during the base's own checks.

Two runs came before it in the same session. ``route_5363ce7`` built release 1.0 (5363ce7) through the
detailed route, to try the port-window step on a routed database. ``rel40`` was a make signoff of c6549f2,
the first commit with the mends, and was stopped after placement (below).

The port window on release 1.0's route
--------------------------------------

A ``make signoff`` of 5363ce7 from a clean clone, after base_25, had failed sign-off's clocks check on all
three revisions with ``put_data[479]`` 59.0, 59.7 and 59.3 ps from the ``core_clk`` mean at SS, against
47.06 ps, where base_25 had passed at 32.6 ps. In ``route_5363ce7`` the same register stood at +66.7 ps
already after the detailed route, before any ECO round, so the tree stage's aim on estimated wires decides
nothing for that leaf. ``flow/lib/port_window.tcl`` was tried on that route with an aim of 25 ps, to make
it mend more than one register:

=========== ============================================= ================================================
Attempt     Mend                                          Result at SS
=========== ============================================= ================================================
measure     (none)                                        worst ``put_data[479]`` +66.7 ps, 16 outside 25 ps
1 (aim 25)  3 late registers fed from above their leaf,   0 violations, no open net, 13.8 min at 4 threads;
            13 early ones behind a BUFx4                  ``put_data[479]`` +42.1 ps, 47 outside 25 ps
2 (aim 38)  ``put_data[479]`` fed from above again        worst ``u_tracker.update_id[6]`` +31.0 ps, 0
                                                          outside 38 ps
=========== ============================================= ================================================

Each step up the tree took ``put_data[479]`` about 25 ps earlier. The registers fed from above at 25 ps
moved their neighbours on the same upper nets by a few picoseconds, which is why the flow's aim is 38 ps
and not tighter.

rel40: the port gating in the reset tree
----------------------------------------

c6549f2 gated the four core ports inside their units with the synchronized core reset. rel40 placed at
-64.7 ps, TNS -6,605.8 ps, against -37.0 and -570.3 ps for 5363ce7. ``core_reset_n``'s buffer tree (four
levels, 407 ps at placement) sat in the ``tx_valid`` output path (-61.8 ps) and, through the gated signals
used inside the units, in the transmit load, intake and AR skid paths. 0ecd63f gates the ports at the top
with a synchronizer of their own, and the units use their flops. base_26 placed at -79.1 ps but TNS
-2,474.9 ps, and its tree stage ended at -0.3 ps.

The base
--------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     81 s     54,757 cells, 13,765.0 um2
floorplan     52 s
place         825 s    setup -79.1 ps, TNS -2,474.9 ps (ideal clocks); worst path the 32-bit
                       translation-fault counter's carry chain
tree          543 s    setup -0.3 ps at SS, TNS -0.6 ps, hold -18.4 ps
global route  774 s    setup -15.6 ps at SS, TNS -25.8 ps (base_25: -15.0 ps)
route         1,344 s  0 violations
timing ECO    10,872 s four rounds, three of them routed again in full after DRT-1231 or a failed
                       incremental route; setup at SS -19.4, -72.7 after the first full route, -34.2
                       after 377 SLVT swaps, -5.6, -24.3 and -19.8 ps at the end, hold +6.5 ps at FF
final         166 s    setup -19.9 ps at SS, TNS -29.3 ps
============= ======== ==============================================================================

Sign-off passed every check but ``slack``:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 163 s
           fail setup/func/SS: -0.019836 ns (at least 0), ack_data[6] to
           u_tracker.u_counts.g_128x64.u_macro/wdata_in[27]; 2 of 23266 endpoints miss, by 0.02921 ns in all
   SIGNOFF FAIL bte (not signed off): 26 passed; failed: slack

The own checks that ran passed: utilization 56.0%, SLVT 2.4%, the late-change windows at 15.2% and
35.8% against a mean of 42.5%, 16 chains balanced, the clock check at SS, FF and TT (the port-register
window among them), the scan-shift simulation through every chain and the reset simulation on the RTL
and both netlists.

The failing path
----------------

The worst path starts at the ``ack_data`` port, whose input delay is 0.375 ns after the mean clock
arrival, and runs through the ID multiplexer, the compare with the update stage's ID, the write-back
skip and a 39-load select buffer into the count RAM's write data. The RAM's clock arrives 48 ps before
the mean, so the path had 0.44 ns for 0.46 ns of logic and wire. Every cell was already SLVT after the
first round, and the incremental rounds can only swap and size. The register file's address comes from
the same port through the same multiplexer.

========================================= =========== ===========================================
Path                                      Slack at SS Cells
========================================= =========== ===========================================
``ack_data[6]`` to count RAM ``wdata``      -19.8 ps  input buffer, AO21, XNOR2, AND4, AND5, AOI21,
                                                      INV, AO21, BUFx6f, BUFx16f, OA21
========================================= =========== ===========================================

386b09f puts a port register in front of the tracker's accept stage, for withheld counts and network
acknowledgments alike, so that the RAM's address and write data start at flops. Nothing else in the
flow changed for it. The run of that commit is base_27.
