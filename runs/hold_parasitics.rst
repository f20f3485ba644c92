Hold repair at global route on placement parasitics
===================================================

RTL: the complete RTL at commit 130cdca. Run ``real_02``, a copy of ``real_01`` (``pin_clearance.rst``)
from its tree database on, four threads.

Cause
-----

In ``real_01`` the global-route stage's hold repair, on routed parasitics at SS and FF, had not finished
its first pass over 1,156 endpoints after 15 minutes. A stack trace showed each hold buffer re-routing its
nets in the global router::

    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

Trial
-----

``real_02`` repaired hold on placement parasitics after the setup repair on routed ones. It found more
endpoints, left hold worse, and then crashed in the incremental global route that follows the repair::

    [INFO RSZ-0046] Found 1864 endpoints with hold violations.
        final |       0 |    1341 |            0 |    +3.4% | -109.248 | -3292.215 | table_wdata[28]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 1341 hold buffers.
    Signal 11 received

``real_01``, left to run, finished its hold repair after about 18 minutes with the worst hold at FF at -31.2 ps, so
hold repair stays on routed parasitics and the script is unchanged.

.. list-table::
   :header-rows: 1

   * - Hold repair at global route
     - Routed parasitics (``real_01``)
     - Placement parasitics (``real_02``)
   * - Endpoints found
     - 1,156
     - 1,864
   * - Worst hold after repair (ps)
     - -32.0
     - -109.2
   * - Result
     - database saved
     - crashed (signal 11)
