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

The make signoff went on to the revisions at 3d73b54 beside the base's sign-off run. Their ECO stage and
sign-off runs were stopped by hand within three minutes, since that commit's revision ECO had stopped on
RSZ-0074 in bte_huge_16b; the make signoff then ended with its status 2, the base's sign-off and own checks
complete. The scan-shift simulation passes through all 16 chains (724 or 725 flops on ``core_clk``, 172 on
``ctrl_clk``), the four-state reset simulation passes on the RTL and both netlists, and the final netlist
holds 11,201 hold buffers.

``signoff run signoff/bte.toml -j 4 --release`` on base_17's final database, from a clone of c71c850
(whose ``runs/signoff.csv`` holds base_17's ``bte`` rows): SIGNOFF PASS, 29 checks passed; not applicable:
frozen, antenna, rebuilt, levels, faults.

Revisions on base_17
--------------------

A copy of base_17's build folder took ``make rev-bte_huge`` and ``make rev-bte_fair`` at 990577f, 4
threads each, side by side, then ``signoff run signoff/NAME.toml -j 4 --record`` and ``make
rev-NAME-checks`` for each, the steps of ``make signoff``'s loop; make rebuilt the revisions' stages from
the patched RTL on and took the base's as built.

============================== ============================ ==================================
Figure                         bte_huge_17                  bte_fair_17
============================== ============================ ==================================
Route from the kept guides     70,647 wires, 0 markers      70,875 wires, 0 markers
Change's paths after the route -258.2 ps at SS              +3.4 ps at SS
Repair                         111 cells resized, no buffer 8 cells new or resized (2 buffers)
Repair, extracted              -26.0 ps at SS               +3.4 ps at SS
Design-rule step               0 cells                      0 cells
Swaps                          43 cells, +1.6 ps at SS      15 cells, +10.9 ps at SS
Hold ECO                       none needed                  none needed
ECO stage to the swaps         4,736 s                      3,915 s
Added, resized, moved, removed 138, 123, 6, 46              16, 18, 1, 1
Nets rerouted (sign-off)       48,160                       47,544
Verdict                        SIGNOFF PASS, 29 checks      SIGNOFF PASS, 29 checks
============================== ============================ ==================================

bte_fair_17's sign-off (``--record``)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS bte_fair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS, TT and FF +10.9, +137.6 and +197.8 ps in func and +216.9, +717.8 and +770.4 ps in shift;
hold +14.1, +14.2 and +10.8 ps in func and +14.2, +14.2 and +10.8 ps in shift. Worst slew 309.2 ps at SS,
clock-pin slew at TT 53.3 ps, IR drop 2.10%, power 142.6 mW, get share under saturating puts 29.35%, gets
alone at 99.9% of line rate. Sign-off counts 47,544 nets rerouted, since every signal net was routed again
in detail from the guides. Its own checks: scan shift through all 16 chains, the reset simulation of the
patched RTL and both netlists and the clock report pass (core_clk at SS mean 471.3 ps, skew 98.0 ps);
the floorplan check fails on the late-change density (47.8% against 42.5%).

``signoff run signoff/bte_fair.toml -j 4 --release`` on bte_fair_17, from a clone of dbebd3e (whose
``runs/signoff.csv`` holds bte_fair_17's rows): SIGNOFF PASS, 30 checks passed; not applicable: antenna,
rebuilt, levels, faults.

bte_huge_17's sign-off (``--record``)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS bte_huge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS, TT and FF +1.6, +136.1 and +197.5 ps in func and +239.5, +716.4 and +769.2 ps in shift;
hold +14.2, +13.5 and +10.9 ps in func and +13.6, +13.9 and +10.9 ps in shift. The 1.6 ps at SS is the path
from a split context's ``lookup_page[8]`` into the transmit side's ``head_bytes_m1[4]`` (sign-off's setup
report); the repair's worst after its route, -26.0 ps from the splitter's ``packet_turn[1]`` into a transmit
packet group's clock-gate enable, was mended by the swaps. Worst slew
305.3 ps at SS, clock-pin slew at TT 54.1 ps, IR drop 2.10%, power 142.6 mW. 138 cells added, the change's
130 gates and 8 flops and no repair buffer (bte_huge_16: 152), against the limit of 150. Sign-off counts
48,160 nets rerouted. Its own checks: scan shift through all 16 chains, the reset simulation of the patched RTL and both netlists and the clock report pass (core_clk at SS mean 471.2 ps, skew 98.2 ps); the floorplan check fails on the late-change density
(transmit select 47.8% against 42.5%, page compare 38.3%).

``signoff run signoff/bte_huge.toml -j 4 --release`` on bte_huge_17, from a clone of 4d7cfe2 (whose
``runs/signoff.csv`` holds bte_huge_17's rows): SIGNOFF PASS, 30 checks passed; not applicable: antenna,
rebuilt, levels, faults.

bte_huge_17's repair again warned of missing routes on the change's nets (276 EST-0026; bte_fair_17's
none), so 990577f's parasitics source did not reach the estimates that the resizer's timing repair
makes in the session that routed the edits; the design-rule steps did not stop in either revision. bte_huge_17's repair
saw its paths met where the extracted route left -26.0 ps, and the base's threshold swaps made up the
difference with 1.6 ps to spare. Splitting the repair and design-rule steps into sessions of their own, as
the base's timing ECO runs its repairs (0 such warnings in base_17's rounds), is the next step and is not
in the flow.

Runs of 990577f from a clean clone
----------------------------------

``base_18``, a make signoff of 990577f from a clean clone, started at 03:53 at low priority beside the
revisions on base_17. Its global route gave -2.3 ps at SS (base_16 -6.7, base_17 -11.4 ps, from the same
inputs at 8 threads), and the kernel killed its timing ECO's first route for memory at 05:13 (13.2 GB,
while both revisions' sign-off runs held theirs). ``base_19``, the same again, started at 05:15 beside
the revisions' sign-off and ``--release`` runs; its tree stage gave TNS -122.3 ps at SS against -122.4 ps in
base_16, base_17 and base_18, and it was stopped by hand at 06:03 in its detailed route, since it could not end in the time left, to free
memory for a trial of the repair and design-rule steps in sessions of their own
(``bte_huge_17d``, on a copy of base_17's build folder, not in the flow and not ended when this record was
written).

Hand-off views
--------------

``make views`` inside base_17's make signoff and ``make rev-NAME`` for each revision wrote the GDS, the
LEF, Liberty at SS, TT and FF (one corner a session, without the driving cells), the Verilog netlist, SPEF
for each corner and SDC for both modes. The LEF read-back check passed for all three (``bte.lef has the L
outline, with 1836 pins and the notch free``), and each model gave arcs to 1,538 ports and none to 296:
145 constant in func and 151 inputs that no cell reads (``views_SS_untimed.txt``); the two supply ports
have none by design. The known limits are those of doc/integration.rst: ctrl_clk's ports are timed
against core_clk, there is no Liberty model of shift mode, one RC rule set serves every corner, the SRAMs are timed from typical views
only, and the kit's technology LEF has no OVERLAP layer of its own.
