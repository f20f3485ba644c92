Block transfer engine: plan
===========================

The block transfer engine (``bte``) moves data between host memory and the network for one NIC. Software posts 32-byte descriptors into sixteen queues. Each describes a put or a get of up to 16 MB between a local virtual address and a remote node and address. The engine cuts every transfer into packets that never cross a remote 64-byte line or a local 4 KB page. For a put it reads the payload from host memory over a 512-bit AXI4 read master, aligns it to the remote address with a byte rotator and hands each packet with its 96-bit header to the transmit pipe. A get sends header-only requests, and the remote node writes the data into local memory through another path. The network acknowledges every packet, and once all of a transfer's bytes are acknowledged its completion event leaves, in posting order within its queue.

The block runs at 1.0625 GHz in ASAP7, placed flat, with about 50,000 standard cells and 14 SRAM macros. It sends one line per cycle (68 GB/s) for transfers of the full-rate size and up. The ports, formats and registers are specified in doc/interface.rst, and the signals between units in doc/units.rst.

Units and pipeline
------------------

The top ``bte`` joins nine units. SRAMs are instantiated only through ``bte_sram_1rw`` and ``bte_sram_1r1w``, clock gates through ``bte_clock_gate`` (ICG cells) and reset synchronizers through ``bte_reset_sync`` and ``bte_port_reset_sync``. Each module has its own file.

.. list-table::
   :header-rows: 1
   :widths: 14 18 48 20

   * - Unit
     - Module
     - Job
     - Memories
   * - Descriptor queues
     - ``bte_desc_queue``
     - Takes descriptors from ``desc_*``, keeps 16 queues of 16 entries and offers the next descriptor of an enabled queue, round robin, to the splitter
     - two ``fakeram_256x128``, 128 bits of every descriptor in each
   * - Translation
     - ``bte_xlate``
     - Holds the 512-entry table of 64-bit entries that the driver loads through the registers, and answers lookups at transfer start and at page crossings
     - two ``fakeram_256x64``, 256 entries in each
   * - Splitter
     - ``bte_splitter``, ``bte_split_context``
     - Loads transfers into ``SPLIT_CONTEXTS`` contexts, cuts them into packets and issues put reads and get requests in transfer order
     -
   * - Read master
     - ``bte_axi_read``
     - Allocates ROB slots in issue order, issues one single-beat read per local line with the slot as ``m_axi_arid``, and captures R beats
     -
   * - Reorder buffer
     - ``bte_rob``
     - Holds 64 lines of 512 bits, written out of order by ``m_axi_rid`` and released in slot order, with a poison bit per line
     - eight ``fakeregfile_64x64`` (1R1W), 64 bits of the line in each
   * - Rotator
     - ``bte_rotator``
     - Merges each line with the one before and rotates by the local-to-remote byte offset, and makes a flush packet where a transfer needs one
     -
   * - Transmit
     - ``bte_tx``
     - Rebuilds each header from two header queues, keeps waiting get requests a segment an entry, puts put packets ahead of get requests until two get entries wait, and drives ``tx_*`` from a registered skid buffer
     -
   * - Tracker
     - ``bte_tracker``
     - Hands out transfer IDs, keeps the byte counts of 128 transfers in flight, retires acknowledged bytes and orders completions per queue
     - one ``fakeregfile_128x64`` (1R1W) for the counts, one ``fakeram7_256x34`` as the completion ring
   * - Registers
     - ``bte_regs``
     - AXI4-Lite slave on ``ctrl_clk`` with the control registers, the generation number and the handshake that carries table and counter accesses to ``core_clk``
     -

A put passes through the units in the order of the table. A context takes the descriptor, looks up the first page and works out the first packet's offsets. It then issues, one per cycle, a read for each local line and a header entry for each packet. Packets are counted on the remote side, so a transfer of ``L`` bytes at local line offset ``lo`` and remote line offset ``ro`` makes ``ceil((lo+L)/64)`` reads and ``ceil((ro+L)/64)`` packets. Each read carries a tag that says what its line yields: nothing, one packet, or one packet and then a flush packet made from that line alone.

