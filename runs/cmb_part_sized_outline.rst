part-2: outline sized for 53 %
==============================

This run placed the same netlist as part-1 in an outline of 43.2 x 131.22 um, taken from the placed area of part-1.

Outline
-------

The placed area is counted as sign-off counts utilization: cells, taps and macros over the core. The core is the die less 0.54 um on every side.

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Area (um2)
   * - scan flops (SDFH)
     - 2,068
     - 754.6
   * - other logic
     - 13,430
     - 1,350.4
   * - port and repair buffers
     - 300
     - 24.1
   * - clock gates
     - 43
     - 11.3
   * - taps and end caps
     - 1,206
     - 35.2
   * - register files
     - 2
     - 561.8
   * - placed total
     -
     - 2,737.5

Three additions are expected before the utilization target is measured. The clock tree is taken as about 120 buffers at 0.15 um2 (18 um2). Hold repair is taken as 0.28 buffers for each flop, as seen on other ASAP7 blocks, and five buffers on each of the 160 register-file inputs, because the register files need about 50 ps of hold at every corner (1,370 BUFx2 at 0.0729 um2, 100 um2). Setup repair after the tree is taken as 2 % of the cell area (43 um2). The total comes to about 2,899 um2.

At 53 % this asks for a core of 5,469 um2. With the width fixed at 43.2 um (a core 42.12 um wide), the core needs 129.85 um, which rounds up to 482 rows of 0.27 um (130.14 um). The die is then 43.2 x 131.22 um (5,669 um2), and the expected utilization after hold repair is 2,899 / 5,481.5 = 52.9 %. The first floorplan's 43 x 148 um should shrink to this height, which frees about 17 um of the top's height.

Result
------

.. code-block:: text

   global_place: wns 80.5 tns 0.0 hold 20.6
   detail_place: wns 73.4 tns 0.0 hold 20.2
   utilization 49.9% (2737.5 of 5481.5 um2), 17049 cells, 2068 scan flops, 12.5% SLVT

The global route used 11.8 % of the tracks with no overflow. The floorplan check passed all 32 of its checks, and the placed netlist was proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-1
     - part-2
   * - die
     - 43.2 x 146.88 um
     - 43.2 x 131.22 um
   * - utilization after detailed placement
     - 44.6 %
     - 49.9 %
   * - WNS after global placement
     - +81.6 ps
     - +80.5 ps
   * - WNS after detailed placement
     - +77.5 ps
     - +73.4 ps
   * - tracks used by the global route
     - 10.7 %
     - 11.8 %

The worst path after detailed placement runs through the second accumulation level's adder of column 2, from the aligned significand to the rounded sum. It takes 29 cells and arrives at 1,043.7 ps against a required time of 1,117.1 ps:

.. code-block:: text

   Startpoint: g_accumulator[2].u_accumulator.u_level2.big_significand_q[2]$_DFF_P_
   Endpoint: g_accumulator[2].u_accumulator.u_level2.sum[8]$_DFF_P_
                               1043.7   data arrival time
                               1117.1   data required time
                                 73.4   slack (MET)

Every path within 10 ps of the worst lies inside a first or second level adder, and the first hundred paths all end in the accumulators. The ports have room: row_valid has the least, 281 ps into its first register and 297 ps at the enable of the row clock gate, the sum outputs have 394 ps, and the register-file pins over 860 ps.

Not checked
-----------

Hold at the fast corner, the clock tree and its 150 ps insertion limit, and routing are not judged by this run. The register files' timing rests on their typical view with a 10 % derate, so their figures are estimates. The utilization of 52.9 % after hold repair is an estimate until the tree and hold repair are run.
