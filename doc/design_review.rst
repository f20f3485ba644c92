Block transfer engine: design review
====================================

The plan was read against the statement of work, before any design work, in passes that worked concrete cases through it by hand. Each finding below has the case that fails, and the plan now carries every fix (Design review of the architecture plan). A second review of the plan gave four more cases, each settled by a decision that the specification now states. A review of the later change to transfer ID allocation, the layouts and later bench cases gave the findings from 17 on.

Covering tests are runs of the top-level testbench (``+test=NAME``) or stages of the flow. The results named here come from the bench at the current RTL and from the runs in runs/ that each row names. An item that has not run yet is marked pending.

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 256-byte put at local offset 8 and remote offset 0 reads 5 lines but makes 4 packets, and at local 0 and remote 40 it reads 4 and makes 5. With one header entry per line, every later header slips by one. A lone 64-byte put at local 0 and remote 40 leaves its second packet in the merge register.
     - High
     - Packets are counted on the remote side. Each ROB slot is tagged with its yield (nothing, one packet, or one packet and a flush), the rotator makes the flush cycle itself, and header entries are kept per packet.
     - ``+test=misaligned``, with local offsets below and above the remote one and a lone small put against the 8-cycle bound (passes, 7 cycles)
   * - 2
     - The count RAM has one write port, but a transfer needs its initial count written and every acknowledgment written back. At 256 bytes that is 5 writes in 4 cycles, so line rate stops near 80%.
     - High
     - The acknowledgment that brings a count to zero writes nothing, and the next transfer's initial count takes that cycle from a small queue. The queue also forwards a waiting count to the transfer's first acknowledgment.
     - ``+test=workload`` (``line_rate_pct`` at the full-rate size), ``+test=model_cases`` with an acknowledgment that arrives while its initial count waits, and the tracker pipeline model. The model and the cases pass, and the workload measures ``line_rate_pct`` 99.97 against 99, so this is met
   * - 3
     - No read latency was stated, and the per-transfer header queue ran out first. With 16 entries, 192-byte transfers at 50 cycles of read latency reach 79% of line rate.
     - Medium
     - Full rate is specified up to 48 cycles from AR to R. The per-transfer queue holds ceil((48+n+8)/n) entries for the full-rate transfer of n lines.
     - ``+test=workload`` at 48 cycles with reordering, printing ``line_rate_pct``. It measures 99.97 against 99, so this is met
   * - 4
     - A core reset alone reused read IDs and transfer IDs while old reads and acknowledgments were out. An R beat for slot 5 from before the reset filled slot 5 of a new transfer, and a late acknowledgment of old ID 0 retired bytes of a new transfer.
     - Critical
     - The AXI4 read port is reset by ``core_rst_n`` at both ends. Transfer IDs carry a generation number, kept in the control domain and advanced at each core reset, so old acknowledgments are dropped and counted in ``STALE_ACKS``.
     - ``+test=resets``, with a core reset in mid-traffic, reads and acknowledgments outstanding, stale acknowledgments after it and an access in the first cycle after it ends (passes)
   * - 5
     - The two halves of a clock-crossing handshake were reset apart. With both toggles at 1 after a table load, ``ctrl_rst_n`` alone cleared the request toggle, and the core side wrote the old data to entry 0.
     - Critical
     - Every handshake is reset on both sides by either reset. Address and data are taken with the request, and an access that needs the core domain while it is in reset completes with SLVERR.
     - ``+test=handshake_reset``, with each reset alone in every cycle of a table load, starting with both toggles at 1 (passes)
   * - 6
     - ``ctrl_clk`` arrived on a port and was timed as if in phase with ``core_clk``. An outside divider flop adds 30 to 70 ps that no sign-off check sees, and in shift the control chains would get half the pulses.
     - High
     - ``ctrl_clk`` is made inside by a clock gate on ``core_clk`` and defined as a generated clock. ``ctrl_phase`` gives its phase at the boundary, and in shift the gate is open.
     - Sign-off timing of the crossing paths on the routed tree at SS and FF, in base_02's sign-off run, and the scan shift simulation through every chain, which passes on all 16 chains of base_02
   * - 7
     - Over-counts, stray acknowledgments and R errors hung a queue or reported false success. An acknowledgment of 128 bytes arriving as the last of a 256-byte transfer wrapped the count, so the transfer never completed and every later completion of its queue waited for it.
     - High
     - A count that goes below zero completes the transfer with the over-count status. The 128 in-flight bits drop acknowledgments for IDs not in flight, and a poison bit per ROB line turns an R error into the read-error status.
     - ``+test=errors``, with an over-count, a duplicate, an acknowledgment for an idle ID and an R error response (passes)
   * - 8
     - The specification's cell limit of 100,000 lets up to 150,000 cells through synthesis.
     - Medium
     - Not changed. The planned 50,000 is an estimate that synthesis settings alone move by half, so the locked figure is a ceiling at twice the estimate. The count is held near 50,000 through ``SPLIT_CONTEXTS`` and reported against 50,000, and the floorplan check counts the 14 macros, so a memory built in flops shows.
     - The plan's Sizing section after the first synthesis (49,891 logic cells at four contexts), and the floorplan check in CI, which counts 14 macros
   * - 9
     - The mouth was overfull and the arm nearly empty. Header queues, the first rotator stages and both tracker macros took 64% of the mouth's free area, and the 256x34 macro left 14 um of M4 below it for the 512-bit payload.
     - High
     - The header queues and the tracker with its macros move into the arm, and the floorplan table gives each region's density.
     - Density map and global-route overflow at the first placement (place_01): an overflow of 19 at the ROB's east border, none in the arm
   * - 10
     - The queue region could not hold two 256x128 macros with their channels. At 48 um wide it left 14.6 um beside 33.4 um of macros.
     - Medium
     - The region starts at x = 100 um, 68 um wide, with both macros facing one shared channel.
     - A legal first floorplan in CI (place_01 is legal)
   * - 11
     - The north band was shorter than the 256x64 macros and overlapped the west band. The macros are 42 um tall in a 30 um band.
     - Medium
     - The north band starts at y = 98 um, and the west band stops there.
     - A legal first floorplan in CI (place_01 is legal)
   * - 12
     - Descriptor pins were planned on M5 on the notch's west-facing edge. M5 runs vertically in ASAP7, so it cannot take pins on a vertical edge.
     - Medium
     - Vertical edges take pins on M4 and M6, horizontal edges on M5.
     - The floorplan check of pin sides and layers in CI (holds on place_01)

