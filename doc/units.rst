Block transfer engine: unit interfaces
======================================

The top ``bte`` joins nine units. This page lists the signals between them, so that each unit can be written and tested against its neighbours. Every stream is valid/ready as at the ports. Signals from the control domain change only on ``ctrl_clk`` edges and so hold for two core cycles, which lets the core domain sample them directly.

Descriptor queues to splitter
-----------------------------

``bte_desc_queue`` picks the next queue round robin among the enabled queues that hold a descriptor not yet loaded, reads it from both RAM halves, and offers it.

================= ===== ==================================================
Signal            Width Meaning
================= ===== ==================================================
``load_valid``    1     A descriptor is offered
``load_ready``    1     A context takes it
``load_queue``    4     Its queue
``load_slot``     4     Its slot
``load_desc``     256   The descriptor
``free_valid``    1     From the tracker: a completion of ``free_queue`` left
``free_queue``    4     Queue whose oldest slot is now free
``queue_enable``  16    From the registers
================= ===== ==================================================

Splitter and translation
------------------------

=================== ===== ====================================================
Signal              Width Meaning
=================== ===== ====================================================
``lookup_valid``    1     Splitter asks for an entry
``lookup_ready``    1     Translation takes the request
``lookup_index``    9     ``va[20:12]``
``lookup_context``  3     Context that asked, returned with the answer
``entry_valid``     1     Answer, a fixed number of cycles later
``entry_context``   3     Context of the answer
``entry_data``      64    The entry
=================== ===== ====================================================

The register side of the table (core domain, from ``bte_regs``): ``table_req`` (one-cycle pulse), ``table_write``, ``table_index[8:0]``, ``table_wdata[63:0]``, answered by ``table_done`` (one-cycle pulse) and ``table_rdata[63:0]``.

Splitter and tracker
--------------------

The tracker offers the lowest free transfer ID. ``next_id`` and ``id_valid`` come straight from flops, so ``start_ready`` does not wait for the search over the 128 in-flight bits. In every cycle the tracker looks for the lowest ID whose in-flight bit is clear, leaving out the offered ID while ``id_valid`` is high, because that one may be taken in the same cycle. At the clock edge ``next_id`` takes the result if a start was taken, if no ID was offered, or if the result is below the offered ID, and otherwise it keeps its value. ``id_valid`` then shows whether the search found an ID. A core reset leaves ID 0 offered.

An ID's in-flight bit is set at the end of the cycle in which its start is taken and cleared at the end of the cycle in which its completion record is written to the ring. The offered ID is therefore the lowest ID that was free in the previous cycle and was not taken there. An ID whose record is written in cycle c is offered from cycle c+2 at the earliest, and with all 128 IDs in flight ``id_valid`` stays low until then. For example, with IDs 0 to 4 in flight and ID 5 offered, a start in cycle c takes 5 while ID 2's record is written. The search in cycle c still sees ID 2 in flight and leaves out 5, so ID 6 is offered in c+1. In c+1 the search finds ID 2 below 6, and ID 2 is offered from c+2.

``next_id`` means something only while ``id_valid`` is high, and it can change in any cycle in which no start is taken, even while a start waits. With all 128 IDs in flight it holds 127, and while a full initial-count queue holds a start back it moves down to any lower ID that frees. The splitter must therefore take the ID only in the cycle in which ``start_valid`` and ``start_ready`` are both high. In ``bte_split_context`` the register ``id`` loads ``next_id`` on ``start_take``, which ``bte_splitter`` forms from that handshake, ``id_valid`` and the start turn, and no other register in the splitter loads ``next_id``.

==================== ===== ====================================================
Signal               Width Meaning
==================== ===== ====================================================
``id_valid``         1     ``next_id`` is free, from a flop
``next_id``          7     The ID that the next start takes, from flops, valid only while ``id_valid`` is high
``start_valid``      1     Splitter starts a transfer with ``next_id``
``start_ready``      1     Tracker takes it (implies ``id_valid``)
``start_queue``      4     Queue of the descriptor
``start_slot``       4     Slot of the descriptor
``start_tag``        16    Tag of the descriptor
``start_length``     24    Initial byte count
``withhold_valid``   1     Bytes that the transfer will never send
``withhold_ready``   1     Tracker takes them
``withhold_id``      7     Transfer
``withhold_bytes``   24    Byte count, 0 allowed
``withhold_fault``   2     Bit 0 translation fault, bit 1 invalid descriptor
``generation``       3     From the registers, stable while the core runs
==================== ===== ====================================================

