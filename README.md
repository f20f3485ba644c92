# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_05](doc/bte_routed.png)

The picture shows the routed base `base_05`: the reorder buffer's eight register files on the south edge, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, which belongs to the neighbouring block, and the M7 supply straps and signal wires.

## Release 1.0

Release 1.0 is the repository at the commit that carries this README. It holds the base `bte` and the two late changes `bte_huge` (2 MB pages) and `bte_fair` (get fairness) as ECO revisions of it. The base and `bte_fair` are rebuilt to GDS with their hand-off views (doc/integration.rst); `bte_huge` has a proved netlist patch and a routed ECO database, but its ECO stopped before its final database. **The design is not signed off.** The sign-off command gives SIGNOFF FAIL on the base and on `bte_fair`, with the misses listed below, and `bte_huge` has no layout to sign off. The figures come from these runs:

| Revision | Run | Build | Verdict |
|---|---|---|---|
| `bte` | `base_05` (runs/base_05.rst) | `make signoff` in one piece from a clean clone of 6ee6026, whose base flow is that of this commit | SIGNOFF FAIL: 25 checks passed; setup -9.9 ps at SS on 30 endpoints, one clock pin at 68.9 ps at TT, two stale pending rows |
| `bte_huge` | `bte_huge_04` (runs/revisions.rst) | `make rev-bte_huge` at 41f55c9 on base_05's database, 14 threads | not built: the ECO routed clean, its change's paths at -122.0 ps of setup at SS, and its setup repair stopped on ODB-0372 (a pin swap on a base net); no GDS, views or sign-off |
| `bte_fair` | `bte_fair_04` (runs/revisions.rst) | `make rev-bte_fair` at 5aac8be on base_05's database, 7 threads | SIGNOFF FAIL: 25 checks passed; setup, hold and slew met in every corner and mode, two nets left open by the repair's reroute (routing, LVS, parasitics), one clock pin at 72.0 ps |

The revisions failed inside base_05's `make signoff`, because their ECO script at 6ee6026 stopped in its design-rule repair (runs/base_05.rst). They were built again with `make` on a copy of base_05's build folder, since the revision ECO's script is the only flow file that differs between 6ee6026 and this commit. bte_fair ran at 5aac8be and bte_huge at 41f55c9; the script changed after each (base cells free in the first design-rule repair, then no pin swaps in the setup repair), and neither was run again with the last script. The RTL is frozen at commit e3a98ff (doc/plan.rst, Late changes), and the outline is the one fixed at the first freeze.

## Targets and results

| Target | Specification | `bte` (base_05) | `bte_huge` (bte_huge_04) | `bte_fair` (bte_fair_04) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | not built | SIGNOFF FAIL |
| Setup at SS, `func` | 941.176 ps period met | -9.9 ps, 30 endpoints, TNS -98.7 ps | -122.0 ps on the change's paths after the route, not repaired | +8.8 ps |
| Setup at TT and FF, `func`; SS in `shift` | met | +115.3 ps, +182.4 ps; +372.8 ps | not built | +138.5 ps, +198.6 ps; +411.7 ps |
| Hold at SS, TT, FF, `func` | met | +23.1, +14.7, +2.5 ps | not built | +11.8, +11.4, +3.7 ps |
| Hold at SS, TT, FF, `shift` | met | +23.0, +14.7, +2.5 ps | not built | +11.8, +11.5, +3.7 ps |
| Clock-pin slew at TT | at most 60 ps | 68.9 ps, 1 of 11,053 pins over | not built | 72.0 ps, 1 pin over (the same leaf) |
| Slew | Liberty's 320 ps | met, worst 295 ps at FF | not built | met, worst 291 ps at SS |
| Port registers about the mean clock arrival | within 47.1 ps | met, 33.9 ps at SS | not built | met |
| core_clk latency and skew, SS and FF (own check) | reported | mean 460.7 ps, skew 81.3 ps; mean 282.9 ps, skew 46.4 ps | | |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | not built | 2.10% |
| Power | reported | 142.3 mW, 106.7 mW of it the SRAMs' stated power, leakage 1.92 mW | not built | 142.3 mW, leakage 1.92 mW |
| DRC, LVS, equivalence | clean | clean | not built | DRC clean, LVS 2 opens, equivalence with the patched RTL passes |
| Router markers | none | 0 | 0 markers (bte_huge_04), no final database | 0 markers, 2 nets open |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 | 99.97 | 99.97 | 99.97 |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 | 100 | 100 |
| Put latency | at most 8 cycles | 7 | 7 | 7 |
| Gets behind a saturating put stream | at least one cycle in four | | | 29.35% of tx cycles, at most 3 puts in a row |
| Cells added, resized, moved by the ECO | at most 150 added, 400 moved | | not built | 27 added, 31 resized, 6 moved, 1 removed; frozen passes |
| Die area | at most 37,331 um2 | 37,330.0 | same outline | same outline |
| Utilization over the L | 46% at the start | 46.1% synthesized; 55.8% final | not built | 55.8% final |
| SLVT share | at most 35% | 1.4% | not built | 1.4% |
| Scan chains | 16, one domain each, within 10% inside a domain | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes | not built | the 2 new flops on chain 8 (727 flops); shift simulation passes |
| Reset simulation, four-state | outputs known after each reset | passes on RTL and both netlists | not built | passes on the patched RTL and both netlists |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| CI (`make ci` on a clean clone) | under 180 minutes | passed in 19 minutes at 41f55c9 | | |

