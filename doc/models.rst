Block transfer engine: protocol models
======================================

The tracker's rules decide whether a transfer's bytes are counted once, against the right transfer, and whether its completion leaves in posting order. We check them in two Murphi models before the tracker's RTL is written. ``model/bte_messages.m`` follows the messages of whole transfers from post to completion, with the network free to reorder acknowledgments and a core reset free to strike at any point. ``model/bte_tracker.m`` follows the tracker's count pipeline one ``core_clk`` cycle at a time, with the count RAM, the initial-count queue, the forward register and the write-port arbitration. Both are checked with rumur (Debian package ``rumur``, 2025.02.02), whose generated C is built with ``cc -std=c11 -O2 -mcx16`` and run on four threads.

``make model`` runs both models and fails on any error, on a cover that is never hit and on a run longer than five minutes. ``make model-selftest`` applies each broken case in tests/cases/ (``model_*.patch``) to a copy of its model and requires the check to fail with the message that the case names. The self-test runs on one thread, so that the first violation found is the same in every run. ``make model-queue`` runs the queue model below. None of these targets is part of CI.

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
     - Takes the withheld acknowledgment if one is offered (``ack_ready`` low in that cycle), or else a network acknowledgment while ``ack_ready`` is high. Presents the ID to the count RAM's read port. The read data appears in the next cycle.
   * - Update
     - Drops the acknowledgment if its generation is old or its ID is not in flight. Otherwise takes the count from the forward register if it holds this ID, else from the initial-count queue if the ID's count still waits there, else from the RAM. Subtracts and tests for zero. A positive result is written back, unless the acknowledgment accepted in the same cycle is a current one of the same ID, and goes to the forward register in either case. A zero or negative result writes nothing, completes the transfer and frees the ID at the end of the cycle.

The write port takes the update stage's write-back. In any other cycle, a skipped write-back included, it takes the oldest waiting initial count. ``ack_ready`` is low while the queue holds at least its nearly-full level. The model has four IDs, five transfers (so IDs are reused and a start can find none free), a queue of two entries with the nearly-full level at one, and transfers of three bytes. A start needs a queue entry that is free at the start of the cycle, as in the design, whose push picks a free entry from the valid bits before that cycle's write or forward removes one. The environment picks each transfer's kind at start: whole (packets of 2 and 1 bytes), stopped (a 2-byte packet and a withheld byte), over-count (its second packet acknowledged with 2 bytes) or empty (length 0, a withheld acknowledgment of 0 bytes). A network acknowledgment can arrive in the cycle after its transfer starts, and a withheld one too. The RAM word of a free ID, and the read data of a read made in the same cycle as a write to its address, are undefined, and the model fails on any use of an undefined value.

It checks that every update stage sees the transfer's latest count (data), that the RAM or the queue holds a live transfer's count except for one cycle after a skipped write-back, when the forward register holds it, and that no initial count is dropped on a full queue (no write lost), that the offered ID is never in flight and no start takes a live ID (ownership), that the write port never takes two writes, that no transfer completes with bytes outstanding and no acknowledgment is applied to a free ID, and that from every state a run exists in which every transfer completes and the queue drains (deadlock, a rumur liveness property).

It leaves out the generation's value (an old acknowledgment is a flag), the status flags, the completion ring and the ID's owner record, the 128 IDs and the planned queue of 4 with its nearly-full level at 3, and counts above 3 bytes. The model frees an ID at the end of the update stage's cycle, while the design clears the in-flight bit a cycle later from the completion record, so the model offers a freed ID one cycle sooner than the design does. Four IDs is the smallest number at which a full queue meets a start. Two IDs have their counts in the queue, a third keeps the port busy with its write-back in the cycle the queue fills, and the start needs a fourth that is free. At three IDs the model never reaches a full queue with a free ID, and without rule 12 it checked clean. At four IDs the run takes about four minutes on four threads, so ``make model`` runs on four.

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
     - ``start_ready`` is low while the initial-count queue is full, and a start then waits. The ``ack_ready`` hold alone cannot keep the queue from overflowing, because the acknowledgment accepted just before the hold still writes back in its first cycle, and a withheld acknowledgment enters during the hold and takes the write slot. A start needs an entry that is free at the start of its cycle, so a count written to the RAM in that cycle does not make room for it.
     - CE-T2
   * - 13
     - A free write slot is any cycle without a write-back, not only the cycle of an acknowledgment that reaches zero. With zero-only slots the queue can wait forever.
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

