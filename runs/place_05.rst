Placement with the prefix compare
=================================

Run place_04 (commit c6c84f4) moved the worst path back into the tracker's count loop, from the count RAM through the 25-bit subtract to the RAM's write data, at -62.8 ps.

::

     0.0 ^ u_tracker.u_counts.g_128x64.u_macro/rclk (fakeregfile_128x64)
   239.8 v u_tracker.u_counts.g_128x64.u_macro/rdata_out[0] (fakeregfile_128x64)
   758.6 v _57011_/Y (AND3x1_ASAP7_75t_L)
   800.8 v place2391/Y (BUFx6f_ASAP7_75t_L)
   924.0 v u_tracker.u_counts.g_128x64.u_macro/wdata_in[4] (fakeregfile_128x64)
   -62.8   slack (VIOLATED)

The write select waited for the subtract's borrow, which synthesis had built as a ripple of twelve gates, and then drove every write-data and address bit through a buffer tree. Commit 53d979b decides the write-back from count > bytes, built as a prefix tree of five levels, and lets the subtract feed only the written count. The bench's figures did not move.

::

    3_place: wns 19.8 ps tns 0.0 ps hold 18.8 ps
    Total          3837045        950732           24.78%             5 /  4 / 17

The loop's slack has swung between -18 and -63 ps with placement alone over runs place_01 to place_04, so it stays the path to watch after the tree, where the count RAM's write clock can be moved. Figures are at SS with ideal clocks and rest on the SRAMs' typical view with a 10% derate.

The CI check of commit 2a9e9e4, which also carries the pin-clearance change of the floorplan, placed at WNS -28.9 ps and TNS -390.9 ps with an overflow estimate of 16. Its worst path is the splitter's 32-bit translation-fault counter, whose increment synthesis maps as a ripple chain, and the count loop no longer shows among the failing paths.