The base's figures are from its sign-off run (runs/signoff.csv) and the own checks of the same `make signoff` (runs/base_05.rst, runs/clocks.txt); the revisions' are from their sign-off runs and own checks (runs/revisions.rst). The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst), the protocol models, the RTL (frozen at e3a98ff), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds, `make signoff` in one piece (base_05), the hand-off views of the base and `bte_fair` (an L-shaped LEF with the notch free, Liberty with arcs for every port that a cell uses, one corner per session, stand-alone SDC), the patches and benches of both late changes, the netlist patch tool and its proofs, and CI.

Met since base_03: hold in every corner and mode, slew on every pin, core_clk skew at SS 81.3 ps (from 146.0), and clock-pin slew on all but one pin (from 57 pins).

Open, each with its row in signoff/pending or its record:
- Setup at SS misses by 9.9 ps on 30 endpoints (TNS -98.7 ps), on `ack_data` through the tracker's update stage into the count RAM's write data. The RAM's clock arrives 24 ps before the mean arrival that the port's input budget counts from. base_03 met the same path by 7.8 ps. base_05's timing ECO, at a slew margin of 50 ps on every net, went from -49.7 ps after its first round (on the transmit select) to -9.9 ps after its third and last (runs/timing_eco_rounds.rst).
- Clock-pin slew at TT is 68.9 ps on one pin, a rotator window-slice leaf of 5 registers over 44 um. base_06 (commit a50124c) also split leaves over 30 um and met it at every pin (43.3 ps), and with its slew margin of 20 ps on every net and 50 ps on the scan_en tree it ended at -5.2 ps of setup at SS and 21 pins over 320 ps at FF. Its timing ECO was restarted after the machine ran out of memory, so it is not a run in one piece, and this commit keeps base_05's flow (runs/base_06.rst).
- bte_fair_04 meets setup, hold and slew in every corner and mode, but its repair's reroute left two nets open between the change's new gates and two buffers of the design-rule repair (routing, LVS and parasitics fail), and the ECO stage has no check for opens of its own yet. It carries base_05's last clock pin (72.0 ps).
- bte_huge has no final layout, views or sign-off. Its ECO routes clean, but the change's paths miss setup at SS by 122.0 ps, through three new gates on a path of the splitter into the transmit side whose capture clock is 128 ps early, and its setup repair stopped on a pin swap on a base net (ODB-0372); the last commit leaves pin swaps out and has not run. Sizing and threshold swaps recovered 80 ps on bte_fair, so 122 ps is likely beyond them, and a restructured patch that moves the step over the flush packet into the packet walker's registers took 176 to 219 cells against the 150 allowed (runs/revisions.rst).
- `signoff run --release` was not run for any revision, since the plain runs already fail.
- The density about the late changes' logic is above the block's mean (46.3% and 55.1% against 42.3% in base_05); the padding does not spread it.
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
