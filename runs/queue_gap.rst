Descriptor queues set back from the reorder buffer
===================================================

RTL: the preview of the RTL with a stand-in tracker that holds both tracker macros. Placement and the
router's congestion estimate at placement, four threads.

Cause
-----

With the west descriptor-queue macro flush with its region's west edge at x = 100, it stood edge to edge
with the east column of reorder-buffer macros (x = 91.6 to 100, up to y = 56.3), and its lower edge at
y = 55.8 lay below their top. The splitter region was then closed on its east side from y = 0 to 140, and
everything from the splitter to the mouth crossed the macros, where only M5 to M7 are free and M6 is the
only horizontal layer. The congestion estimate put its overflow in a strip at x = 91 to 101 and y = 28
to 62, for example::

    violation type: Horizontal congestion
        comment: capacity:6 usage:9 overflow:3
        bbox = (99.7500, 58.7100) - (100.3200, 59.2800) on Layer -

Of 221 congested cells, those in the reorder-buffer region summed to 302 of overflow and those in the
queue region to 130.

Fix
---

Both queue macros move 7 um east, which opens a corridor from the splitter down into the mouth. The
shared channel between them narrows from 15 to 11 um, still above the 8 um that each pin edge needs, so
that the rows between the east macro and the notch stay wider than ``min_row_width`` (14 um). A first try
at 8 um and an unchanged channel left those rows at 10 um; ``cut_rows`` removed them and the descriptor
input buffers had nowhere to go::

    [INFO DPL-0035]  input4560
    [ERROR DPL-0036] Detailed placement failed.

Result
------

.. list-table::
   :header-rows: 1

   * - Placement estimate
     - Flush at x = 100
     - 7 um back
   * - Total overflow
     - 477
     - 47
   * - Overflow M2 / M3 / M4 / M5 / M6 / M7
     - 73 / 53 / 133 / 76 / 109 / 33
     - 0 / 3 / 5 / 36 / 1 / 2
   * - Congested cells in the report
     - 221
     - 5
   * - Placed WNS at SS, ideal clocks (ps)
     - -44.7
     - -79.0

Both worst paths run from the ``cmpl_ready`` input, after its 330 ps budget, through 17 levels of logic to
``desc_ready``, so the worst slack follows the placement of that one cone and is a matter for the RTL (a
completion handshake reaching the descriptor intake in the same cycle), not for the floorplan. Global
routing of this floorplan was not run to completion in this record.
