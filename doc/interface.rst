Block transfer engine: interface
================================

The block transfer engine (``bte``) takes 32-byte descriptors from software, reads put payload from host memory over an AXI4 read master, and sends 64-byte line packets with a 96-bit header to the transmit pipe. Acknowledgments from the network retire packets, and a 128-bit completion leaves for each transfer, in posting order within its queue. This document gives what is seen at the ports and registers. The plan (doc/plan.rst) gives the structure behind it.

All ports are synchronous to ``core_clk`` except the AXI4-Lite slave, which is synchronous to ``ctrl_clk``. Every stream uses valid/ready: a beat moves in a cycle where both are high, valid never waits for ready, and the payload holds while valid is high and ready low.

Ports
-----

================================== ======== ====== ============================================================
Port                               Dir      Width  Description
================================== ======== ====== ============================================================
``core_clk``                       in       1      Core clock, 1.0625 GHz
``core_rst_n``                     in       1      Core domain reset, active low
``ctrl_rst_n``                     in       1      Control domain reset, active low
``ctrl_phase``                     out      1      High in the core cycle before each ``ctrl_clk`` edge
``scan_en``                        in       1      Scan shift enable, 0 in functional mode
``scan_in``                        in       16     Scan chain inputs
``scan_out``                       out      16     Scan chain outputs
``m_axi_ar*``                      out      92     AXI4 read address: valid, addr[63:0], id[5:0], len, size, burst, cache, prot (ready in)
``m_axi_r*``                       in       523    AXI4 read data: valid, data[511:0], id[5:0], resp[1:0], last (ready out)
``tx_valid``, ``tx_ready``         out, in  2      Transmit handshake
``tx_header``                      out      96     Packet header
``tx_payload``                     out      512    Packet payload, remote byte lanes
``ack_valid``, ``ack_ready``       in, out  2      Acknowledgment handshake
``ack_data``                       in       64     Acknowledgment
``desc_valid``, ``desc_ready``     in, out  2      Descriptor handshake
``desc_queue``                     in       4      Queue of the descriptor
``desc_data``                      in       256    Descriptor
``cmpl_valid``, ``cmpl_ready``     out, in  2      Completion handshake
``cmpl_data``                      out      128    Completion event
``s_axil_*``                       both     114    AXI4-Lite slave, 16-bit address, 32-bit data, no protection signals
================================== ======== ====== ============================================================

Descriptor
----------

A descriptor is posted on ``desc_data`` with its queue on ``desc_queue``. Reserved fields are ignored.

======== ================ ==================================================
Bits     Field            Meaning
======== ================ ==================================================
1:0      ``opcode``       0 put, 1 get, 2 and 3 invalid
15:2     reserved
31:16    ``tag``          Returned in the completion
55:32    ``length``       Bytes to move, 1 to 16,777,215 (0 is invalid)
63:56    reserved
127:64   ``local_addr``   Local virtual byte address
143:128  ``remote_node``  Destination node
191:144  reserved
255:192  ``remote_addr``  Remote byte address (bits 63:61 are not carried and must be 0)
======== ================ ==================================================

A put reads ``length`` bytes from local memory and writes them to the remote node. A get asks the remote node to send ``length`` bytes, which land in local memory outside this block. A descriptor with an invalid opcode or a length of 0 still takes a transfer ID and completes with the invalid-descriptor status, without any read or packet.

A transfer takes its 7-bit ID when it starts and holds it until its completion is written to the completion ring, so at most 128 transfers are in flight. It takes the lowest ID that was free in the cycle before its start and not taken in that cycle (Block transfer engine: unit interfaces, Splitter and tracker). After a core reset every ID is free and the first transfer takes ID 0. A transfer may therefore take an ID that its queue, or any other queue, used a few cycles earlier, while that earlier completion still waits in the ring for its turn.

Each queue holds 16 descriptors, counted from posting until their completion has left. The descriptor's slot is its posting count modulo 16, and the completion returns it. A descriptor for a full queue waits in the intake register with ``desc_ready`` low until that queue's oldest completion leaves, so it blocks every queue behind it. A descriptor for a disabled queue is stored, and waits until the queue is enabled. Posts and loads share the queue RAM's single port. A load that meets a post waits one cycle and then goes first, and ``desc_ready`` is low in that cycle while the intake holds its descriptor. Under a stream of posts in every cycle, loads therefore take one cycle in three.

Translation
-----------

The translation table has 512 entries of 64 bits. A local virtual address ``va`` uses entry ``va[20:12]``, so addresses alias every 2 MB.

