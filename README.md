# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_03](doc/bte_routed.png)

The picture shows the routed base `base_03`: the reorder buffer's eight register files on the south edge, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, which belongs to the neighbouring block, and the M7 supply straps and signal wires.

## Release 1.0

Release 1.0 is the repository at the commit that carries this README. It holds the base `bte` and the two late changes `bte_huge` (2 MB pages) and `bte_fair` (get fairness) as ECO revisions of it. The base and `bte_fair` are rebuilt to GDS with their hand-off views (doc/integration.rst); `bte_huge` has a proved netlist patch but no routed layout yet. **The design is not signed off.** The sign-off command gives SIGNOFF FAIL on the base, with the misses listed below, and `make signoff` has not run in one piece from a clean checkout. The figures come from these runs:

| Revision | Run | Build | Verdict |
|---|---|---|---|
| `bte` | `base_03` (runs/base_03.rst) | RTL e3a98ff, flow 995db2f, the last ECO session and the final stages by hand | SIGNOFF FAIL: 25 checks passed, slack failed on one hold endpoint (0.14 ps), clocks and electrical open |
| `bte_huge` | `bte_huge_01` (runs/revisions.rst) | `make rev-bte_huge` on base_03 with the ECO script of 8514958 | not built: the netlist patch (138 cells) is proved, but the ECO's route left 1,026 markers |
| `bte_fair` | `bte_fair_02` (runs/revisions.rst) | `make rev-bte_fair` on base_03 with the ECO script of eafec7d | SIGNOFF FAIL: 26 checks passed; setup -37.8 ps at SS, hold -3.3 ps at FF, clock-pin and scan_en slew as the base |

The RTL is frozen at commit e3a98ff (doc/plan.rst, Late changes). The outline is the one fixed at the first freeze, and the transfer-ID change after it kept it.

## Targets and results

| Target | Specification | `bte` (base_03) | `bte_huge` | `bte_fair` |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | not run (no layout) | SIGNOFF FAIL |
| Setup at SS, `func` | 941.176 ps period met | +7.8 ps | not routed | -37.8 ps, 28 endpoints |
| Setup at FF, `func`; SS in `shift` | met | +197.5 ps; +485.6 ps | not routed | +202.7 ps; +516.5 ps |
| Hold at SS, TT, FF, `func` | met | +15.4, +13.3, -0.14 ps (1 endpoint) | not routed | +12.6 at SS, -3.3 ps at FF (1 endpoint) |
| Hold at SS, TT, FF, `shift` | met | +15.4, +12.6, -0.14 ps | not routed | +12.6 at SS, -3.3 ps at FF |
| Clock-pin slew at TT | at most 60 ps | 76.7 ps, 57 of 11,053 pins over | | 78.3 ps, 58 pins over |
| Slew | Liberty's 320 ps | 19 pins at FF up to 336 ps (scan_en leaves) | | 14 pins at SS, 31 at FF, up to 348 ps |
| Port registers about the mean clock arrival | within 47.1 ps | met (sign-off clocks check) | | |
| core_clk latency and skew, SS and FF (own check) | reported | mean 464.9 ps, skew 146.0 ps; mean 285.8 ps, skew 85.0 ps | | |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | | 2.10% |
| Power | reported | 142.1 mW, 106.7 mW of it the SRAMs' stated power, leakage 1.9 mW | | 142.4 mW |
| DRC, LVS | clean | clean (33,591 markers in rules that stock blocks break too) | | |
| Global-route overflow, router markers | none | 0, 0 | 1,026 markers (incremental route) | 0 markers |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 | 99.97 | 99.97 (bench) | 99.97 (bench) |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 | 100 (bench) | 100 (bench) |
| Put latency | at most 8 cycles | 7 | 7 (bench) | 7 (bench) |
| Gets behind a saturating put stream | at least one cycle in four | | | 29.35% of tx cycles, at most 3 puts in a row (bench) |
| Cells added, moved by the ECO | at most 150, 400 | | 138 in the proved netlist patch; not routed | 16 added, 8 resized, 0 moved, 1 removed; equivalence and frozen pass |
| Die area | at most 37,331 um2 | 37,330.0 | same outline | same outline |
| Utilization over the L | 46% at the start | 46.1% synthesized; 55.1% final | | |
| SLVT share | at most 35% | 0.9% | | |
| Scan chains | 16, one domain each, within 10% inside a domain | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes | | |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| CI (`make ci` on a clean clone) | under 180 minutes | passed in 18 minutes at 353cf8b | | |

The base's figures are from its sign-off run and the own checks (runs/base_03.rst, runs/clocks.txt). The revisions' bench, coverage and mutant figures are from runs of the sign-off command's function checks on each patched RTL (runs/revisions.rst).

The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst, with the review of the transfer-ID change), the protocol models, the RTL (frozen at e3a98ff), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds, the hand-off views of the base (an L-shaped LEF with the notch free, Liberty with arcs for every port that a cell uses, one corner per session, stand-alone SDC), the patches and benches of both late changes, the netlist patch tool and its proofs, and CI.

Met since base_02: setup at SS (count RAM loop), hold at SS and TT, the late-acknowledgment line rate (100, from 82.2), and the scan balance, now held within each clock domain (doc/plan.rst, Modes and scan).

Open, each with its row in signoff/pending or its record:
- Hold at FF misses by 0.14 ps on one count RAM input; a third timing-ECO round did not run.
- Clock-pin slew at TT is 76.7 ps on 57 pins, mostly tracker entry leaves. Splitting leaves by span made it worse (103.7 ps) and was reverted (runs/clock_balance.rst).
- 19 scan_en leaves are over the 320 ps slew limit at FF.
- The core_clk spread was narrowed in the middle (90% of registers within 64 ps instead of 72) but not at the ends (146.0 ps end to end at SS, from 131.2).
- The density about the late changes' logic is above the block's mean (46.1% and 55.4% against 41.4%); the padding does not spread it.
- bte_huge has no routed layout: its incremental route left 1,026 markers, and its run with the full reroute that built bte_fair had not finished at this commit. bte_fair is built and signed off with SIGNOFF FAIL: setup -37.8 ps at SS on the new fairness term's path into the rotator's clock-gate enables, hold -3.3 ps at FF, and the base's clock-pin and scan_en slew misses. Its own checks (scan shift with the new flops, reset simulation) have not run.
- `make signoff` has not run in one piece from a clean checkout; base_03's last ECO session and its final stages ran by hand.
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

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement with the constraint, floorplan and scan checks, sign-off's early run on the placed database, and the four-state reset and scan-shift simulations with their expected failures. `make place` builds through placement, `make gds` through the timing ECO (`make eco`) and the final database to the GDS, and `make views` writes the hand-off views. `make checks` runs the own checks on the final database: floorplan, utilization, SLVT and scan targets, clock latency and skew at SS, FF and TT into runs/clocks.txt, the scan-shift simulation through every chain and the four-state reset simulation. `make rev-bte_huge` and `make rev-bte_fair` build a revision from the base's final database: the patched RTL's synthesis, the proved netlist patch, the ECO, its GDS and views, and `make rev-bte_huge-checks` runs the own checks on it. `make signoff` is the clean rebuild of the base to GDS and views, then the sign-off run (with `--record`) and the own checks on the base, side by side with both revisions' builds, sign-off runs and own checks at four threads each, their logs in `build/bte/logs/signoff_*.log`. It keeps the base's database when the timing ECO's last round still misses, so that sign-off judges it, and fails at the end if any part failed. `make model` runs the protocol models (outside CI). `build/` should be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`, which it installs when missing.