For example, a 256-byte put at local offset 8 and remote offset 0 reads five lines, which yield nothing, one, one, one and one packet. The first line only fills the merge register. At local offset 0 and remote offset 40 the same put reads four lines, and the last one yields a packet and a flush, five packets in all. Because reads and packets leave the splitter in transfer order and the ROB releases lines in slot order, one merge register in the rotator serves every transfer.

A get needs no read. Its context sends one header-only request per packet straight to ``bte_tx``, with the local physical address of the request's first byte in the low payload bits.

**Contexts.** A context prepares one transfer at a time and turns over at least one transfer every 16 cycles. ``SPLIT_CONTEXTS`` is 4 in the plan and may be set from 2 to 6 (Block transfer engine: architecture plan, Units and pipeline).

**Page boundary.** A transfer is cut into segments at every local 4 KB boundary, and each segment is translated and cut on its own, so no packet crosses a local page. A 64-byte get at local page offset 0xFE0 therefore makes two 32-byte requests. The test for the last line of a page compares the line address with the page under a mask, so that the huge-page change only widens the mask from bit 12 to bit 21. It is on the critical path and is built as a masked equality, never as a subtraction.

**Headers.** ``bte_tx`` rebuilds each put header from two queues in flops. The per-transfer queue holds the ID, generation, node and first remote address, and the per-packet queue holds each packet's byte count and last flag, for up to 64 packets. A running remote address carries across a transfer's packets. The splitter stalls when either queue is full.

**Tracker.** The tracker marks each live ID in a vector of 128 in-flight bits and offers the lowest free ID to the next start. The search over the bits runs a cycle ahead into flops, so a long put whose ID stays in flight holds up no other transfer. Acknowledgments and withheld counts enter through a port register, so the count RAM's read address and write data start at flops rather than at ``ack_data``. Every acknowledgment reads its transfer's count, subtracts and writes the count back. A second acknowledgment of the same transfer in the next cycle takes the new count through a one-cycle forward, so the subtract, the zero test and the forward multiplexer form one single-cycle loop. That second acknowledgment writes the count itself, so the first one's RAM write is skipped. The count RAM has one write port, and it takes at most one write per packet. The acknowledgment that brings a count to zero writes nothing, and the next transfer's initial count uses that slot, or a skipped one, from a queue of eight, which also forwards a count still waiting to its first acknowledgment. When the acknowledgments of different transfers interleave, no write-back is skipped, and the only free slots are the completing acknowledgments, one per transfer. That is as many slots as the starts need on average, but with a wide spread of acknowledgment times and a random order they come in bunches. The queue must hold the starts of a gap between bunches, so it has eight entries, and a start waits while it is full. ``ack_ready`` is never held for the queue, because the network sends acknowledgments as fast as packets leave and a held cycle would be an acknowledgment slot lost for good.

For example, a 64 KB put is acknowledged one line per cycle while 256-byte puts start every four cycles. Each acknowledgment of the long put is followed by another one of the same transfer, so its write-backs are skipped and the short puts' initial counts take those slots. Held ``ack_ready`` cycles would instead be lost for good, because the acknowledgments arrive as fast as packets leave, and the backlog would keep every short put in flight longer until all 128 IDs were taken.

A transfer completes when its count reaches zero, or at once when an acknowledgment takes the count below zero (over-count status). A line whose read returned an error is still sent, with the header's ``poison`` bit set, and the network acknowledges it like any other. Poison only sets the ``read_error`` status, so the transfer completes and frees its ID when its count reaches zero, never while its acknowledgments are in the network. A completion waits in the ring, indexed by queue and slot, until every earlier transfer of its queue has completed.

**Transmit arbitration.** In the base design a put packet wins over a get request, so that line rate holds. The get-fairness change adds a small counter to this select.

**Ordering models.** Completion order per queue, acknowledgment accounting and the tracker's read-modify-write with its forward are the block's ordering rules. They are to be checked in two small Murphi models, one of the message flow and one of the tracker pipeline cycle by cycle, before the tracker's RTL is written, and every counterexample becomes a testbench case in ``+test=model_cases``.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The plan's estimate at 4 contexts is 51,000 cells, 11,050 of them flops (Block transfer engine: architecture plan, Size estimate). At 0.36 um2 per scan flop and 0.08 um2 per other cell that is 3,978 plus 3,196, about 7,200 um2 of standard cells. The 14 macros take 6,742 um2 (table below). Tap and end cells of 0.029 um2, one every 25 um of row and one at each row end, come to about 6,000 cells and 170 um2. The block therefore holds about 14,090 um2.

