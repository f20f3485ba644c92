# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_07](doc/bte_routed.png)

The picture shows the routed base `base_07` (base_07d differs from it by two hold buffers): the L with the notch at the top right, which belongs to the neighbouring block, the reorder buffer's register files in the south-west, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, and the M7 supply straps over the standard cells.

## Release 1.0

Release 1.0 is the repository at the commit that carries this README. It holds the base `bte` and the two late changes `bte_huge` (2 MB pages) and `bte_fair` (get fairness) as ECO revisions of it. **The design is not signed off:** the base passes sign-off only on a database that was continued by hand after its `make signoff`, its own floorplan check fails on the late-change density, and neither revision has a final layout on that base.

| Revision | Run | Build | Verdict |
|---|---|---|---|
| `bte` | `base_07d` (runs/base_07.rst) | `base_07`'s `make signoff` from a clean clone of 5a28df6 through its three timing ECO rounds, then the hold ECO of 9f365ec, the final stage and the GDS run by hand on a copy of its build | **SIGNOFF PASS**, 28 checks passed (`--record`), and 29 with `--release`; the own floorplan check fails on the late-change density |
| `bte_huge` | `bte_huge_07d`, `bte_huge_07h` (runs/revisions.rst) | the steps of `make rev-bte_huge`, run by hand on base_07d, at 9f365ec and then at cbf4671 | not built: both stopped on ODB-0269 while routing three open nets again after their repair, which had reached +8.1 ps of setup at SS on the change's paths |
| `bte_fair` | `bte_fair_07d` (runs/revisions.rst) | the steps of `make rev-bte_fair` at 9f365ec, run by hand on base_07d | not built: stopped at the end of the session while routing every signal net again for one open net |

**Not a sign-off in one piece.** No single `make signoff` from a clean checkout has given SIGNOFF PASS. base_10, the `make signoff` of a3ff272, whose base flow is this commit's, ended with SIGNOFF FAIL on the base: after the timing ECO's three rounds setup at SS missed by 22.0 ps, hold at FF by 3.3 ps, clock-pin slew at TT was 78.0 ps on 3 pins of one leaf, and 13 scan-enable pins at FF were at 328 ps against 320 ps (runs/base_10.rst). Each round routes every signal net again, and each route took setup at SS back to between -42 and -59 ps, which the threshold swaps closed only after the first round; base_07, the same flow up to the hold ECO, had ended with hold at FF alone missing by 4.4 ps, and base_07d is its database continued by hand with the hold ECO that the flow now runs in that case. The two runs share their placement to the tenth of a picosecond and part at the tree, so whether the rounds close depends on the route's variation: the timing ECO does not converge on itself. The RTL is frozen at commit e3a98ff (doc/plan.rst, Late changes), and the outline is the one fixed at the first freeze.

## Targets and results

| Target | Specification | `bte` (base_07d) | `bte_huge` (bte_huge_07d) | `bte_fair` (bte_fair_07d) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks passed) | running | running |
| Setup at SS, TT, FF, `func` | 941.176 ps period met | +5.3, +128.1, +191.1 ps | | |
| Setup at SS, TT, FF, `shift` | met | +203.0, +771.9, +1,070.4 ps | | |
| Hold at SS, TT, FF, `func` | met | +19.4, +9.8, +3.4 ps | | |
| Hold at SS, TT, FF, `shift` | met | +19.4, +9.8, +3.4 ps | | |
| Clock-pin slew at TT | at most 60 ps | 35.6 ps, every one of 11,053 pins | | |
| Slew | Liberty's 320 ps | met, worst 269 ps at FF | | |
| Port registers about the mean clock arrival | within 47.1 ps | 37.0 ps at SS | | |
| core_clk latency and skew (own check, runs/clocks.txt) | reported | SS mean 468.3 ps, skew 98.1 ps; FF mean 287.8 ps, skew 69.9 ps | | |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | | |
| Power | reported | 142.7 mW, 106.7 mW of it the SRAMs' stated power, leakage 1.93 mW | | |
| DRC, LVS, equivalence | clean | clean | | |
| Router markers | none | 0 | | |
| Hold buffers | reported | 11,368 in the final netlist, 2 of them from the hold ECO | | |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 | 99.97 | | |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 | | |
| Put latency | at most 8 cycles | 7 | | |
| Die area | at most 37,331 um2 | 37,330.0 | same outline | same outline |
| Utilization over the L | 46% at the start | 46.1% synthesized; 56.2% final | | |
| SLVT share | at most 35% | 2.9% | | |
| Late-change windows' density (own check) | at most the block's mean | page-end registers 38.2%, transmit select **48.1%**, mean 42.8% | | |
| Scan chains (own checks) | 16, one domain each, within 10% inside a domain | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes | | |
| Reset simulation, four-state | outputs known after each reset | passes on the RTL and both netlists | | |
| Coverage | 90% of lines and branches | 100%, 99.6% | | |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | | |
| CI (`make ci` on a clean clone, empty HOME) | under 180 minutes | passed at 0237288 | | |

