# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_17](doc/bte_routed.png)

The picture shows the routed base `base_17` (make signoff at 3d73b54): the L with the notch at the top right, which belongs to the neighbouring block, the reorder buffer's register files in the south-west, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, and the M7 supply straps over the standard cells.

## Release 1.0

Release 1.0 is the repository at the commit that carries this README. It holds the base `bte` and the two late changes `bte_huge` (2 MB pages) and `bte_fair` (get fairness) as ECO revisions of it. **All three pass sign-off on one base:** base_17, the `make signoff` of commit 3d73b54 from a clean checkout, gave SIGNOFF PASS on `bte` (28 checks, and 29 with `--release`), and `make rev-bte_fair` and `make rev-bte_huge` at commit 990577f, run on a copy of base_17's build folder, gave SIGNOFF PASS on both revisions (29 checks each, and 30 with `--release`). **One `make signoff` has not yet given all three, so the release is not signed off as the statement of work asks.**

base_21 (451aa27) built all three and failed all three on the port registers' clock spread alone, which fabc41c mends, and base_22, the base alone at fabc41c, passed (runs/base_21.rst). The latest, base_23, the make signoff of ef28ba5 from a clean checkout, missed setup at SS by 43.5 ps after the timing ECO's four rounds and was stopped before its final stage, with no verdict (runs/base_23.rst). Its second round had stopped on a pin name with brackets (FLW-0107) and routed every net again, and in its third and fourth rounds pin swaps hid a 97 um wire's delay from the repair, which saw the miss closed. Commits 3c56b52 and 819ec3e mend both; a fifth round with their flow on base_23's database was clean at every corner (setup at SS +4.3 ps). 3c56b52 also holds the late-change registers in place while their windows are spread, which on base_22's inputs met the density target after placement and after the tree for the first time (33.7% against a mean of 40.6% after the tree), and setup at placement went from -76.8 to -37.0 ps.

base_24, the make signoff of 819ec3e for the base alone (`make signoff REVISIONS=`) from a clean checkout, gave **SIGNOFF PASS** on `bte` (28 checks; timing ECO clean after two rounds; setup at SS +18.5 ps) and passed every own check, the late-change density included (transmit select 36.0% and page-end registers 18.1% against a mean of 42.4%), 1 h 41 min after its start. It built no revision, so it is not a release run; both revisions, started by hand on its build folder with the commands that make signoff runs, gave **SIGNOFF PASS** on `bte_fair` (29 checks; 19 cells added, 2 moved; setup at SS +13.8 ps) and on `bte_huge` (29 checks; 138 cells added, 11 moved; setup at SS +13.7 ps), and every own check passed on both. So at 819ec3e all three pass sign-off and every own check, but from the base's make signoff plus two revision builds by hand, with no `--release` run: one `make signoff` of all three from a clean checkout, then `--release` for each, is what remains for release 1.0 (runs/base_23.rst).

Earlier make signoff runs missed for other causes: base_20 (8bf78a0) on setup and slew at SS, which 24422ce mends, base_18 on memory and base_19 on time (runs/base_17.rst, runs/base_20.rst). Every own check passes on the release's three but the late-change density (below).

