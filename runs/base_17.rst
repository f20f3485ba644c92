base_17: the revisions routed from the kept guides
===================================================

In base_16's ``make signoff`` both revisions failed sign-off on the slew of base nets that their first
route had moved (runs/base_15.rst): the revision ECO removed every signal wire and routed the block again
from a new global route, which took ``_10380_`` and ``_10382_`` (``line_data[354]`` and ``[352]`` QN,
three loads each) from 214.1 and 159.9 ps at SS to 361.0 and 357.6 ps in bte_fair_16, and ``net3587``
from 282.1 to 397.3 ps in bte_huge_16; bte_huge_16 also added 152 cells against the 150 allowed. This
record holds the changes to the revision ECO (flow/lib/eco_revision.tcl), the trials on a copy of
base_16's build folder that found them, and base_17, the ``make signoff`` of commit 3d73b54 from a clean
clone with an empty build folder (8 threads for the base, 4 for each revision).

The changes
-----------

3d73b54:

- The revision's first route removes every signal wire but the untouched clock nets' and routes the block
  in detail from the guides in the database: the base's own for the nets that the edits left, the
  incremental global route's for the touched ones. A net with pins on two or more cells but no guide
  would get new guides first; base_16's final database has none (a probe counted 0).
- The repair of the change's nets uses a slew margin of 20% in place of the base ECO's 50%. At 50% the
  repair in bte_huge_16 put 8 of its 14 buffers on four nets of the change at 158 to 178 ps at SS
  (``_16364_``, ``_01845_``, ``_01527_``, ``_01714_``: a ``load_slew`` and a ``wire`` buffer each).
- The design-rule step on the routed wires no longer skips nets of fewer than four loads: the driver of
  such a net takes the strongest cell of its kind (same name but the drive, same threshold and pins, not
  in the placement's dont_use list), registers included; a net whose driver is the strongest already is
  split from two loads on, and a net of one load is left to the final step with a warning.

990577f:

- The repair and design-rule steps set the resizer's parasitics source to placement
  (``est::set_parasitics_src placement``) after opening the global router's incremental session, so
  that changed nets are estimated on Steiner trees, as in the base's timing ECO sessions, and every other
  net keeps its extracted parasitics.

Trials on base_16's build folder
--------------------------------

A copy of base_16's build folder (rel20) took ``make rev-bte_huge`` and ``make rev-bte_fair`` at 3d73b54,
4 threads each; make rebuilt only the revisions' ECO stage.

The route from the kept guides ended at 0 markers in both (70,616 and 70,387 signal wires removed, no net
without a guide). Slew at SS after it, against base_16 and against the full reroute of base_16's
revisions (``6_1_eco_route``, extracted):

=============== ============ ===================== ================ ===================
Net             base_16      bte_huge_16 (full)    bte_huge_16b     bte_fair_16b
=============== ============ ===================== ================ ===================
``_10380_``     214.1 ps     325.2 ps              213.9 ps         212.0 ps
``_10382_``     159.9 ps     296.9 ps              160.2 ps         159.4 ps
``net3587``     282.1 ps     397.3 ps              284.8 ps         276.6 ps
``_17106_``     20.6 ps      406.3 ps              188.6 ps
=============== ============ ===================== ================ ===================

``_17106_`` has one load in the base and gains one of the change (``eco_huge_u62/A``) in bte_huge. After that route one base net (``_66060_/A1``, ``_69764_/A``) stood at 322.6 ps in bte_huge_16b and
324.6 ps in bte_fair_16b, and the change's own nets of bte_fair up to 341.2 ps, all for the repair step.
bte_fair_16b was stopped by hand in its repair step to free memory for base_17's detailed route.

bte_huge_16b's repair then went wrong in two ways. Its timing repair saw the change's paths at +13.0 ps
after sizing 128 cells, while the extracted route gave -26.4 ps (bte_huge_16: +10.4 ps seen, -4.8 ps
extracted), and it warned 126 times of missing routes on the change's nets::

    [WARNING EST-0026] Missing route to pin eco_huge_u63/Y in net eco_huge_n77.

Its design-rule step then stopped on a base net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire8119/Y' and net 'net8093'
    at grid (221445, 855): found route to 2 pins, expected 16

Without the full global route, the router's session held routes only for the nets that it had routed
there, and the resizer estimated changed nets on those routes. A probe that loaded bte_huge_16b's repaired
database in a fresh session, routed one net incrementally and ran ``repair_design`` did not stop, with the
source set to placement or not; the fault needs the session's earlier routes. Commit 990577f sets the
source to placement before both repairs. ``bte_huge_16c``, the same trial at 990577f, was stopped by hand
in its detailed route when base_17's base was done, since the revisions on base_17 at the same commit
carried the same test.

base_17
-------

base_17 is ``make signoff`` from a clean clone of 3d73b54, started at 01:27 with an empty build folder.
The flow of the base is that of 471068a (base_16); only flow/lib/eco_revision.tcl differs.

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     93 s
floorplan     56 s
place         720 s    setup -76.8 ps, TNS -9,550.6 ps (ideal clocks), as base_16
tree          467 s    setup -14.0 ps at SS, TNS -122.4 ps, hold -28.6 ps, as base_16
global route  918 s    setup -11.4 ps at SS, TNS -17.9 ps (base_16: -6.7 and -17.6 ps)
route         1,401 s  0 violations
timing ECO    2,907 s  clean after two rounds
final         189 s    setup +11.4 ps at SS, hold +14.0 ps at SS (two corners in one session)
GDS           16 s
============= ======== ==============================================================================

The stages up to the tree repeated base_16's figures exactly; the global route did not (-11.4 against
-6.7 ps at SS), with the same inputs and 8 threads, while trials ran beside it on the machine, so from the
global route on base_17 is a layout of its own. The checks of the route: setup at SS -31.0 ps (TNS
-451.3 ps), hold at FF -4.6 ps, 206 slew misses at SS, clock-pin slew at TT 52.3 ps. The rounds:

