base_10: make signoff in one piece at a3ff272, and a third try at the late-change density
===========================================================================================

base_10 is ``make signoff`` from a clean clone of commit a3ff272, started at 12:16 with an empty build
folder, 8 threads for the base and 4 for each revision. Its flow is base_07's with the hold ECO after the
rounds (``flow/lib/hold_eco.tcl``), the global router's leave to end a round's route with an overflow, and
the revision ECO of a3ff272. It ended at 15:05 with ``make signoff exit 2``: **SIGNOFF FAIL** on the base
(25 checks passed; slack, clocks and electrical failed). The revisions' builds were stopped by hand at
14:45 (below), so their sign-off runs found no database and failed.

Stages
------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
place         678 s    setup -76.8 ps, TNS -9,550.6 ps (ideal clocks), as base_07
tree          473 s    setup -14.0 ps at SS, TNS -122.4 ps (base_07: -122.3 ps), hold -28.6 ps
global route  725 s    setup -2.3 ps at SS (base_07: -11.1 ps)
route         1,336 s  0 violations
timing ECO    4,791 s  three rounds, setup still missed; the database is kept for sign-off
============= ======== ==============================================================================

The placement repeats base_07's to the tenth of a picosecond, and the tree's figures differ from base_07's
by 0.1 ps of TNS; from there on the two runs part, although the scripts and the thread count of these
stages were the same. The rounds, with the checks of ``eco_rounds.sh`` (each corner and mode in a session of its
own):

====== ================= ============================== ============== ==================
Round  Setup SS, routed  Swaps (cells), setup SS after  Hold FF        Clock-pin slew TT
====== ================= ============================== ============== ==================
1      -58.5 ps          197, +8.0 ps                   -9.4 ps        69.8 ps
2      -42.1 ps          37, -14.4 ps                   +4.7 ps        76.4 ps
3      -48.0 ps          156, -22.0 ps                  -3.3 ps        78.0 ps
====== ================= ============================== ============== ==================

Each round repaired setup and hold and then routed every signal net again (3,456, 638 and 352 new or
resized cells; 87, 21 and 14 clock nets routed again), and each route took setup at SS back to between
-42 and -59 ps. In base_07 the same rounds left -141.9, -35.3 and -17.0 ps, and the swaps closed rounds 2
and 3. Here the swaps stop where every cell of the worst paths is SLVT already: the timing ECO does not
converge on itself, and its result depends on the route's variation from run to run. The hold ECO did not
run, since setup missed too.

Sign-off
--------

``signoff run signoff/bte.toml -j 8 --record`` on base_10's final database::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 13 pins over; worst u_axi_read.ar_skid_addr[12]$_DFF_P_/SE 0.3281 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed
            fail setup/func/SS: -0.021996 ns (at least 0), ack_data[6] to u_tracker.update_queued[10]$_DFF_P_/D; 23 of 23255 endpoints miss
            fail hold/func/FF: -0.003286 ns (at least 0), u_desc_queue.g_half[0].u_ram.wdata[85]$_DFF_P_/QN to u_desc_queue.g_half[0].u_ram.g_256x128.u_macro/wd_in[85]; 1 of 23255 endpoints miss
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 78.04 ps (at most 60), u_rotator.g_merge_slice[1].data[3]$_DFF_P_/CLK; 3 of 11053 pins over
    SIGNOFF FAIL bte (not signed off): 25 passed; failed: slack, clocks, electrical

Every other check passed, LVS, DRC, routing, equivalence, IR drop and the bench among them. Against
base_07d (runs/base_07.rst), which passes: setup at SS -22.0 against +5.3 ps, hold at FF -3.3 against
+3.4 ps, clock-pin slew at TT 78.0 against 35.6 ps (3 pins of one rotator merge slice's leaf), and 13
scan-enable pins at FF at 328 ps against the 320 ps limit after the third round's route. The own checks
(``make checks``): utilization over the L 56.2%, SLVT 2.8%; core_clk at SS mean 487.4 ps and skew
147.5 ps, at FF 301.7 and 105.7 ps (base_07d: 468.3/98.1 and 287.8/69.9); scan shift through all 16
chains and the four-state reset simulation pass; the floorplan check fails on the transmit select's
density (48.0% against the mean of 42.8%; the page-end registers' windows 38.3%).

base_10 therefore does not replace base_07d, and runs/signoff.csv and runs/clocks.txt keep base_07d's
figures.

Revisions in base_10
--------------------

Both revision builds started after the base's views at a3ff272's revision ECO, which swaps threshold
voltages by ``repair_timing`` in its routed session. That ECO had just given 64 open nets in bte_huge_07i
on base_07d (runs/revisions.rst), and base_10's base had missed sign-off, so both builds were stopped by
hand during their first route to leave memory and cores to the corrected ECO (commit a1c6ced) on base_07d.

The late-change density, third try (``place_10r``)
--------------------------------------------------

The transmit select's two 20 um windows (about ``tx_valid`` and ``u_tx.skid_valid``) hold, in base_07d's
final database, 385 um2 of standard cells: 189 um2 of registers (the transmit pipeline's registers sit
at the transmit port's pins), 113 of logic, 40 of clock buffers, 16 of hold buffers and 26 of other
buffers. After placement they held 315 um2 (39.4%); the tree, the repairs and the hold buffers add the
rest.

The third try kept a square of 8 um at each of the two registers free from placement to fill: a hard
placement blockage, cut about the tap cells in it, made right after the windows' spread, kept through
every legalization and removed before fill (``place_10r``, a3ff272 with that change, 4 threads, stopped by
hand after the tree). The detailed placer kept the squares clear (no cell in them at placement and after
the tree), but the cells that it moved out stayed inside the windows, and the registers moved up to
4.6 um, which moves the windows with them:

================ ================ ============
Stage            base_10          place_10r
================ ================ ============
placement        39.4%            41.8%
tree             45.9%            45.1%
================ ================ ============

against a final mean of 42.8%. The tree stage's setup at SS was -6.4 ps (base_10: -14.0 ps). With the
tree's buffers still going to the windows, the final density would stay above the mean, so the change was
not taken into the flow. The three tries (spread after global placement: 48.1% in base_07d and 48.0% in
base_10; spread after the port buffers: met the mean but cost 231.2 ps of setup at placement and 358
global-routing overflows, base_09; the reserve above) all miss, and the ``spare_cells`` row in
signoff/pending stays with that record. What limits it is the transmit pipeline's registers, a quarter of
the windows' area on their own, which timing keeps at the port.
