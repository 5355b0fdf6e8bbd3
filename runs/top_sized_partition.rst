top-4: the sized partition and the loop after the RTL change
============================================================

This run placed the top RTL of commit 0b06f1f, which shortens the merge's replay, around the partition of 43.2 x 131.22 um (views written from the partition's placed database by ``make part-views``). The die follows the partition and shrinks to 406.08 x 146.34 um. Synthesis keeps every module border, and the layout repairs setup after the slew repair at global placement.

Results
-------

.. code-block:: text

   die 406.080 x 146.340 um, partitions 43.200 x 131.220 um at a pitch of 47.088 um
   region merge holds 3944 cells at 50 % of 30.0 x 37.0 um
   global_place: wns 33.1 tns 0.0 hold 24.1
   repaired: wns 123.1 tns 0.0 hold 24.1
   detail_place: wns 122.9 tns 0.0 hold 24.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (top's own, partitions aside)
     - 13,122, with 3,144 registers and 1,859 um2
   * - cells after detailed placement (taps aside)
     - 14,885, with 1,205 port buffers
   * - threshold mix after detailed placement
     - 7.4 % LVT, 84.5 % RVT, 8.1 % SLVT
   * - cell area over the top's rows
     - 2,302 of 9,645 um2 (23.9 %)
   * - cell area in the west region
     - 2,036 um2 (46.5 % of 30.0 x 145.8 um)
   * - global route
     - no overflow, 1.6 % of the tracks, tightest 80 % at (27.4, 96.9) um

Merge region height
-------------------

With the merge region centred at 100 um, as on the taller die, the cluster around it sat high: 2,372 key store cells spilled into the north band over partitions 0 to 2, and the lower west region stayed empty. Centred at 65 um the spill fell to 249 cells, for a WNS of +122.9 ps against +133.8 ps. The centre is now 65 um.

Worst paths
-----------

Every endpoint with less than +166 ps of slack is reached from a merge register, and the first from elsewhere (``u_input.expert[1]`` to ``u_credit.owed[38]``) has +166.2 ps. The loop is made of cells, not wires: of the 983.5 ps from ``u_merge.leaf[44]`` to ``u_merge.leaf[104]``, 918.5 ps are in cells and 11.5 ps in wires.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Logic cells
     - Arrival
     - Slack
   * - ``u_merge.leaf[44]``
     - ``u_credit.owed[14]``
     - 32
     - 987.4 ps
     - +122.9 ps
   * - ``u_merge.leaf[44]``
     - ``u_pass.rows_current[1]``
     - 30
     - 975.6 ps
     - +123.3 ps
   * - ``u_merge.leaf[44]``
     - ``u_pop.command_slot[3]``
     - 29
     - 985.4 ps
     - +123.4 ps
   * - ``u_merge.leaf[44]``
     - ``u_core_regs.flags[3]``
     - 32
     - 989.5 ps
     - +126.8 ps
   * - ``u_merge.leaf[44]``
     - ``u_merge.leaf[104]``
     - 33
     - 983.5 ps
     - +132.4 ps
   * - ``u_merge.leaf[44]``
     - ``u_key_store.expert[2].used[1]``
     - 31
     - 963.5 ps
     - +139.4 ps

The interfaces have more room. ``row_valid`` reaches ``u_part7`` with 179.0 ps to spare, the spine registers 319.5 ps, the sum outputs 439.6 ps and the credits 304.9 ps. The crossings keep 316.6 ps (reg_clk to clk) and 920.5 ps (clk to reg_clk) of their one-period bound.

Constraints
-----------

``signoff run --early`` on this run's DEF gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed in both modes. The top's design description is not yet in the repository, so that run read one written for it with the same sources, clocks and resets. ``make top-early`` fails until the description lands.

Not checked
-----------

Timing is at SS on ideal clocks with placement parasitics, and the partition views come from a placed partition without a clock tree, so every figure is an estimate. The clock tree, hold at the fast corner, routing, the crossings check and the top's equivalence were not run. The scan chains are not stitched, so the 24 partition chains' outputs are unconstrained at the top. The die's aspect ratio is now 2.8:1 against the requested 2.5:1, which the outline freeze has to settle.