The base's figures are from base_07d's sign-off run (runs/signoff.csv, recorded with `--record`) and its own checks (runs/base_07.rst, runs/clocks.txt); the revisions' from their sign-off runs (runs/revisions.rst). The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst), the protocol models, the RTL (frozen at e3a98ff), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds, threshold-voltage swaps on the routed database and the hold ECO, the hand-off views (an L-shaped LEF with the notch free, Liberty with arcs for every port that a cell uses, one corner per session, stand-alone SDC), the patches and benches of both late changes with a CI check that they apply, the netlist patch tool and its proofs, and CI.

Met in base_07d that base_05 missed: setup at SS (threshold-voltage swaps on the routed database after each round), clock-pin slew at TT on every pin (long leaves split), and hold everywhere (the hold ECO's 2 buffers on the one failing register's net, routed incrementally).

Open, each with its row in signoff/pending or its record:
- No `make signoff` in one piece has passed (above). The full timing ECO rounds route every signal net again from new global routes, which moves slack by tens of picoseconds (base_07: -141.9, -35.3 and -17.0 ps of setup at SS after each round's route, closed by the swaps; hold at FF -2.9 and -4.4 ps after rounds 2 and 3). A hold-only round with the same route, tried by hand, moved setup at SS to -53.3 ps; the hold ECO with an incremental route does not.
- The standard-cell density about the transmit select is above the block's mean (48.1% against 42.8%; the page-end registers' windows 38.2%). Spreading the window after the port buffers instead of after global placement met it (25.0% and 31.0% through the tree) but cost 231.2 ps of setup at placement and stopped the first global route on 358 overflows, so this commit spreads after global placement, as base_07 did.
- bte_huge and bte_fair have no final layout on base_07d. bte_huge's repair reached +8.1 ps of setup at SS on its change's paths (from -208.9 ps after its route), but both of its builds stopped on ODB-0269 while routing three open nets again, in a step that the catch of commit cbf4671 does not cover; bte_fair was routing every signal net again for one open net when it was stopped at the end of the session. On base_07's own `make signoff`, bte_huge stopped at its patch, whose plan hunk no longer applied (now checked in `make ci`), and bte_fair at a net that stayed open through three reroutes from new guides (now routed again with every signal net); on base_05's database, bte_huge's change paths reached +7.7 ps of setup at SS once its sizing repairs held cells rather than nets (runs/revisions.rst).
- `signoff run signoff/bte.toml --release` passes on base_07d (SIGNOFF PASS, 29 checks, the record within its bounds, at commit c5eb52b); it was not run for the revisions.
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

It dry-runs both late changes' patches on the tree (`make check-patches`), runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement with the constraint, floorplan and scan checks, sign-off's early run on the placed database, and the four-state reset and scan-shift simulations with their expected failures. `make place` builds through placement, `make gds` through the timing ECO (`make eco`) and the final database to the GDS, and `make views` writes the hand-off views. `make checks` runs the own checks on the final database: floorplan, utilization, SLVT and scan targets, clock latency and skew at SS, FF and TT into runs/clocks.txt, the scan-shift simulation through every chain and the four-state reset simulation. `make rev-bte_huge` and `make rev-bte_fair` build a revision from the base's final database: the patched RTL's synthesis, the proved netlist patch, the ECO, its GDS and views, and `make rev-bte_huge-checks` runs the own checks on it. `make eco` runs the timing ECO's rounds, with threshold-voltage swaps after each round's route and the hold ECO when hold alone misses after the last. `make signoff` is the clean rebuild of the base to GDS and views, then the sign-off run (with `--record`) and the own checks on the base, side by side with both revisions' builds, sign-off runs and own checks at four threads each, their logs in `build/bte/logs/signoff_*.log`. It keeps the base's database when the timing ECO's last round still misses, so that sign-off judges it, and fails at the end if any part failed. `make model` runs the protocol models (outside CI). `build/` should be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`, which it installs when missing.
