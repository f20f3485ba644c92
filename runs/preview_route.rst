First detailed routes of the preview
====================================

RTL: the preview of the RTL with a stand-in tracker, on the floorplan of ``queue_gap.rst`` and the layer
adjustments of ``layer_adjustment.rst``. Two databases were routed, one before and one after the clock
gates were resized to ICGx4 (``clock_tree.rst``). Four threads each.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - ICGx1 gates
     - ICGx4 gates
   * - Clock tree stage (s)
     - 272
     - 187
   * - Hold buffers after the tree
     - 6,466
     - 9,205
   * - Global route overflow
     - 0
     - 0
   * - Global route stage with repair (s)
     - 936
     - about 700
   * - After repair, SS setup WNS / TNS (ps)
     - 3.4 / 0.0
     - -1.7 / -1.7
   * - After repair, hold SS / FF (ps)
     - 9.8 / -75.8
     - 10.4 / -22.7
   * - Design area after global route (um2)
     - 15,315
     - 15,182

Timing at global route rests on the SRAMs' typical view and the router's estimate, so it is an estimate.

Detailed route
--------------

Neither route converged. The first went from 17,221 violations after the first pass to 155 by the
sixth, and then stayed between 155 and 152 for ten more passes, when it was stopped after 34 minutes::

    [INFO DRT-0199]   Number of violations = 152.
    Viol/Layer          M4     M5     M6
    EOL                  0      1      0
    Metal Spacing       16     26     79
    Short               30      0      0

The second stopped at 152 as well, so the cause does not follow the tree. A route of the first database
stopped after three passes wrote the violations' places: 204 markers, 125 of them against VDD and 42
against VSS, and the M6 spacing markers gathered at the west and east die edges (x below 20 um and above
260 um), where the M4 and M6 pins of the AXI4, transmit and acknowledgment ports meet the ends of the M6
straps::

    violation type: Metal Spacing
        srcs: net:m_axi_rdata[195] net:VDD
        bbox = (0.0000, 66.1110) - (0.6190, 66.1760) on Layer M6

The pin placer skips only the tracks that a strap covers within the pin's depth, which leaves a pin one
track from a 0.288 um strap, below the spacing that a wide wire needs. The next step is to keep pins a
wide-metal spacing clear of the straps, or to end the M6 straps short of the pin edges. No run has
reached the final database, the GDS or sign-off.
