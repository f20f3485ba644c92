First routed base at the frozen outline
======================================

RTL: the frozen RTL of commit 2a9e9e4, flow of commit 5e6326e, outline 273.24 by 136.62 um, eight threads.
The first complete sign-off run of the block was made on its GDS.

Flow
----

Setup and hold are the flow's own figures (``report_corner_timing``), ideal clocks at placement and
extracted parasitics from ``5_3_routed`` on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - SS WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - ``3_place``
     - 533
     - -14.3 / -25.5
     - 18.8 / not timed
     - 0 overflow in the congestion estimate; 848 tie cells from the two of synthesis
   * - ``4_cts``
     - 217
     - -5.7 / -20.7
     - 6.0 / -56.4
     - 9,794 hold buffers
   * - ``5_1_grt``
     - 432
     - 3.2 / 0
     - 11.1 / -29.8
     - 0 overflow, 136 hold buffers
   * - ``5_2_route``
     - 1,104
     - not timed
     - not timed
     - 0 violations
   * - ``5_3_routed``
     - 
     - -2.9 / -5.5
     - -1.5 / -18.7
     - extracted, before the timing ECO
   * - ``6_final``
     - 146
     - -25.4 / -357.7
     - -35.5 / -33.3
     - after the ECO's 335 cells and a second full route

The fast-corner hold at ``4_cts`` and ``5_1_grt`` is ``scan_in[3]`` to ``table_wdata[25]`` on ``ctrl_clk``.
With both corners in one session the divided clock gets the slow corner's latency up to its divider at
the fast one too (419.7 ps against 237.7 ps for ``core_clk``), so the flow sees a miss that sign-off, one
corner at a time, does not.

Sign-off
--------

``signoff run signoff/bte.toml`` took 17 minutes at ``-j 7``::

    SIGNOFF FAIL bte (not signed off): 25 passed; failed: slack, clocks, electrical

Every function, logic, layout and deck check passed: bench, coverage (99.8% of lines, 99.4% of branches),
mutants (30 of 30, 20 of 20), gate-level simulation, equivalence, RTL match, structure, crossings,
placement, macros, grid, routing (0 markers), DRC (0 judged, 34,471 markers in 16 rules that stock blocks
break too), LVS, power (139.1 mW, 106.7 mW of it the SRAMs' stated power) and IR drop (2.10% against 3%).
The misses were:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack:setup/func/SS``
     - -25.6 ps, 59 endpoints
     - ``ack_data[0]`` to ``u_tracker.update_in_flight``; the second full route undid the ECO's repair
   * - ``slack:hold/func/*``
     - -35.0 ps SS, -33.3 ps FF, 301 endpoints at FF
     - rotator merge registers; the ECO's route moved the clock wiring too
   * - ``slack:output_setup/shift/*``
     - -1,534.5 ps at SS
     - ``scan_en`` to ``scan_out[14]``: the scan_out gates took ``scan_en`` from the end of its 11,000-load
       tree, and the flow left all setup from ``scan_en`` to the shift clock
   * - ``clocks:port_skew/func/SS``
     - 64.3 ps against 47.1 ps
     - 65 port registers; clock wires routed again by the ECO
   * - ``clocks:slew/*/TT``
     - 88.5 ps against 60 ps, 117 pins
     - leaves of up to 17 registers over 20 um (tracker entries, a ``ctrl_clk`` leaf, core leaves)
   * - ``electrical:slew/*``
     - 560 ps against 320 ps at SS, 86 pins
     - nets that the second route made longer than the ECO's repair allowed for

Changes for the next base
-------------------------

The scan_out gates stand at their ports and take ``scan_en`` from its port buffer, and repair keeps the
functional budget on the path through them. The tree's leaves hold at most 10 registers within 14 um. The
timing ECO keeps the clock wiring, repairs with 25 ps of setup margin, 30 ps of hold margin and 20% of
slew and capacitance margin, and routes only the signal nets again.
