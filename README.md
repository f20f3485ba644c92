# bte: block transfer engine

`bte` moves data between host memory and the network for one NIC of a supercomputer. Software posts 32-byte descriptors into sixteen queues. The engine cuts every transfer into 64-byte line packets at remote lines and local 4 KB pages, reads put payload over a 512-bit AXI4 read master into a 64-line reorder buffer, aligns it with a byte rotator and sends each packet with a 96-bit header. Gets send header-only requests. Acknowledgments from the network retire bytes, and a completion leaves for each transfer in posting order within its queue. The block is about 50,000 ASAP7 cells and 14 SRAM macros, placed flat in an L-shaped outline, at 1.0625 GHz.

![Routed bte, run base_25](doc/bte_routed.png)

The picture shows the routed base `base_25` (make signoff of 445adcd): the L with the notch at the top right, which belongs to the neighbouring block, the reorder buffer's register files in the south-west, the translation and descriptor RAMs on the north edge, the tracker's two macros under the notch, and the M7 supply straps over the standard cells.

## This commit

The RTL of this commit mends five defects of release 1.0 (5363ce7) and three of the first mends, each with a bench test that fails on the RTL before its mend and passes now, and it registers the acknowledgment port for timing:

| Defect in release 1.0 | Mend | Test |
|---|---|---|
| `desc_ready`, `m_axi_arvalid`, `m_axi_rready` and `tx_valid` stayed high into a core reset, and showed their flops' values at power-up | each is gated at the top with the core reset's own port synchronizer (`bte_port_reset_sync`), so it is low from the moment `core_rst_n` falls | `+test=resets`: the six core ports at power-up and 1 ps after a mid-cycle core reset |
| 256-byte puts acknowledged in any order ran at 93 to 98 packets per 100 cycles, because the tracker held `ack_ready` to drain its initial-count queue | `ack_ready` is low only while a withheld count is taken, and a start waits on a full queue | `line_rate_any_order_pct`: 95.28 in release 1.0, 99.97 now (limit 99) |
| with acknowledgments due 1 to 300 cycles after their packets, in any order, the four-entry initial-count queue filled between the bunches of completing acknowledgments, and 256-byte puts ran at 97.7 to 98.6 (2c24754) | the queue has eight entries | `line_rate_any_order_wide_pct`: 97.70 to 98.60 on seeds 1 to 8 at 2c24754, 99.72 to 99.97 on seeds 1 to 10 now, 99.83 on the seed that sign-off runs (limit 99) |
| 256-byte transfers with gets among the puts ran at 71 to 78 put packets and get requests per 100 cycles, because a get waiting behind put packets kept its context and the reads behind it stopped | waiting get requests are kept at the transmit side, a segment an entry (`bte_tx`), so a get's context is released while its requests wait | `line_rate_mixed_pct` (one get in sixteen, and half gets, the lower of the two): 71.47 to 75.50 on seeds 1 to 3 at 418e690, 99.58 to 99.95 on seeds 1 to 10 now, 99.67 on the seed that sign-off runs (limit 99) |
| with the same mix crossing a local page, the get queue of 16 segment entries (20e8f34) held only 8 gets, and once full it stopped the splitter, so the rate fell to 83.5 with runs of 16 puts and 16 gets; the queue also took the starting utilization to 50.7% of the L | get requests go ahead of put packets once two entries wait, the held-back put lines wait in the reorder buffer, and the queue has 4 entries, so synthesis gives 47.6% of the L | `line_rate_mixed_pages_pct` (four mixes at local page offsets 0xF80 and 0xFC0, the lowest): 83.45 to 83.55 on seeds 1 to 8 at 015e4dc, 99.60 to 99.90 on seeds 1 to 10 now, 99.90 on sign-off's seed (limit 99); `make check-floorplan`'s starting utilization |
| at two splitter contexts (`SPLIT_CONTEXTS` = 2, 512-byte transfers), gets crossing a local page at 0xFC0 took two entries each, filled the queue of 4 and held up the reads behind them (98.03 put packets and get requests per 100 cycles at worst) | the get queue has 8 entries at two contexts and stays at 4 at three to six, where the page-crossing mixes already held 99.53 or more | `make bench-contexts` (the four page-crossing mixes at 512 bytes and two contexts, seeds 1 to 32, in CI): 6 seeds below 99 at 2370e6b, lowest 98.03; none now, lowest 99.62 |
| descriptors posted back to back starved the loads (87.70 packets per 100 cycles) | a load that meets a post goes in the next cycle while the intake holds | `line_rate_post_burst_pct`: 87.70 in release 1.0, 99.97 now (limit 99) |
| the control domain took the core reset's asynchronous assertion as data (generation, read branch, `STATUS`, a core access's status) | those decisions take `core_up`, the reset through two more `ctrl_clk` flops, and the core side's view of the control registers is counted on `core_clk` | `make check-reset-use` (194 registers flagged on release 1.0, none now) and the exact `ctrl_clk` edges of `STATUS` in `+test=resets` |
| (timing) base_26, the first layout of the mends, missed setup at SS by 19.8 ps from `ack_data` into the count RAM's write data | acknowledgments and withheld counts pass a port register before the tracker's accept stage, so a completion record is written three cycles after its acknowledgment | `+test=model_cases`: the freed-ID latency (9 cycles) and the stray window about a completion record |