Note that rule 10 and rule 12 add to the bypasses and stalls listed in the plan. With only an acknowledgment's result in the forward register, the tracker model fails in three cycles (CE-T1). Note also that the write-port select depends on the zero test of the same cycle, so the port's address and data multiplexers sit behind the single-cycle loop.

Results
-------

Measured with ``model/check.sh`` as ``make model`` calls it, with the thread count given.

================ ========== ============ ======= ======== ======
Model            States     Rules fired  Threads Run time Result
================ ========== ============ ======= ======== ======
``bte_messages`` 4,679,990  24,977,864   4       58 s     pass
``bte_tracker``  1,355,385  13,302,023   4       233 s    pass
================ ========== ============ ======= ======== ======

Compiling each verifier takes about 4 s more. The tracker model uses most of the five-minute limit even on four threads. Every cover in both models was hit, among them an old acknowledgment dropped while its ID was live again, an ID reused while its last completion still waited in the ring, ID 0 taken again with a higher ID free, a start on an ID above a free one (the search runs a cycle behind), a skipped write-back whose slot took an initial count, a start held back by a full queue while an ID was offered, a completion written behind an earlier transfer of its queue, an acknowledgment read in the cycle its initial count was written, and a cycle in which the queue lost one entry to the forward and wrote another.

Queue model
-----------

The tracker model is too small to show how long ``ack_ready`` can stay low at the design's sizes, or whether a start can meet a full initial-count queue there. ``model/queue_bound.cpp`` looks at both in an abstract model of the queue (four entries, ``ack_ready`` low from three), the accept and update stages, the write port and the four splitter contexts. It enumerates every state reachable from reset, breadth first and one ``core_clk`` cycle per step, and prints the path to the longest hold and to the first start that meets a full queue. Byte counts, generations and the RAM's contents are left out, and the update stage's outcome is chosen freely instead.

The contexts are loaded in rotation, at most every second cycle and only when idle, each with one of four kinds of transfer: a one-line get, a descriptor of length 0 or with an invalid opcode, a get on an invalid first page, and a get stopped at a later page with bytes outstanding. They start in rotation from the cycle after their load. The withheld count of a length-0 or invalid-opcode descriptor is due three cycles after its start. That of an invalid first page comes no sooner than seven cycles after the load and three after the start, and that of a page crossing no sooner than ten cycles after the load and six after the start. One withheld count is presented in a cycle, the lowest context's first, and the others wait. A context can be loaded again from the cycle after its withheld count, a one-line get's context from eight cycles after its load and four after its start, or in any later cycle. These timings are assumptions of the model, taken from simulation and from the RTL, and none of them is proved. The ten cycles of a page crossing are one less than the earliest seen in the bench runs. The model also lets a withheld count come in any later cycle, while the RTL delays it only for a later start or a translation lookup that waits (CE-T2).

A network acknowledgment is accepted in any cycle with ``ack_ready`` high. In the update stage it writes back, writes nothing or completes its transfer, and it may take any count still in the queue, as one carrying that transfer's ID would. A withheld count takes its own transfer's count if that is still queued. One withheld at a page crossing writes back or writes nothing, and the others complete their transfer. Every cycle without a write-back writes the oldest count left in the queue to the RAM. A start that finds four counts in the queue at the start of its cycle waits, as rule 12 requires, and the model counts the states in which that happens. The options below loosen or tighten the model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Option
     - Effect
   * - ``--hold``
     - Counts the cycles in a row with ``ack_ready`` low (up to 40) and prints the longest run.
   * - ``--starts-may-wait``
     - A start that could go may also wait, for any number of cycles. Without it, a start goes as soon as its context is loaded, an ID is free and the queue has room.
   * - ``--ids``
     - Models the ID pool. A start needs a free ID, and a completed transfer's ID can be taken three cycles after the update stage completes it. Free IDs are counted up to five, which stands for five or more, so a start from five may leave any number from 0 to 5. Without it, IDs never run out.
   * - ``--own-ack-age N``
     - A network acknowledgment takes a count from the queue only N or more cycles after that transfer's start.
   * - ``--crossing-delay N``
     - A count withheld at a page crossing comes no sooner than N cycles after its load (10 without the option).
   * - ``--crossing-exact``
     - That count comes in the first cycle that its limits allow, unless a lower context presents one then.
   * - ``--stop-at-full``
     - Stops at the first start that meets a full queue and prints the path to it.

