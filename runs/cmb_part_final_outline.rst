part-4: outline from the measured area
======================================

This run placed the netlist of part-1 in the outline sized by part-3, 43.2 x 127.98 um.

Result
------

.. code-block:: text

   global_place: wns 49.4 tns 0.0 hold 20.5
   detail_place: wns 43.6 tns 0.0 hold 20.3
   utilization 51.2% (2734.7 of 5345.0 um2), 17021 cells, 2068 scan flops, 9.1% SLVT

The global route used 11.9 % of the tracks with no overflow. The floorplan check passed all 32 of its checks, the early sign-off run passed its lock, placement, exceptions, constrained and sdc checks, and the placed netlist was proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-2
     - part-4
   * - die
     - 43.2 x 131.22 um
     - 43.2 x 127.98 um
   * - utilization after detailed placement
     - 49.9 %
     - 51.2 %
   * - expected utilization after hold repair
     - 
     - 52.9 %
   * - WNS after global placement
     - +80.5 ps
     - +49.4 ps
   * - WNS after detailed placement
     - +73.4 ps
     - +43.6 ps

The worst paths moved out of the adders' rounding. Twenty-one of the forty worst end at the first-level alignment registers of column 1 (g_accumulator[1].u_accumulator.u_level1.small_aligned_q), and they start at the segment control's pair flag of that column:

.. code-block:: text

   Startpoint: u_segment.pair[3]$_SDFF_PP0_
   Endpoint: g_accumulator[1].u_accumulator.u_level1.small_aligned_q[0]$_DFF_P_
                                 49.4   slack (MET)

After detailed placement the flag drives 16 loads through one BUFx2 (66 ps), and the path then runs through a chain of six full adders (316 ps). In the trial of part-3 the tree cost 17 ps of setup and leakage recovery another 36 ps, so this is the first path to watch once the tree is built. The RTL could register a copy of the flag beside each column's alignment stage.

The loss of 31 ps against part-2 comes with the new worst path. Global placement draws differently when the outline changes, and the pair flag's loads landed farther apart. The ports keep their margins: 285 ps into row_valid's first register, 394 ps at the sum outputs, and over 860 ps at the register-file pins.
