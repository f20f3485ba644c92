Runs
====

Each run of the real design through the flow gets a row here, with the stage it reached and its figures
from the flow's own reports. Slack is setup (WNS, TNS) and hold at SS from ``reports/3_place_timing.txt``,
with ideal clocks before the tree. Overflow is the global router's total from the placement stage's
congestion estimate, and area is the standard-cell and macro area of the placed database. A run that
decided something also has a short record beside this file.

No run of the real RTL has been made yet, so the table is empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