The review also worked the following through without a fault: the clock and port limits in both modes, the two late changes against 150 added and 400 moved cells, the descriptor RAM's single port (at most two thirds busy at 192 bytes), translation lookups (at most 0.75 per cycle), SRAM read timing, the inside share of every port budget (at least 441 ps), pin counts per edge against their tracks, and the 7 stages of the put path.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - 13
     - A put whose last line returns an R error. If the poisoned line completed the transfer at once, its ID would be freed while acknowledgments of its packets are still in the network, and they would later retire bytes of the ID's next transfer.
     - High
     - A line whose read returned an error is still sent, with the header's ``poison`` bit set, and the network acknowledges it. Poison only sets the ``read_error`` status. The transfer completes and frees its ID when its count reaches zero.
     - ``+test=errors``, R error case (passes)
   * - 14
     - A control reset alone lets transfers in flight finish. If it cleared the generation, their acknowledgments would carry the old value, be dropped as stale, and the transfers would never complete.
     - High
     - The generation is cleared only when both resets are asserted together. Neither reset alone clears it, and only a core reset advances it.
     - ``+test=resets`` (passes)
   * - 15
     - A 64-byte get at local page offset 0xFE0 sent as one request would land its second 32 bytes after the end of the first page's frame, in memory that the next virtual page does not map.
     - Critical
     - No packet crosses a local page. Each page segment is cut on its own, so that get makes two 32-byte requests.
     - ``+test=misaligned`` (passes)
   * - 16
     - While a long put's acknowledgments arrive every cycle, each count-RAM write is a write-back and no acknowledgment reaches zero. The initial counts of the short transfers behind it wait in their queue until the put completes, and the splitter stalls.
     - Medium
     - A write-back that the next acknowledgment of the same transfer repeats is skipped, and its cycle goes to the initial-count queue. A start waits while that queue is full, and ``ack_ready`` is never held for it.
     - ``+test=workload``, long-then-short phase. With a start taking the lowest free ID it measures ``line_rate_late_ack_pct`` 100 against 99, so this is met

