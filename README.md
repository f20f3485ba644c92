# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_16](doc/bte_routed.png)

The picture shows the routed base `base_16` (make signoff at 471068a): the L with the notch at the top right, which belongs to the neighbouring block, the reorder buffer's register files in the south-west, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, and the M7 supply straps over the standard cells.

## Release 1.0

Release 1.0 is the repository at the commit that carries this README. It holds the base `bte` and the two late changes `bte_huge` (2 MB pages) and `bte_fair` (get fairness) as ECO revisions of it. **The base is signed off by one `make signoff` from a clean checkout:** base_16, the `make signoff` of commit 471068a, gave SIGNOFF PASS on `bte` (28 checks passed), and every own check passed but the late-change density, a miss of three tries (below). **The release as a whole is not signed off:** inside that `make signoff` both revisions, built by `make rev-NAME` on base_16, gave SIGNOFF FAIL (`bte_fair`: 4 pins of two base nets at up to 360.9 ps of slew at SS against 320 ps; `bte_huge`: one of those pins at 325.2 ps, and 152 cells added against 150), and the revisions that pass sign-off (bte_fair_07k, bte_huge_07m) were built by hand with the flow's steps on the earlier base base_07d, not on base_16.

| Revision | Run | Build | Verdict |
|---|---|---|---|
| `bte` | `base_16` (runs/base_15.rst) | `make signoff` from a clean clone of 471068a, started with an empty build folder, no stage run or stamp touched by hand | **SIGNOFF PASS**, 28 checks passed (`--record`), and 29 with `--release` (from a clone of 8318430, whose `bte` rows are base_16's); the own floorplan check fails on the late-change density |
| `bte` | `base_07d` (runs/base_07.rst) | the earlier base: `base_07`'s `make signoff` at 5a28df6, continued by hand with the hold ECO | SIGNOFF PASS, 28 checks passed (`--record`), 29 with `--release` (c5eb52b); the base of both revisions below |
| `bte_fair` | `bte_fair_16` (runs/base_15.rst) | `make rev-bte_fair` at 471068a on base_16, inside base_16's `make signoff` | SIGNOFF FAIL, 28 passed; electrical: 4 pins over the slew limit at SS (`_66052_/A1` 360.9 ps, `_66083_/A1` 357.6 ps); 23 cells added, 93 resized, 2 moved |
| `bte_huge` | `bte_huge_16` (runs/base_15.rst) | `make rev-bte_huge` at 471068a on base_16, inside base_16's `make signoff` | SIGNOFF FAIL, 27 passed; electrical: 1 pin at 325.2 ps at SS; goals: 152 cells added (at most 150); 110 resized, 15 moved |
| `bte_fair` | `bte_fair_07k` (runs/revisions.rst) | the steps of `make rev-bte_fair` at 31e6d0c (its final step at d9a66e2), run by hand on base_07d | **SIGNOFF PASS**, 29 checks passed (`--record`), and 30 with `--release`; 22 cells added, 53 resized, 10 moved; equivalence with the patched RTL passed |
| `bte_huge` | `bte_huge_07m` (runs/revisions.rst) | the steps of `make rev-bte_huge` at 31e6d0c up to its repair's route, run by hand on base_07d (`bte_huge_07k`), continued by hand with the design-rule step of 5fa4ee9, the swaps and d9a66e2's final step | **SIGNOFF PASS**, 29 checks passed (`--record`), and 30 with `--release`; 150 cells added, 131 resized, 17 moved; equivalence with the patched RTL passed |

**How the base closed in one piece.** base_10 (a3ff272) had ended with SIGNOFF FAIL: its timing ECO routed every signal net again in each of its three rounds, and each route took setup at SS back to between -42 and -59 ps (runs/base_10.rst). From 0a50ba0 to 471068a the rounds after the first route only the nets that they changed, inside the global router's incremental session, so the wires that they repaired on stay as extracted; registers within 5 ps of the clock-pin slew limit and far from their leaf buffer get a clock buffer of their own; and such rounds repair design rules without margin. Probes on base_10's databases found four faults of the incremental rounds one after the other (nets made outside the router's session without guides, a legalization without padding, a stuck first-round route, GRT-0703 on removing hold buffers), and the `make signoff` runs base_11 to base_15 were stopped by hand as each was fixed (runs/base_15.rst). In base_16 the three rounds took setup at SS from -48.8 ps after the route to +15.0 ps, hold at FF from -6.3 to +8.9 ps, and the stage ended clean. The RTL is frozen at commit e3a98ff (doc/plan.rst, Late changes), and the outline is the one fixed at the first freeze.

## Targets and results

| Target | Specification | `bte` (base_16) | `bte` (base_07d, base of both revisions) | `bte_huge` (bte_huge_07m) | `bte_fair` (bte_fair_07k) |
|---|---| --- |---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks passed), make signoff in one piece | **SIGNOFF PASS** (28 checks passed) | **SIGNOFF PASS** (29 checks passed) | **SIGNOFF PASS** (29 checks passed) |
| Setup at SS, TT, FF, `func` | 941.176 ps period met | +15.0, +118.7, +171.1 ps | +5.3, +128.1, +191.1 ps | +5.6, +108.8, +165.3 ps | +5.9, +126.3, +188.5 ps |
| Setup at SS, TT, FF, `shift` | met | +360.4, +717.6, +769.9 ps | +203.0, +771.9, +1,070.4 ps | +180.8, +711.6, +764.8 ps | +227.7, +706.4, +759.2 ps |
| Hold at SS, TT, FF, `func` | met | +22.9, +15.1, +8.9 ps | +19.4, +9.8, +3.4 ps | +17.5, +10.0, +3.6 ps | +18.0, +10.1, +3.7 ps |
| Hold at SS, TT, FF, `shift` | met | +22.9, +15.1, +8.9 ps | +19.4, +9.8, +3.4 ps | +17.4, +10.0, +3.6 ps | +17.8, +10.1, +3.7 ps |
| Clock-pin slew at TT | at most 60 ps | 46.1 ps, every one of 11,053 pins | 35.6 ps, every one of 11,053 pins | 44.0 ps | 34.8 ps |
| Slew | Liberty's 320 ps | met, worst 319.1 ps at SS | met, worst 269 ps at FF | met (bte_huge_07k missed it on one net, below) | met |
| Port registers about the mean clock arrival | within 47.1 ps | 28.8 ps at SS | 37.0 ps at SS | met (sign-off) | met (sign-off) |
| core_clk latency and skew (own check, runs/clocks.txt) | reported | SS mean 468.9 ps, skew 84.7 ps; FF mean 289.1 ps, skew 60.7 ps | SS mean 468.3 ps, skew 98.1 ps; FF mean 287.8 ps, skew 69.9 ps | SS mean 472.1 ps, skew 101.6 ps; FF mean 290.5 ps, skew 71.3 ps | SS mean 471.5 ps, skew 103.8 ps; FF mean 290.0 ps, skew 72.3 ps |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | 2.10% (14.7 mV) | 2.10% | 2.10% |
| Power | reported | 142.5 mW, leakage 1.92 mW | 142.7 mW, 106.7 mW of it the SRAMs' stated power, leakage 1.93 mW | 142.8 mW, leakage 1.93 mW | 142.7 mW, leakage 1.93 mW |
| DRC, LVS, equivalence | clean | clean | clean | clean; equivalent to the patched RTL | clean; equivalent to the patched RTL |
| Router markers | none | 0 | 0 | 0 | 0 |
| Hold buffers | reported | 10,893 in the final netlist | 11,368 in the final netlist, 2 of them from the hold ECO | not counted | not counted |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 | 99.97 | 99.97 | 99.97 | 99.97 |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 | 100 | 100 | 100; gets alone 99.9, get share under saturating puts 29.35% |
| Put latency | at most 8 cycles | 7 | 7 | 7 | 7 |
| Die area | at most 37,331 um2 | 37,330.0 | 37,330.0 | same outline | same outline |
| Utilization over the L | 46% at the start | 55.8% final | 46.1% synthesized; 56.2% final | 56.2% | 56.2% |
| SLVT share | at most 35% | 2.3% | 2.9% | 3.1% | 2.9% |
| Late-change windows' density (own check) | at most the block's mean | page-end registers 37.9%, transmit select **47.7%**, mean 42.4% | page-end registers 38.2%, transmit select **48.1%**, mean 42.8% | page-end 38.5%, transmit select **48.1%**, mean 42.9% | page-end 38.2%, transmit select **48.1%**, mean 42.8% |
| Scan chains (own checks) | 16, one domain each, within 10% inside a domain | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes | targets held with the new flops; shift simulation passes on all 16 chains | targets held with the new flops; shift simulation passes on all 16 chains |
| Reset simulation, four-state | outputs known after each reset | passes on the RTL and both netlists | passes on the RTL and both netlists | passes on the patched RTL and both netlists | passes on the patched RTL and both netlists |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% | passed (sign-off) | passed (sign-off) |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | passed (sign-off) | passed (sign-off) |
| CI (`make ci` on a clean clone, empty HOME) | under 180 minutes | passed on a clean clone of 471068a in 1,791 s (beside two revision builds) | passed at a1c6ced in 1,052 s and at 83094ee in 1,221 s | | |

base_16's figures are from its sign-off run inside the make signoff of 471068a (runs/signoff.csv, recorded with `--record`) and its own checks there (runs/base_15.rst, runs/clocks.txt); base_07d's from its sign-off run (recorded at c5eb52b) and its own checks (runs/base_07.rst); `bte_fair`'s and `bte_huge`'s from the sign-off runs of bte_fair_07k and bte_huge_07m on base_07d (runs/signoff.csv, `--record`) and their own checks (runs/revisions.rst). The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst), the protocol models, the RTL (frozen at e3a98ff), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds (the first routes every signal net again, the later ones only what they changed), threshold-voltage swaps on the routed database and the hold ECO, the base's sign-off in one `make signoff` (base_16), the revision ECO (edits, route, repair inside the global router's incremental session, a design-rule pass on the routed wires, the base's swaps and hold ECO, final step), the hand-off views (an L-shaped LEF with the notch free, Liberty with arcs for every port that a cell uses, one corner per session, stand-alone SDC), the patches and benches of both late changes with a CI check that they apply, the netlist patch tool and its proofs, and CI.