The outline is an L whose bounding box is W by H with W = 2H, and the northeast notch (40% of the width, half the height) belongs to the doorbell and event-queue block (Saltbush-BTE: Statement of Work, Targets). The L covers 0.8WH = 1.6H². At the starting utilization of 46%, the estimate of 14,090 um2 needed 30,630 um2 and gave H = 138.4 um, so the first runs used H = 140 um and W = 280 um.

At the RTL freeze the outline was fixed from the synthesized area of the frozen RTL, 13,696.3 um2 (cells and macros, before scan insertion, at ``SPLIT_CONTEXTS`` = 4). At 46% the L needs 29,775 um2, which gives H = 136.42 um. We round H up to a whole, even number of 0.27 um rows:

================================= ==================
Outline at RTL freeze             Value
================================= ==================
H (506 rows)                      136.62 um
W = 2H                            273.24 um
Notch, from x = 0.6W, y = 0.5H    163.944 um, 68.31 um
Bounding box W x H                37,330.0 um2
L = 1.6H²                         29,864.0 um2
Synthesized area over the L       45.9%
================================= ==================

The core keeps one row of margin inside the south and north edges, so the outer rails and their vias stay inside the die. Scan insertion, port and tie buffers, the clock tree and repair then add to the area, and the own floorplan check reports the utilization over the L at each stage.

Macros
~~~~~~

Each of the five macro types has its signal pins on its west edge in R0 and blocks M1 to M4.

==================== ====== ============== =========== ============ ============
Macro                Count  Size (um)      Area (um2)  Total (um2)  Power (mW)
==================== ====== ============== =========== ============ ============
fakeram_256x128      2      16.72 x 84.00  1,404.5     2,809.0      4.0 each
fakeram_256x64       2      16.72 x 42.00  702.2       1,404.5      3.0 each
fakeregfile_64x64    8      8.36 x 28.00   234.1       1,872.6      2.5 each
fakeregfile_128x64   1      8.36 x 33.60   280.9       280.9        3.0
fakeram7_256x34      1      8.93 x 42.00   375.1       375.1        2.0
Total                14                                6,742.0      39.0
==================== ====== ============== =========== ============ ============

The power figures are the ones taken for IR analysis (Saltbush-BTE: Statement of Work, Targets). The macros' timing rests on a typical-only view, so every timing figure that depends on it is an estimate.

Pins
~~~~

ASAP7 runs M4 (pitch 0.048 um) and M6 (0.064 um) horizontally and M5 (0.048 um) vertically, so the vertical edges take pins on M4 and M6 and the horizontal edges on M5. The table counts the ports of ``rtl/bte.sv`` on the span of edge that each interface is given in the first outline of 280 by 140 um. The frozen outline is 2.4% smaller in each direction, so the pitches shrink by as much and the north-edge spans keep their lengths.

============================ ======================= ===== ====== ================= ====================
Interface                    Span                    Pins  Layers Mean pitch (um)   Tracks per pin
============================ ======================= ===== ====== ================= ====================
AXI4 read master             west, y 0 to 98         615   M4, M6 0.32 on each      6.6 on M4, 5.0 on M6
Transmit and acknowledgment  arm east, y 0 to 70     676   M4, M6 0.21 on each      4.3 on M4, 3.2 on M6
Descriptor                   notch west-facing, y 70 262   M4, M6 0.53 on each      11.1 on M4, 8.3 on M6
                             to 140
Completion                   notch south-facing, x   130   M5     0.43              9.0
                             168 to 224
AXI4-Lite, clock, resets,    north band, 66.6 um     151   M5     0.44              9.2
phase and scan               beside its macros
============================ ======================= ===== ====== ================= ====================

The arm's east edge is the tightest. With a pin on every fourth M4 track and every third M6 track (0.192 um on both), the 338 pins of each layer take 64.9 um of the 70 um. The payload reaches those pins across the arm on the same layers, where the 70 um of arm height offer 1,458 M4 and 1,093 M6 tracks, so the 512 payload bits alone take a fifth of them before the header, the acknowledgments and the M6 straps. Routing there, not logic depth, is the block's main risk.

Throughput
~~~~~~~~~~

