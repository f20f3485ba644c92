Base of the frozen RTL
======================

RTL: the frozen RTL of commit 2a9e9e4, flow of commit d5af31f, outline 273.24 by 136.62 um, eight threads. This is the base whose GDS the
sign-off run judged.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - SS WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - ``3_place``
     - 529
     - -14.3 / -25.5
     - 18.8 / not timed
     - 0 overflow in the congestion estimate
   * - ``4_cts``
     - 246
     - -4.1 / -4.1
     - 4.5 / -34.9
     - leaves of at most 10 registers within 14 um
   * - ``5_1_grt``
     - 652
     - 3.4 / 0
     - 11.7 / -11.8
     - 0 overflow
   * - ``5_2_route``
     - 1,085
     - not timed
     - not timed
     - 0 violations
   * - ``5_3_routed``
     - 
     - -7.4 / -22.1
     - -17.9 / -21.4
     - extracted, before the timing ECO
   * - ``5_3_eco``
     - 1,394
     - not timed
     - not timed
     - 1,238 hold buffers, 1,289 new or resized cells, 2 clock nets routed again, 0 violations
   * - ``6_final``
     - 152
     - -16.6 / -137.6
     - -6.0 / -9.2
     - 16,341 um2, 54.7% over the L, SLVT 1.0%

The fast-corner hold up to ``5_1_grt`` is again the flow's view of ``ctrl_clk`` with both corners loaded
(``base_01.rst``).

The first attempt at ``5_3_eco`` stopped in the router's post-processing::

    [ERROR DRT-0206] checkConnectivity error.
    INSTTERM: (INST/CELL/TERM/NET) tx_payload\[194\]$_DFF_P_ SDFHx1_ASAP7_75t_L CLK clknet_port_1_14

Resized registers had moved under their clock wires, and the second attempt, which routed those clock nets
again, stopped the same way on dozens of untouched clock nets. The cause was the stage's own extraction,
which drops the router's patches from the database it runs on. The SPEF now comes from a session of its
own, and the third attempt routed clean.

Sign-off
--------

``signoff run signoff/bte.toml --record`` took 17 minutes at ``-j 7``::

    SIGNOFF FAIL bte (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - base_01
     - base_02
   * - Setup WNS at SS, func (ps)
     - -25.6
     - -16.6
   * - Setup WNS at SS, shift (ps)
     - -1,534.5
     - +242.3
   * - Hold WNS, func SS / TT / FF (ps)
     - -35.0 / -28.0 / -33.3
     - -6.8 / -3.4 / -9.2
   * - Hold WNS, shift SS / TT / FF (ps)
     - -35.3 / -28.0 / -33.3
     - -6.3 / -2.8 / -12.1
   * - Setup WNS at TT / FF, func (ps)
     - +117.4 / +191.3
     - +140.3 / +206.6
   * - Port-register spread at SS (ps, limit 47.1)
     - 64.3
     - 30.1
   * - Clock-pin slew at TT (ps, limit 60)
     - 88.5, 117 pins
     - 73.5, 75 pins
   * - Slew over Liberty's limit
     - 86 pins at SS, up to 560 ps
     - 2 at SS and 12 at FF, up to 329 ps
   * - Mean core_clk latency at SS / TT / FF (ps)
     - 408.7 / 309.7 / 253.1
     - 383.5 / 290.5 / 237.4
   * - Power (mW)
     - 139.1
     - 139.2
   * - IR drop (%)
     - 2.10
     - 2.10
   * - DRC, LVS
     - clean
     - clean (33,524 markers in 15 rules that stock blocks break too)

The worst setup path runs from the count RAM's ``rdata_out`` through the count update back to its
``wdata_in`` in one cycle. Its logic takes 430 ps after the RAM's 240 ps clock-to-output, and six hold
buffers add 150 ps at the end, where the net into ``wdata_in`` also carries short paths that needed hold
repair::

    0.2398    0.7501 v u_tracker.u_counts.g_128x64.u_macro/rdata_out[11] (fakeregfile_128x64)
    ...
    0.0237    1.1962 v hold19503/Y (BUFx2_ASAP7_75t_L)
    ...
    0.0412    1.3846 v hold13682/Y (BUFx2_ASAP7_75t_L)
                       -0.0166   slack (VIOLATED)

The hold repair should go on the short branches instead, or the RAM's write clock should come later than
its read clock (the macro has both pins). Neither was tried.

Every function, logic, layout and deck check passed. With the rows in signoff/pending, a run of the
failed groups (``--only slack,clocks,electrical,lock``) reports each as OPEN. What is left is in
signoff/pending: the tracker count
RAM's loop at SS, hold misses of up to 12 ps after the ECO's route, the clock-pin slew of the tracker's
gated leaves at TT, and 14 pins a few picoseconds over the slew limit.