On this RTL sign-off's function checks passed at ee18bdd in CI (`.ci/run` on a clean clone with an empty HOME, run ci50, at 3 threads beside a layout run): every bench run, line coverage 99.8% and branch coverage 99.4%, and 30 of 30 and 20 of 20 mutants caught. `make bench-contexts` passed all 32 seeds in the same run. All twelve bench runs of both revisions, with their patches brought onto this RTL, pass as well (Verilator, outside sign-off): on `bte_fair` `line_rate_mixed_pages_pct` 99.83, `line_rate_mixed_pct` 99.95, get share under saturating puts 32.85% and gets alone 99.90; on `bte_huge` 99.78 and 99.95.

This RTL is not signed off. Its layout, base_29 (`make signoff` of 39419d9 from a clean clone at 12 threads, its clone brought forward to ee18bdd with no layout input changed, runs/base_29.rst), placed, built its tree (-30.2 ps at SS) and routed globally without overflow (-35.7 ps at SS) and in detail with no violation (-104.3 ps at SS, in 2 hours), and failed in the first round of its timing ECO after 4 h 29 min: the round routed every signal net again and ended at -61.8 ps at SS with 179 slew misses, and the threshold-voltage swaps after it stopped on a Tcl error in `flow/lib/timing_swap.tcl` (mended since, see Open). It has no sign-off result, and neither revision was built. The run also showed that shift mode misses setup at SS by 171 to 234 ps on the scan enable's repeater chain, which no ECO round mends (see Open), so the next layout needs a flow change first. At the default of four contexts its netlist is that of cced633, whose layouts base_27 and base_28 both ended with their sessions in the timing ECO's first round (runs/base_28.rst). The targets table below is therefore still release 1.0's, apart from the bench's line rates and the starting utilization. The last layout that passed sign-off is release 1.0's base_25 (`make signoff` of 445adcd).

## Release 1.0

Release 1.0 is the repository at 5363ce7, and its RTL is the one before the mends above. It holds the base `bte` and the two late changes as ECO revisions of its final database: `bte_huge` (2 MB pages) and `bte_fair` (get fairness). Its figures come from one run, **base_25**: `make signoff` of commit 445adcd from a clean clone with an empty build folder, which rebuilt the base to GDS and views, built both revisions on it, and gave **SIGNOFF PASS on all three** (`bte` 28 checks, `bte_fair` and `bte_huge` 29 each), with every own check passing on each. make exited 0 after 3 h 16 min (the base's views after 1 h 50 min). `signoff run signoff/NAME.toml --release` then passed for each, from a clone of d411c28 (which carries base_25's rows of runs/signoff.csv) on base_25's build folder: SIGNOFF PASS on `bte` (29 checks), `bte_fair` (30) and `bte_huge` (30), the recorded figures matching in each. The record is runs/base_25.rst.

A later `make signoff` of 5363ce7 from a clean clone gave SIGNOFF FAIL on all three on the port-register window alone (`put_data[479]` 59.0, 59.7 and 59.3 ps from the `core_clk` mean at SS, against 47.06 ps), so base_25's pass was one draw of a spread that the flow did not control, and release 1.0 is not a repeatable build. The timing ECO now measures that window on the routed database and mends registers beyond an aim of 38 ps (doc/plan.rst, Clocks).