Full rate needs a new transfer every n cycles, where n is the transfer's length in lines. Each context starts at least one transfer every 16 cycles, so the contexts together start at least one every 16/``SPLIT_CONTEXTS`` cycles, and the full-rate transfer is the smallest whole number of lines at or above that.

=================== ======================= ====================== ==========================
``SPLIT_CONTEXTS``  Cycles between starts   Full-rate transfer, n  Per-transfer header queue
=================== ======================= ====================== ==========================
2                   8                       8 lines (512 bytes)    8 entries
4                   4                       4 lines (256 bytes)    15 entries
6                   2.67                    3 lines (192 bytes)    20 entries
=================== ======================= ====================== ==========================

Full rate holds for host read latencies up to 48 cycles from the AR handshake to the R beat (Block transfer engine: architecture plan, Units and pipeline). A ROB slot is taken when its read issues and freed when its line is read out. That is 48 cycles to the R beat, then R capture, ROB write, ROB read and the read register, about 52 cycles. At one line per cycle 52 of the 64 slots are busy, so the ROB limits the rate, to 64/(A+4) lines per cycle, only for latencies A above 60 cycles.

The per-transfer header queue binds first. An entry is pushed when a put starts and popped with its last packet, at most n + 48 + 8 cycles later (n cycles to issue the reads, 48 of read latency and 8 of put latency). At one start every n cycles the queue needs ceil((48+n+8)/n) entries, which gives the last column of the table. At 4 contexts, for example, it needs ceil(60/4) = 15. The per-packet queue holds each entry for at most 48 + 8 = 56 cycles and has 64.

A get needs no read, so its requests reach the transmit side while the port still carries the put packets of reads issued up to 56 cycles earlier. If put packets always went first, the requests would have to wait for those packets, and a queue of 56 requests would be needed to keep the reads going. That is 14 entries for 256-byte gets in one page but 28 for gets that cross a page, since each segment takes an entry. Instead the get queue has 4 entries, and get requests go first once two entries wait behind the request being sent. The put lines held back then wait in the ROB. Lines read but not sent and requests cut but not sent can only add up in a cycle in which the port sends nothing, and in such a cycle no request waits and only the reads of the last 52 cycles are in flight. So the ROB's 64 slots cover the held-back lines. The workload run measures 256-byte transfers with one get in sixteen and with half of them gets, and prints the lower rate as ``FIGURE line_rate_mixed_pct``, put packets and get requests together. It repeats the half mix with transfers at local page offset 0xF80 and 0xFC0, with gets at 0xF80 among puts at offset 0, and at 0xF80 in runs of 16 puts and 16 gets, and prints the lowest as ``FIGURE line_rate_mixed_pages_pct``. Both limits are 99.

At 2 contexts the get queue has 8 entries. There two gets in a row hold both contexts, so no read issues until the queue has taken one of them, and a 512-byte get that crosses a page takes two entries. ``make bench-contexts`` builds the bench at 2 contexts and runs the four page-crossing mixes at 512 bytes on seeds 1 to 32. With 4 entries the lowest rate was 98.03 and 6 seeds fell below 99, all in the mix at 0xFC0. With 8 the lowest is 99.62. At 3, 5 and 6 contexts the same mixes at those settings' full-rate sizes gave 99.53 or more with 4 entries.

The workload run measures the rate at 48 cycles of latency with reordering and prints ``FIGURE line_rate_pct``, the put packets per 100 cycles over a steady window. The specification's limit on it is 99.

Put latency
~~~~~~~~~~~

Without contention, a put packet must leave on ``tx_*`` at most 8 cycles after the R beat that completes it. The path has 7 register stages.

===== ======================================================
Cycle Stage
===== ======================================================
1     R capture (``m_axi_r*``)
2     ROB write
3     ROB read
4     Read register
5     Rotator, first stage (merge and short-span rotation)
6     Rotator, second stage (long-span rotation)
7     Transmit register (``tx_*``)
===== ======================================================

A flush packet leaves one cycle after the packet before it and takes its bytes from the same beat, so it meets the bound exactly. A lone 64-byte put at local offset 0 and remote offset 40 is the example, with its second packet out at cycle 8.

Floorplan
---------

Payload flows from west to east along the lower half, and control along the upper half of the west part. The sketch is not to scale.

