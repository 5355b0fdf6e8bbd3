top-2 and top-3: the merge loop in one region
=============================================

These runs hold every cell of the merge module, registers and logic, in one region across the west region, sized for the module's cell area at a given density. Both used one snapshot of the top RTL between commits 855ccfb and 0b06f1f and the 43.2 x 146.88 um partition, on a die of 406.08 x 162.0 um.

Module borders in synthesis (top-2)
-----------------------------------

With logic optimized across module borders, about 2,100 cells lost their module prefix. Part of the tournament's comparison logic was among them, so it could not join the merge's group and the legalizer pushed it out of the fenced region. Keeping every module border costs 464 cells and 31 um2 but keeps the whole loop inside the region.

.. list-table::
   :header-rows: 1

   * - Figure
     - across borders
     - borders kept
   * - cells (synthesis)
     - 13,229
     - 13,693
   * - cells in the merge region
     - 3,013
     - 4,246
   * - WNS after global placement
     - +3.5 ps
     - +47.5 ps
   * - WNS after detailed placement
     - -93.3 ps
     - +27.8 ps
   * - TNS after detailed placement
     - -9,326 ps
     - 0

With borders crossed, the worst path ran from ``u_merge.leaf[30]`` to ``u_pop.command_close`` through 35 cells and arrived at 1,193.7 ps. Top synthesis now keeps every module border.

Slew buffers on the pop nets (top-3)
------------------------------------

The layout then took the synthesis list of cells to avoid, which turned the port buffers from HB1xp67 into BUFx3. In that run the design repair put a BUFx2 (RVT) on the long pop net from the merge to ``u_key_store.expert[5].read_pointer``, 18.5 fF and 98 ps, because 2,328 key store cells had spilled east into the north band. WNS fell from +55.1 ps after global placement to +9.8 ps after detailed placement.

.. code-block:: text

   u_merge._4833_/Y (AND2x4_ASAP7_75t_SL)       31.2   807.0
   rebuffer1828/Y (BUFx2_ASAP7_75t_SL)           48.7   856.8
   load_slew1942/Y (BUFx2_ASAP7_75t_R)           98.2   963.9
   rebuffer1829/A (BUFx3_ASAP7_75t_L)            31.1   995.1

Two changes followed. The global placement density went from 0.60 to 0.70 and the merge region from 40 % to 50 %, which kept more of the key store in the west region (1,112 cells east of it instead of 2,328). A setup repair now follows the slew repair at global placement, on the ideal clock. It resized 4,541 cells, 3,455 of them by threshold, and left 8.1 % SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - WNS after global placement
     - +55.1 ps
     - +43.1 ps
   * - WNS after the repairs
     - +15.5 ps
     - +101.4 ps
   * - WNS after detailed placement
     - +9.8 ps
     - +100.1 ps
   * - TNS after detailed placement
     - 0
     - 0

Not checked
-----------

Timing is at SS on ideal clocks with placement parasitics, and the partition views come from a placed partition without a clock tree, so every figure here is an estimate. Hold at the fast corner was not run. The setup repair rebuilt 108 cones of logic, which the equivalence check of the top has not yet seen.