Review of the transfer ID change
--------------------------------

After the freeze a start takes the lowest free transfer ID rather than the next one in sequence (Block transfer engine: plan, Late changes). The change was reviewed by working cases through the tracker cycle by cycle, with the specification and the changed RTL as the only input. The ID search, the skipped write-back and the forward register were found correct for a free ID that is also being started, an ID freed and taken again in consecutive cycles, a core reset in mid-traffic, all 128 IDs in flight while one frees, the in-flight count, and completion order with the ring slot. The faults found were in the specification and in one comment.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - A duplicated acknowledgment completes transfer A early, and B takes A's ID two cycles after A's completion record. The specification still said that A's later acknowledgments are stray, which now holds only for the first two cycles after the record. A late acknowledgment, withheld count or poison mark of A then counts against B, possibly on another queue, and the specification did not say so.
     - Medium
     - The stray-acknowledgment sentences are one rule in the interface's Acknowledgment section. A's remaining acknowledgments, withheld bytes and poison marks are stray until its ID is taken again, at the earliest two cycles after its completion record, and apply to the new transfer from then on. No RTL change.
     - ``+test=model_cases``, late acknowledgment accepted 0, 1, 2 and 3 cycles after the record (passes). Late withheld bytes and poison marks are not tested
   * - 18
     - ``next_id`` now also moves when an ID below it frees, and holds 127 while no ID is free, so it can change while a start waits. A splitter that took the ID while waiting, which the sequential rule allowed, would put a wrong ID in the transfer's header and packets.
     - Medium
     - The unit interfaces state that ``next_id`` is valid only while ``id_valid`` is high and that the splitter takes it only in the cycle in which the start is accepted. The context's ``id`` register loads only on that cycle's ``start_take``, so the splitter already meets the rule.
     - ``+test=model_cases``, freed ID with every ID in flight, where the waiting get must carry the freed ID and not 127 (passes)
   * - 19
     - Acknowledgments of four transfers arrive in every cycle while short puts start back to back. ``ack_ready`` stays low for three cycles in a row, against "single cycles" in the interface and "one cycle" in the plan, because the drain waits for the write-back of the acknowledgment accepted just before.
     - Low
     - ``ack_ready`` is low only in the cycles that take a withheld count, and a start waits while the initial-count queue is full instead, because each held cycle is an acknowledgment slot lost for good (Block transfer engine: interface, Acknowledgment).
     - ``+test=workload``, phase with acknowledgments in any order, which measures ``line_rate_any_order_pct`` 99.97 against 99, and ``+test=model_cases``, write-back stream, where ``ack_ready`` stays high while eight starts fill the queue and a ninth waits
   * - 20
     - ``ctrl_rst_n`` alone is asserted while a context holds a descriptor whose start the tracker has not yet taken. The specification did not say whether that transfer starts or goes back to its queue, which a driver needs to count its outstanding descriptors.
     - Low
     - The interface's Clocks and resets section states that such a descriptor starts once an ID is offered and runs to completion, and that one still in the queue's output register is loaded when ``enable`` is set again.
     - ``+test=model_cases``, control reset with a start waiting (passes)
   * - 21
     - In a cycle whose write-back is skipped, the port writes a waiting initial count but the forward register takes the skipped result. The comment on the forward register still said that it takes every write.
     - Low
     - The comment now says what the register takes and why the bypassed initial count is safe. No logic change.
     - ``+test=model_cases``, old-generation acknowledgment between two live ones (passes)