::

  y=136.6 +------------------------+----------------+
          |       north band       |                |
  y=94.6  +------+-----------------+     queues     |    notch (doorbell and
          |      |                 |                |    event-queue block)
          |      |    splitter     |                |
  y=68.3  | west |                 |                +---------------------+
  y=56    | band +-----------------+                |                     |
  y=50    |      |                 +----------------+      lower arm      |
          |      |       ROB       |      mouth     |                     |
  y=0     +------+-----------------+----------------+---------------------+
        x=0     30                100              163.9                 273.2

Every area belongs to one region. Density is standard-cell area over the region's free area, with macros and their channels taken out (Block transfer engine: architecture plan, First floorplan).

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 54 10

   * - Region
     - x (um)
     - y (um)
     - Contents
     - Density
   * - West band
     - 0 to 30
     - 0 to 94.6
     - AR issue, R capture, ROB slot allocation
     - 20%
   * - ROB
     - 30 to 100
     - 0 to 56
     - The eight 64x64 macros in two abutted rows of four on the south edge, pin edges facing shared channels
     - 33%
   * - Splitter
     - 30 to 100
     - 56 to 94.6
     - Contexts and loader
     - 49%
   * - North band
     - 0 to 100
     - 94.6 to 136.6
     - The two 256x64 macros flush with the north edge, translation logic, registers at the middle of the north edge
     - 42%
   * - Queues
     - 100 to 163.9
     - 50 to 136.6
     - The two 256x128 macros flush with the north edge facing one shared channel, intake logic between them and the notch's west-facing edge
     - 20%
   * - Mouth
     - 100 to 163.9
     - 0 to 50
     - ROB read register, merge, first rotator stage
     - 18%
   * - Lower arm
     - 163.9 to 273.2
     - 0 to 68.3
     - Long-span rotator stage, header queues and transmit at the east edge, tracker logic with its two macros flush with the arm's north edge in its east half, completion pins west of them
     - 38%

Macros stand upright (R0 or MY, with MX and R180 where rows need them), flush with an edge or abutted, with at least 8 um of channel in front of every pin edge. A pair faces a shared channel when its western macro is mirrored (MY). Over macros only M5 to M7 are free. No macro stands across the mouth (x = 163.944 um, y 0 to 68.31 um).

The region sizes follow from the macros. The north band is 42 um tall, the height of a 256x64 macro. In the queue region the two 256x128 macros and their shared channel take 16.72 + 8.4 + 16.72 = 41.8 um of the 63.9 um, which leaves the intake logic a band of rows 15 um wide beside the notch. The ROB's two rows of 28 um fill its 56 um, and four macros across with two shared channels take 4 x 8.36 + 2 x 8 = 49.4 um of its 70 um.

The die is drawn as a polygon if every tool takes one. Otherwise the notch is a hard placement and routing blockage on every layer, with no rows, taps or grid inside it. Pins on every edge follow bit order, with the ``tx_payload`` byte lanes in the order that the rotator's last stage gives them.

Clocks
------

============= ============ ================ ===========================================================
Clock         Period (ps)  Source           Use
============= ============ ================ ===========================================================
``core_clk``  941.176      port, north edge Every unit except the control half of ``bte_regs``
``ctrl_clk``  1,882.353    divider gate     AXI4-Lite slave, control registers, generation number
============= ============ ================ ===========================================================

``core_clk`` is the only clock port and has one tree from its north pin, built on M5 and above. The SRAM clock pins are hung on the register tree after clock tree synthesis. Clock gates (ICGx1 to ICGx4) gate every wide register bank, such as each 64-bit slice of a datapath register, each context and each group of header-queue entries.

We make ``ctrl_clk`` inside the block, so that both domains hang on one tree and the timer sees their real phase. A flop in the core domain toggles every cycle and drives the enable of a clock gate on ``core_clk``, and the gate's output is ``ctrl_clk``. The gate is placed at the centre of the control registers. The SDC defines ``ctrl_clk`` as a generated clock on the gate's output with edges 1, 2 and 5 of ``core_clk``. It rises with one core edge, falls with the next falling edge and rises again two core periods later, so it is high for 470.6 ps of its 1,882.353 ps.

