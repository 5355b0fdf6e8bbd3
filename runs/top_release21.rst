top-15 and top-eco-7: the top and the ECO revision on part-13
==============================================================

The top and its ECO revision were built again on the views of part-13, the partition with the register files' clock gates. The top's RTL, the ECO revision's RTL patch, its gate-level patch and every script of both flows are unchanged, and the top's outline, pins, clock tree settings and spare cells follow the same scripts. Only the ECO's connection table changed, because it is written from the new base (section Connection table).

.. code-block:: text

   make part-views top-final
   make eco-connections eco-connections-cases
   make top-eco-final top-eco-synth eco-bench-src
   make top-eco-layers
   make eco-faults ECO_FAULT_CONFIG=cmb_top_eco
   make eco-faults ECO_FAULT_CONFIG=cmb_top_eco_1000

top-15
------

Synthesis of the top reads the partition's slow view, so the top's netlist changed with part-13 although its RTL did not: 14,836 cells against 14,920 for top-14. One change in its form matters to the ECO. Synthesis now drives the merge's own loads of ``pass_end`` from the net of the last gate of ``pass_end``, ahead of a buffer and a pair of inverters, and the kept net ``pass_end`` at the top is the output of the second inverter, with only the pass control's loads. The flow's stage lines:

.. code-block:: text

   global_place: wns 14.9 tns 0.0 hold 21.3
   spares: 441 cells in 27 clusters, 26 flops
   global_route: wns 17.2 tns 0.0 hold -3.8
   global_repaired: wns 72.4 tns 0.0 hold 11.8
   interface trim, round 1: 22 buffers added, 17 resized
   interface trim, round 2: 7 buffers added, 0 resized
   final: wns 94.4 tns 0.0 hold 11.6

Connection table
----------------

The first ECO stage on top-15 stopped at once, because the committed table named a repair buffer of top-14:

.. code-block:: text

   Error: spares.tcl, 15 no instance rebuffer1917 in the routed top

Written again from top-15, the table stopped the generator too:

.. code-block:: text

   pass end: 10 loads, driven by _1347_ in the base, 0 and 10 on the copies
   connections: one copy of the pass end would drive no load of the base

The generator took the loads of the kept net alone, and on top-15 those are the pass control's ten pins behind the inverters, while the merge's pair bits and stream states read the pass end ahead of them. It now walks back from the kept net through buffers and pairs of inverters to the net of the pass end's last gate (``u_merge._2662_``) and moves that net's loads, and it stops where the walk passes an odd number of inverters, since the kept net would then hold the complement (``make eco-connections-cases``, a kept net behind one more inverter). On top-14 it writes the committed table of release 2.0 again, unchanged. On top-15 the patch drives three pins: ``rebuffer2288`` and ``u_merge._2886_``, whose loads are pair bits and stream states alone, on the first copy, and ``rebuffer1774``, which feeds the rest, on the second.

top-eco-7
---------

The ECO revision took 67 spares and no new cell, and the route changed only M2 to M7 and V1 to V6:

.. code-block:: text

   mapped 67 cells onto spares, made 67 nets, rewired 62 pins of the base
   route: 200 nets touched, 133 wires taken off
   routing: every cell and fill cell of the base in its place
   routed with no violation
   functional: patch setup 92.5 ps at SS, patch hold 45.4 ps at FF, merge loop 92.5 ps
   12 of 43 layers differ
   LAYERS PASS

The thirteen faults of the ECO RTL each fail at least one run of the ECO testbench at 1.176 ns and at 1.000 ns, and the copy without a fault passes all twelve at both (tests README, section ECO revision). On release 2.0 they had run at 1.176 ns only.

Sign-off
--------

All four configurations of the top passed whole in ``make signoff`` from a fresh clone (sign-off record, section Sign-off of release 2.1). Against release 2.0, both revisions gain 30.6 ps of setup at SS at both periods and keep their hold. The merge's path classes come from ``make merge-paths`` on sign-off's SS parasitics. ``row_valid`` now arrives at the partitions 45 ps inside its 750 ps budget, where top-14 left 14.5 ps, while ``row_data`` arrives later, 20.8 ps inside its 780 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14, top-eco-6
     - top-15, top-eco-7
   * - setup at SS, 1.000 ns, base and ECO
     - +73.3 and +57.2 ps
     - +103.9 and +101.6 ps
   * - setup at SS, 1.176 ns, base and ECO
     - +249.3 and +233.2 ps
     - +279.9 and +277.6 ps
   * - hold at FF, base and ECO
     - +11.1 and +11.2 ps
     - +11.5 and +11.5 ps
   * - merge loop at 1.000 ns, base and ECO
     - +373.4 ps, not timed
     - +377.8 and +376.0 ps
   * - merge's worst class at 1.000 ns, base and ECO
     - +73.3 ps (``head`` and ``next``), not timed
     - +171.2 ps (the stored row) and +133.3 ps (``head`` and ``next``)
   * - arrivals at the partitions (budget)
     - ``row_valid`` 735.5 (750), ``row_data`` 703.4 (780), ``sum_data`` 535.9 (630) ps
     - ``row_valid`` 704.8, ``row_data`` 759.2, ``sum_data`` 542.3 ps
   * - interface registers against the partitions' leaf arrival (15 ps)
     - -7.9 to +6.2 ps at SS, -8.7 to -1.2 ps at FF
     - -0.5 to +12.4 ps at SS, -14.8 to -6.2 ps at FF
   * - power, whole workload, 1.000 ns and 1.176 ns
     - 146.5 and 128.5 mW
     - 120.0 and 107.5 mW
   * - static drop, 1.000 ns and 1.176 ns
     - 1.521 % and 1.336 %
     - 1.345 % and 1.184 %
   * - placed cells at the top, with the spares
     - 18,753
     - 19,733

The interface registers at FF now lie up to 14.8 ps before the partitions' mean leaf arrival, close to the 15 ps budget. The top's tree and trim scripts are unchanged, and the margin was not worked on in this release.
