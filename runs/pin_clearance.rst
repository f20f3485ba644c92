Edge pins clear of the supply straps
====================================

RTL: the complete RTL at commit 130cdca (``SPLIT_CONTEXTS`` = 4), taken from that commit's tree. Run
``real_01``, eight threads up to the floorplan and detailed route, four for placement, the tree and global
route.

Cause
-----

The preview's detailed route stalled at about 150 violations (``preview_route.rst``). Sorted by layer and
place, the 204 markers of its three-pass route came almost all from ports that touch supply metal:

.. list-table::
   :header-rows: 1

   * - Markers
     - Layer
     - Against
     - Where
   * - 73
     - M6 spacing
     - VDD, VSS straps
     - west and east die edges (AXI4 read, transmit, acknowledgment pins)
   * - 30
     - M4 short
     - VDD, VSS rail vias
     - west die edge
   * - 13
     - M4 spacing
     - rail vias
     - west die edge
   * - 25
     - M5 spacing
     - VDD, VSS straps
     - north edge and the notch's south edge
   * - 5
     - M6 spacing
     - straps
     - the notch's west edge (descriptor pins)

Two faults in ``place_edge_pins`` gave them. It kept a pin's centre only one wire width from a strap, so
an M6 pin could stand 0.024 um from a 0.288 um strap, where the rule for a wide wire is 0.072 um. And it
skipped via shapes, while the M2 to M5 via stacks under the first M5 strap put an M4 landing pad on the
rail's own M4 track every 0.27 um, 0.44 um in from the west edge, inside the 0.5 um pin::

    VDD via VIA45_1_2_58_58 at 492 4860 bbox 432 4837 552 4883
       M4 -52 -12 52 12

The router cannot move a placed pin, so these markers stayed whatever it did.

Fix
---

A track now takes a pin only if the pin stays the layer's widest spacing (0.072 um on M4 to M6) clear of
every supply wire and every via's metal on that layer within reach of the edge. Where the last free tracks
of an edge lie short of a pin's even-spread target, the next free track is taken, because the M4 rail
vias leave too few tracks for the target near the top of the west edge::

    [ERROR FLW-0020] no free M4 track left for m_axi_rvalid on 0 0 0 140.0

The check is made at the floorplan, counting signal pins within 0.072 um of supply metal on their layer:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Pins
     - Pins too near supply metal
   * - Preview, old placer
     - 1,834
     - 355
   * - Complete RTL, new placer
     - 1,834
     - 0

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 54,079 cells, 77 s
   * - Placement, SS, ideal clocks
     - WNS -48.7 ps, TNS -353.7 ps, hold 18.9 ps, estimated overflow 21
   * - After the tree and repair
     - SS WNS -18.6 ps, TNS -102.0 ps, hold -12.2 ps, FF hold -38.9 ps
   * - Global route before repair
     - overflow 0, SS WNS -45.6 ps, TNS -1,896.2 ps
   * - Global route after repair
     - SS WNS -13.4 ps, TNS -54.3 ps, hold 4.5 ps, FF hold -31.2 ps, 16,334 um2

The flow through global route is the stock one of commit 130cdca. The global-route stage saved its
database and printed its timing, and then stopped on a line that did not exist in its script, because
``global_route.tcl`` was edited while it ran (OpenROAD reads a script line by line). The edit was undone,
so that stage's database is the one the committed script gives, but it has no stamp, and detailed route,
final and GDS were run by their commands rather than through make.

Detailed route
--------------

Eight threads, 64 passes at most. The route converged in 22 minutes::

    [INFO DRT-0199]   Number of violations = 19555.
    [INFO DRT-0199]   Number of violations = 2870.
    [INFO DRT-0199]   Number of violations = 2165.
    [INFO DRT-0199]   Number of violations = 163.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 9.
    ...
    Viol/Layer          M7
    EOL                  1
    Metal Spacing        1

No marker is left against a supply strap or rail via. The two that stay are one place, where ``ack_valid``
runs into the notch's obstruction::

    violation type: Metal Spacing
        srcs: obstruction: ... net:ack_valid
        bbox = (279.5520, 69.9950) - (279.5840, 70.0000) on Layer M7

The pin placer kept one wire width from a segment's ends, so the last transmit-edge pin, ``ack_valid`` on
M6, stood at y = 69.952 to 69.984 um, 16 nm below the notch (y = 70). The segment ends now take the same
clearance as the supply metal. A floorplan with that change puts no signal pin within 0.072 um of the
notch's obstruction (``ack_valid`` was the only one before), but it has not been routed.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Preview, old placer
     - Complete RTL, new placer
   * - Violations after the first pass
     - 17,221
     - 19,555
   * - Final violations
     - 152 (stopped, not converged)
     - 2
   * - Elapsed
     - 34 min, four threads
     - 22 min, eight threads

Final database
--------------

Fill, extraction and timing at SS and FF on the routed database, then the GDS (0 errors, the SRAMs empty)::

    6_final: slow wns -73.4 tns -2926.8 hold 2.5 ps fast wns 190.1 tns 0.0 hold -13.9 ps

Extraction costs 60 ps against the global-route estimate (-13.4 ps). The worst setup paths now start at
input ports after their budgets (``desc_valid`` to ``desc_ready`` at -73.4 ps, ``ack_data`` into the
tracker's update registers at -58 ps). Hold fails at FF into the count RAM (``u_tracker.u_counts``,
-13.9 ps), the SRAM still being clocked after its launching registers. Sign-off was not run on this result.