``make model-queue`` builds the program with ``g++ -std=c++17 -O2`` and runs ``model/queue_bound.sh``, which runs the cases below one after another on one thread. A case passes only when the program prints exactly one ``result:`` line and that line is exactly the one expected. A missing or unreadable result line, a different figure, a crash and a run longer than 30 minutes all fail. ``QUEUE_CASES`` names another case file, and ``make model-queue QUEUE_CASES=tests/cases/queue_bound_wrong_hold.txt``, which expects a hold of 14 cycles, must fail. The run times below were measured in one ``make model-queue`` run, on a machine shared with other jobs. The five cases take about 30 minutes together and up to about 3 GB of memory.

================= ============================================== ============ ======================================== ========
Case              Options                                        States       Result                                   Run time
================= ============================================== ============ ======================================== ========
hold              ``--hold --starts-may-wait``                   35,686,237   longest hold 15 cycles                   189 s
route             ``--ids --stop-at-full``                       91,932,350   start meets a full queue in cycle 25     464 s
own_ack           ``--ids --own-ack-age 6``                      94,913,726   no start meets a full queue              433 s
crossing_earliest ``--ids --crossing-exact``                     78,444,442   no start meets a full queue              317 s
crossing          ``--ids --crossing-delay 11 --crossing-exact`` 86,714,558   no start meets a full queue              362 s
================= ============================================== ============ ======================================== ========

The route case stops early, and its count is of the states found by then. The hold case is the testbench's limit on ``ack_ready`` (Block transfer engine: interface, Acknowledgment). Its starts may wait, which covers a start held back by an exhausted ID pool, so it needs no ID pool of its own. In its longest hold, four gets stopped at a page crossing are loaded two cycles apart and each starts four cycles after its load, so the queue holds three counts behind a stream of write-backs in cycle 9. Their withheld counts come in cycles 10, 12, 14 and 16 and write back in turn, while a one-line get, two gets on an invalid first page and two descriptors of length 0 refill the queue. The withheld counts of the last four keep ``ack_ready`` low until cycle 23. Because its starts may wait and then go back to back, the hold case also reaches starts that meet a full queue (in 228,592 states, the first in cycle 9 behind write-backs alone). With the ID pool instead, a start meets a full queue only through acknowledgments that take counts early (CE-T2).

Counterexamples and bench cases
-------------------------------

Each counterexample below becomes a case of the testbench's ``model_cases`` run, at the design's real sizes. Cycle 0 is the first cycle of the stimulus, and "port busy" means the update stage writes back in that cycle. Counts are in bytes, and every packet is a full 64-byte line unless stated.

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

**CE-T2, initial-count queue overflow.** Without rule 12 the model fails with ``initial count lost on a full queue`` (case ``model_tracker_no_start_wait``). The model's run starts a stopped transfer on ID 0 in cycle 0 and accepts its withheld byte in cycle 1, while ID 1 starts and the free port writes ID 0's count. In cycle 2 the update stage writes back ID 0's new count and ID 2 starts, so the queue holds IDs 1 and 2. In cycle 3 the start on ID 3 finds the queue full and its count is lost, although the port is free and writes ID 1's count in that cycle. At the design's sizes (4 entries, ``ack_ready`` low from 3) the acknowledgments must alternate between two IDs, because a write-back is skipped when the next acknowledgment is of the same ID. The bench case is:

====== ================================================================================
Cycle  Stimulus and expected behaviour
====== ================================================================================
setup  Transfers on IDs 10 and 11 run with 256 bytes each, counts in the RAM. The queue is empty and the update stage idle.
0      Start on ID 20. Network acknowledgment {10, 64}.
1      Start on ID 21. Network acknowledgment {11, 64}. Port busy with ID 10 (192).
2      Start on ID 22. Network acknowledgment {10, 64}. Port busy with ID 11 (192), and the queue holds 3 entries after this cycle.
3      ``ack_ready`` is low. Start on ID 23. Port busy with ID 10 (128), so the queue is full after this cycle.
4      ``start_ready`` must be low, so the start on ID 24 waits. The port is free and writes ID 20's count. Without rule 12 the start would find no free entry and its count would be lost here.
5      ID 24 starts.
====== ================================================================================

