Global-route layer adjustments after the tree
=============================================

RTL: the preview of the RTL with a stand-in tracker, on the floorplan of ``queue_gap.rst``. Global route
of the database after the clock tree and its hold buffers, four threads.

Cause
-----

The congestion estimate at placement had 47 of overflow, one of it on M6. After the tree and 6,466 hold
buffers, global routing with the stock adjustment of 0.25 on every layer stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5              692910        112206           16.19%             2 /  4 / 43
    M6              508875        157213           30.89%             4 /  0 / 353
    M7              510814         16328            3.20%             0 /  1 /  2
    Total          3845325        968059           25.17%            10 /  6 / 408
    [ERROR GRT-0116] Global routing finished with congestion.

The clock nets route on M5 to M7 only, so every horizontal clock wire is on M6, right over the register
clusters, while M7 carried 3% of its capacity.

Fix
---

M6 and M7 keep 10% in reserve and M5 20%; M2 to M4, where the cells' pins are reached, keep 0.25.

Result
------

.. list-table::
   :header-rows: 1

   * - Global route after the tree
     - 0.25 on every layer
     - M5 0.2, M6 0.1, M7 0.1
   * - Total overflow
     - 408 (M6 353)
     - 0
   * - Resource (gcell edges)
     - 3,845,325
     - 4,155,357
   * - Usage
     - 25.2%
     - 22.1%

Whether the smaller reserve on M6 slows detailed routing or leaves violations there was not known when
this was written; the detailed route of this database is the check.