Met since the last release notes: the base signs off in one `make signoff` from a clean checkout (base_16: SIGNOFF PASS, timing ECO clean after three rounds); the timing ECO's later rounds keep every wire that they do not change, which base_10's full reroutes had moved by 40 to 60 ps of setup; registers near the clock-pin slew limit get a clock buffer of their own (base_10's 78.0 ps rotator leaf fell to 54.9 ps in a probe, base_15's 87.7 ps leaf to 50.4 ps); clock-pin slew at TT 46.1 ps and core_clk skew 84.7 ps at SS in base_16 (base_07d: 35.6 and 98.1 ps).

Open, each with its row in signoff/pending or its record:
- The revisions are not signed off on the base that `make signoff` signs off. In base_16's `make signoff` both failed on the slew of two base nets that the revision's first route, which routes every signal net again, took from 214.1 and 159.9 ps to 361.0 and 357.6 ps at SS (transmit line registers `line_data[354]` and `[352]` into three loads each), which neither the repair nor the design-rule step on the routed wires repaired: the resizer found and left them, and the step's own pass skips nets of fewer than five pins; `bte_huge` also added 152 cells against 150. The revisions that pass sign-off were built by hand with the steps of `make rev-NAME` on base_07d (revision ECO commits 31e6d0c to 5fa4ee9, some steps only on bte_huge_07k's repaired database); runs/base_15.rst.
- The timing ECO's incremental route can stop on a pin without access point (DRT-1231) and then stay at a few hundred markers (base_15's second round, 253; eco_10d, 1,482); a failed round then runs again with every signal net routed again, which costs the convergence that the incremental rounds bring. Removing every signal wire and keeping the guides met every corner in one round in a probe (eco_10g) and is not in the flow (runs/base_15.rst).
- The worst slew in base_16 is 319.1 ps at SS against the 320 ps limit (electrical passes with 0.9 ps to spare).
- `bte_huge` reached its pass only by hand: bte_huge_07k, built with the revision steps of 31e6d0c, missed the slew limit on one base net (`net3924`, 28 loads, rerouted by the revision's first route of every signal net; 337.3 ps at FF against 320 ps after its driver's SLVT swap), and bte_huge_07m continued its repaired database with the design-rule step of 5fa4ee9, which handed 20 of those loads to a buffer among them. A new buffer instead (bte_huge_07l) made 151 cells added against the limit of 150. `bte_huge` uses the whole of that limit (150 cells added).
- The standard-cell density about the transmit select is above the block's mean in every base and revision (base_16: 47.7% against 42.4%, the page-end registers' windows 37.9%; base_07d and both revisions 48.1% against 42.8%). Three tries missed it: spreading the windows after global placement (base_07d, base_10), after the port buffers (met the mean but cost 231.2 ps of setup at placement and 358 global-routing overflows, base_09), and a reserve of free sites kept from placement to fill (45.1% after the tree against 45.9% without, place_10r). The transmit pipeline's registers, a quarter of the windows' area, sit at the transmit port (runs/base_10.rst).
- `signoff run signoff/NAME.toml --release` passes on base_16 for `bte` (SIGNOFF PASS, 29 checks, from a clone of 8318430) and on base_07d (29 checks, at commit c5eb52b) and on bte_fair_07k for `bte_fair` (SIGNOFF PASS, 30 checks, the record within its bounds, from a clone of bef6cfb, whose `bte_fair` rows are this release's) and on bte_huge_07m for `bte_huge` (SIGNOFF PASS, 30 checks, from a clone of 83094ee).
- Rule 12 of the tracker (a start waits while the initial-count queue is full) is shown to be needed by the four-ID tracker model, but no bench case brings a start to a full queue through the ports, and a copy of the RTL without the rule passes every bench run (doc/models.rst, CE-T2).
- A random stimulus with withheld acknowledgments, run outside the bench, held `ack_ready` low for five cycles in a row, where the bench fails at more than four; doc/interface.rst bounds the hold only as several cycles, and which of the two is right is open.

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