| Revision | What changes | Cells added, resized, moved, removed | Nets rerouted | Setup at SS after the edits' route, then final | Verdict |
|---|---|---|---|---|---|
| `bte` | the base; bit 62 of a translation entry is stored and returned | | | (timing ECO clean after two rounds) | **SIGNOFF PASS**, 28 checks; 29 with `--release` |
| `bte_huge` | a translation entry with bit 62 set maps a 2 MB page, and a put runs on across the 4 KB piece ends inside it | 139, 69, 1, 44 | 45,923 (488 by the edits) | -159.4 ps, then +10.5 ps | **SIGNOFF PASS**, 29 checks; 30 with `--release`; equivalent to the patched RTL |
| `bte_fair` | a get waiting with a put wins the transmit port at least one cycle in four | 19, 6, 0, 1 | 45,572 (51 by the edits) | -31.6 ps, then +11.7 ps | **SIGNOFF PASS**, 29 checks; 30 with `--release`; equivalent to the patched RTL |

Sign-off counts every signal net as rerouted, because the revision's detailed route runs again over the whole block from the kept guides (see Open). The hand-off views of each revision are the GDS, an L-shaped LEF with the notch free, Liberty at SS, TT and FF, the Verilog netlist, SPEF per corner and SDC per mode (doc/integration.rst, Views).

## Targets and results

All figures are release 1.0's, from base_25 and its revisions bte_fair_25 and bte_huge_25 (make signoff of 445adcd): sign-off's report for each (runs/signoff.csv) and the own checks inside the same make signoff (runs/base_25.rst, runs/clocks.txt). The six line-rate rows added with the mended RTL come from the bench alone, and this RTL's starting utilization from CI run ci50.

| Target | Specification | `bte` (base_25) | `bte_huge` (bte_huge_25) | `bte_fair` (bte_fair_25) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| Cells added, moved against base_25 | at most 150 added, 400 moved | (the base) | 139 added, 1 moved | 19 added, 0 moved |
| Setup at SS, TT, FF, `func` | 941.176 ps period met | +12.6, +136.4, +203.9 ps | +10.5, +144.6, +205.7 ps | +11.7, +144.2, +205.3 ps |
| Setup at SS, TT, FF, `shift` | met | +466.1, +702.3, +760.3 ps | +452.9, +702.5, +760.3 ps | +443.5, +702.3, +760.4 ps |
| Hold at SS, TT, FF, both modes | met | +23.1, +15.8, +7.9 ps | +23.2, +15.8, +7.2 ps | +23.2, +15.8, +8.0 ps |
| Clock-pin slew at TT | at most 60 ps | 37.6 ps | 38.3 ps | 38.2 ps |
| Slew | Liberty's 320 ps | met, worst 257.1 ps | met, worst 259.0 ps | met, worst 245.7 ps |
| Port registers about the mean clock arrival | within 47.1 ps | 32.6 ps at SS | 32.9 ps at SS | 32.6 ps at SS |
| core_clk latency and skew (own check) | reported | SS mean 438.1 ps, skew 111.3 ps; FF mean 269.9 ps, skew 75.2 ps | SS mean 438.3 ps, skew 111.8 ps; FF mean 270.0 ps, skew 75.5 ps | SS mean 438.1 ps, skew 111.1 ps; FF mean 269.8 ps, skew 75.2 ps |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) | 2.10% (14.7 mV) | 2.10% (14.7 mV) |
| Power | reported | 141.6 mW, leakage 1.92 mW | 141.5 mW, leakage 1.92 mW | 141.6 mW, leakage 1.92 mW |
| DRC, LVS, equivalence | clean | clean | clean; equivalent to the patched RTL | clean; equivalent to the patched RTL |
| Router markers | none | 0 | 0 | 0 |
| Line rate, 256-byte puts at local and remote line offset 0 and 48 cycles of read latency | at least 99 | 99.97 | 99.97 | 99.97 |
| Line rate, long put then 256-byte puts, late acknowledgments | at least 99 | 100 | 100 | 100 |
| Line rate, 256-byte puts acknowledged in any order (mended RTL, bench at ee18bdd) | at least 99 | 99.97 (release 1.0: 95.28) | 99.97 (patched, outside sign-off) | 99.97 (patched, outside sign-off) |
| Line rate, the same with acknowledgments due 1 to 300 cycles after their packets (mended RTL, bench at ee18bdd) | at least 99 | 99.83 | 99.65 (patched, outside sign-off) | 99.83 (patched, outside sign-off) |
| Line rate, descriptors posted back to back (mended RTL, bench at ee18bdd) | at least 99 | 99.97 (release 1.0: 87.70) | 99.97 (patched, outside sign-off) | 99.97 (patched, outside sign-off) |
| Line rate, 256-byte puts with one get in sixteen and with half gets, the lower (mended RTL, bench at ee18bdd) | at least 99 | 99.67 (418e690: 75.50) | 99.95 (patched, outside sign-off) | 99.95 (patched, outside sign-off) |
| Line rate, the half mix across a local page, four mixes, the lowest (mended RTL, bench at ee18bdd) | at least 99 | 99.90 (015e4dc: 83.47) | 99.78 (patched, outside sign-off) | 99.83 (patched, outside sign-off) |
| Line rate at two splitter contexts, the four page-crossing mixes at 512 bytes, seeds 1 to 32, the lowest (`make bench-contexts`, RTL at 39419d9) | at least 99 | 99.62 (2370e6b: 98.03) | 99.58 (patched, outside sign-off) | 99.58 (patched, outside sign-off) |
| Gets under saturating puts | at least 25% of the port, gets alone at line rate | (not in the base) | (not in this revision) | 29.35%; gets alone 99.9 |
| Put latency | at most 8 cycles | 7 | 7 | 7 |
| Die area | at most 37,331 um2 | 37,330.0 | same outline | same outline |
| Utilization over the L | 46% at the start, at most 70% | 56.0%; this RTL starts at 47.6% (14,212 of 29,864 um2, CI run ci50) | 56.1% | 56.0% |
| SLVT share | at most 35% | 1.9% | 2.1% | 1.9% |
| Late-change windows' density (own check) | at most the block's mean | page-end registers 18.2%, transmit select 38.0%, mean 42.7% | page-end 18.4%, transmit select 38.0%, mean 42.7% | page-end 18.2%, transmit select 38.0%, mean 42.7% |
| Scan chains (own checks) | 16, one domain each, within 10% inside a domain | 15 of 724 or 725 on `core_clk`, 1 of 172 on `ctrl_clk`; shift simulation passes on all 16 | targets held with the new flops (11,053); shift simulation passes on all 16 | targets held with the new flops (11,047); shift simulation passes on all 16 |
| Reset simulation, four-state | outputs known after each reset | passes on the RTL and both netlists | passes on the patched RTL and both netlists | passes on the patched RTL and both netlists |
| Coverage | 90% of lines and branches | 100%, 99.6% | 100%, 99.6% | 100%, 99.6% |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| CI (`make ci` on a clean clone, empty HOME) | under 180 minutes | passed on a clean clone of ee18bdd in 2,455 s at 3 threads (`.ci/run` with an empty HOME, run ci50, beside a layout run) | | |

