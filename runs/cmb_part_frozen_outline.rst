part-8: outline for a 2.5:1 die, drop and clock insertion
==========================================================

This run took the netlist of part-7 through the whole partition flow again with three changes. Two come from the sign-off run of part-7, and the third from the die outline that RTL freeze fixes.

Outline
-------

At 43.2 x 127.98 um the partitions gave a die of 406.08 x 143.1 um, 2.84:1 against the specification's 2.5:1. The die's width is set by the eight partitions and the west region, and its height by a partition and the two strips, so the same partition area, narrower and taller, gives 2.5:1. The plan (doc/plan.rst, Floorplan) derives the partition at 40.176 x 137.7 um and the die at 381.888 x 152.82 um. The core is 5,341.3 um2, against 5,345.0 um2 before.

The first floorplan at the new height stopped in detailed routing with no access point on 404 register file pins (DRT-0073). Stacked from the new core top, the register files' origins fell half an M4 pitch off the track grid. Their y positions are now rounded down to the M4 pitch.

Drop at the register files' clock buffer
----------------------------------------

Part-7 dropped 7.26 mV (1.04 %) at the buffer that drives the register files' four clock pins, which stood at the edge of their keep-out, 3 um east of the last M5 strap. Its current ran along the M1 and M2 rails, at about 28 ohm per um together. The buffer now stands under the last VDD strap on M5 west of the keep-out, found from the grid by query.

Clock insertion
---------------

Part-7's mean clock arrival was 151.3 ps at SS, 1.3 ps over the budget. Of the 43 clock gates, which stand one level above most registers, 17 came from synthesis at LVT. They are now swapped to the SLVT cell of the same size before the tree is built. The tree keeps its five levels.

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 5.
   [INFO CTS-0901]  Latency 154.7 - 163.3 ps, skew 8.7 ps, largest slew at a register 44.3 ps, wire 3006 um

Results
-------

Sign-off figures come from the whole sign-off run on the final layout, which ended SIGNOFF OPEN with every check passed but the rtl check's tool fault (see signoff.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - part-7
     - part-8
   * - outline
     - 43.2 x 127.98 um
     - 40.176 x 137.7 um
   * - setup, functional mode, SS (sign-off)
     - +50.4 ps
     - +47.3 ps
   * - hold, FF (sign-off)
     - +8.6 ps
     - +7.9 ps
   * - mean clock arrival, SS (sign-off)
     - 151.3 ps
     - 147.3 ps
   * - clock skew (sign-off)
     - 9.2 ps
     - 9.1 ps
   * - static drop, VDD (sign-off)
     - 1.04 % (7.26 mV)
     - 0.26 % (1.83 mV)
   * - power on the workload (sign-off)
     - not recorded
     - 15.48 mW, of which 11.82 mW in the register files
   * - utilization
     - 52.3 %
     - 53.1 % (2,838.5 of 5,341.3 um2)
   * - cells, fill excluded
     - 17,407
     - 17,701
   * - router violations, antenna
     - 0, 0
     - 0, 0

The flow's own final report first put hold at -8.5 ps on the row inputs at FF, against +7.9 ps by sign-off. That report read its extraction from memory, which puts the mean clock arrival at 122.5 ps at SS. Written to SPEF and read back, the same extraction gives 161.1 ps, against 160.4 ps from sign-off's. Every extraction in the flow now goes through SPEF (see top-7), and the partition's final report reads +40.0 ps of setup and +8.8 ps of hold on the same layout. The register files' figures rest on their typical view and are estimates.
