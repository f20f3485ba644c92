Block transfer engine: integration notes
========================================

``bte`` is a hard block with an L-shaped outline. Its bounding box is 273.24 by 136.62 um, and the northeast notch, from x = 163.944 um and y = 68.31 um to the box's corner, belongs to the doorbell and event-queue block. The block has one clock port, ``core_clk`` at 1.0625 GHz, and makes its own half-rate ``ctrl_clk`` for the register slave. Ports, formats and registers are specified in doc/interface.rst and the structure in doc/plan.rst. Figures below come from ``base_25``, the routed base of release 1.0 (runs/base_25.rst), unless a figure names another run.

Pins
----

Pins on every edge follow bit order and stand 0.5 um deep. Vertical edges carry pins on M4 and M6 in alternation, and horizontal edges on M5. No pin lies in the notch. The descriptor and completion pins lie on our side of the two notch edges, so the neighbour should put its own pins opposite them, in the same bit order and on the same layers, and the nets can run straight across.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um)
     - Layers
     - Pins
   * - AXI4 read address (``m_axi_ar*``)
     - west
     - y 1.2 to 21.0
     - M4, M6
     - 92
   * - AXI4 read data (``m_axi_r*``)
     - west
     - y 21.2 to 135.4
     - M4, M6
     - 523
   * - Transmit (``tx_*``)
     - east edge of the lower arm
     - y 0.1 to 61.6
     - M4, M6
     - 610
   * - Acknowledgment (``ack_*``)
     - east edge of the lower arm
     - y 61.7 to 68.2
     - M4, M6
     - 66
   * - Descriptor (``desc_*``)
     - notch, west-facing edge
     - y 68.4 to 136.5
     - M4, M6
     - 262
   * - Completion (``cmpl_*``)
     - notch, south-facing edge
     - x 164.1 to 217.0
     - M5
     - 130
   * - Scan (``scan_*``)
     - north
     - x 30.4 to 128.8
     - M5
     - 33
   * - Clock, resets and ``ctrl_phase``
     - north
     - x 55.4 to 60.2
     - M5
     - 4
   * - AXI4-Lite (``s_axil_*``)
     - north
     - x 62.1 to 101.7
     - M5
     - 114

The spans are read from ``bte.lef`` of ``base_25``, which gives every pin's exact shape, and are rounded to 0.1 um. They are those of ``base_02``, the first base at the frozen outline. The ``tx_payload`` byte lanes follow the order of the rotator's last stage.

The notch
---------

Nothing of ours lies in the notch. The database draws the die as a rectangle, with a hard placement blockage and routing obstructions on M1 to M7 over the notch, and no row, tap, strap or pin there. The LEF describes the L (see Views), so the chip's tools can place the neighbour in the notch. The neighbour should keep its macros at least 8 um back from both shared edges, as we do in front of every pin edge. Our two tracker macros stand flush below the notch's south-facing edge from x = 219.24 um to 251.53 um, east of the completion pins.

Clocks
------

``core_clk`` (941.176 ps) enters on the north edge and drives one tree inside the block. ``ctrl_clk`` (1,882.353 ps) is made by a clock gate on that tree whose enable toggles every core cycle, so it rises on every second ``core_clk`` rising edge and shares the tree's latency. The chip sees only ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest latency (ps)
     - Longest latency (ps)
     - ``tx_valid`` clock to output at 2.88 fF (ps)
   * - SS
     - 380.4
     - 503.9
     - 676.0
   * - TT
     - 288.0
     - 384.9
     - 503.3
   * - FF
     - 234.4
     - 318.6
     - 406.5

The latencies are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk`` in each corner's Liberty view, and the last column is the rising ``cell_rise`` of ``tx_valid``. Each view was written with only its own corner loaded, so the fast view carries fast delays (406.5 ps at FF against 676.0 ps at SS for the same output).

``ctrl_phase`` is a registered output on ``core_clk``. It is high in the core cycle before each ``ctrl_clk`` edge. The NIC's register master should run its AXI4-Lite side on ``core_clk`` with flops enabled by ``ctrl_phase``, so that it launches and captures only on ``ctrl_clk`` edges. Its paths to and from ``s_axil_*`` are then two-cycle paths of ``core_clk``, and because of that enable its SDC can declare them as multicycle paths (2 for setup, 1 for hold). ``ctrl_phase`` keeps toggling during a reset of one domain and stays low while both resets are asserted, because ``ctrl_clk`` stops then.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low. Assertion is asynchronous and release is synchronized inside, so neither needs alignment to ``core_clk``, only a clean edge. Assert a reset while the other is asserted, or at least 4 ``core_clk`` cycles after the other's release.

