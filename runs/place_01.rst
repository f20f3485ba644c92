First placement of the whole RTL
================================

The first run of the complete RTL (commit 30e6878, ``SPLIT_CONTEXTS`` = 4) through synthesis, floorplan and placement, with ``make place NUM_THREADS=6``. It decided the number of contexts and showed that the placed design meets the trial target of -47 ps at SS.

Synthesis gave 54,079 cells, of which 4,186 are the BUFx2 that ``insbuf`` puts on assignments and ports and 2 are ties, so 49,891 are logic cells. Separate syntheses of the same RTL with 2 and 3 contexts gave 41,613 and 45,681 logic cells (45,071 and 49,467 in all), so 4 contexts come nearest the planned 50,000 and keep the full-rate transfer at 256 bytes.

::

    1_synth.v 61 s
        54079 1.37E+04 cells
    2_floorplan.odb 44 s
    3_place.odb 439 s
    3_place: wns -20.5 ps tns -569.0 ps hold 18.7 ps
    Total          3837083        950608           24.77%             4 /  4 / 19

The worst paths are the tracker's 32-bit over-count counter (-20.5 ps), whose increment was mapped as a ripple chain of 13 OR gates, and the count RAM's read, subtract and write-back loop (-18.4 ps), which is the tracker's single-cycle loop and starts at the macro's 220 ps clock-to-output (typical view with 10% derate, so an estimate). Both are within reach of clock-tree skew and sizing. The global-route estimate overflows by 19 in all, on 11 tiles at the border between the ROB and the mouth (x from 95 to 107 um, y from 35 to 56 um), and nowhere in the arm.

=============== ========== ========== =========== ========== ===============
Run             WNS (ps)   TNS (ps)   Hold (ps)   Overflow   Cells placed
=============== ========== ========== =========== ========== ===============
place_01        -20.5      -569.0     18.7        19         54,921
=============== ========== ========== =========== ========== ===============

Timing here uses ideal clocks, the SS corner with 5% OCV and 30 ps of setup uncertainty, and the macros' typical view with a 10% derate. Nothing after placement was run.