Paths between the two clocks are then ordinary single-cycle paths of ``core_clk`` and need no exception. A control-domain signal changes only on ``ctrl_clk`` edges, so it holds for two core cycles and the core samples it directly. A core signal that the control domain reads must also hold for two core cycles, or cross by a toggle handshake.

The divider only ever drops pulses, so ``ctrl_clk`` never gives two pulses in consecutive core cycles, a reset included. Its flop is held only while both resets are asserted, and ``ctrl_clk`` then stops. A reset of one domain alone never stops it, so the control domain keeps answering register accesses during a core reset.

``ctrl_phase`` is a registered copy of the divider's enable. It is high in the core cycle before each ``ctrl_clk`` edge, so that the NIC's register master, which runs on ``core_clk``, can launch and capture its AXI4-Lite signals on the same edges.

The port budgets count from the mean ``core_clk`` arrival at SS, so sign-off holds every register at a port within 5% of the period (47.06 ps) of that mean. The tree stage aims each port leaf's mean at 15 ps on estimated wires, but single registers then move with their leaf's route, by more than the window on a leaf under the notch's corner. The timing ECO therefore measures every port register after its last round, on the routed and extracted database with the measure that sign-off uses, and mends each register beyond an aim of 38 ps. A late one takes its clock from the net above its leaf buffer, one buffer earlier (about 25 ps at SS), and an early one gets a delay buffer in front of its clock pin. Only the changed clock nets are routed again, and the measure, the mend and the timing checks repeat up to three times. The stage fails if a register is still beyond 47.06 ps. The aim leaves 9 ps for what comes after the measure. The final stage adds only fill cells, and a revision routes only its signal nets again, from the kept guides, so the clock routes stay as measured and only coupling to the new signal routes moves a register.

Resets
------

Each domain has its own active-low reset, ``core_rst_n`` and ``ctrl_rst_n``. Assertion is asynchronous, and release is synchronized by a two-flop ``bte_reset_sync`` in the domain. The synchronized reset drives synchronous resets on control flops only (valid bits, pointers, state and counters). Datapath registers and SRAM contents carry no reset, and no flop outside the synchronizers has an asynchronous reset. Every ready and valid at the ports is gated with the synchronized reset of its domain, so it drops in the cycle the reset is asserted rather than at the next edge, and no port accepts a transfer while the logic behind it is in reset. The core ports take a synchronizer of their own (``bte_port_reset_sync``, with set rather than cleared stages so that synthesis keeps it apart), because the output budgets leave no time for the reset tree. The logic behind them uses its own flops, which the reset clears at the next edge.

A synchronized reset falls asynchronously, so it may only clear flops or gate outputs. Where a flop must decide on it as data, the flops of one decision could see the assertion at different edges. The control domain therefore takes the core reset for its decisions (the generation's edge, the read state's branch, ``STATUS`` bit 0 and the status of a core access) from ``core_up``, a copy of ``core_reset_ctrl_n`` through two more ``ctrl_clk`` flops, and both halves of the register handshake clear on that copy or on a control reset. The core half stops taking requests at the first core edge of its own reset but keeps its response toggle, so a reset is never read as a response. A register access that needs the core domain completes with SLVERR if the core domain is in reset at any time before the core half answers it. ``make check-reset-use`` checks the RTL for flops that take an asynchronously asserted reset as data.

The generation number has 3 bits and is kept in the control domain. It advances by one, modulo 8, when ``core_up`` falls. Only a core reset advances it, and it is cleared only while both resets are asserted together. Neither reset alone clears it. Headers carry it and acknowledgments return it, so acknowledgments of transfers dropped by a core reset are recognised as stale.

================================ ========================================================================
Reset                            What it does inside the block
================================ ========================================================================
``core_rst_n`` alone             Clears every core control flop, so queues, contexts, ROB slots, header
                                 queues, in-flight bits and counters are empty. The table's SRAMs keep
                                 their contents. The control domain keeps running, advances the
                                 generation and answers core accesses with SLVERR.
``ctrl_rst_n`` alone             Returns the control registers to their reset values, which disables the
                                 engine and every queue. The core keeps running, transfers in flight
                                 finish and their completions leave. A table access in progress is
                                 abandoned on both sides. The generation keeps its value.
