Block transfer engine: protocol models
======================================

The tracker's rules decide whether a transfer's bytes are counted once, against the right transfer, and whether its completion leaves in posting order. We check them in two Murphi models before the tracker's RTL is written. ``model/bte_messages.m`` follows the messages of whole transfers from post to completion, with the network free to reorder acknowledgments and a core reset free to strike at any point. ``model/bte_tracker.m`` follows the tracker's count pipeline one ``core_clk`` cycle at a time, with the count RAM, the initial-count queue, the forward register and the write-port arbitration. Both are checked with rumur (Debian package ``rumur``, 2025.02.02), whose generated C is built with ``cc -std=c11 -O2 -mcx16`` and run on four threads.

``make model`` runs both models and fails on any error, on a cover that is never hit and on a run longer than five minutes. ``make model-selftest`` applies each broken case in tests/cases/ (``model_*.patch``) to a copy of its model and requires the check to fail with the message that the case names. The self-test runs on one thread, so that the first violation found is the same in every run. Neither target is part of CI.

Message model
-------------

Two queues of two descriptor slots each receive two posts each, four transfers in all. A context loads the next descriptor of a queue and takes the lowest ID that is not in flight, waiting while both are. There are two IDs, so every run reuses them, and two generations, which stand for the design's eight. Each queue first posts a whole transfer of two packets. The second post of queue 0 meets an invalid translation after its first packet and withholds the rest, and the second post of queue 1 is a descriptor of length 0. Every packet is one full line, and any packet can come from a read that returned an error, in which case it leaves poisoned.

The network holds each acknowledgment until the model chooses to deliver it, in any order, across core resets. Two faults are allowed: an acknowledgment of an old generation may be delivered twice, and the last outstanding acknowledgment of a transfer may report one line too many, which is the over-count of design review finding 7. Up to two resets happen at any time, each a core reset, a control reset or a whole-NIC reset. The tracker is atomic here. Each acknowledgment is checked for generation and in-flight ID, subtracted, and either written back or completed in one step.

The model checks these properties.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Property
     - Check
   * - Ownership
     - No two live transfers hold one ID. An accepted acknowledgment belongs to the transfer that sent its packet. An acknowledgment of the current generation in the network always belongs to a live transfer, so no ID is freed while its acknowledgments are out.
   * - Data
     - A completion reports success only if every packet sent was acknowledged exactly once with its own byte count. The poison and fault flags are exactly the ones that happened, and an over-count is reported only after an extra acknowledgment. The completion record lands on its own ring entry.
   * - Order
     - A completion leaves only after every earlier post of its queue has left or was abandoned by a reset.
   * - Deadlock
     - In every state with a posted, running or completed transfer, some load, send, delivery or completion can still happen.

It leaves out byte counts below a full line, page crossings after the first, the read master and the reorder buffer, ``cmpl_ready`` back-pressure (a completion at the head of its queue leaves whenever the model chooses), the counters and all timing. The network may combine the acknowledgments of one transfer (Block transfer engine: interface, Acknowledgment). A combined acknowledgment acts as its packets' acknowledgments delivered back to back, which the model does include, but the model does not send combined acknowledgments itself. A control reset alone is modelled with the queues enabled again at once, so loads can go on after it.

Tracker model
-------------

