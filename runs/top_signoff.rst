top-6: first whole sign-off run of the top
==========================================

The routed top of top-6 went through its first whole sign-off run with the partitions' views from part-7. The run was still in its routing, DRC, gate-level and mutant checks when these lines were taken. Every timing check had passed: setup and hold in both modes at every corner, clocks, electrical, constraints and exceptions. Equivalence, the RTL comparison, LVS, the grid and power passed too.

Two checks failed on the configuration, not on the layout:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
           fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 4.432, 18.0] lies on no wire of VDD

The crossing entry for shift mode was dropped, because sign-off searches no crossing in a mode that only shifts the chains. The feed points had been written for the opposite order of the straps. The M9 straps of VSS start at x = 4.432 um and those of VDD at 7.032 um, each net at a pitch of 21.6 um, and the points now sit on every other strap of their own net. A run of power and drop alone on the same layout then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - After the fixes (power and drop alone)
   * - static drop, VDD and VSS
     - not computed
     - 1.62 % (11.4 mV) against 2.5 %
   * - power
     - 3.89 mW
     - 3.89 mW

The partitions add only what their views state to the power and the drop, so both figures are estimates. The levels check of the top cannot pass while the partition's own run is open.
