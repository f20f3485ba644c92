Clock tree: divided clock, SRAM clocks and port registers
=========================================================

RTL: the stand-in design of the flow's development (8,811 scan flops, 607 on ``ctrl_clk``) for the first
three findings, then the preview of the RTL with a stand-in tracker (9,680 scan flops, 172 on
``ctrl_clk``, about 100 clock gates). Slow corner (SS) unless named, placement parasitics with clock wires
on M5, four threads.

Divided clock
-------------

With ``ctrl_clk`` defined as a generated clock on the divider gate, the tree builder balanced the gated
branches only through paths of ``core_clk`` and found none to the control registers::

    [WARNING CTS-0179] No paths found for pin regs_q\[5\]\[29\]$_DFFE_PP_/CLK.

(607 times, once for each control register.) The control registers then launched at 675.7 ps against
317.0 ps for the core registers. The stage now removes the generated clock while the tree is built, so the
control registers count as ``core_clk`` sinks behind the divider gate, and the SDC defines it again after.
What remained was the divider gate's place on the shallow macro branch of the tree, so delay buffers are
put in front of the gate until the means agree within half a buffer:

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Mean core_clk (ps)
     - Mean ctrl_clk (ps)
   * - Stand-in
     - 1
     - 355.5
     - 353.5
   * - Preview
     - 2
     - 450.2
     - 460.7

SRAM clocks
-----------

Hung straight on the nearest register leaf, the SRAMs were clocked 30 to 100 ps after the registers
(``u_count_ram`` at 444.7 ps, 80.9 ps of it on the leaf's wire to the pin), which cost setup on their
slow outputs (-126.0 ps) and hold at their inputs (-86.7 ps). A BUFx4 of their own fed one level above the
leaf drove the 25 fF clock pin with an 84 ps slew, over the 60 ps limit. Each SRAM now has a BUFx12 in
front of its clock pins, fed from the net above the nearest leaf.

Port registers
--------------

The first preview tree spread the port registers' latency over 100 ps, and the late ones (``ack_q`` at the
arm's east edge, 414 ps against a mean of 311 ps) failed hold on their inputs by 88 ps. After the tree,
leaves whose port registers are more than 15 ps early get a delay buffer, and late leaf buffers are fed
from one level higher up, for three rounds::

    [INFO FLW-0037] port leaves, round 0: 51 delayed, 60 fed from higher up
    [INFO FLW-0037] port leaves, round 1: 24 delayed, 13 fed from higher up
    [INFO FLW-0037] port leaves, round 2: 5 delayed, 16 fed from higher up

Scan links
----------

Most hold repairs were on scan links between flops on different branches of the tree. The chains now
step to a flop on another clock net only when it is 20 um nearer than one on the same net. With this and
the port rounds, the preview's hold endpoints after the tree fell as below.

.. list-table::
   :header-rows: 1

   * - Preview, after the tree
     - Before
     - After
   * - Hold endpoints at SS and FF
     - 5,607
     - 2,898
   * - Hold buffers inserted
     - 10,795 (stopped, RSZ-0060)
     - 6,466
   * - Setup WNS / hold WNS after repair, SS (ps)
     - -5.1 / stopped
     - -34.3 / -38.2
   * - Hold WNS after repair, FF (ps)
     - stopped
     - -69.9

Open
----

Hold is not closed. The worst remaining path (``scan_in[3]`` to ``table_wdata[16]``, on ``ctrl_clk``)
is where the flow's one session with both corners gives the generated clock the slow corner's latency up
to the divider at the fast corner too, which sign-off, one corner at a time, does not see. Repairing hold
in a session for each corner is the next step. The mean latency of 450 ps is well above the 300 ps that a
BUFx12 tree on M5 reaches at this size, and the tree's clustering was not tuned.