The slacks, power and IR drop rest on the SRAMs' typical-only views, with a 10% derate on their delays and the statement of work's power for each macro, so they are estimates. The files that CI runs are the same at ee18bdd and at the commit of this README, apart from documents in doc/, which CI's patch check copies before it applies the patches, and `make check-patches` passes at this commit. Earlier runs, among them base_17 and its revisions, which were release 1.0's figures before base_25, are in runs/README.rst.

## Closed and open

Closed: the specification and plan, the review tables (doc/design_review.rst), the protocol models, the RTL (frozen at e3a98ff, with release 1.0's defects mended at c6549f2, 0ecd63f, 386b09f, 20e8f34, 51cbe6c, cced633 and 39419d9), the testbench with its reference model, the flow from synthesis to GDS with the scripted timing ECO in rounds, threshold-voltage swaps on the routed database and the hold ECO, the revision ECO (edits, a detailed route from the kept guides, repair inside the global router's incremental session, a design-rule pass on the routed wires, the base's swaps and hold ECO, final step), the hand-off views, the patches and benches of both late changes with a CI check that they apply, the netlist patch tool and its proofs, CI, and release 1.0's sign-off: one `make signoff` from a clean checkout with SIGNOFF PASS on all three and every own check passing, and `--release` on each. The late-change density target, missed in every final database before base_24, held in base_25 and both revisions.

Open:
- One `make signoff` of this RTL from a clean checkout with SIGNOFF PASS on `bte`, `bte_huge` and `bte_fair`, every own check passing and the port window held on the routed layout. base_29 (above) reached the timing ECO after 3 h 23 min at 12 threads, and its first round, which routes every signal net again, took another hour. The detailed route spent 70 of its 120 minutes on its last 9 violations, in iterations that used one or two threads (runs/base_29.rst). So far a whole run has taken longer than one working session here. Aiming the global route's hold repair above the ECO's margin, so that the ECO has less hold work, overflowed the global route (exp47, runs/base_28.rst).
- `make formal-spacing` fails on the RTL, because the splitter can present two counts withheld at page crossings in consecutive cycles (the shortest counterexample is 14 cycles from reset). Nothing in the design relies on that spacing, since a start that meets a full initial-count queue waits, and the bench reaches that state at the ports. The check stays outside CI as a listed miss (doc/models.rst, Formal check).
- The bench fails a run of `ack_ready` low longer than 15 cycles. `ack_ready` is low only in cycles that take a withheld count, so such a run is one of withheld counts presented back to back, and no proof bounds its length (doc/interface.rst, Acknowledgment).
- The timing ECO's rounds after the first repair setup by threshold and size alone (819ec3e), because pin swaps on extracted wires hid wire delay and buffering there stopped on RSZ-0074. A path that only a buffer can mend is left to the first round or to the full rerun after a failed round. Its design-rule repair reads extracted wires and cannot buffer either, so a net over its slew limit gets its driver's strongest twin and no more.
- The revision ECO's repair runs in the session that routed the edits, where the resizer still estimates the change's nets on partial global routes (EST-0026). In bte_huge_25 it logged no such warning (62 in bte_huge_24), and the block stood at +10.5 ps at SS after the repair (runs/base_25.rst). Every signal net of a revision is routed again in detail from the kept guides, so the wires are not the base's, though their slews and delays stay near it.
- In base_29 the timing ECO's threshold-voltage swap step (`flow/lib/timing_swap.tcl`, setup step) stopped on a Tcl error, invalid command name "NULL", after the first round, and the stage failed. A path to the output port `m_axi_arvalid` was under the swap margin, and the port has no pin in odb. The step now passes over such a point. On a copy of base_29's database the old step stopped on the same error and the new one swapped 312 cells, from -61.8 to -34.8 ps at SS (exp51). Continuing base_29's ECO on a copy with the mended step (exp52), its second round closed the functional mode at every corner (setup +7.0 ps at SS, hold +0.8 ps at FF), and shift stayed at -171.0 ps (next item) through its fourth and last round, with 120 to 129 slew misses not yet traced to their nets. No make signoff has run with the mended step.
- In base_29, setup in `shift` at SS missed by 234.4 ps after the route and 171.2 ps after the ECO's first round, from the `scan_en` port through up to 42 repeaters in series that the placement's design repair put on the enable's net (runs/base_29.rst, Shift mode at SS). The placed enable tree is already up to 26 buffers deep, and the tree stage's hold repair, which sees no setup cost on those paths because the flow sets them false, adds 14 in series at its root. No ECO round rebuilds that net, so a layout of this RTL cannot pass until the enable gets a buffer tree of bounded depth and its hold is repaired at the leaves.
- The timing ECO's incremental route can stop on a pin without access point (DRT-1231), and the failed round then runs again with every net routed again. No release run met it.
- The flow does not repeat exactly at 8 threads after placement and the tree: base_21 to base_25 gave -2.3, -7.5, -9.9, -19.5 and -15.0 ps of setup at SS after the global route. Each make signoff makes a layout of its own, and a revision's figures hold for the base it was built on.
- Two things seen in the density trials are not understood: the tree stage's worst path from `u_regs.response_toggle` to `s_axil_rdata` (-26.6 ps in base_24 and base_25, closed at the global route; in base_27 -46.3 ps at the global route, on a path that carried 13 hold buffers), and the error counters' paths at the global route.
- A stream of one-line descriptors offered in every cycle now takes 2.67 cycles per descriptor, against 2 in release 1.0, because a load that meets a post goes in the next cycle while the intake holds (doc/interface.rst, Descriptor queues). No target covers that rate. The counters test's watchdog was raised from 300,000 to 400,000 cycles for it.
- The reset-use check (`make check-reset-use`) lets a register without a reset take its own domain's reset as data, through the gated handshakes and clock-gate enables (192 such registers, listed in its own_domain.txt), because what it holds is dead once that reset is asserted. Registers with a reset of their own, and every register that another domain's reset reaches, must still take these resets only as a clear.
- The timing ECO measures and mends the port registers' clock window after its last round, but a revision routes its nets again from the kept guides and is not measured again before sign-off, so a revision rests on the margin between the aim (38 ps) and the window (47.06 ps) (doc/plan.rst, Clocks).
- doc/plan.rst states that a context turns over at least one transfer every 16 cycles. That holds for transfers up to the full-rate size (16 cycles measured at 256 bytes, 13.8 at 192), not for long transfers, which hold a context for about a cycle per line.
- The bench's rate windows opened by `count_window` count packets over one cycle fewer than they divide by, so a full stream reads 99.97 and not 100. The error is 0.025 points against the design.
- In the write-back stream case of `+test=model_cases`, a fault in the initial-count queue's last entry is caught only when the case drains, because the wrongly completed transfer waits in the completion ring behind earlier ones of its queue.
- The bench's two any-order phases in `+test=workload` repeat the same dozen lines with other settings.
- `+test=page_mixes` sets the same seven traffic settings as the workload's mixed phase, in lines of its own (found by the duplicates tool). At two contexts, `+test=model_cases` and `+test=counters` assume four contexts and fail, and the workload's put-only phases still stream 256-byte transfers, below that setting's full-rate size, so `make bench-contexts` runs the page-crossing mixes alone.
- In `bte_tx`, the get head register's running remote address repeats the shape of the put header's running address (found by the duplicates tool), kept apart because the put side forms its line increment ahead for timing.
- The reference model's read check accepts a transfer's first read for any waiting put whose first line matches, so put transfer order is checked at `tx_*` against posting order only in the mixed phase of `+test=workload`. That check relies on the loader's round robin over the queues, so the phase first posts a lone put to queue 15.
- The block has 57,659 cells after synthesis, against 55,433 before the get queue (dbc137b) and 64,036 with its first form of 16 entries (424ce01).
- rel42's hold repair after the global route overflowed 396 gcells in the south-west corner (runs/base_27.rst). exp47 overflowed at the same step with its repair aimed at 20 ps (9,586 endpoints), while base_27 and base_28 repaired 561 and 1,107 endpoints there without overflow, so the number of hold buffers is the likely cause (runs/base_28.rst).
- Known limits of the hand-off views: the `s_axil_*` arcs of the Liberty views are against `core_clk` and hold only as the two-cycle paths of doc/integration.rst (Clocks, Views), the SPEF is one extraction for every corner, and the SRAMs' views are typical only.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `bte` |
| tb/ | testbench `bte_tb`, reference model, macro models, scan and reset benches |
| doc/ | plan, interface, unit interfaces, review, models, integration notes |
| model/ | Murphi models of the message flow and the tracker pipeline |
| formal/ | formal check of the withheld counts' spacing |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library (lib/), the block's stage scripts (bte/), the ECO revisions (eco.mk) and the netlist patch tool (lib/eco_patch.py) |
| eco/ | RTL, bench and specification patches of the two late changes |
| designs/ | the sign-off command's design descriptions of the revisions |
| scripts/ | own checks: floorplan and scan targets, clocks, scan-shift and reset simulations |
| signoff/ | sign-off configurations of the base and both revisions, locked limits, and a pending list while an item is open |
| runs/ | run table and records |
| tests/cases/ | bad inputs that each own check must reject |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It dry-runs both late changes' patches on the tree (`make check-patches`), runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement with the constraint, floorplan and scan checks, sign-off's early run on the placed database, and the four-state reset and scan-shift simulations with their expected failures. `make place` builds through placement, `make gds` through the timing ECO (`make eco`) and the final database to the GDS, and `make views` writes the hand-off views. `make checks` runs the own checks on the final database: floorplan, utilization, SLVT and scan targets, clock latency and skew at SS, FF and TT into runs/clocks.txt, the scan-shift simulation through every chain and the four-state reset simulation. `make rev-bte_huge` and `make rev-bte_fair` build a revision from the base's final database: the patched RTL's synthesis, the proved netlist patch, the ECO (the edits with their route and repair, then the base's threshold swaps, the base's hold ECO where hold misses at FF, and a final step, each in a session of its own), its GDS and views, and `make rev-bte_huge-checks` runs the own checks on it. `make eco` runs the timing ECO's rounds, with threshold-voltage swaps after each round's route and the hold ECO when hold alone misses after the last. `make signoff` is the clean rebuild of the base to GDS and views, then the sign-off run (with `--record`) and the own checks on the base, side by side with both revisions' builds, sign-off runs and own checks at four threads each, their logs in `build/bte/logs/signoff_*.log`. It keeps the base's database when the timing ECO's last round still misses, so that sign-off judges it, and fails at the end if any part failed. `make model` runs the protocol models and `make formal-spacing` the formal check of the withheld counts' spacing, which fails on the RTL as it stands (both outside CI; doc/models.rst). `build/` should be a link to a scratch folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `make model` needs Debian's `rumur`, which it installs when missing. `make formal-spacing` needs SymbiYosys (`sby`) with ABC.