| Revision | Run | Build | Verdict |
|---|---|---|---|
| `bte` | `base_17` (runs/base_17.rst) | `make signoff` from a clean clone of 3d73b54, started with an empty build folder, no stage run or stamp touched by hand | **SIGNOFF PASS**, 28 checks passed (`--record`), and 29 with `--release` (from a clone of c71c850, whose `bte` rows are base_17's); timing ECO clean after two rounds; the own floorplan check fails on the late-change density |
| `bte_fair` | `bte_fair_17` (runs/base_17.rst) | `make rev-bte_fair` at 990577f on a copy of base_17's build folder, then its sign-off run (`--record`) and own checks, as `make signoff` runs them | **SIGNOFF PASS**, 29 checks passed (`--record`), and 30 with `--release` (from a clone of dbebd3e); 16 cells added, 18 resized, 1 moved, 1 removed; equivalence with the patched RTL passed |
| `bte_huge` | `bte_huge_17` (runs/base_17.rst) | `make rev-bte_huge` at 990577f on the same copy, then its sign-off run and own checks | **SIGNOFF PASS**, 29 checks passed (`--record`), and 30 with `--release` (from a clone of 4d7cfe2); 138 cells added (all of the change), 123 resized, 6 moved, 46 removed; equivalence with the patched RTL passed |
| `bte` | `base_24` (runs/base_23.rst) | `make signoff REVISIONS=` from a clean clone of 819ec3e, empty build folder: the base alone | **SIGNOFF PASS**, 28 checks (`--record`, rows not committed; no `--release`); timing ECO clean after two rounds, setup at SS +18.5 ps, hold at FF +8.6 ps; every own check passed, the late-change density included |
| `bte_fair`, `bte_huge` | `bte_fair_24`, `bte_huge_24` (runs/base_23.rst) | the revision commands of make signoff, by hand in base_24's build folder beside its sign-off | **SIGNOFF PASS** on both, 29 checks each (rows not committed, no `--release`); bte_fair 19 added, 8 resized, 2 moved, 1 removed, setup at SS +13.8 ps; bte_huge 138 added, 69 resized, 11 moved, 44 removed, setup at SS +13.7 ps; equivalence passed and every own check passed on both |
| `bte` | `base_23` (runs/base_23.rst) | `make signoff` from a clean clone of ef28ba5 (flow of fabc41c), empty build folder | no verdict: the timing ECO missed setup at SS by 43.5 ps after four rounds (FLW-0107 in the second, pin swaps on extracted wires in the third and fourth), and the run was stopped by hand before its final stage; no revision built |
| `bte` | `base_23r5` (runs/base_23.rst) | trial: a fifth timing-ECO round with 819ec3e's flow on a copy of base_23's build folder, run by hand | clean at every corner and mode, setup at SS +4.3 ps; not carried on to the final stage or sign-off |
| `bte` | `base_21` (runs/base_21.rst) | `make signoff` from a clean clone of 451aa27 (flow of 24422ce), empty build folder | **SIGNOFF FAIL**, 27 passed; failed: clocks (six port registers 53.9 ps from the mean clock arrival at SS, 47.1 ps allowed); timing ECO clean after four rounds, setup at SS +14.9 ps |
| `bte_fair` | `bte_fair_21` (runs/base_21.rst) | inside base_21's make signoff | **SIGNOFF FAIL**, 28 passed; failed: clocks (the base's port registers, 53.5 ps); 17 cells added, 21 resized, 0 moved, 1 removed; equivalence passed |
| `bte_huge` | `bte_huge_21` (runs/base_21.rst) | inside base_21's make signoff | **SIGNOFF FAIL**, 28 passed; failed: clocks (51.1 ps); 138 cells added, 75 resized, 16 moved, 46 removed; equivalence passed |
| `bte` | `base_22` (runs/base_21.rst) | `make signoff REVISIONS=` from a clean clone of fabc41c, empty build folder: the base alone | SIGNOFF PASS, 28 checks (`--record`, rows not committed; no `--release`); timing ECO clean after two rounds, setup at SS +12.8 ps, port registers within 29.4 ps of the mean at SS |
| `bte_fair`, `bte_huge` | `bte_fair_22`, `bte_huge_22` (runs/base_21.rst) | the revision commands of make signoff, by hand in base_22's build folder | SIGNOFF PASS on both, 29 checks each (rows not committed, no `--release`); own checks not ended at the time of writing |
| `bte` | `base_20` (runs/base_20.rst) | `make signoff` from a clean clone of 8bf78a0 (flow of 990577f), empty build folder | **SIGNOFF FAIL**, 26 checks passed; setup at SS -1.3 ps and 4 pins over the slew limit after three timing-ECO rounds; its revisions stopped by hand when they started |
| `bte` | `base_20r` (runs/base_20.rst) | trial: base_20's timing-ECO database, a fourth round with 24422ce's flow, the final stage, GDS and sign-off, run by hand | SIGNOFF PASS, 28 checks (no `--record`, no `--release`); setup at SS +16.9 ps, no slew miss; a trial, not a signed-off revision |
| `bte` | `base_16` (runs/base_15.rst) | `make signoff` from a clean clone of 471068a | SIGNOFF PASS, 28 checks passed, 29 with `--release`; its revisions (bte_fair_16, bte_huge_16) gave SIGNOFF FAIL on the slew of base nets that their first route had moved, and bte_huge_16 on 152 cells added |
| `bte_fair`, `bte_huge` | `bte_fair_07k`, `bte_huge_07m` (runs/revisions.rst) | the steps of `make rev-NAME` at 31e6d0c to 5fa4ee9, run by hand on the earlier base base_07d | SIGNOFF PASS, 30 checks each with `--release`; superseded by bte_fair_17 and bte_huge_17 |