====== ======================================================== ============= ============ ============ ======
Round  Changes and route                                        Setup SS (ps) Hold TT (ps) Hold FF (ps) Slew
====== ======================================================== ============= ============ ============ ======
1      27 hold buffers removed; 1,631 buffers and 430 resizes   -30.0         4.8          -4.1         0
       for design rules, 713 and 118 hold buffers; 2,921 new
       or resized cells, every signal net and 88 clock nets
1      swaps (163 and 5 cells in two passes)                    +7.9          4.8          -4.1         0
2      145 and 28 hold buffers; 181 new or resized cells, 374   +10.8         13.3         12.0         0
       nets routed again (353 with changed pins), 0 markers
====== ======================================================== ============= ============ ============ ======

Sign-off of the base, ``signoff run signoff/bte.toml -j 8 --record`` inside the make signoff::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks from the sign-off run's timing (ps):

====== ====== ============ ===========
Mode   Corner Setup        Hold
====== ====== ============ ===========
func   SS     +10.8        +13.8
func   TT     +133.9       +13.3
func   FF     +197.3       +12.0
shift  SS     +255.9       +13.8
shift  TT     +717.4       +13.3
shift  FF     +770.1       +12.0
====== ====== ============ ===========

Setup TNS and hold TNS are 0 at every corner and mode. Worst clock-pin slew at TT 52.9 ps; static IR drop
2.104% (14.7 mV); power 142.6 mW, leakage 1.92 mW; cell area 9,820.9 um2; wire length 671,575 um; bench
line rates 99.97 and 100, put latency 7 cycles.

The own checks inside the make signoff (``make checks``): utilization over the L 55.9% (16,695 of
29,864 um2), SLVT 2.0% of 71,722 cells; core_clk at SS mean 471.0 ps, skew 98.3 ps, at FF 289.2 and
72.5 ps, at TT 355.3 and 80.7 ps (runs/clocks.txt). The floorplan check fails on the late-change density:
the transmit select's windows hold 47.8% against the block's mean of 42.5% (the page-end registers'
38.0%), the item of the ``spare_cells`` row in signoff/pending.
