Placement after the line-rate fix
=================================

The fix for the workload's lost cycles (commit 7f7c64d, a context switches to its next page on the edge of its last read) took ``line_rate_pct`` from 98.83 to 99.97. Its first placement, at 4 and again at 8 threads with the same result, missed setup by far more than place_01.

::

    3_place: wns -175.9 ps tns -22021.9 ps hold 18.9 ps

The worst path did not pass the splitter. It ran from the tracker's count RAM through the 25-bit subtract and the zero test into the 128-way clear of the in-flight bits.

::

     0.0 ^ u_tracker.u_counts.g_128x64.u_macro/rclk (fakeregfile_128x64)
   239.8 ^ u_tracker.u_counts.g_128x64.u_macro/rdata_out[2] (fakeregfile_128x64)
   650.4 ^ _56660_/Y (OA21x2_ASAP7_75t_L)
   993.3 v place2479/Y (BUFx2_ASAP7_75t_L)
  1051.1 ^ u_tracker.in_flight[61]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
  -175.9   slack (VIOLATED)

That clear had no business in the single-cycle loop. In place_01 the same logic had landed close enough to pass, and the new netlist moved it. Commit 0a43320 clears the bit from the record stage, a cycle after the zero test, and the accept stage treats the ID in the record stage as not in flight. The next placement then showed the tracker's counters, whose late enables synthesis had folded into the carry input of their 32-bit increments.

::

    3_place: wns -41.3 ps tns -1127.9 ps hold 18.9 ps
    Startpoint: u_tracker.complete_valid$_SDFF_PN0_
    Endpoint: count_stray[30]$_SDFFE_PN0P_
                                 -41.3   slack (VIOLATED)

Commit c6c84f4 registers those events ahead of the increments (run place_04).

========= ======== ========== =========== ========== ========== ============
Run       Commit   WNS (ps)   TNS (ps)    Hold (ps)  Overflow   Area (um2)
========= ======== ========== =========== ========== ========== ============
place_01  30e6878  -20.5      -569.0      18.7       19         15,084
place_02  7f7c64d  -175.9     -22,021.9   18.9       16         15,092
place_03  0a43320  -41.3      -1,127.9    18.9       14         15,099
========= ======== ========== =========== ========== ========== ============

Every figure is at SS with ideal clocks, 5% OCV and 30 ps of setup uncertainty, and rests on the SRAMs' typical view with a 10% derate, so the slacks through the macros are estimates.