**How the revisions closed on the signed-off base.** In base_16's make signoff the revision ECO removed every signal wire and routed the block again from a new global route, which took two base nets of the transmit line registers from 214.1 and 159.9 ps of slew at SS to 361.0 and 357.6 ps, over the 320 ps limit, and `net3587` from 282.1 to 397.3 ps. From 3d73b54 the revision's detailed route follows the guides in the database, the base's own for every net that the edits leave, so in trials on a copy of base_16 those three nets stayed within 6 ps of the base (runs/base_17.rst); the repair of the change's nets uses a 20% slew margin in place of 50%, which had spent 8 of bte_huge_16's 14 buffers on nets at half the limit (bte_huge_17 added none: 138 cells, all the change's); and the design-rule step upsizes the drivers of nets of fewer than four loads. 990577f sets the resizer's parasitics source to placement in both repairs, after the router's partial routes had stopped a trial's design-rule step on RSZ-0074; on base_17 neither revision's design-rule step found a net over a limit, and the repair still estimated on those partial routes (listed under Open).

**How the base closed in one piece.** From 0a50ba0 to 471068a the timing ECO's rounds after the first route only the nets that they changed, inside the global router's incremental session; registers near the clock-pin slew limit and far from their leaf buffer get a clock buffer of their own; and such rounds repair design rules without margin (runs/base_15.rst). base_16 was clean after three rounds, base_17 after two (setup at SS from -31.0 ps after the route to +10.8 ps). The RTL is frozen at commit e3a98ff (doc/plan.rst, Late changes), and the outline is the one fixed at the first freeze.

## Targets and results

