base_27: make signoff of the RTL with the get queue
===================================================

base_27 is ``make signoff`` from a clean clone of 424ce01, started at 17:06 with an empty build folder, 8
threads for the flow, 6 for the base's sign-off and 4 for each revision. Its RTL carries every mend of the
README's This commit table, the last of them the transmit side's get queue. At 20:50 the base was in its timing ECO's first round, and the run
ended there with its working session, so base_27 has no sign-off result and neither revision was built.

Two runs before it decided its RTL and are stopped runs, not sign-off attempts. ``rel42``, a make signoff
of dbc137b at 12 threads, is below because its global route failed. ``rel44``, a make signoff of 20e8f34,
the first commit with the get queue, was stopped at the tree stage.

rel42: hold repair after the global route
-----------------------------------------

rel42 reached the tree stage at -24.2 ps at SS (TNS -406.7 ps, hold -24.3 ps). After the global route,
hold repair found 1,225 endpoints, the worst -97.4 ps into ``table_wdata[1]`` from the scan chain, and the
incremental route that followed stopped with GRT-0232: 396 gcells in the south-west corner (x below 20 um,
y below 30 um), over by 2 or 3 tracks each. That corner holds the AXI read side and the reorder buffer's
write data. A second run of the same commit at 8 threads gave the same figures through the tree and was
ended with its session at the global route, so whether the overflow repeats at 8 threads is not known.
base_27 met 561 hold endpoints at the same step, inserted 239 buffers and routed without overflow.

rel44: the transmit select in the get queue's clock gates
---------------------------------------------------------

20e8f34 placed at -292.3 ps, TNS -151,604.9 ps, against -56.8 ps and -366.4 ps for dbc137b. Every
``tx_payload`` and ``tx_header`` bit failed by about 250 ps on one path:

::

   u_tx.xfer_count[4]       85.4   (headers_ready)
   _059446_ AND5x1         189.2
   ...                     486.3   (put_take)
   place4336 .. place4330  967.7   four buffers, fanouts 22 to 35
   tx_payload[336]/D      1180.0   slack -292.3

The transmit select (``put_take`` and ``get_take``) now also decided the get queue's entry writes, because
the tail entry took more requests only when it was not being popped in the same cycle. That net reached
the 32 clock gates of the 16 entries, which the placer spread from x 25 to 172 um toward the splitter,
while the payload's output registers stand at x 265 to 271 um. The tree stage repaired it to -42.6 ps, still
on ``u_tx.xfer_count[0]`` into ``u_tx.g_get_entry[10].u_fields_gate``. 51cbe6c takes the select out of the
entry writes (a tail entry takes more requests only while another entry waits ahead of it) and loads
``headers_ready`` from the queues' next occupancy into a flop. base_27 then placed at -108.0 ps, TNS
-8,828.5 ps, on the request that goes straight to the head register from the splitter, and its tree
stage ended at -11.8 ps.

The base
--------

============= ======== ==============================================================================
Stage         Time     Result
============= ======== ==============================================================================
synthesis     121 s    64,036 cells, 15,136.0 um2 (dbc137b: 55,433 cells, 13,912 um2)
floorplan     73 s
place         815 s    setup -108.0 ps, TNS -8,828.5 ps (ideal clocks); worst from a context's
                       ``packet_page_end`` through the get request into the head register
tree          703 s    setup -11.8 ps at SS, TNS -32.1 ps, hold -13.7 ps at SS, -156.6 ps at FF
                       (``scan_in[3]`` into ``table_wdata[25]``)
global route  1,234 s  0 overflow; hold repair 561 endpoints, 239 buffers; setup -46.3 ps at SS,
                       TNS -459.1 ps (``u_regs.response_toggle`` into ``s_axil_rdata``)
route         4,321 s  0 violations (29,929 after the first pass, 17 optimization iterations);
                       setup -16.3 ps at SS, hold -23.3 ps at FF into the reorder buffer's macro 5
timing ECO    round 1  setup repair on extracted parasitics (70 endpoints, 104 cells resized), hold repair
                       in func (1,214 endpoints, 2,078 buffers, 1,507 nets on paths under 60 ps kept
                       from it) and shift (56 endpoints, 69 buffers); 4,790 new or resized cells; every
                       signal net routed again, from 31,577 violations down to 1 after 41 optimization
                       iterations at 20:50 (started about 19:15)
============= ======== ==============================================================================

The detailed route took 72 minutes, against 22 in base_26. Against dbc137b the transmit side's get queue
added 8,603 cells and about 1,220 um2 of logic (9%) before placement.

What is open
------------

Everything after the ECO's first round: its timing, the later rounds, the port window, the hold ECO, the
final stage, sign-off on the base and both revisions, and the own checks. The ECO's first round alone has
taken longer than base_26's whole detailed route, because every signal net is routed again. The run's
folder is outside the repository, and a run ends with the working session that started it, so the next
make signoff starts again from a clean clone.
