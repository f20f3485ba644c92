# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_07](doc/bte_routed.png)

The picture shows the routed base `base_07`: the L with the notch at the top right, which belongs to the neighbouring block, the reorder buffer's register files in the south-west, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, and the M7 supply straps over the standard cells.

## Release 1.0

Release 1.0 is the repository at the commit that carries this README. It holds the base `bte` and the two late changes `bte_huge` (2 MB pages) and `bte_fair` (get fairness) as ECO revisions of it. **The design is not signed off.** The base's last complete run, `base_07`, gives SIGNOFF FAIL with one miss: hold at FF by 4.4 ps on one register, in both modes; every other sign-off check passes. The revisions are listed below with what each run reached.

| Revision | Run | Build | Verdict |
|---|---|---|---|
| `bte` | `base_07` (runs/base_07.rst) | `make signoff` from a clean clone of 5a28df6 | SIGNOFF FAIL: 27 checks passed; hold -4.4 ps at FF on 1 endpoint (func and shift) |
| `bte_huge` | none complete | `base_07`'s build stopped at its patch, whose plan hunk no longer applied | not built (see Open) |
| `bte_fair` | see Open | | |

The RTL is frozen at commit e3a98ff (doc/plan.rst, Late changes), and the outline is the one fixed at the first freeze. The flow of this commit differs from base_07's in the stages after routing (a hold-only round, the routers' leave to end with an overflow, the revision ECO's handling of open nets and of its sizing) and in where placement spreads the late-change windows; `base_08`, a `make signoff` of commit 1b64f5f, was running when this README was written.

## Targets and results

| Target | Specification | `bte` (base_07) |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (hold at FF) |
| Setup at SS, TT, FF, `func` | 941.176 ps period met | +5.3, +128.1, +191.1 ps |
| Setup at SS, TT, FF, `shift` | met | +203.0, +707.8, +760.5 ps |
| Hold at SS, TT, FF, `func` | met | +14.3, +2.8, **-4.4 ps** (1 endpoint, TNS -4.4 ps) |
| Hold at SS, TT, FF, `shift` | met | +14.3, +2.8, **-4.4 ps** (the same endpoint) |
| Clock-pin slew at TT | at most 60 ps | 35.6 ps, every one of 11,053 pins met |
| Slew | Liberty's 320 ps | met, worst 269 ps at FF |
| Port registers about the mean clock arrival | within 47.1 ps | met, 37.0 ps at SS |
| core_clk mean arrival and skew (sign-off) | reported | 468.3 ps at SS, 287.8 ps at FF; skew 98.1 ps |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) |
| Power | reported | 142.7 mW, 106.7 mW of it the SRAMs' stated power, leakage 1.93 mW |
| DRC, LVS, equivalence | clean | clean |
| Router markers | none | 0 |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 | 99.97 |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 |
| Put latency | at most 8 cycles | 7 |
| Die area | at most 37,331 um2 | 37,330.0 |
| Utilization over the L | 46% at the start | 46.1% synthesized; 56.2% final |
| SLVT share | at most 35% | 2.9% |
| Late-change windows' density | at most the block's mean | page-end registers 38.2%, transmit select 48.1%, mean 42.8% (fails) |
| Coverage | 90% of lines and branches | 100%, 99.6% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 |

The figures are from base_07's sign-off run (runs/signoff.csv) and the own floorplan check on its final database (runs/base_07.rst). The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst), the protocol models, the RTL (frozen at e3a98ff), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds, the hand-off views (an L-shaped LEF with the notch free, Liberty with arcs for every port that a cell uses, one corner per session, stand-alone SDC), the patches and benches of both late changes, the netlist patch tool and its proofs, and CI.

Met in base_07 that base_05 missed: setup at SS (by threshold-voltage swaps on the routed database after each round, +5.3 ps) and clock-pin slew at TT on every pin (35.6 ps), with hold, slew, IR drop, DRC and LVS still met except the one hold path below.

Open, each with its row in signoff/pending or its record:
- Hold at FF misses by 4.4 ps on one register (a rotator merge slice's data input, whose clock arrives 52 ps after its launch clock). Each round of the timing ECO repairs hold at 12 ps of margin and then routes every signal net again from new global routes, which moves slack by tens of picoseconds: the swaps close setup after the route, but nothing closes hold after it. A hold-only round (commit 86db543), tried by hand on base_07's database, took hold to +9.4 ps at FF but left setup at -53.3 ps at SS and 21 to 24 slew misses after its route, so it is not the fix. What is missing is a route of the changed nets alone, on the global routes that the rest were routed on (runs/base_07.rst).
- The density about the transmit select is above the block's mean in base_07 (48.1% against 42.8%); commit 86db543 spreads the window after the port buffers and the electrical repair, which gave 25.0% and 31.0% after placement and the tree in base_08's build.
- bte_huge and bte_fair have no signed-off layout (see their rows).
- `signoff run --release` was not run for any revision, since the plain runs fail.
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
