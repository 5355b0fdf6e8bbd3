part-3: trial tree and hold repair
==================================

The outline of part-2 rested on estimates of what the clock tree and hold repair would add. To measure them, the placed database of part-2 was taken through a trial clock tree, setup repair and hold repair in a scratch session with both the SS and the FF libraries loaded. The trial used the tree builder's stock settings (BUFx4, BUFx8 and BUFx12, sink clustering) and no special handling of the register files' clock pins, so it is a measure of area and not a tree design.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (part-2)
     - Trial
   * - clock buffers
     - about 120
     - 110, four or five levels
   * - hold buffers
     - about 1,370
     - 312
   * - utilization after hold repair
     - 52.9 %
     - 51.0 % (2,794.2 of 5,481.5 um2)
   * - setup WNS after the tree, SS
     - 
     - +56.0 ps
   * - WNS and hold after repair, SS and FF
     - 
     - +20.3 ps, +5.8 ps

The register files are the reason the hold estimate was high. In this trial the tree builder gave their clock pins a separate, shorter tree (110 ps against 227 to 257 ps at the registers), so their inputs saw a late launching clock and needed little hold padding. Once their clock pins join the register tree, as the clock plan requires, each register-file input needs about 50 ps of hold at every corner. An allowance of three BUFx2 on each of the 160 inputs (35 um2) covers that.

Setup repair after the tree found no violation but still swapped 5,865 cells to higher thresholds to save leakage, which took the WNS from +56 to +20 ps and the SLVT share from 12.5 % to 4.6 %.

Decision
--------

The outline is sized from the trial's measured area plus the register-file hold allowance, 2,829 um2. At 53 % that asks for a core of 5,338 um2, which with the core 42.12 um wide rounds up to 470 rows (126.90 um). The die becomes 43.2 x 127.98 um (5,529 um2), run as part-4.

Not checked
-----------

The tree's insertion of 227 to 257 ps is over the 150 ps limit. That limit is for the tree stage to meet with its own settings (larger buffers, a shallow trunk from the north-edge clock pin, and M5 clock wires), and this trial says nothing about whether it can. Timing here uses placement parasitics.