A start always comes before any withhold or packet of its transfer.

Splitter and read master
------------------------

One request for each local line of a put, in transfer order.

=============== ===== =========================================================
Signal          Width Meaning
=============== ===== =========================================================
``rd_valid``    1     Read request
``rd_ready``    1     Read master has a free ROB slot and takes it
``rd_addr``     58    Physical line address, bits 63:6
``rd_yield``    2     0 nothing, 1 one packet, 2 one packet and then a flush, 3 a flush alone
``rd_shift``    6     Rotation, ``(ro - lo) mod 64`` of the line's segment
``rd_first``    1     First line of a segment (the merge register holds nothing of it)
=============== ===== =========================================================

The read master allocates ROB slots in order, keeps the tag fields (yield, shift, first) of each slot, issues AR with the slot as ``arid``, and writes each R beat into the ROB with its poison bit (``rob_wr_valid``, ``rob_wr_slot[5:0]``, ``rob_wr_data[511:0]``, ``rob_wr_poison``). The ROB releases slots in order and returns each freed slot (``slot_free``).

Reorder buffer, rotator and transmit
------------------------------------

The ROB reads the oldest slot once it is written, and the rotator merges it with the previous line. For output lane ``b`` the rotator takes byte ``64 + b - shift`` of the 128-byte word {current line, previous line}, where bytes 0 to 63 are the previous line. A flush packet takes the previous line alone. ``rd_yield`` 0 only loads the merge register, and 3 loads it and then sends a flush, which a one-line segment needs when its local offset is above its remote offset.

================ ===== ====================================================
Signal           Width Meaning
================ ===== ====================================================
``put_valid``    1     Rotator offers a put packet's payload
``put_ready``    1     Transmit takes it
``put_data``     512   Payload in remote byte lanes
``put_poison``   1     A line merged into the packet was poisoned
================ ===== ====================================================

Headers are rebuilt at the transmit side from two queues. The splitter pushes one transfer entry at the start of each put and one packet entry for each put packet.

====================== ===== ===============================================
Signal                 Width Meaning
====================== ===== ===============================================
``xfer_valid``         1     Per-transfer entry
``xfer_ready``         1     Queue has room
``xfer_id``            7
``xfer_generation``    3
``xfer_node``          16
``xfer_remote_addr``   61    Remote address of the transfer's first byte
``pkt_valid``          1     Per-packet entry
``pkt_ready``          1     Queue has room (64 entries)
``pkt_bytes_m1``       6     Bytes minus one
``pkt_last``           1     Last packet of the transfer
``get_valid``          1     Complete get request
``get_ready``          1
``get_header``         96
``get_local_addr``     64    Local physical address of the request's first byte
``get_follows``        1     Request continues the segment of the one before it
``poison_valid``       1     To the tracker: a poisoned packet left
``poison_id``          7
====================== ===== ===============================================

The transmit side keeps a running remote address: the first packet of a transfer starts at ``xfer_remote_addr``, and each next packet starts where the last one ended. The per-transfer entry is popped with the transfer's last packet.

Get requests wait in a queue of 4 entries, 8 at ``SPLIT_CONTEXTS`` = 2. A request with ``get_follows`` set is counted into the entry of the request before it while that entry waits behind another, so an entry holds a segment: the first request's header and local address, the number of requests after it, and the last one's byte count and last flag. The requests between the first and the last of a segment are whole remote lines. The head request is rebuilt in flops, with its remote and local addresses running on, and a request that finds the queue empty and the head free goes straight to the head. The entries' writes never depend on the transmit select of the same cycle, and the select itself reads the header queues' occupancy from a flop, because it fans out to the whole payload. For the same reason ``get_first``, which lets the head request win over a put packet and holds ``put_ready`` low, is a flop set when the next count of waiting entries is two or more.

Registers and the core domain
-----------------------------

``bte_regs`` keeps the control-domain registers and both halves of the clock-crossing handshake. It drives ``enable``, ``queue_enable[15:0]`` and ``generation[2:0]`` into the core, runs table accesses against ``bte_xlate``, and reads the counters, which each unit keeps as a 32-bit vector: ``count_stale``, ``count_stray``, ``count_overcount`` and ``count_completions`` (tracker), ``count_read_errors`` (read master), ``count_xlate_faults`` (splitter), and ``in_flight_count[7:0]`` and ``idle`` for ``ACTIVITY``.