| Target | Specification | `bte` (base_17) | `bte_huge` (bte_huge_17) | `bte_fair` (bte_fair_17) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks passed; 29 with `--release`) | **SIGNOFF PASS** (29 checks passed; 30 with `--release`, from a clone of 4d7cfe2) | **SIGNOFF PASS** (29 checks passed; 30 with `--release`, from a clone of dbebd3e) |
| Cells added, resized, moved, removed against base_17 | at most 150 added, 400 moved | (the base) | 138, 123, 6, 46 | 16, 18, 1, 1 |
| Setup at SS, TT, FF, `func` | 941.176 ps period met | +10.8, +133.9, +197.3 ps | +1.6, +136.1, +197.5 ps | +10.9, +137.6, +197.8 ps |
| Setup at SS, TT, FF, `shift` | met | +255.9, +717.4, +770.1 ps | +239.5, +716.4, +769.2 ps | +216.9, +717.8, +770.4 ps |
| Hold at SS, TT, FF, `func` | met | +13.8, +13.3, +12.0 ps | +14.2, +13.5, +10.9 ps | +14.1, +14.2, +10.8 ps |
| Hold at SS, TT, FF, `shift` | met | +13.8, +13.3, +12.0 ps | +13.6, +13.9, +10.9 ps | +14.2, +14.2, +10.8 ps |
| Clock-pin slew at TT | at most 60 ps | 52.9 ps | 54.1 ps | 53.3 ps |
| Slew | Liberty's 320 ps | met, worst 300.2 ps at SS | met, worst 305.3 ps at SS | met, worst 309.2 ps at SS |
| Port registers about the mean clock arrival | within 47.1 ps | 40.0 ps at SS | 40.4 ps at SS | 39.9 ps at SS |
| core_clk latency and skew (own check, runs/clocks.txt) | reported | SS mean 471.0 ps, skew 98.3 ps; FF mean 289.2 ps, skew 72.5 ps | SS mean 471.2 ps, skew 98.2 ps; FF mean 289.3 ps, skew 72.3 ps | SS mean 471.3 ps, skew 98.0 ps; FF mean 289.4 ps, skew 72.3 ps |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | 2.10% (14.7 mV) | 2.10% (14.7 mV) |
| Power | reported | 142.6 mW, 106.7 mW of it the SRAMs' stated power, leakage 1.92 mW | 142.6 mW, leakage 1.92 mW | 142.6 mW, leakage 1.92 mW |
| DRC, LVS, equivalence | clean | clean | clean; equivalent to the patched RTL | clean; equivalent to the patched RTL |
| Router markers | none | 0 | 0 | 0 |
| Hold buffers | reported | 11,201 in the final netlist | not counted | not counted |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 | 99.97 | 99.97 | 99.97 |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 | 100 | 100; gets alone 99.9, get share under saturating puts 29.35% |
| Put latency | at most 8 cycles | 7 | 7 | 7 |
| Die area | at most 37,331 um2 | 37,330.0 | same outline | same outline |
| Utilization over the L | 46% at the start | 55.9% final | 55.9% | 55.9% |
| SLVT share | at most 35% | 2.0% | 2.2% | 2.0% |
| Late-change windows' density (own check) | at most the block's mean | page-end registers 38.0%, transmit select **47.8%**, mean 42.5% | page-end 38.3%, transmit select **47.8%**, mean 42.5% | page-end 38.0%, transmit select **47.8%**, mean 42.5% |
| Scan chains (own checks) | 16, one domain each, within 10% inside a domain | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes | targets held with the new flops; shift simulation passes on all 16 chains | targets held with the new flops; shift simulation passes on all 16 chains |
| Reset simulation, four-state | outputs known after each reset | passes on the RTL and both netlists | passes on the patched RTL and both netlists | passes on the patched RTL and both netlists |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| CI (`make ci` on a clean clone, empty HOME) | under 180 minutes | passed on a clean clone of 819ec3e in 953 s (beside base_24's global route), and of aae9288 in 890 s | | |

base_17's figures are from its sign-off run inside the make signoff of 3d73b54 (runs/signoff.csv, recorded with `--record`) and its own checks there (runs/base_17.rst, runs/clocks.txt); `bte_fair`'s and `bte_huge`'s from their sign-off runs with `--record` on bte_fair_17 and bte_huge_17 and their own checks (runs/base_17.rst). The CI figures are from the last two CI runs; the files that CI runs are the same at 819ec3e and at the commit of this README. The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst), the protocol models, the RTL (frozen at e3a98ff), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds (the first routes every signal net again, the later ones only what they changed), threshold-voltage swaps on the routed database and the hold ECO, the base's sign-off in one `make signoff` (base_16, base_17), the revision ECO (edits, a detailed route from the kept guides, repair inside the global router's incremental session, a design-rule pass on the routed wires, the base's swaps and hold ECO, final step) and both revisions' sign-off on base_17, the hand-off views (an L-shaped LEF with the notch free, Liberty with arcs for every port that a cell uses, one corner per session and no driving cell, stand-alone SDC), the patches and benches of both late changes with a CI check that they apply, the netlist patch tool and its proofs, and CI.

Met since the last release notes: both revisions pass sign-off on the base that `make signoff` signs off (bte_fair_17 and bte_huge_17 on base_17); the revision's route keeps the base's nets near their slews (in a trial on base_16's copy, `line_data[354]`'s net at 213.9 ps against 214.1 ps in the base, where the full reroute gave 361.0 ps); bte_huge adds 138 cells, all of the change, where bte_huge_16 added 152. Since then: the late-change density target held in base_24's final database, the first to meet it, with the late-change registers held in place through the spread; the timing ECO's slew step takes STA's pin names (FLW-0107), and its incremental rounds repair setup by sizing alone, so that pin swaps no longer hide wire delay (runs/base_23.rst).

Open, each with its row in signoff/pending or its record:
- One `make signoff` from a clean checkout has not yet given SIGNOFF PASS on all three. base_21, the make signoff of 451aa27, built all three to the end and failed all three on the clocks check alone, on six port registers behind a clock split of the timing ECO (runs/base_21.rst). base_23, the make signoff of ef28ba5, missed setup at SS in its timing ECO and was stopped (runs/base_23.rst). Earlier runs: base_17's make signoff signed off the base but its own revisions were stopped by hand (their revision ECO had stopped on RSZ-0074 in a trial), base_18 was killed by the kernel for memory, base_19 was stopped for time (runs/base_17.rst), and base_20 missed setup and slew at SS (runs/base_20.rst). The flow at 819ec3e has had no make signoff of all three. base_21 took 3 h 52 min for all three (2 h 17 min to the base's views, then the base's sign-off and own checks beside both revisions, about 1 h 35 min).
- The timing ECO's checks do not measure the port registers' clock spread about the mean, which sign-off limits to 5% of the period. From fabc41c the clock split leaves port registers on their leaves (FLW 120), which keeps its buffers off them, but a port register whose clock pin goes over the 60 ps limit then stays over it and the ECO reports a clock-pin slew miss. No run has met that yet.
- The timing ECO's design-rule repair reads extracted wires and has no wire estimate, so it finds a net over its slew limit but cannot buffer it; from 24422ce such a net's driver takes its strongest twin, shown in one trial round (base_20r), and a net whose driver is the strongest already is left with a warning (FLW 119), which no run has met yet. Until 3c56b52 that step looked STA's pin names up in odb, which escapes brackets, and stopped on FLW-0107 at the first such name (base_23's second round).
- The timing ECO's rounds after the first repair setup by threshold and size alone from 819ec3e, because pin swaps hid wire delay from the estimate and buffering stopped on RSZ-0074 (runs/base_23.rst). A path that only a buffer can mend, such as a long wire behind a small driver, is therefore left to the first round, which routes every net again, or to the run again in full that follows a failed round. In base_23's case sizing sufficed (a fifth round, +4.3 ps at SS), but no make signoff has run with it yet.
- Known weakness of the revision ECO: its repair runs in the session that routed the edits, and the resizer there still estimated the change's nets on the global router's partial routes (276 EST-0026 warnings in bte_huge_17) despite 990577f's parasitics source: it saw +13 ps where the extracted route gave -26.0 ps, and the base's threshold swaps then took bte_huge_17 to +1.6 ps at SS. Repair and design-rule steps in sessions of their own, as the base's timing ECO runs them, are not in the flow: a trial of them on base_17's copy (bte_huge_17d) gave no such warning and saw +13.0 ps, but the route of the repaired nets then stopped on a pin without access point and held 580 markers, and it was stopped by hand with no extracted figure (runs/base_20.rst). In bte_huge_21 the same in-session repair estimated +13.0 ps, and the route gave +5.9 ps with 288 such warnings (runs/base_21.rst). In bte_huge_24 it saw +17.8 ps against +15.5 ps extracted, with 62 such warnings (runs/base_23.rst).
- Every signal net of a revision is routed again in detail, from the kept guides, so sign-off counts 47,544 nets rerouted in bte_fair_17 and 48,160 in bte_huge_17; the nets' slews and delays stayed near the base's, but their wires are not the base's.
- The timing ECO's incremental route can stop on a pin without access point (DRT-1231) and then stay at a few hundred markers (base_15's second round, 253; eco_10d, 1,482; base_20's second round, 216, on a scan-enable pin); a failed round then runs again with every signal net routed again (runs/base_15.rst), which in base_20 took setup at SS from +5.5 to -42.5 ps before that round's swaps (runs/base_20.rst).
- The flow does not repeat exactly at a fixed thread count: base_16, base_17 and base_18, with the same inputs and 8 threads, gave -6.7, -11.4 and -2.3 ps of setup at SS after the global route (and base_21, base_22 and base_23, at the same flow as each other from placement to the global route, -2.3, -7.5 and -9.9 ps), and base_19's tree stage a TNS of -122.3 ps against the others' -122.4 ps, while placement repeated in all four. Each make signoff therefore makes a layout of its own, and a revision's figures hold for the base it was built on.
- The standard-cell density about the transmit select was above the block's mean in every final database before base_24, the release's included (base_17 and both revisions: 47.8% against 42.5%, the page-end registers' windows 38.0%; base_22: 47.7%). The flow cleared a square about each late-change register after global placement but placed the registers again with their neighbours, and they followed their loads out of it, 14 and 39 um in base_22, so the check measured windows that nothing had cleared (runs/base_23.rst). From 3c56b52 the registers stay in place through the spread, under blockages of 65%: on base_22's inputs the windows stood at 26.5% after placement and 33.7% after the tree, against means of 35.6% and 40.6%. In base_24's final database (819ec3e) the transmit select's windows held 36.0% and the page-end registers' 18.1% against the mean of 42.4%, and the own floorplan check held every target, but no make signoff of all three has run with it yet. Three earlier tries had missed: spreading the windows after global placement (base_07d, base_10), after the port buffers (met the mean but cost 231.2 ps of setup at placement and 358 global-routing overflows, base_09), and a reserve of free sites kept from placement to fill (45.1% after the tree against 45.9% without, place_10r).
- Rule 12 of the tracker (a start waits while the initial-count queue is full) is shown to be needed by the four-ID tracker model, but no bench case brings a start to a full queue through the ports, and a copy of the RTL without the rule passes every bench run. The queue model's route to a full queue (model/queue_bound.cpp, `make model-queue`) needs two counts withheld at page crossings to write back in consecutive cycles, and the RTL presents the second at least two cycles after the first, in every stimulus tried outside the bench, so the route cannot be driven and the copy without the rule survives as a mutant that no port stimulus found kills. No proof of that spacing was run, so rule 12 rests on the tracker model alone (doc/models.rst, CE-T2 and Queue model).
- The bench fails a hold of `ack_ready` longer than 15 cycles, the longest that the queue model finds, and its withheld-count case reaches 9. The bound holds only as far as the model's limits on the splitter's pace do, some of which were taken from simulation and not proved from the RTL (doc/interface.rst, Acknowledgment). Before aae9288 the bench failed at more than four cycles, which random stimulus outside the bench had exceeded.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `bte` |
| tb/ | testbench `bte_tb`, reference model, macro models, scan and reset benches |
| doc/ | plan, interface, unit interfaces, review, models, integration notes |
| model/ | Murphi models of the message flow and the tracker pipeline |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library (lib/), the block's stage scripts (bte/), the ECO revisions (eco.mk) and the netlist patch tool (lib/eco_patch.py) |
| eco/ | RTL, bench and specification patches of the two late changes |
| designs/ | the sign-off command's design descriptions of the revisions |
| scripts/ | own checks: floorplan and scan targets, clocks, scan-shift and reset simulations |
| signoff/ | sign-off configurations of the base and both revisions, locked limits and pending items |
| runs/ | run table and records |
| tests/cases/ | bad inputs that each own check must reject |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It dry-runs both late changes' patches on the tree (`make check-patches`), runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement with the constraint, floorplan and scan checks, sign-off's early run on the placed database, and the four-state reset and scan-shift simulations with their expected failures. `make place` builds through placement, `make gds` through the timing ECO (`make eco`) and the final database to the GDS, and `make views` writes the hand-off views. `make checks` runs the own checks on the final database: floorplan, utilization, SLVT and scan targets, clock latency and skew at SS, FF and TT into runs/clocks.txt, the scan-shift simulation through every chain and the four-state reset simulation. `make rev-bte_huge` and `make rev-bte_fair` build a revision from the base's final database: the patched RTL's synthesis, the proved netlist patch, the ECO (the edits with their route and repair, then the base's threshold swaps, the base's hold ECO where hold misses at FF, and a final step, each in a session of its own), its GDS and views, and `make rev-bte_huge-checks` runs the own checks on it. `make eco` runs the timing ECO's rounds, with threshold-voltage swaps after each round's route and the hold ECO when hold alone misses after the last. `make signoff` is the clean rebuild of the base to GDS and views, then the sign-off run (with `--record`) and the own checks on the base, side by side with both revisions' builds, sign-off runs and own checks at four threads each, their logs in `build/bte/logs/signoff_*.log`. It keeps the base's database when the timing ECO's last round still misses, so that sign-off judges it, and fails at the end if any part failed. `make model` runs the protocol models (outside CI). `build/` should be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`, which it installs when missing.