Both together                    Resets the whole NIC. ``ctrl_clk`` stops until either reset is
                                 released, and the generation returns to 0. The control domain's
                                 synchronizer still holds that domain in reset for the first two
                                 ``ctrl_clk`` edges, so the control registers take their reset values
                                 once the clock runs.
================================ ========================================================================

The effects seen at the ports are listed in doc/interface.rst (Clocks and resets).

Each reset must be held low for at least 32 ``core_clk`` cycles (16 ``ctrl_clk`` cycles). The figure covers the slowest things that a reset must clear:

* Two-flop synchronizers. Because assertion is asynchronous, a domain's synchronized reset falls at once, and its control flops take it at their next edge, at most one ``ctrl_clk`` period (2 core cycles) later. The control domain's ``core_up`` follows two ``ctrl_clk`` edges later, 4 more core cycles.
* Pipelines. Valid bits and state are control flops, so every pipeline is empty from the first edge. A write already launched into a macro lands in the next cycle. Even a pipeline that drained from its head with its input held empty would be clear within the put path's 8 cycles.
* One handshake round trip. A table access that has just started must have its answer arrive and be discarded while both halves are still held. The request reaches the core at the next core edge, the access (its turn at the SRAM port, the SRAM cycle and the answer register) takes 3 or 4 core cycles, and the answer reaches the control side at its next edge, about 8 core cycles in all.

The longest chain is the round trip after ``core_up`` has fallen, 2 + 4 + 8 = 14 core cycles, so 32 cycles leave a margin of more than two times. After release, each synchronizer lets its domain out of reset at its second edge, at most 2 core cycles later for the core domain and 4 for the control domain, plus the divider's restart after a reset of both, and ``core_up`` rises two ``ctrl_clk`` edges after that.

Modes and scan
--------------

========= ============ =============================== ==================================================
Mode      ``scan_en``  Clocks                          Port budgets
========= ============ =============================== ==================================================
``func``  0            ``core_clk`` at 941.176 ps,     By interface, listed in doc/integration.rst
                       ``ctrl_clk`` divided inside
``shift`` 1            ``core_clk`` at 5 ns (200 MHz), 40% of the shift period on each side of every port
                       every clock gate open
========= ============ =============================== ==================================================

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. OCV is 5% early and late on cells and nets, and 10% on the SRAMs, whose only view is typical.

The design has full scan. Every flop is a scan flop except the two in each reset synchronizer. Every clock gate, the divider's included, has its SE pin on ``scan_en``, so in ``shift`` each gate is open and ``ctrl_clk`` follows ``core_clk``. There are 16 chains, each within one clock domain, stitched by placement. The chains of one domain are balanced so that the longest is within 10% of the shortest, and the own scan check holds them to that. Balance between the domains is not needed, because the shift time is set by the longest chain and a shorter chain costs nothing. The flop counts set the split: 15 chains of 724 or 725 flops on ``core_clk`` and one of 172 on ``ctrl_clk`` (run place_01), which take 3.6 us to shift at 200 MHz. Scan ports stand in the RTL from the start, with ``scan_out`` tied low until the chains are stitched.

Power
-----

The grid uses M1 rails, M2 followpins, M5 and M6 straps, and M7 straps, which are the block's supply pins. Nothing goes above M7. The SRAMs join the M5 and M6 straps through a macro grid.

Static IR drop must stay within 3% of the supply on each rail, which is 21 mV at 0.7 V, at the power of the workload run. The macros count with the figures in the macro table, 39 mW together, and the whole block is expected near 100 mW (Block transfer engine: architecture plan, Power, clock tree and scan), about 143 mA at 0.7 V. The 3% is counted from the M7 pins, so the chip's own drop to those pins comes on top.

Late changes
------------

The RTL was frozen at commit 2a9e9e4. The outline was fixed from its synthesized area (Area and outline), and the base ``base_02`` was built from it (runs/base_02.rst). The transfer-ID change below moved the freeze to commit e4115d6, and commit e3a98ff then rewrote one array clear that Icarus Verilog could not read, with the same synthesized netlist. The RTL of e3a98ff is the frozen RTL of every later base. A later change to rtl/ needs a reason from a report, a review or a failing test, and is made as a late change below.