Every count must then finish at its right value, checked by acknowledging each transfer to zero.

This form cannot be driven through the block's ports, and the bench has no case that brings a start to a full queue. The five starts of cycles 0 to 4 need five loaded splitter contexts. There are four, and they start in rotation, so the start of cycle 4 would come from the context that started ID 20 in cycle 0, which sends that get's request only in cycle 4. Cycles 0 to 3 alone do occur, in the write-back stream case below, whose gets start back to back on IDs 5, 6, 7 and 2 behind alternating acknowledgments of IDs 60 and 61 and fill the queue for one cycle with no start waiting. We found no other route. The descriptor queues load a context at most every second cycle, so two starts fall in consecutive cycles only when a hold releases two waiting contexts. With network acknowledgments alone, the fourth count enters only through two such starts behind an unbroken run of write-backs. Apart from a full queue, which is the state sought, the only hold is an exhausted ID pool. Each ID it gets back costs an acknowledgment that writes nothing, and the queue gives up a count in that cycle. Withheld acknowledgments open no route on their own either. While the queue holds three counts only withheld counts reach the update stage, and only a count withheld at a later page with bytes still outstanding writes back and so keeps the port from draining the queue. A count withheld for a length of 0, an invalid opcode or an invalid first page completes its transfer and leaves the port free, and a read error or poison withholds nothing. A withheld count whose initial count still waits in the queue takes that entry, which removes a count just as a free port does. The counts that keep the port busy must therefore have left the queue before the hold, and a free port drains the older counts first, so only an acknowledgment carrying the transfer's ID can take its count out early. The transfer's own first acknowledgment is accepted eight or more cycles after its start in every bench run, and the count withheld at the page crossing is presented eleven or more cycles after the transfer was loaded.

A simulation with a monitor on the tracker's ``queue_full``, ``start_valid`` and ``id_valid``, which the bench itself may not reach, saw the queue full in one cycle over all twelve bench runs, with no start waiting. The queue model with its ID pool (Queue model above) finds no start that meets a full queue as long as a network acknowledgment takes a transfer's count from the queue no sooner than six cycles after its start, as one for its own packet must, because the request leaves four cycles after the start at the earliest (case ``own_ack``). Without that limit it finds a route (case ``route``). Late acknowledgments carrying the IDs of gets stopped at a page crossing, as a duplicate from each ID's previous transfer would, take their counts out within three cycles of their starts while a write-back stream fills the queue with counts of one-line gets, and the stopped gets' withheld counts then keep the port busy in the last two cycles. With every count withheld at a page crossing presented in its earliest cycle, no start meets a full queue even with such acknowledgments, whether that cycle is ten cycles after the load (case ``crossing_earliest``) or eleven, the earliest seen in simulation (case ``crossing``).

No bench case drives the route through the ports yet. Once the queue holds three counts, ``ack_ready`` is low, and after the acknowledgment accepted just before the hold only withheld counts keep the write port busy. The start that brings the fourth count and the start that then meets the full queue come from contexts loaded at least two cycles apart, so at least two counts withheld at a page crossing must write back in consecutive cycles. We had taken it from simulations outside the bench that the RTL never presents two such counts in consecutive cycles, but it can. The formal check ``make formal-spacing`` (formal/spacing.sby) runs PDR on the splitter and the translation unit, with the tracker's readies, the table accesses and the descriptors free, and finds a counterexample 14 cycles from reset. It assumes only what the rest of the block guarantees: the tracker takes a withheld count in any cycle, the scan enable is low, and a descriptor queue never loads in consecutive cycles, which the same target proves by PDR on ``bte_desc_queue`` (a copy that can load every cycle fails it, tests/cases/formal_spacing_load_every_cycle.patch). Bounded runs of the same check give three ways in. Each was replayed in a simulation of the unchanged RTL with the bench's macro and cell models, whose stimulus is not kept in the repository, and gave the same cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycles
     - How two crossings' counts come back to back
   * - 14
     - The tracker holds the starts of contexts 0 and 1 (no free ID, then ``start_ready`` low), each loaded with a transfer whose second page is invalid, and releases them in consecutive cycles. The counts are taken in cycles 13 and 14.
   * - 16
     - Starts never wait. A length-0 descriptor on context 0 asks for the withhold register in the same cycle as context 1's crossing and wins, so context 1's count comes a cycle late and meets context 2's.
   * - 17
     - Two gets, no wait. The older one's two-entry lookup window fills with its first page's entries, so its third lookup is served after the younger get's, and the younger count comes first, a cycle ahead of the older.

