part-6: pins on the layer's own tracks
======================================

The pin script had the M5 track pitch and offset typed in. This run reads the tracks of the edge layer from the floorplan instead and puts each pin on the track at or below its even spacing. Most pins moved by one track (48 nm), and the netlist, outline and settings were those of part-5.

Result
------

.. code-block:: text

   global_place: wns 93.0 tns 0.0 hold 21.7
   detail_place: wns 92.3 tns 0.0 hold 21.5
   utilization 51.2% (2736.9 of 5345.0 um2), 17019 cells, 2068 scan flops, 11.7% SLVT

The worst path is back inside a second-level adder (g_accumulator[0].u_accumulator.u_level2, from the aligned significand to the sum), with 92.3 ps.

Spread between placements
-------------------------

Part-4, part-5 and part-6 placed the same netlist in the same outline. Between them only the north pin order changed, and then the pins moved by one track:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after detailed placement
     - Worst endpoint
   * - part-4
     - 
     - +43.6 ps
     - column 1, level-1 alignment
   * - part-5
     - north pin order
     - +73.1 ps
     - column 0, level-1 alignment
   * - part-6
     - pins moved by one track
     - +92.3 ps
     - column 0, level-2 sum

A change that moves no cell's logic moved the worst slack by 19 ps, so the placer's own spread on this netlist is about 50 ps, or 4 % of the period. A difference of that size between two runs says nothing about a setting, and the level-1 alignment paths should be counted at their worst seen margin, +43.6 ps, until the tree is built.