One rule firing is one cycle. In each cycle the environment offers one input (nothing, a network acknowledgment of any packet still unacknowledged, the splitter's withheld acknowledgment, an acknowledgment of an old generation, or one for an ID that is not in flight) and may start a transfer on the offered ID when one is offered and the initial-count queue has room. The offered ID is kept in a register, as in the design. At each clock edge it becomes the lowest ID whose in-flight bit was clear during the cycle, leaving out the ID offered in that cycle, if a transfer started, if no ID was offered, or if that ID is below the offered one. The pipeline has two stages.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - Accept
     - Takes the withheld acknowledgment if one is offered, or else a network acknowledgment, also while initial counts wait in the queue. In the RTL both come from the port register, which took them a cycle earlier (``ack_ready`` low in a cycle that takes a withheld count). Presents the ID to the count RAM's read port. The read data appears in the next cycle.
   * - Update
     - Drops the acknowledgment if its generation is old or its ID is not in flight. Otherwise takes the count from the forward register if it holds this ID, else from the initial-count queue if the ID's count still waits there, else from the RAM. Subtracts and tests for zero. A positive result is written back, unless the acknowledgment accepted in the same cycle is a current one of the same ID, and goes to the forward register in either case. A zero or negative result writes nothing, completes the transfer and frees the ID at the end of the cycle.

The write port takes the update stage's write-back. In any other cycle, a skipped write-back included, it takes the oldest waiting initial count. The model has four IDs, five transfers (so IDs are reused and a start can find none free), a queue of two entries and transfers of three bytes. A start needs a queue entry that is free at the start of the cycle, as in the design, whose push picks a free entry from the valid bits before that cycle's write or forward removes one. A transfer has one of four kinds: whole (packets of 2 and 1 bytes), stopped (a 2-byte packet and a withheld byte), over-count (its second packet acknowledged with 2 bytes) or empty (length 0, a withheld acknowledgment of 0 bytes). The environment chooses empty or three bytes at the start, and picks among the three-byte kinds only with the first input that tells them apart (the second packet's acknowledgment or the withheld byte). The runs are the same as with the kind picked at the start, and the states are about a fifth as many. The environment can offer a network acknowledgment in any cycle, because ``ack_ready`` is low only in a cycle that takes the withheld acknowledgment. A network acknowledgment can arrive in the cycle after its transfer starts, and a withheld one too. The RAM word of a free ID, and the read data of a read made in the same cycle as a write to its address, are undefined, and the model fails on any use of an undefined value.

It checks that every update stage sees the transfer's latest count (data), that the RAM or the queue holds a live transfer's count except for one cycle after a skipped write-back, when the forward register holds it, and that no initial count is dropped on a full queue (no write lost), that the offered ID is never in flight and no start takes a live ID (ownership), that the write port never takes two writes, that no transfer completes with bytes outstanding and no acknowledgment is applied to a free ID, and that from every state a run exists in which every transfer completes and the queue drains (deadlock, a rumur liveness property).

It leaves out the generation's value (an old acknowledgment is a flag), the status flags, the completion ring and the ID's owner record, the 128 IDs, the design's queue of 8 and counts above 3 bytes. The model frees an ID at the end of the update stage's cycle, while the design clears the in-flight bit a cycle later from the completion record, so the model offers a freed ID one cycle sooner than the design does. Four IDs is the smallest number at which a full queue meets a start. Two IDs have their counts in the queue, a third keeps the port busy with its write-back in the cycle the queue fills, and the start needs a fourth that is free. At three IDs the model never reaches a full queue with a free ID, and without rule 12 it checks clean.

Decisions
---------

Each rule below had to be decided to write the models, and the specification must state it. Rule 1 is a fixed design decision that the message model confirms. The rules marked with a counterexample were found by the models, and the design must follow them.

.. list-table::
   :header-rows: 1
   :widths: 4 80 16

   * - #
     - Rule
     - Source
   * - 1
     - A transfer completes only when its count reaches zero or goes below. Poison and withheld bytes only mark its status. A poisoned line is still sent and acknowledged.
     - fixed
   * - 2
     - The poison and fault flags of a transfer are kept in flops beside its in-flight bit, cleared when the ID is taken, set by ``poison_valid`` and by a withheld acknowledgment, and read when the completion record is written. The poison flag is set no later than the cycle after the poisoned packet leaves on ``tx_*``, because an acknowledgment does not carry poison.
     - message model
   * - 3
     - The engine relies on the network for one acknowledgment per packet (or per group of packets of one transfer) that carries its exact byte count. A duplicate or an over-report is caught only when the count goes below zero or the ID is not in flight. Otherwise the transfer completes early with success and its later acknowledgments are stray, or count against the ID's next transfer.
     - CE-M1, CE-M2
   * - 4
     - An over-count completes the transfer at once. Its remaining acknowledgments are then unaccounted, so software should take an over-count as a network fault and apply a core reset, whose generation step fences them off.
     - message model
   * - 5
     - A core reset abandons posted descriptors, running transfers and completions still waiting in the ring, with no completion for any of them. The ring's done bits clear, every ID is free and ID 0 is offered first.
     - message model
   * - 6
     - No acknowledgment may outlive seven core resets, because the eighth brings its generation back.
     - CE-M4
   * - 7
     - A whole-NIC reset clears the generation, so it must only be applied while the network holds no acknowledgment for this NIC.
     - CE-M5
   * - 8
     - A control reset alone keeps the generation.
     - CE-M6
   * - 9
     - A start takes the lowest free ID and waits only while all 128 are in flight. An ID is freed when the completion record is written, and the descriptor slot when the completion leaves, so an ID can be taken again while its last completion still waits in the ring.
     - message model, tracker model
   * - 10
     - The forward register takes every RAM write of the previous cycle, an initial count as well as a write-back. A read in the same cycle as a write to its address returns stale data, and an acknowledgment can be accepted in the very cycle its initial count leaves the queue.
     - CE-T1
   * - 11
     - The in-flight and generation tests are made in the update stage, one cycle after acceptance, so an acknowledgment right behind the one that completes its ID is dropped.
     - CE-T3
   * - 12
     - ``start_ready`` is low while the initial-count queue is full, and a start then waits. ``ack_ready`` is never held for the queue. A start needs an entry that is free at the start of its cycle, so a count written to the RAM in that cycle does not make room for it.
     - CE-T2
   * - 13
     - A free write slot is any cycle without a write-back, not only the cycle of an acknowledgment that reaches zero. The rule is needed for throughput, not for correctness. With zero-only slots the tracker model still checks clean, because a waiting count also leaves the queue through the forward at its transfer's first acknowledgment, but a start then waits on a full queue until some transfer completes. The bench case of CE-T2 depends on it, since its ninth get must start once the stream pauses, while no transfer completes.
     - tracker model
   * - 14
     - A cycle can remove two queue entries, one whose count an acknowledgment took by the forward and one written to the RAM. An entry taken by the forward is never written afterwards, since its stale initial count would overwrite the newer count.
     - tracker model
   * - 15
     - An acknowledgment that goes below zero writes nothing, like one that reaches zero. A dropped acknowledgment writes nothing and leaves the slot free.
     - tracker model
   * - 16
     - A withheld acknowledgment is taken in any cycle it is offered, ahead of the network, and carries the transfer's length less the bytes of the packets already sent. A descriptor of length 0 still needs its 0-byte withheld acknowledgment to complete.
     - tracker model
   * - 17
     - The ID search leaves out the ID offered in the same cycle, since a start may take it then and its in-flight bit is set only at the end of the cycle. Without that, two starts take one ID.
     - CE-T4
   * - 18
     - A write-back is skipped only when the acknowledgment accepted in the same cycle has the current generation and the same ID. One of an old generation is dropped in the update stage, and the skipped count would be lost.
     - CE-T5

Note that rule 10 adds to the bypasses listed in the plan. With only an acknowledgment's result in the forward register, the tracker model fails in three cycles (CE-T1). Note also that the write-port select depends on the zero test of the same cycle, so the port's address and data multiplexers sit behind the single-cycle loop.

Results
-------

Measured with ``model/check.sh`` as ``make model`` calls it, with the thread count given.

================ ========== ============ ======= ======== ======
Model            States     Rules fired  Threads Run time Result
================ ========== ============ ======= ======== ======
``bte_messages`` 4,679,990  24,977,864   4       63 s     pass
``bte_tracker``  361,127    3,950,628    4       48 s     pass
================ ========== ============ ======= ======== ======

Compiling each verifier takes about 4 s more. Most of the tracker model's run is rumur's final liveness pass, which runs on one thread. Every cover in both models was hit, among them an old acknowledgment dropped while its ID was live again, an ID reused while its last completion still waited in the ring, ID 0 taken again with a higher ID free, a start on an ID above a free one (the search runs a cycle behind), a skipped write-back whose slot took an initial count, a start held back by a full queue while an ID was offered, also in a cycle that accepted a network acknowledgment, a network acknowledgment accepted while another transfer's initial count waited, a completion written behind an earlier transfer of its queue, an acknowledgment read in the cycle its initial count was written, and a cycle in which the queue lost one entry to the forward and wrote another.

Formal check
------------

``make formal-spacing`` (formal/spacing.sby) checks whether two counts withheld at page crossings can reach the tracker in consecutive cycles. It runs PDR on the splitter and the translation unit, with the tracker's readies, the table accesses and the descriptors free, and assumes only what the rest of the block guarantees: the tracker takes a withheld count in any cycle, the scan enable is low, and a descriptor queue never loads in consecutive cycles. The same target proves the last by PDR on ``bte_desc_queue``, and a copy that can load every cycle fails it (tests/cases/formal_spacing_load_every_cycle.patch).

The spacing does not hold on the RTL. PDR finds a counterexample, so ``make formal-spacing`` fails, and it stays outside CI as a listed miss. Bounded runs (the ``traces`` tasks of formal/spacing.sby) find none shorter than 14 cycles from reset and show three ways in, at 14, 16 and 17 cycles: two contexts whose starts waited are released in consecutive cycles, a length-0 descriptor takes the withhold register in the cycle of another context's crossing and delays that count into the next context's, and the younger of two gets has its lookup served first, so that its count comes a cycle ahead of the older one's. Nothing in the design relies on the spacing, because a start that meets a full initial-count queue waits (rule 12, CE-T2).

Counterexamples and bench cases
-------------------------------

Each counterexample below becomes a case of the testbench's ``model_cases`` run, at the design's real sizes. Cycle 0 is the first cycle of the stimulus. Counts are in bytes, and every packet is a full 64-byte line unless stated.

**CE-T1, initial count written in the cycle of its first read.** The model fails with ``count read before it was written`` when the forward register takes only write-backs (case ``model_tracker_stated_forward``). Bench case at the tracker's ports, with the initial-count queue empty and ID 5's RAM word left stale by an earlier transfer. The bench first runs six puts with their acknowledgments held, so that they take IDs 0 to 5 together, and after a core reset holds five gets on IDs 0 to 4, so that the sixth transfer is offered ID 5:

====== ================================================================================
Cycle  Stimulus and expected behaviour
====== ================================================================================
0      Start on ID 5 with ``start_length`` 128. No acknowledgment.
1      Withheld acknowledgment {ID 5, 64 bytes, translation fault}. The port is free, so the queue writes 128 to ID 5.
2      The update stage must take 128 from the forward and write 64. A stale read of 64 would reach zero and complete the transfer here.
10     Network acknowledgment {ID 5, current generation, 64}. The count reaches 0 and the completion carries the translation fault. ``STRAY_ACKS`` is unchanged.
====== ================================================================================

A second form needs no withheld acknowledgment. Hold ID 7's count in the queue behind a port kept busy, accept in cycle c-1 an acknowledgment that brings another ID to zero, so that the port is free in cycle c, and accept ID 7's first acknowledgment (64 of 128) in cycle c. The queue writes ID 7 in cycle c, and in cycle c+1 the update stage must take 128 from the forward.

**CE-T2, initial-count queue overflow.** Without rule 12 the model fails with ``initial count lost on a full queue`` (case ``model_tracker_no_start_wait``). The model's run starts a transfer on ID 0 in cycle 0 and accepts its first network acknowledgment in cycle 1, while ID 1 starts and the free port writes ID 0's count. In cycle 2 the update stage writes back ID 0's new count and ID 2 starts, so the queue holds IDs 1 and 2. In cycle 3 the start on ID 3 finds the queue full and its count is lost, although the port is free and writes ID 1's count in that cycle.

At the design's sizes the queue fills in ordinary traffic. When the acknowledgments of two or more transfers interleave in every cycle, no write-back is skipped, and the port is free only for an acknowledgment that completes its transfer, so starts in between fill the queue and the next one must wait. Bench case (write-back stream, in ``model_cases``): the acknowledgments of two long puts alternate in every cycle, so every update writes back. Eight gets start and fill the queue while ``ack_ready`` stays high, and a ninth get must wait at its start until the stream pauses. Without the wait, a copy of the RTL fails ``+test=workload``, where a transfer never drains and, in the phase with acknowledgments in any order, a transfer completes before its count has reached zero. ``model_cases`` also runs a stress case of starts, withheld bytes and bursts of write-backs together.

**CE-T3, acknowledgment right behind a completion.** With the in-flight test at acceptance the model fails with ``acknowledgment applied to a free ID`` (case ``model_tracker_inflight_at_accept``). Bench case: ID 9 runs with 64 bytes left. In cycle 0 accept {9, current generation, 64}. In cycle 1 the update stage completes ID 9, and a second {9, current generation, 64} is accepted. In cycle 2 it must be dropped, ``STRAY_ACKS`` rises by one, and no second completion, write or over-count appears.

**CE-M1, duplicate of a live acknowledgment.** With ``DUPLICATE_LIVE`` set the model fails with ``success reported without every byte acknowledged exactly once`` (case ``model_messages_duplicate_live``). The model's run posts a two-line put on queue 0, sends line 0 and delivers its acknowledgment twice, before line 1 is sent. Bench case: post a 128-byte put on queue 0 and hold back both acknowledgments. Return line 0's acknowledgment {id, generation, 64} twice. The transfer completes with success after the second copy. Line 1's acknowledgment, sent afterwards, is dropped and ``STRAY_ACKS`` rises by one. This pins down the behaviour that the interface states for a duplicate and that rule 3 accepts.

**CE-M2, over-report before the last acknowledgment.** With ``INFLATE_EARLY`` set the model fails with the same message (case ``model_messages_inflate_early``). Bench case: a 128-byte put whose first acknowledgment reports 128 bytes completes with success at once, and its second acknowledgment is stray. A first acknowledgment of 192 bytes completes it with the over-count status (``OVERCOUNTS`` rises by one), and the second is stray.

**CE-M3, poisoned line completing at once.** A design that completes a transfer when a poisoned line leaves fails with ``a current acknowledgment in the network belongs to a live transfer`` (case ``model_messages_poison_completes``). Bench case: a 128-byte put whose read of line 0 returns SLVERR. Line 0 leaves with poison set and both lines are acknowledged as usual. Hold both acknowledgments back and start 127 single-line gets whose acknowledgments are held too, so that all 128 IDs are in flight (``ACTIVITY`` shows 128). The next start must wait. Release the put's acknowledgments. The poisoned transfer completes with the read-error status after the second one, and only then does the waiting transfer start, on the poisoned transfer's ID.

**CE-M4, generation wrap.** Without the guard on the core reset the model fails with ``a current acknowledgment in the network belongs to a live transfer`` after two core resets with an acknowledgment still out (case ``model_messages_generation_wrap``). Bench case: send a one-line put on ID 0 and hold its acknowledgment. Apply seven core resets, reading the generation in ``STATUS`` after each (it steps by one, modulo 8), and start a one-line put on ID 0 after the last one. Return the held acknowledgment. It is dropped, ``STALE_ACKS`` rises by one, and the new put completes only on its own acknowledgment. An eighth reset would bring the generation back, which rule 6 forbids.

**CE-M5, whole-NIC reset with acknowledgments out.** A whole-NIC reset applied with an acknowledgment in the network fails the same invariant (case ``model_messages_reset_undrained``). Bench case: after a core reset (generation 1), assert both resets together and check that ``STATUS`` shows generation 0 and the first header after the reset carries generation 0. The bench never returns an acknowledgment from before this reset, following rule 7.

**CE-M6, control reset clearing the generation.** A control reset alone that clears the generation fails the same invariant (case ``model_messages_control_reset_clears``). Bench case: core reset (generation 1), send a one-line put on ID 0 and hold its acknowledgment, and keep an acknowledgment of generation 0 from before the core reset. Apply ``ctrl_rst_n`` alone and enable the engine again. ``STATUS`` still shows generation 1, the old acknowledgment is dropped (``STALE_ACKS`` rises by one), and the held generation-1 acknowledgment completes the put.

**CE-T4, offered ID taken twice.** If the search does not leave out the offered ID, the model fails with ``the offered ID is free`` (case ``model_tracker_search_keeps_offered``). The start in cycle c sets the ID's in-flight bit only at the end of c, so the search in c still finds it free and offers it again in c+1. Bench case, following CE-M3 with all 128 IDs in flight: post three one-line gets, which must not start within 300 cycles. Release the held acknowledgments of IDs 17, 50 and 90. The acknowledgments arrive in consecutive cycles, the IDs come free in consecutive cycles and the three gets start back to back. They must take exactly IDs 17, 50 and 90, and the reference model fails on any start that takes a live ID.

**CE-T5, write-back skipped behind an old acknowledgment.** If an old-generation acknowledgment also causes the skip, the model fails with ``a live count is in the RAM or the queue`` (case ``model_tracker_skip_old_generation``). Bench case: a 192-byte get in three packets, its own acknowledgments dropped, then four injected acknowledgments back to back: {id, current generation, 64}, {id, next generation, 64}, {id, current generation, 64} and {id, current generation, 64}. The second is dropped as stale (``STALE_ACKS`` rises by one), and the get completes with success on the fourth. With the wrong skip the count 128 would never reach the RAM, and the get would not complete.

**ID reuse cases.** The bench also checks these, which need no model to find. The core reset and control reset in mid-traffic are in ``+test=resets`` and the others in ``model_cases``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Stimulus and expected behaviour
   * - Late acknowledgment of a reused ID
     - A one-line get completes on ID 0. A 128-byte get, its acknowledgments held, must also take ID 0. A copy of the first get's acknowledgment with 128 bytes completes the second get with success, and its own two acknowledgments are then stray.
   * - Old generation on a reused ID
     - A get on ID 0 holds its acknowledgment over a core reset. The first get after the reset must take ID 0, and the old acknowledgment is then dropped as stale (``STALE_ACKS`` 1) without touching it.
   * - Write-backs while IDs are reused
     - The acknowledgments of eight 1 KB puts are released at once and interleave, so nearly every update writes back, while 32 one-line gets and 8 empty descriptors start. At least one ID must be taken twice, and every transfer completes with its own status.
   * - Core reset in mid-traffic
     - After the reset the transfers posted since take ID 0, and none takes an ID at or above the number of them that started.
   * - Control reset in mid-traffic
     - Three gets on one queue hold IDs 0 to 2 over a control reset alone. The first transfer after it must take ID 3, and once the get on ID 1 has retired the next one must take ID 1.
   * - Freed ID with every ID in flight
     - A get waits at its start while all 128 IDs are in flight. The acknowledgment that frees ID 37 is accepted in cycle a. The get must take ID 37, not the 127 that ``next_id`` holds meanwhile, and its request must leave in cycle a+9 (start in a+5, request four cycles later).
   * - Late acknowledgment around the reuse
     - With every ID in flight, a 128-byte get waits while the one-line get on ID 40+k completes, followed by k+1 stale acknowledgments and a 128-byte acknowledgment of the completed get, which is accepted k cycles after its completion record (k from 0 to 3). The waiting get takes the ID two cycles after the record. For k of 0 and 1 the late acknowledgment is stray, and for 2 and 3 it completes the new get, whose ID another get then takes.
   * - Control reset with a start waiting
     - With every ID in flight, a loaded get waits at its start when ``ctrl_rst_n`` is asserted alone. Once ID 70 frees, the get must take it and complete while the engine is still disabled, and a get posted after the reset must not start until the queues and the engine are enabled again.

Broken cases
------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Change
     - Expected failure
   * - ``model_tracker_stated_forward``
     - Forward register fed by write-backs only
     - ``count read before it was written``
   * - ``model_tracker_no_forward``
     - Forward register removed
     - ``count read before it was written``
   * - ``model_tracker_no_start_wait``
     - Start ignores a full initial-count queue
     - ``initial count lost on a full queue``
   * - ``model_tracker_inflight_at_accept``
     - In-flight test at acceptance
     - ``acknowledgment applied to a free ID``
   * - ``model_tracker_search_keeps_offered``
     - ID search does not leave out the offered ID
     - ``the offered ID is free``
   * - ``model_tracker_skip_old_generation``
     - Write-back also skipped behind an old-generation acknowledgment
     - ``a live count is in the RAM or the queue``
   * - ``model_messages_poison_completes``
     - Poisoned line completes its transfer
     - ``a current acknowledgment in the network belongs to a live transfer``
   * - ``model_messages_duplicate_live``
     - Network duplicates a live acknowledgment
     - ``success reported without every byte acknowledged exactly once``
   * - ``model_messages_inflate_early``
     - Network over-reports an early acknowledgment
     - ``success reported without every byte acknowledged exactly once``
   * - ``model_messages_generation_wrap``
     - Core reset onto a generation still in the network
     - ``a current acknowledgment in the network belongs to a live transfer``
   * - ``model_messages_reset_undrained``
     - Whole-NIC reset with acknowledgments out
     - ``a current acknowledgment in the network belongs to a live transfer``
   * - ``model_messages_control_reset_clears``
     - Control reset alone clears the generation
     - ``a current acknowledgment in the network belongs to a live transfer``
   * - ``model_messages_id_never_freed``
     - Completion leaves its ID in flight
     - ``a posted transfer can always make progress``

All thirteen fail as expected on one thread. ``model_tracker_no_start_wait`` fails after 1,576 states. ``model_messages_id_never_freed`` takes longest (34,774 states, 1 s), because a liveness failure is found only once the whole state space is stored. It is a check of the deadlock property itself and has no bench case. The others fail within 3,000 states in under a second.
