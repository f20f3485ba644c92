Block transfer engine: integration notes
========================================

``bte`` is a hard block with an L-shaped outline of 273.24 by 136.62 um. The northeast notch, from x = 163.944 um and y = 68.31 um, is left to the doorbell and event-queue block. The block has one clock port, ``core_clk`` at 1.0625 GHz, and makes its own half-rate ``ctrl_clk`` for the register slave. Ports, formats and registers are specified in doc/interface.rst, and the structure in doc/plan.rst.

Clocks
------

``core_clk`` (941.176 ps) enters on the north edge and drives one tree inside the block. Every port budget below counts from the mean arrival of ``core_clk`` at the block's own registers, so the chip should balance the registers that face ours against that insertion delay. The minimum delay at every port is 0 ps, which means an input must not change before the clock reaches our registers.

``ctrl_phase`` is a registered output on ``core_clk``. It is high in the core cycle before each ``ctrl_clk`` edge. The NIC's register master should run its AXI4-Lite side on ``core_clk`` with flops enabled by ``ctrl_phase``, so that it launches and captures only at ``ctrl_clk`` edges. Its paths to and from ``s_axil_*`` are then two-cycle paths of ``core_clk``, and because of that enable its SDC may declare them as multicycle paths (2 for setup, 1 for hold). ``ctrl_phase`` keeps toggling during a reset of one domain and stays low while both resets are asserted, because ``ctrl_clk`` stops then.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low. Assertion is asynchronous and release is synchronized inside, so they need no alignment to ``core_clk``, only a clean edge. Each must be held low for at least 32 ``core_clk`` cycles (16 ``ctrl_clk`` cycles). Asserting both together resets the whole NIC and returns the generation number to 0.

The AXI4 host interface must take ``core_rst_n`` as its own reset, since the read port is reset at both ends and the host interface must drop the reads outstanding at a core reset. The network must not be reset with the core, because acknowledgments still in flight are recognised as stale by their generation.

While a domain is in reset its ready and valid outputs are low. After release the core ports come up within 2 ``core_clk`` cycles and the register slave within 4, a little later after a reset of both. A register access that needs the core domain completes with SLVERR while the core domain is in reset.

Port budgets
------------

Each budget is the outside's share of the cycle, on both inputs and outputs. What is left inside is the period less the budget and 30 ps of setup uncertainty.

========================== =================================== ========== ================= ===========
Interface                  Ports                               Clock      Outside (ps)      Inside (ps)
========================== =================================== ========== ================= ===========
AXI4 read master           ``m_axi_*``                         core_clk   470               441
Transmit, acknowledgment   ``tx_*``, ``ack_*``                 core_clk   375               536
Descriptor, completion     ``desc_*``, ``cmpl_*``              core_clk   330               581
AXI4-Lite slave            ``s_axil_*``                        ctrl_clk   1,030             822
Scan and phase             ``scan_in``, ``scan_out``,          core_clk   40%, 376.5        535
                           ``ctrl_phase``
Every port in ``shift``    all but clock and resets            5 ns       40%, 2,000        2,970
========================== =================================== ========== ================= ===========

``scan_en`` is held at 0 in functional mode and has no budget there. The resets are asynchronous and have none either.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every output to see 4 fF, in both modes. A longer wire or a larger fanout on the chip side needs a buffer close to our pin.

Pins
----

Pins on every edge follow bit order. The ``tx_payload`` byte lanes follow the order of the rotator's last stage, which the LEF will give.

============================== ============================================ ========= =====
Interface                      Edge and span                                Layers    Pins
============================== ============================================ ========= =====
AXI4 read master               west, y 0 to 136.62 um                       M4, M6    615
Transmit and acknowledgment    east edge of the lower arm, y 0 to 68.31 um  M4, M6    676
Descriptor                     notch, west-facing edge (x = 163.944 um)     M4, M6    262
Completion                     notch, south-facing edge (y = 68.31 um),     M5        130
                               x 163.944 to 217.24 um
AXI4-Lite, clock, resets,      north, middle of x 0 to 100 um               M5        151
phase, scan
============================== ============================================ ========= =====

The notch
---------

The notch (x 163.944 to 273.24 um, y 68.31 to 136.62 um) holds nothing of ours. If our die is drawn as a rectangle, the notch is a placement and routing blockage on every layer with no rows, taps or grid, so every layer there belongs to the neighbour. The neighbour should put its descriptor and completion pins opposite ours, in the same bit order and on the same layers, so that the nets run straight across the edge. It should keep its macros, which block M1 to M4, at least 8 um back from both shared edges, as we do in front of every pin edge. Our tracker macros stand just below the notch's south-facing edge from x = 219.24 um, where that edge has no pins.

Power
-----

The supply pins are the VDD and VSS straps on M7, across the whole L. The block uses nothing above M7. It is expected near 100 mW, 39 mW of it in the SRAMs, which is about 143 mA at 0.7 V. The block's 3% static IR limit is counted from its M7 pins, so the chip's drop to those pins adds to it and must be budgeted at the chip level.

Scan
----

The scan ports are ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en``, on the north edge. There are 16 chains, and they shift at 200 MHz. 15 chains on ``core_clk`` hold 724 or 725 flops each and one chain on ``ctrl_clk`` holds that domain's 172 flops, so the chains are balanced within 10% inside each domain but not across the two. Each ``scan_out`` is gated with ``scan_en`` next to its pin, so it is 0 in functional mode from reset on. ASAP7's scan flop has only an inverted output, so a bit comes out of a chain inverted once for every flop in it. ``scan_en`` at 1 opens every clock gate, the ``ctrl_clk`` divider included, so both domains shift on ``core_clk``. It must be held at 0 in functional mode, because a high ``scan_en`` would run the control domain at the core rate. Each chain stays within one clock domain, and the assignment and length of each chain come with the scan-stitched netlist.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/bte/views/``: ``bte.lef``, Liberty at each corner (``bte_SS.lib``, ``bte_TT.lib``, ``bte_FF.lib``), the netlist ``bte.v``, the extracted ``bte.spef`` and the resolved constraints ``bte_func.sdc`` and ``bte_shift.sdc``. The GDS is ``build/bte/6_final.gds``. Each Liberty view is written in a session with only its own corner loaded, from the constraints without the input driving cells, so that the clock port's driver is not counted twice at the chip level. Some limits of the views should be known before they are used:

- The LEF is a rectangle of 273.24 by 136.62 um with obstructions over the notch on M1 to M7. The neighbour can only sit in the notch if the chip's tools take the L from our DEF or the obstruction is cut back.
- The AXI4-Lite ports have no timing arcs in the Liberty views, because they are timed on ``ctrl_clk``, which is generated inside the block. The chip must time them from our SDC and the netlist, or with its own half-rate constraint against ``core_clk``.
- The scan ports have no arcs in the functional views, and there is no view of the shift mode.
- The Liberty arcs already contain the 5% on-chip variation derate of our constraints (10% on the SRAMs), so the chip should not derate them again.
- The SRAM timing rests on their typical-only views, so every figure that passes through a macro is an estimate.
