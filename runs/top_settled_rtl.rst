top-5: the top RTL after the settled specification
==================================================

This run repeated top-4 on the top RTL of commit 15ee6c2, which changes the initial credits, late mask writes and the first pop of a pass, with the same flow, settings and partition views. It is the reference placement for the next RTL changes.

.. code-block:: text

   global_place: wns 37.9 tns 0.0 hold 22.7
   repaired: wns 86.8 tns 0.0 hold 22.7
   detail_place: wns 88.5 tns 0.0 hold 22.5

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
     - top-5
   * - cells after synthesis (top's own)
     - 13,122
     - 12,954
   * - registers
     - 3,144
     - 3,139
   * - cells after detailed placement (taps aside)
     - 14,885
     - 14,710
   * - SLVT share
     - 8.1 %
     - 5.7 %
   * - cell area in the west region
     - 46.5 %
     - 45.9 %
   * - WNS after global placement
     - +33.1 ps
     - +37.9 ps
   * - WNS after detailed placement
     - +122.9 ps
     - +88.5 ps
   * - tracks used by the global route
     - 1.6 %
     - 1.6 %

The merge still sets the clock. The worst path runs from ``u_merge.leaf[106]`` to ``u_pass.pending`` through 33 logic cells and arrives at 1,012.7 ps. The replay from ``u_merge.leaf[106]`` to ``u_merge.leaf[81]`` takes 30 cells and 1,014.3 ps (+89.6 ps), the pop command ``u_pop.command_close`` 30 cells (+96.5 ps) and the read pointer ``u_key_store.expert[5].read_pointer[1]`` 31 cells (+93.9 ps). The worst arrival is 25 ps later than in top-4, which leaves the loop 88.5 ps at placement, before the clock tree and routing.

Not checked
-----------

As for top-4: ideal clocks, placement parasitics, views of a partition without a clock tree, no fast corner, no routing, no crossings check and unstitched scan chains.
