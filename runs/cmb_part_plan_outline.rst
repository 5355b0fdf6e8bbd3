part-1: the plan's outline
==========================

The first full-size run placed the partition in the outline of the first floorplan, 43.2 x 146.88 um, with the two register files stacked against the east edge at the north end. The netlist came from the partition RTL with 2,068 registers. Synthesis gave 15,143 cells, and after the scan flop swap, the port buffers and placement repair the placed design held 17,174 instances, of which 1,351 were taps and end caps.

Result
------

Timing closed with room at both placement stages (+81.6 ps after global placement, +77.5 ps after detailed placement, TNS 0), and the global route used 10.7 % of the tracks with no overflow. The utilization after detailed placement was the finding that mattered:

.. code-block:: text

   utilization 44.6% (2740.2 of 6141.1 um2), 17174 cells, 2068 scan flops, 10.8% SLVT

The clock tree, hold repair and setup repair after the tree can add about 160 um2 (derived in part-2), which would end at 47.2 %, well under the 53 % that the partitions are planned for. The plan's outline rested on an estimate of 19,800 logic cells, and the RTL came to 15,143.

Decision
--------

The outline was sized again from the placed area, keeping the width of 43.2 um that the top's columns use and taking the height from the area. Run part-2 records the derivation.