So the route of the queue model is not ruled out by that argument. We then looked for it in the RTL. A bounded cover over the splitter, the translation unit and the tracker, with the network's acknowledgments free (any ID, generation and count) and the other inputs held as in the spacing check with no table access, found no start that meets a full queue within 26 cycles of reset, or within 23 cycles of a state with any set of IDs in flight, although the queue itself fills within 20 and 9 cycles of those states. With the ``ack_ready`` hold taken out of a copy of the tracker, the same search finds such a start after 10 cycles. The queue model's route (crossing delay 11) was also driven through the same units in simulation. The RTL follows it cycle for cycle until the last two withheld counts, of which the first must come two cycles after its earliest cycle. The RTL presents it on time, a table access on its second lookup delays it by one cycle, and only one access fits in that window. No lower context has a withheld count to present in that cycle either, so the port is free in the cycle before the last start, which finds three counts. These searches are bounded, mostly leave out table accesses and were run with harnesses that are not kept in the repository, so they are no proof, and whether a start can meet a full queue at the ports is open. No bench case brings a start to a full queue, and with the ``!queue_full`` term removed from ``start_ready`` all twelve bench runs still pass. Rule 12 therefore rests on the tracker model alone, and the mutant without the term survives. The earlier form of the case stays in ``model_cases`` as a stress case of starts, withheld bytes and write-backs together.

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
   * - Initial-count queue nearly full while IDs are reused
     - The acknowledgments of eight 1 KB puts are released at once and interleave, while 32 one-line gets and 8 empty descriptors start. ``ack_ready`` must be held for at least one cycle, at least one ID must be taken twice, and every transfer completes with its own status.
   * - Core reset in mid-traffic
     - After the reset the transfers posted since take ID 0, and none takes an ID at or above the number of them that started.
   * - Control reset in mid-traffic
     - Three gets on one queue hold IDs 0 to 2 over a control reset alone. The first transfer after it must take ID 3, and once the get on ID 1 has retired the next one must take ID 1.
   * - Freed ID with every ID in flight
     - A get waits at its start while all 128 IDs are in flight. The acknowledgment that frees ID 37 is accepted in cycle a. The get must take ID 37, not the 127 that ``next_id`` holds meanwhile, and its request must leave in cycle a+8 (start in a+4, request four cycles later).
   * - Late acknowledgment around the reuse
     - With every ID in flight, a 128-byte get waits while the one-line get on ID 40+k completes, followed by k+1 stale acknowledgments and a 128-byte acknowledgment of the completed get, which is accepted k cycles after its completion record (k from 0 to 3). The waiting get takes the ID two cycles after the record. For k of 0 and 1 the late acknowledgment is stray, and for 2 and 3 it completes the new get, whose ID another get then takes.
   * - Control reset with a start waiting
     - With every ID in flight, a loaded get waits at its start when ``ctrl_rst_n`` is asserted alone. Once ID 70 frees, the get must take it and complete while the engine is still disabled, and a get posted after the reset must not start until the queues and the engine are enabled again.
   * - Write-back stream
     - With every ID in flight, four gets wait at their starts. IDs 5, 6, 7 and 2 are freed in consecutive cycles, followed by alternating acknowledgments of two 4 KB puts, so every update writes back. The gets must take IDs 5, 6, 7 and 2 in posting order, because ID 2's record is written in the cycle the second get takes 6. ``ack_ready`` must stay low for at least two cycles in a row (three are seen), and the fourth get's first acknowledgment, taken while its count still waits in the queue, must leave 64 of its 128 bytes.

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
   * - ``model_tracker_zero_slot_only``
     - Initial counts written only in zero slots
     - liveness property violated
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

All fourteen fail as expected on one thread. ``model_tracker_no_start_wait`` fails after 1,885 states. ``model_tracker_zero_slot_only`` takes longest (142,092 states, 43 s), because a liveness failure is found only once the whole state space is stored, and the others fail within 35,000 states and 1 s. ``model_messages_id_never_freed`` is a check of the deadlock property itself and has no bench case.