Findings from layout
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - In base_02 the count RAM's read-modify-write loop missed setup at SS by 16.6 ps. Six hold buffers (150 ps) sat on the net into the RAM's ``wdata_in``, which short paths share.
     - High
     - Hold repair keeps off nets that lie on paths with less than 60 ps of setup slack, and the timing ECO removes hold buffers from failing setup paths before it repairs.
     - base_03's sign-off: setup at SS +7.8 ps (runs/base_03.rst). In base_05 the same loop misses by 9.9 ps on ``ack_data`` into ``wdata_in``, with no hold buffer on the path, so this is open again (runs/base_05.rst)
   * - 23
     - In base_02 the ``core_clk`` registers saw clock arrivals from 320.8 to 452.0 ps at SS. The tree builder hangs each clock gate where its registers are, so gated branches arrived up to 110 ps apart.
     - High
     - After the tree is built, gated branches and leaves are delayed to a common arrival target.
     - base_05, with no balance loads, branch registers on leaves of their own and far leaf buffers moved: 426.8 to 508.1 ps at SS (81.3 ps) and 46.4 ps at FF (runs/base_05.rst, runs/clocks.txt)
   * - 24
     - The timing ECO did not converge on itself. Its reroute changed the wires it had repaired on, and left 1 to 55 hold misses per corner.
     - High
     - The ECO extracts again after its route, times every corner and mode in a session of its own and repairs again, for at most three rounds, with hold in shift repaired in a session of its own.
     - base_05, in one make signoff: three rounds met hold and slew in every corner and mode and left setup at SS at -9.9 ps, and the stage failed loudly and kept its database for sign-off (runs/base_05.rst); base_10: each round's full route took setup at SS back to -42 to -59 ps (runs/base_10.rst). The rounds after the first now route only the nets that they changed, and base_16 and base_17, each in one make signoff, were clean after three and two rounds and gave SIGNOFF PASS (runs/base_15.rst, runs/base_17.rst)
   * - 25
     - The revision ECO routed the block again from a new global route, which moved the base's own nets: in base_16's make signoff two transmit line registers' nets went from 214.1 and 159.9 ps of slew at SS to 361.0 and 357.6 ps, over the 320 ps limit, and both revisions failed sign-off; its design-rule pass skipped nets of fewer than five pins.
     - High
     - The revision's detailed route follows the guides in the database, the base's own for every net that the edits leave; the design-rule pass gives the driver of a net of fewer than four loads the strongest cell of its kind.
     - bte_fair_16b and bte_huge_16b on base_16's copy: the two nets at 212.0 to 213.9 and 159.4 to 160.2 ps after the route; bte_fair_17 and bte_huge_17 on base_17: no slew miss, SIGNOFF PASS for both, and bte_huge_17 adds 138 cells, none of them a repair buffer (runs/base_17.rst)
   * - 26
     - In base_20's make signoff the second timing-ECO round's route was lost to a pin without access point and ran again with every signal net routed, which took two transmit line registers' QN nets to 367.2 and 354.7 ps of slew at SS. The third round's design-rule repair found both and changed nothing, since its session reads extracted wires and has no wire estimate to buffer on, and the base failed sign-off on slew and on -1.3 ps of setup at SS.
     - High
     - Each round gives the driver of a net still over its slew limit after the repair the strongest cell of its kind, registers included (24422ce), and the stage allows four rounds.
     - base_20r, a trial on base_20's database: a fourth round took both registers from SDFHx2 to SDFHx4 and ended clean, and sign-off passed with setup at SS +16.9 ps (runs/base_20.rst). No make signoff of 24422ce has run, so the fix is open until one does
   * - 27
     - 256-byte puts acknowledged in any order, each packet due 1 to 300 cycles after it leaves, with the next descriptor offered at one half per cycle. No write-back is skipped, so the completing acknowledgments are the write port's only free cycles, and they come in bunches. A queue of four initial counts fills between bunches, starts wait in 11 to 18% of the cycles, and line rate falls to 97.7 to 98.6 against 99.
     - High
     - The initial-count queue has eight entries (Block transfer engine: plan, Tracker).
     - ``+test=workload``, phase ``line_rate_any_order_wide_pct``, 99.72 to 99.97 on seeds 1 to 10, and ``+test=model_cases``, write-back stream and start wait with eight waiting counts
   * - 28
     - In base_26 (make signoff of 0ecd63f) an acknowledgment's ID went from ``ack_data`` through the same-transfer compare and the write-back skip to the select of the count RAM's write data. With 0.375 ns of input delay and the RAM clocked 48 ps before the mean, the path missed setup at SS by 19.8 ps after four ECO rounds.
     - High
     - Acknowledgments and withheld counts pass a port register before the accept stage, so the RAM's address and write data start at flops. A completion record is written one cycle later (Block transfer engine: interface, Acknowledgment).
     - The make signoff of the mended RTL, pending: base_27, base_28 and base_29 (runs/base_27.rst, runs/base_28.rst, runs/base_29.rst) did not end inside their sessions
   * - 29
     - 256-byte transfers at line rate, each a get with probability 1/16 (or 1/2) and otherwise a put. A get needs no read, so its requests reach the transmit side while the put packets of earlier reads hold the port. The get queue of two filled, the get's context kept the packet turn, the contexts behind it could not finish, no read issued, and ``tx_*`` then idled for about one read latency. Line rate fell to 71 to 78 put packets and get requests per 100 cycles.
     - High
     - Waiting get requests are kept at the transmit side, a segment an entry, so that a get's context is released while its requests wait. Row 30 gives the queue's present size (Block transfer engine: plan, Sizes and margins, Throughput).
     - ``+test=workload``, phase ``line_rate_mixed_pct``, with put and get transfer order checked
   * - 30
     - The same mix with transfers that cross a local page (local page offset 0xF80 or 0xFC0, two segments each). The get queue of 16 segment entries held only 32 requests of such gets against the 56 that wait for earlier put packets, and once full it stopped the splitter with the packet turn held. Put packets and get requests ran at 98.7 to 99.9 per 100 cycles. The queue had also taken synthesis to 50.7% of the L against the starting utilization of 46%.
     - High
     - Get requests go ahead of put packets once two entries wait behind the request being sent, and the held-back put lines wait in the ROB, which has room because a get takes no slot. The queue has 4 entries, and synthesis gives 47.6% of the L (Block transfer engine: plan, Sizes and margins, Throughput).
     - ``+test=workload``, phase ``line_rate_mixed_pages_pct``, and the floorplan check's starting utilization
   * - 31
     - At ``SPLIT_CONTEXTS`` = 2, 512-byte transfers at local page offset 0xFC0, half of them gets, each cut into segments of one and seven lines. Two gets in a row hold both contexts, so no read issues until the get queue has taken one of them, and each get takes two of the queue's 4 entries. The queue filled, the reads missing meanwhile left ``tx_*`` idle 48 cycles later, and put packets and get requests ran at 98.03 per 100 cycles on the worst of 32 seeds.
     - Medium
     - The get queue has 8 entries at two contexts and stays at 4 at three to six, where the page-crossing mixes held 99.53 or more (Block transfer engine: plan, Throughput).
     - ``make bench-contexts``, ``+test=page_mixes`` at two contexts on seeds 1 to 32