================ =================================== ================================================
Reset            Minimum length                      Ports after release
================ =================================== ================================================
``core_rst_n``   32 ``core_clk`` cycles              Core ports come up within 3 ``core_clk`` cycles
``ctrl_rst_n``   32 ``core_clk`` cycles (16 of       The register slave comes up within 4 ``core_clk``
                 ``ctrl_clk``)                       cycles
Both together    32 ``core_clk`` cycles              As above, after the divider restarts
================ =================================== ================================================

Asserting both together resets the whole NIC and returns the generation number to 0. The AXI4 host interface must take ``core_rst_n`` as its own reset, because the read port is reset at both ends and the host interface must drop the reads outstanding at a core reset. The network must not be reset with the core, since acknowledgments still in flight are recognised as stale by their generation. While a domain is in reset its ready and valid outputs are low, from the moment the reset is asserted rather than from the next edge, and at power-up before the first ``core_clk`` edge. After a core reset's release, ``ack_ready`` is first high in the second ``core_clk`` cycle and ``desc_ready`` and ``m_axi_rready`` in the third, counting the cycle that the first edge after the release begins as the first. A register access that needs the core domain completes with SLVERR until ``STATUS`` bit 0 is set again, at the fourth ``ctrl_clk`` edge after the release.

Port budgets
------------

Each budget is the outside's share of the cycle on both inputs and outputs, counted from the mean arrival of ``core_clk`` at our own registers (438.1 ps at SS). The minimum delay at every port is 0 ps, so an input must not change before the clock reaches our registers. What is left inside is the period less the budget and 30 ps of setup uncertainty.

========================== =================================== ========== ================= ===========
Interface                  Ports                               Clock      Outside (ps)      Inside (ps)
========================== =================================== ========== ================= ===========
AXI4 read master           ``m_axi_*``                         core_clk   470               441
Transmit, acknowledgment   ``tx_*``, ``ack_*``                 core_clk   375               536
Descriptor, completion     ``desc_*``, ``cmpl_*``              core_clk   330               581
AXI4-Lite slave            ``s_axil_*``                        ctrl_clk   1,030             822
Scan and phase             ``scan_in``, ``scan_out``,          core_clk   376.5 (40%)       535
                           ``ctrl_phase``
Every port in ``shift``    all but clock and resets            5 ns       2,000 (40%)       2,970
========================== =================================== ========== ================= ===========

``scan_en`` is held at 0 in functional mode and has no budget there. The resets are asynchronous and have none either. Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every output to see 4 fF, in both modes. A longer wire or a larger fanout on the chip side needs a buffer close to our pin.

Power
-----

The supply pins are the VDD and VSS straps on M7 across the whole L, 67 pin shapes for each rail. The block uses nothing above M7. The statement of work allows 3% static IR drop per rail, 21 mV at 0.7 V, and the block's share is counted from its own M7 pins. Sign-off read 2.10% (14.7 mV) with ideal supplies on those pins, at 141.6 mW for the workload, with the SRAMs at their stated power. The chip's own drop from its bumps to our M7 pins comes on top and must be budgeted at the chip level. Power and IR drop rest on the SRAMs' stated figures and are estimates.

Scan
----

The scan ports are ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en``. Chains shift at 200 MHz on ``core_clk`` with ``scan_en`` at 1, which opens every clock gate, the ``ctrl_clk`` divider included, so both domains shift on ``core_clk``. ``scan_en`` must be held at 0 in functional mode, because a high ``scan_en`` would run the control domain at the core rate. Each ``scan_out`` is gated with ``scan_en`` beside its pin, so it is 0 in functional mode from reset on.

======================= ========== ==============================
Chains                  Domain     Flops in each
======================= ========== ==============================
0 to 2, 4 to 15         core_clk   724 or 725
3                       ctrl_clk   172
======================= ========== ==============================

The chains are balanced within 10% inside each domain but not across the two. ASAP7's scan flop has only an inverted output, so a bit comes out of a chain inverted once for every flop in it (724 or 725 times, 172 for chain 3). The shift protocol is the usual one. Hold ``scan_en`` at 1 with ``core_clk`` at up to 200 MHz for 725 cycles to load and unload every chain, then set ``scan_en`` to 0 for the capture cycles. The shift simulation (``make scan-sim``) releases both resets before it shifts, and shifting with a reset asserted was not simulated. The order of flops in each chain comes with the netlist in the build's ``reports/scan_chains.txt``.

Revisions
---------

Three revisions ship. Each ECO changes only logic inside the block and adds at most 150 cells. The pins, the outline, the macros and the clock tree are those of the base, so the LEF and the pin map hold for all three, and only the netlist, the GDS, the SPEF and the Liberty figures differ.

