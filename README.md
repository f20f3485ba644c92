# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Placed bte, run place_01](doc/bte_placed.png)

The picture shows run place_01 (commit 2e49295): the ROB's eight register files on the south edge, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, which belongs to the neighbouring block.

## Status

The design is not signed off, and the sign-off command has not yet run in full. The RTL is complete and passes its testbench, the flow places it within setup at SS, and a first routed run of an earlier RTL reached a GDS.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941.176 ps | placement, ideal clocks: WNS -28.9 ps, TNS -391 ps (trial target -47 ps) | CI check, 2a9e9e4 |
| | | placement, ideal clocks: WNS +19.8 ps, TNS 0 | place_05, 53d979b |
| | | routed, extracted: WNS -73.4 ps, TNS -2,927 ps | real_01, 130cdca |
| Hold at SS and FF | met | routed, extracted: +2.5 ps at SS, -13.9 ps at FF | real_01, 130cdca |
| Line rate, 256-byte puts at 48 cycles of read latency | at least 99 packets per 100 cycles | 99.97 | bench `+test=workload`, 53d979b |
| Line rate, long put then 256-byte puts, acknowledgments 200 cycles late | line rate | 82.2 | bench `+test=workload`, 53d979b |
| Put latency, R beat to `tx_*` | at most 8 cycles | 7 | bench `+test=workload`, 53d979b |
| Cells | about 50,000 planned | 50,496 logic cells (54,692 with port buffers) at `SPLIT_CONTEXTS` = 4 | place_05, 53d979b |
| Utilization over the L | 46% at the start | 48.3% after placement | place_05, 53d979b |
| SLVT share | at most 35% | 0% (LVT only so far) | place_05, 53d979b |
| Scan chains | 16, one clock domain each, within 10% | 15 chains of 724 or 725 flops on `core_clk`, 1 of 172 on `ctrl_clk` | place_05, 53d979b |
| Global-route overflow | none | 17 in the placement estimate; 0 after global route | place_05; real_01 |
| Router markers | none | 2 | real_01, 130cdca |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | CI check, 2a9e9e4 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | CI check, 2a9e9e4 |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |

The slacks rest on the SRAMs' typical-only view with a 10% derate, so they are estimates. The worst placed paths at 2a9e9e4 are 32-bit counter increments (`count_xlate_faults`), which synthesis maps as ripple chains.

## Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst, doc/units.rst), the review table (doc/design_review.rst), the two protocol models (doc/models.rst), the whole RTL, the testbench with its reference model, synthesis, the floorplan with its check, placement within setup at SS, and CI.

Open, each with its row in signoff/pending:
- The long-then-short phase runs at 82.2 packets per 100 cycles: IDs are taken in sequence, so starts wait for the long put's ID.
- The `ctrl_clk` domain has 172 scan flops, so its one chain cannot come within 10% of the 15 `core_clk` chains without mixing domains.
- On the scan-stitched netlist `scan_out` is unknown after reset, since every chain ends on a datapath flop without reset.
- Timing after routing (setup at SS, hold at FF), port-register skew, clock-pin slew, a routed run of the current RTL, power, IR drop, DRC, LVS and the whole sign-off run.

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

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement with the constraint, floorplan and scan checks, sign-off's early run on the placed database, and the four-state reset and scan-shift simulations with their expected failures. `make place` builds through placement, `make model` runs the protocol models (outside CI), and `make signoff` is the full rebuild to GDS with the whole sign-off run. `build/` should be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`, which it installs when missing.