Two functional changes come after netlist freeze. Each stays within 150 added cells and 400 moved cells, with macros, pins and the clock tree frozen, and new flops join existing clock leaves and scan chains (Saltbush-BTE: Statement of Work, Late changes). Each change is a patch in eco/ applied to a copy of the frozen RTL, an ECO script on the base's routed database, and a sign-off configuration with the base's limits, a ``[frozen]`` table and its own targets.

================ ========================= =============================================================
Revision         Configuration             Change
================ ========================= =============================================================
``bte_huge``     ``signoff/bte_huge.toml`` A translation entry with bit 62 set maps a 2 MB page, and the splitter cuts at 2 MB instead of 4 KB
``bte_fair``     ``signoff/bte_fair.toml`` When a get request and a put packet both wait for ``tx_*``, the get wins at least one cycle in four
================ ========================= =============================================================

After the freeze the workload's long-then-short phase measured 82.2 packets per 100 cycles against the specification's 99 for ``line_rate_late_ack_pct``. IDs were taken in sequence, so the starts stalled at the long put's ID, and the short puts' initial counts took acknowledgment cycles that never came back. The tracker now offers the lowest free ID and skips a write-back that the next acknowledgment repeats, and the phase runs at 100. This change was made to the frozen RTL itself, at commit e4115d6, and is not one of the two revisions. It adds 72 um2 to the synthesized area (13,768.1 against 13,696.3 um2, 46.1% of the L), and the outline stays as frozen.

Both revisions are prepared in the base design. Bit 62 of every translation entry is stored and returned on read-back, and the huge-page change only registers it with the translation and widens the page mask from bit 12 to bit 21. The get-fairness change adds a two-bit counter to the transmit select.

The base carries no spare-cell array. Each late change adds its own cells, at most 150, in free sites next to its logic. So that they find sites without moving many neighbours, the standard-cell density in a 20 um window about the contexts' page-end registers and about the transmit select (``tx_valid`` and ``skid_valid``) is kept no higher than the block's mean. After global placement the flow places the cells in those windows (and 2 um about them) again by an incremental global placement under partial placement blockages of 65% density, with the ten registers themselves held where global placement put them, removes the blockages, and pads the cells in the windows by three sites on each side in every later legalization. The own floorplan check measures both windows on the final database against the mean. In base_02, before the padding, the page-end windows stood at 44.4% and the transmit select at 57.2% against a mean of 40.9%; in base_05, with the padding alone, at 46.3% and 55.1% against 42.3%. On base_05's placement the blockages took them to 30.7% and 29.3% against 35.6% (the mean after placement), but in base_07's final database the transmit select's window stood at 48.1% against a mean of 42.8% (the page-end windows at 38.2%), since the port buffers, the electrical repair and the tree put cells back into it; spread after the port buffers instead, it met the mean, at a cost of 231.2 ps of setup at placement and 358 global-routing overflows (runs/base_07.rst). The target is not met in any final database so far. The registers had been placed again with their neighbours and followed their loads out of the square cleared for them: in base_22 the transmit select's two ended 14 and 39 um from it, and ``skid_valid``'s window lay among the transmit side's header queues at 49.0% after placement. Held in place, under blockages of 65%, the windows stood at 26.5% after placement and 33.7% after the tree against means of 35.6% and 40.6% on base_22's global placement, and setup at placement went from -76.8 to -37.0 ps (runs/base_23.rst).

Sizing
------

The first synthesis of the whole RTL (run place_01 in runs/, commit 30e6878) gave these counts. Logic cells leave out the buffers that synthesis puts on assignments and ports, and the two tie cells, as the sign-off size figure does.

=================== ============ ============ =====================
``SPLIT_CONTEXTS``  All cells    Logic cells  Full-rate transfer
=================== ============ ============ =====================
2                   45,071       41,613       512 bytes
3                   49,467       45,681       384 bytes
4                   54,079       49,891       256 bytes
=================== ============ ============ =====================

We keep ``SPLIT_CONTEXTS`` at 4, whose 49,891 logic cells come nearest the planned 50,000. Later timing and throughput fixes brought the count at commit 53d979b to 54,692 cells, 50,496 of them logic cells. The splitter at 4 contexts and the tracker are larger than the plan's estimate (about 11,700 and 7,600 cells against 14,000 and 5,000), and the other units smaller.

The specification's cell limit of 100,000 is a ceiling at twice the plan's 50,000, not the estimate itself, so the count is reported against 50,000.