======== ================ ==================================================
Bits     Field            Meaning
======== ================ ==================================================
0        ``valid``        The entry maps a page
11:1     reserved         Stored and returned
51:12    ``frame``        Physical address bits 51:12
61:52    reserved         Stored and returned
62       reserved         Stored and returned (huge page in a later revision)
63       reserved         Stored and returned
======== ================ ==================================================

The physical address of byte ``va`` is ``{12'b0, frame, va[11:0]}``. A transfer is cut into segments at every local 4 KB boundary, and each segment is translated on its own. When a segment's entry is invalid, the transfer stops there: the packets already issued go out, no later read or packet is issued, and the transfer completes with the translation-fault status once every issued packet is acknowledged. The last packet sent before the stop carries ``last``.

Packets
-------

Each segment is cut at remote 64-byte line boundaries, so no packet crosses a remote line or a local page. A segment of ``L`` bytes at local line offset ``lo`` and remote line offset ``ro`` makes ``ceil((lo+L)/64)`` reads and ``ceil((ro+L)/64)`` packets. For example, a 256-byte put at local offset 8 and remote offset 0 makes 5 reads and 4 packets, and at local offset 0 and remote offset 40 it makes 4 reads and 5 packets. A 64-byte get at local page offset 0xFE0 makes two 32-byte requests.

Packets of one transfer leave in address order. Put packets leave in transfer order. Get requests leave in transfer order among themselves, and a put packet and a get request that wait together leave in either order (puts are preferred). Gets of the full-rate size and up send their requests at line rate, as puts do.

A get request that waits for put packets waits at the transmit side, in a queue of 4 entries (8 at ``SPLIT_CONTEXTS`` = 2) in which a segment takes one entry, and the transfers behind the get go on with their reads. Once two entries wait behind the request being sent, get requests go ahead of put packets until fewer wait. The put packets held back meanwhile wait in the reorder buffer, which has room for them because a get takes no slot. Only a full queue holds up the next get and the transfers behind it.

Header
~~~~~~

======== ================ ==================================================
Bits     Field            Meaning
======== ================ ==================================================
6:0      ``id``           Transfer ID
9:7      ``generation``   Generation of the ID
10       ``op``           0 put packet, 1 get request
11       ``poison``       A read for this put packet returned an error
12       ``last``         Last packet of the transfer
18:13    ``bytes_m1``     Bytes in the packet minus one (0 to 63)
34:19    ``remote_node``  From the descriptor
95:35    ``remote_addr``  Remote address of the packet's first byte, bits 60:0
======== ================ ==================================================

Payload
~~~~~~~

For a put packet, byte lane ``b`` (``tx_payload[8b+7:8b]``) carries the byte for remote address ``(remote_addr & ~63) + b``. Lanes outside the packet's bytes are undefined. A poisoned packet's payload is undefined.

A get request carries no data. Its ``tx_payload[63:0]`` holds the local physical address of its first byte, where the remote node's data must land, and ``tx_payload[511:64]`` is zero.

Host reads
----------

A put issues one single-beat read for each local line that it touches: ``m_axi_araddr`` is the 64-byte aligned physical line address, ``arlen`` 0, ``arsize`` 6, ``arburst`` 1 (INCR), ``arcache`` 4'b0011, ``arprot`` 3'b000, and ``arid`` the reorder-buffer slot. Reads are issued in transfer order, and in line order within a transfer. Data may return in any order by ``rid``. ``m_axi_rready`` is high whenever the block is out of reset. ``rlast`` is ignored. A response other than OKAY marks the line poisoned, and every packet that takes bytes from that line is sent with ``poison`` set. The transfer then completes with the read-error status.

The engine keeps line rate for read latencies of up to 48 cycles from the AR handshake to the R beat. Reads issue at one per cycle, so a put that reads more local lines than it sends packets runs at one packet per line read (4 in 5 cycles for 256 bytes at local offset 8). Without contention, a put packet leaves on ``tx_*`` at most 8 cycles after the R beat that completes it.

Acknowledgment
--------------

======== ================ ==================================================
Bits     Field            Meaning
======== ================ ==================================================
6:0      ``id``           Transfer ID
9:7      ``generation``   Generation from the header
15:10    reserved
31:16    ``bytes``        Bytes acknowledged
63:32    reserved
======== ================ ==================================================

The network acknowledges each put packet once it is delivered, and each get request once its data has landed, with the packet's byte count. It may combine packets of one transfer into one acknowledgment, and acknowledgments may arrive in any order. Each acknowledgment subtracts its bytes from the transfer's count. The transfer completes when the count reaches zero.

An acknowledgment is accepted and dropped when its generation is not the current one (counted in ``STALE_ACKS`` whether or not its ID is in flight), or when its ID is not in flight (counted in ``STRAY_ACKS``). An acknowledgment that takes the count below zero completes the transfer at once with the over-count status (counted in ``OVERCOUNTS``). A duplicated acknowledgment therefore shows as an over-count, or, when it comes before the transfer's last one, as an early completion that the engine cannot tell from a correct run.

After an over-count or an early completion, the transfer's remaining acknowledgments, withheld bytes and poison marks are stray only until its ID is taken again, which can happen two cycles after its completion record is written and under load usually does. From then on they are applied to the new transfer. Its count goes down by their bytes, so it can complete early or with the over-count status, and a late poison mark or withheld fault gives it a ``read_error``, ``xlate_fault`` or ``invalid`` status that is not its own. The network fault can thus show on a transfer of any queue. A completion record is written three cycles after the acknowledgment that completes its transfer is accepted. For example, if transfer A's completion record is written in cycle c and transfer B takes A's ID in c+2, a duplicated acknowledgment of A accepted from c-2 to c is counted in ``STRAY_ACKS``, and one accepted in c+1 or later is subtracted from B's count.

``ack_ready`` is low in every cycle in which the tracker takes a withheld byte count, and in no other cycle out of reset. A transfer's initial count waits in a queue of eight until the count RAM's write port has a cycle free of a write-back, which every completing acknowledgment gives, and a start waits while that queue is full. When acknowledgments of different transfers arrive in every cycle, starts therefore wait for completions rather than acknowledgments for the port. For example, with two long puts whose acknowledgments alternate in every cycle, eight starts fill the queue and ``ack_ready`` stays high, and a ninth start waits until the stream pauses or an acknowledgment takes a waiting count from the queue.

A run of low ``ack_ready`` cycles is as long as the run of withheld counts that the contexts present back to back. The testbench fails when ``ack_ready`` stays low for more than 15 cycles in a row. That limit is for ``SPLIT_CONTEXTS`` = 4, and no proof bounds the run.

Completion
----------

======== ================ ==================================================
Bits     Field            Meaning
======== ================ ==================================================
3:0      ``queue``        Queue of the descriptor
7:4      ``slot``         Slot of the descriptor in its queue
8        ``read_error``   A host read returned an error
9        ``xlate_fault``  A translation entry was invalid
10       ``overcount``    The acknowledgments exceeded the length
11       ``invalid``      The descriptor was invalid
31:16    ``tag``          From the descriptor
38:32    ``id``           Transfer ID
41:39    ``generation``   Generation of the ID
127:42   zero
======== ================ ==================================================

A status of zero means every byte was delivered. Completions of one queue leave in posting order. Completions of different queues leave in any order. The transfer's ID is free for reuse once its completion is written to the completion ring. A record written to the ring goes ahead of a completion's read, so completions wait while transfers complete in consecutive cycles.

Clocks and resets
-----------------

``ctrl_clk`` runs at half the core rate. It is made inside the block, has a rising edge on every second ``core_clk`` edge, and never two in consecutive core cycles. ``ctrl_phase`` is high in the core cycle before each ``ctrl_clk`` edge, so the register master can align its AXI4-Lite signals to it. While both resets are asserted together, ``ctrl_clk`` and ``ctrl_phase`` stay low, and they start again after the release. In scan shift (``scan_en`` high) every clock gate is open and ``ctrl_clk`` follows ``core_clk``.

Each reset is asserted asynchronously and released synchronously inside the block. Each must be held low for at least 32 ``core_clk`` cycles (16 ``ctrl_clk`` cycles). Assert a reset while the other is asserted, or at least 4 ``core_clk`` cycles after the other's release. Within the first 3 cycles the other release is still passing its synchronizers, and the generation can end up at a value that the dropped transfers carried.

===================== ==============================================================================
Reset                 Effect
===================== ==============================================================================
``core_rst_n`` alone  Every posted descriptor and every transfer in flight is dropped, with no
                      completion. Counters clear. The translation table keeps its contents.
                      The generation advances by one (modulo 8), so acknowledgments of the dropped
                      transfers are stale. ``desc_ready``, ``ack_ready``, ``m_axi_rready``,
                      ``m_axi_arvalid``, ``tx_valid`` and ``cmpl_valid`` are low during the reset.
``ctrl_rst_n`` alone  The registers return to their reset values, which disables every queue and
                      the engine, so no new transfer starts. Transfers in flight run to completion.
                      A descriptor that a context has already loaded is never returned to its queue.
                      It starts as soon as the tracker offers an ID, during the reset or after it,
                      and runs to completion like a transfer in flight. A descriptor that the queue
                      has read out but no context has loaded waits in the queue's output register
                      and is loaded once ``enable`` is set again, whatever its queue's enable bit
                      is then. A table access in progress is abandoned. The generation keeps its
                      value. The AXI4-Lite ready and valid outputs are low during the reset.
Both together         The whole NIC is reset. When the two resets overlap, in any order, the
                      generation is 0 once both are released.
===================== ==============================================================================

The AXI4 read port is reset with the core, so the host interface must abandon reads outstanding at a core reset. The network is not reset with the core. A register access that needs the core domain (a table read, a write of an entry's high word, a counter read or ``ACTIVITY``) completes with SLVERR when the core domain is in reset at any time before the core side answers it. The control side sees the core reset through two ``ctrl_clk`` flops after its synchronizer, so ``STATUS`` bit 0 falls at the second ``ctrl_clk`` edge after ``core_rst_n`` is asserted and rises at the fourth edge after its release, and the generation advances at the third edge after the assertion. Accesses that need the core complete with SLVERR while bit 0 is low. The low word of a table entry is written to the staging register in the control domain, so its write needs no core access and completes with SLVERR only while bit 0 is low. A low word written during a core reset therefore stays in the staging register, and a write of the high word after the release writes the entry with it.

Registers
---------

Registers are 32 bits wide at 16-bit byte addresses. A read returns the register as the edge of its AR handshake leaves it. An address that is not a multiple of 4 is unmapped. A write with a byte strobe other than 4'b1111 completes with SLVERR and changes nothing. An unmapped address completes with DECERR, whatever the strobe. Writes to read-only registers complete with SLVERR. Bits that the table does not list read as 0, and writes to them are ignored.

============== ==================== ===== ===== ============================================================
Address        Name                 Type  Reset Description
============== ==================== ===== ===== ============================================================
0x0000         ``ID``               RO    —     0x42544501
0x0004         ``CONTROL``          RW    0     Bit 0 ``enable``: contexts take new transfers
0x0008         ``STATUS``           RO    —     Bit 0 core domain out of reset, bits 3:1 generation
0x000C         ``QUEUE_ENABLE``     RW    0     Bits 15:0, one per queue, enable loading
0x0010         ``ACTIVITY``         RO    —     Bits 7:0 transfers in flight (0 to 128), bit 16 idle (nothing in flight, every queue empty)
0x0020         ``STALE_ACKS``       RO    0     Acknowledgments dropped for an old generation
0x0024         ``STRAY_ACKS``       RO    0     Acknowledgments dropped for an ID not in flight
0x0028         ``READ_ERRORS``      RO    0     R responses other than OKAY
0x002C         ``XLATE_FAULTS``     RO    0     Transfers stopped by an invalid entry
0x0030         ``OVERCOUNTS``       RO    0     Transfers completed with the over-count status
0x0034         ``COMPLETIONS``      RO    0     Completions sent
0x1000-0x1FFC  ``TABLE``            RW    —     Entry ``i`` at 0x1000 + 8i (bits 31:0) and 0x1004 + 8i (bits 63:32)
============== ==================== ===== ===== ============================================================

Counters are 32 bits, wrap, and clear at a core reset. ``ACTIVITY`` and the counters are read through the core domain.

A write to the low word of a table entry is held in a staging register, and a write to the high word writes the whole entry, high word and staging register together. A read of either word reads the entry from the table and returns that half. Software must not change an entry that a transfer in flight uses: which value such a transfer sees is free.

Contention
----------

Where two requests meet on one resource, the outcome is as follows.

================================================== ===============================================================
Case                                               Outcome
================================================== ===============================================================
Post and load on the queue RAM in one cycle        The post writes first, and the load goes in the next cycle
Table write and lookup in one cycle                The write goes first, and the lookup waits and sees the new entry
Two acknowledgments of one transfer in consecutive Both are applied in arrival order; the second sees the count
cycles                                             left by the first
Acknowledgment before the transfer's count is      The count is taken from the waiting queue, not the RAM
written
Table write or counter read during a core reset    SLVERR, except for the low word below; a table write hit by the
                                                   reset may or may not land
Write of a table entry's low word during a core    SLVERR only while ``STATUS`` bit 0 is low, and a word written
reset                                              before it falls stays in the staging register
Control reset during a table access                The access is abandoned and both sides clear; a write may or may not land
Completions of different queues ready together     Round robin over queues
Put packet and get request ready together          The put packet goes first, and the get request waits in the get
                                                   queue, unless two entries of that queue wait behind the request
                                                   being sent (see Packets). The queue has 4 entries, 8 at
                                                   ``SPLIT_CONTEXTS`` = 2
================================================== ===============================================================
