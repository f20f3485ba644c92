Runs
====

Each run of the real design through the flow gets a row here, with the RTL it used, the stage it reached
and its figures from the flow's own reports. Setup (WNS, TNS) and hold are the worst of the slow (SS) and
fast (FF) corners at the stage reached: ideal clocks at placement, propagated clocks from the tree on, routed
parasitics from global route on. Overflow is the global router's total, at placement from the congestion
estimate and later from the routing stage. The DRC count is the detailed router's, and area is the
standard-cell and macro area of the last database. A run that decided something has a short record beside
this file, and runs on a preview of the RTL, whose tracker is a stand-in, are kept to those records.

No run of the complete RTL has been made yet, so the table is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Decision
   * - ``queue_gap.rst``
     - The descriptor-queue macros stand 7 um back from the region's west edge.
   * - ``clock_tree.rst``
     - The tree is built without the divided clock, and the divider gate is balanced by hand.
   * - ``layer_adjustment.rst``
     - M5 to M7 keep less routing reserve than M2 to M4, since the tree's horizontal wires are all on M6.
   * - ``preview_route.rst``
     - Detailed routing stalls at about 150 violations on M4 to M6; its cause is open.

The clock report ``clocks.txt`` is written by ``scripts/check_clocks.tcl`` through ``make check-clocks``.
