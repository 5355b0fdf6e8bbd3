part-5: north pins ordered by their loads
=========================================

Part-4 left the clock pin 29 um from the west corner, two thirds of the way along the north edge, with the slot pins spread across the middle and the gate pins east of them. The gate weight feeds the four multipliers, which sit in the west and middle of the datapath, while the slots feed the register files' address pins at the east edge. This run placed the north pins in that order from west to east: scan inputs, scan enable, reset, the gate, the clock at 22.1 um (the edge is 43.2 um long), the write valid and slot, the read valid, slot and close, and the scan outputs. The global placement stage also checks the constraints again after its port buffers and repairs, as the floorplan does.

Result
------

.. code-block:: text

   global_place: wns 80.9 tns 0.0 hold 20.2
   detail_place: wns 73.1 tns 0.0 hold 20.3
   utilization 51.2% (2734.1 of 5345.0 um2), 17013 cells, 2068 scan flops, 9.0% SLVT

.. list-table::
   :header-rows: 1

   * - Figure
     - part-4
     - part-5
   * - clock pin from the west corner
     - 29.1 um
     - 22.1 um
   * - WNS after global placement
     - +49.4 ps
     - +80.9 ps
   * - WNS after detailed placement
     - +43.6 ps
     - +73.1 ps
   * - tracks used by the global route
     - 11.9 %
     - 11.9 %

The worst paths still end at the first-level alignment registers, now those of column 0:

.. code-block:: text

   Startpoint: u_segment.pair[0]$_SDFF_PP0_
   Endpoint: g_accumulator[0].u_accumulator.u_level1.small_aligned_q[11]$_DFF_P_
                                 73.1   slack (MET)

Sixteen of the forty worst paths end there, and all forty end in the accumulators or the product registers. The gain of 31 ps is most likely more than the pin order alone gives: the pair flags' loads land closer together in this draw of the placement, so much of part-4's loss was that one path's placement. The alignment stage remains the path to watch after the tree.
