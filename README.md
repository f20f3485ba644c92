# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_02](doc/bte_routed.png)

The picture shows the routed base `base_02` (RTL frozen at 2a9e9e4, flow of commit d5af31f): the reorder buffer's eight register files on the south edge, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, which belongs to the neighbouring block, and the M7 supply straps and signal wires.

## Status

The RTL is frozen at commit 2a9e9e4, and the outline comes from its synthesized area (doc/plan.rst, Area and outline). The base `base_02` is routed and streamed to GDS, and the whole sign-off command ran on it (runs/base_02.rst). It is not signed off: the command's verdict is SIGNOFF FAIL, with 25 checks passed and slack, clocks and electrical failed. Each failed item now has a row in signoff/pending, so that a run of the failed groups reports them as OPEN, and every function, logic, layout and deck check passed, DRC and LVS included. Figures are from that run unless the table says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off (`signoff run signoff/bte.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 25 passed, slack, clocks and electrical open | base_02 |
| Setup at SS, 5% OCV, `func` | 941.176 ps period met | WNS -16.6 ps, 18 endpoints (tracker count RAM loop) | base_02 |
| Setup at TT and FF, and in `shift` | met | +140.3 ps TT, +206.6 ps FF; `shift` +242.3 ps at SS | base_02 |
| Hold at SS, TT and FF | met | `func` -6.8, -3.4, -9.2 ps; `shift` -6.3, -2.8, -12.1 ps | base_02 |
| Port registers about the mean clock arrival | within 47.1 ps | 30.1 ps at SS | base_02 |
| Clock-pin slew at TT | at most 60 ps | 73.5 ps, 75 of 11,052 pins over | base_02 |
| Slew, capacitance | Liberty's limits | 2 pins at SS and 12 at FF up to 329 ps against 320 ps; capacitance met | base_02 |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | base_02 |
| Power | reported | 139.2 mW, 106.7 mW of it the SRAMs' stated power | base_02 |
| DRC, LVS | clean | clean (33,524 markers in 15 rules that stock blocks break too) | base_02 |
| Global-route overflow, router markers | none | 0, 0 | base_02 |
| Clock insertion delay and skew (own script) | reported | core_clk mean 383.5 ps, skew 131.2 ps at SS (runs/clocks.txt) | base_02 |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 packets per 100 cycles | 99.97 | bench `+test=workload` |
| Line rate, long put then 256-byte puts, acknowledgments 200 cycles late | line rate | 82.2 | bench `+test=workload` |
| Put latency, R beat to `tx_*` | at most 8 cycles | 7 | bench `+test=workload` |
| Cells | about 50,000 planned | 49,831 logic cells (54,015 synthesized) | base_02 |
| Utilization over the L | 46% at the start | 45.9% synthesized; 54.7% in the final database | base_02 |
| SLVT share | at most 35% | 1.0% | base_02 |
| Scan chains | 16, one clock domain each, within 10% | 15 of 724 or 725 flops on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes on the final netlist | base_02 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | base_02 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | base_02 |
| CI (`make ci` on a clean clone) | under 180 minutes | passed in 17 minutes | de04e3f |

The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the review table (doc/design_review.rst), the two protocol models (doc/models.rst), the RTL (frozen), the testbench with its reference model, synthesis, floorplan, scan stitching, clock tree, routing, the timing ECO stage, GDS, the hand-off views (`make views`), and CI with coverage and mutants.

Open, each with its row in signoff/pending:
- Setup at SS on the tracker count RAM's read-modify-write loop, -16.6 ps, where six hold buffers sit on the net into the RAM's write data (runs/base_02.rst).
- Hold misses of up to 12.1 ps, on 1 to 6 endpoints at each corner and 55 in `shift` at FF, left after the timing ECO's route.
- Clock-pin slew of 73.5 ps at TT on 75 pins, mostly the tracker entries' gated leaves.
- 14 pins up to 329 ps of slew against 320 ps, after the timing ECO's route.
- The long-then-short phase runs at 82.2 packets per 100 cycles: IDs are taken in sequence, so starts wait for the long put's ID.
- The `ctrl_clk` domain has 172 scan flops, so its one chain cannot come within 10% of the 15 `core_clk` chains without mixing domains.
- The spare cells of the late changes (doc/plan.rst, Late changes) are not placed yet.

`make signoff` has not yet run in one piece from a clean checkout. base_02 was built with `make gds`, `make views` and `make checks` in a fresh build folder that took base_01's synthesis (the same key), and the sign-off command was run on it after. The clock-tree leaf setting was changed while the run was placing, before its tree stage read it, so the stamps of the tree, global-route and route stages were renamed by hand to the keys of the committed files.

The hand-off views have known limits (doc/integration.rst, Hand-off views): the LEF is a rectangle over the notch, and the AXI4-Lite ports have no arcs in the Liberty views.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `bte` |
| tb/ | testbench `bte_tb`, reference model, macro models, scan and reset benches |
| doc/ | plan, interface, unit interfaces, review, models, integration notes |
| model/ | Murphi models of the message flow and the tracker pipeline |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library (lib/) and the block's stage scripts (bte/) |
| scripts/ | own checks: floorplan and scan targets, clocks, scan-shift and reset simulations |
| signoff/ | sign-off configuration, locked limits and pending items |
| runs/ | run table and records |
| tests/cases/ | bad inputs that each own check must reject |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement with the constraint, floorplan and scan checks, sign-off's early run on the placed database, and the four-state reset and scan-shift simulations with their expected failures. `make place` builds through placement, `make gds` through the timing ECO (`make eco`) and the final database to the GDS, and `make views` writes the hand-off views. `make checks` runs the own checks on the final database: floorplan, utilization, SLVT and scan targets, clock latency and skew at SS, FF and TT into runs/clocks.txt, the scan-shift simulation through every chain and the four-state reset simulation. `make signoff` is the clean rebuild to GDS and views with the whole sign-off run and the own checks, and takes about 100 minutes at 8 threads. `make model` runs the protocol models (outside CI). `build/` should be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`, which it installs when missing.
