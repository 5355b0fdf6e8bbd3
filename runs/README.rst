Runs
====

Each row is one run of the partition flow at full size, from the committed sources. Timing is at the slow corner (SS, 0.63 V, 100 C) in functional mode, with scan flops, clock gates, 5 % derates and the setup uncertainty of 35 ps, on ideal clocks because no clock tree is built yet. Hold is also on ideal clocks at SS, so it says nothing about the fast corner. Overflow is that of a global route of the placed design. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (global / detailed placement)
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `part-1 <cmb_part_plan_outline.rst>`_
     - detailed placement
     - +81.6 / +77.5 ps
     - 0
     - +20.5 ps
     - 0 (10.7 % of tracks used)
     - not routed
     - 43.2 x 146.88 um, 6,345 um2
   * - `part-2 <cmb_part_sized_outline.rst>`_
     - detailed placement
     - +80.5 / +73.4 ps
     - 0
     - +20.2 ps
     - 0 (11.8 % of tracks used)
     - not routed
     - 43.2 x 131.22 um, 5,669 um2

The picture of part-2 after detailed placement (``make part-picture``) is `cmb_part_place.png <cmb_part_place.png>`_. The register files stand at the north-east corner with their pins facing west, and the accumulators fill the rows between them and the south pins.