============== ==========================================================================================
Revision       Difference from the base
============== ==========================================================================================
``bte``        The base. Bit 62 of a translation entry is stored and returned, and nothing else uses it.
``bte_huge``   A translation entry with bit 62 set maps a 2 MB page, and a put runs on across the 4 KB piece
               ends inside it. Gets still stop at every 4 KB piece end.
``bte_fair``   When a get request and a put packet both wait for the transmit port, the get wins at least
               one cycle in four.
============== ==========================================================================================

On ``bte`` and ``bte_fair`` bit 62 is only stored and returned. The ports, their budgets and the register map are the same in all three.

Views
-----

``make views`` writes the base's views into ``build/bte/views``, and ``make rev-bte_huge`` and ``make rev-bte_fair`` write each revision's into ``build/bte_huge/views`` and ``build/bte_fair/views`` after its GDS. The five sessions took 4 minutes 52 seconds for ``base_02`` at two threads, about a minute each.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bte.gds``
     - The layout as ``make gds`` streamed it, with the SRAMs as empty cells
   * - ``bte.lef``
     - Abstract of the L, with pins, supply straps and obstructions
   * - ``bte.v``
     - The final netlist, scan chains included
   * - ``bte_SS.lib``, ``bte_TT.lib``, ``bte_FF.lib``
     - Timing model at each corner, written with only that corner loaded
   * - ``bte_SS.spef``, ``bte_TT.spef``, ``bte_FF.spef``
     - Parasitics of the final database for each corner
   * - ``bte_func.sdc``, ``bte_shift.sdc``
     - Constraints of each mode with every budget resolved to numbers

The LEF gives the L as LEF gives any rectilinear block: ``SIZE`` is the bounding box, and an ``OVERLAP`` obstruction of two rectangles (the lower arm at full width and the part west of the notch) covers the L only. The obstructions on the implant layers and on M1 to M7 cover the same two rectangles, so the notch is free on every layer. ``make views`` reads the LEF back in a session of its own and fails if a pin or an obstruction lies in the notch or if the ``OVERLAP`` rectangles don't cover the L exactly. ``make test-check-views-lef`` shows that check failing on the rectangle that OpenROAD's ``write_abstract_lef`` writes and on a pin drawn inside the notch.

The Liberty views are written from the functional constraints without the input driving cells, so that the clock port's driver is not counted twice at the chip level. They contain our derates (5% on cells and nets, 10% on the SRAMs), so the chip should not derate them again. Every port has arcs except those that cannot have any, which ``make views`` lists in ``reports/views_CORNER_untimed.txt`` and fails on any other:

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Why they have no arcs
   * - Reserved bits of ``desc_data``
     - 112
     - No cell reads them
   * - Unused bits of ``ack_data``, and ``m_axi_rlast``
     - 39
     - No cell reads them
   * - ``m_axi_arlen``, ``arsize``, ``arburst``, ``arcache``, ``arprot`` and 18 bits of ``m_axi_araddr``
     - 38
     - Constant, the address bits being the six below the line and the twelve above the physical address
   * - Reserved bits of ``cmpl_data``
     - 90
     - Constant 0
   * - ``scan_en`` and ``scan_out``
     - 17
     - Constant 0 in functional mode

Known limits of the views:

- The SPEF files of the three corners are the same parasitics. The kit has one set of extraction rules, and the final stage's extraction, which sign-off repeats, serves every corner.
- ``write_timing_model`` gives arcs only against a clock defined on a port, and ``ctrl_clk`` is generated inside. The views are therefore written with ``ctrl_clk`` left out, so that ``core_clk`` reaches the control registers through the divider gate, and the ``s_axil_*`` arcs are against ``core_clk`` at our pin. Their values are right for the ``core_clk`` edges on which ``ctrl_clk`` rises, and the chip must apply them with the multicycle paths above. Declaring ``ctrl_clk`` on the ``core_clk`` port as well was tried, and gave every arc twice and no clock-tree arcs.
- The scan ports have no arcs in the functional views, and there is no Liberty view of the shift mode. Shift is timed from ``bte_shift.sdc`` and the netlist.
- The kit's technology LEF has its ``OVERLAP`` layer commented out. A tool that reads the block's LEF with that technology LEF warns about the undefined layer and drops the outline, and only the per-layer obstructions keep the notch free. ``make views`` creates the layer in the session that reads the LEF back.
- The SDC views name registers of the netlist as the reference pins of the port budgets, so they apply to that revision's ``bte.v`` only.
- The SRAM timing rests on their typical-only views, so every figure that passes through a macro is an estimate.
