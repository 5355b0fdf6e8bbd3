part-10 and top-12: the frozen RTL placed at 1.000 ns
======================================================

For the 1 GHz grade each level keeps one layout, closed at a core period of 1.000 ns, with every other target unchanged in absolute terms. Runs part-10 and top-12 are its starting point. The frozen RTL was synthesized and placed at both levels with the core period set to 1.000 ns, through detailed placement on ideal clocks, with no clock tree and no routing. The runs were made at commit ``90f2bce``, whose flow, settings and RTL are those of part-9 and top-11 and whose constraints take the period from ``CORE_PERIOD_PS``, with the partition's port budgets of 1.000 ns (``row_valid`` 750 ps, ``row_data`` 780 ps, ``sum_data`` 630 ps, commands 250 ps, ``part_rst_n`` 300 ps). The top read the partition views that part-10's view stage wrote from its detailed placement.

.. code-block:: text

   make part-place part-views CORE_PERIOD_PS=1000 PART_OUT=build/grade_1000/cmb_part THREADS=8
   make top-place CORE_PERIOD_PS=1000 PART_OUT=build/grade_1000/cmb_part TOP_OUT=build/grade_1000/cmb_top THREADS=8

Synthesis read the period at both levels. Its logs hold no constraint warning, and its reports give a clock of 1000 ps, with a required time of 935.1 ps at the flops (1000 ps less 35 ps of uncertainty and 29.9 ps of setup). The partition's input paths in its estimate start 30 ps apart on ``row_valid`` and ``row_data``, as the budgets of 750 ps and 780 ps do. Nothing failed in either flow, and no script was changed.

The stages printed:

.. code-block:: text

   part-10   global_place: wns 53.7 tns 0.0 hold 15.7
             repaired: wns 35.4 tns 0.0 hold 15.7
             detail_place: wns 38.8 tns 0.0 hold 15.8
             utilization 52.4% (2798.2 of 5341.3 um2), 17647 cells, 2068 scan flops, 16.1% SLVT
   top-12    global_place: wns 27.3 tns 0.0 hold 22.5
             repaired: wns 54.6 tns 0.0 hold 2.4
             detail_place: wns -6.9 tns -6.9 hold 2.4
             detail_place: merge loop setup 49.3 ps

Timing by path class
--------------------

Both placed layouts were timed again by ``flow/path_classes.tcl`` in OpenROAD, at SS with ideal clocks, the functional constraints and the platform's wire values, on wires estimated from the placement, as the flow's detailed placement does. The script reports the worst path of each class, the endpoints that miss and their total, and for the worst path its depth, its launch (clock to output, or the port's input delay), its cell and wire delays and the threshold of its cells. Part-9's and top-11's detailed placements (``build/cmb_part`` and ``build/cmb_top``) were timed the same way at 1.176 ns. Its figures lie within 7 ps of the flow's own report on the same paths. The script runs from the project's root, with the variables that the Makefile exports (``LEF_FILES``, ``LIBS_SS``, ``MACRO_LIB_TT``, ``PLATFORM_DIR``) in the environment:

.. code-block:: text

   CORE_PERIOD_PS=1000 CLASS_LEVEL=cmb_top CLASS_DEF=build/grade_1000/cmb_top/detail_place.def \
     CLASS_VIEWS=build/grade_1000/cmb_part/views CLASS_OUT=build/grade_1000/timing/cmb_top_1000 \
     openroad -no_init -exit flow/path_classes.tcl
   CORE_PERIOD_PS=1000 CLASS_LEVEL=cmb_part CLASS_DEF=build/grade_1000/cmb_part/detail_place.def \
     CLASS_OUT=build/grade_1000/timing/cmb_part_1000 openroad -no_init -exit flow/path_classes.tcl

Top-11 was placed against the views of the routed partition, whose clock tree the open timer takes away from the required time at the partition's pins on ideal clocks ("macro clock tree delay", 242 ps on ``u_part7/row_valid``). With those views ``row_valid`` reads -58.0 ps at 1.176 ns, where the flow's own report shows no miss. For a like-for-like comparison, top-11 was timed at 1.176 ns against views written by the partition's view stage (``flow/views.tcl`` with ``PART_PLACED=build/cmb_part/detail_place.odb``, ``VIEW_OUT=build/grade_1000/ref_1176/views`` and ``CORE_PERIOD_PS=1176``, at SS) from part-9's detailed placement, as top-12 was against part-10's. Only the classes that end or start at a partition pin differ between the two views.

Slack is in ps. The margin at 1.000 ns is the slack at this stage, before the tree, routing and extraction.

.. list-table:: Top, worst slack by class
   :header-rows: 1

   * - Class
     - 1.176 ns (top-11)
     - 1.000 ns (top-12)
     - Change
     - At 1.000 ns
   * - merge loop (``u_merge`` registers back to themselves)
     - +82.6
     - +50.9
     - -31.7
     - margin 50.9
   * - into the merge from outside it
     - +249.8
     - +53.5
     - -196.3
     - margin 53.5
   * - pass control (``u_pass``)
     - +66.2
     - +53.1
     - -13.1
     - margin 53.1
   * - input stage (``u_input``)
     - +85.6
     - +62.9
     - -22.7
     - margin 62.9
   * - key store (``u_key_store``)
     - +91.2
     - +59.3
     - -31.9
     - margin 59.3
   * - pop sequencer (``u_pop``)
     - +104.5
     - +65.9
     - -38.6
     - margin 65.9
   * - credits (``u_credit``)
     - +153.1
     - +82.9
     - -70.2
     - margin 82.9
   * - core registers (``u_core_regs``)
     - +66.4
     - +53.7
     - -12.7
     - margin 53.7
   * - ``row_valid`` into the partitions
     - +74.8
     - +74.2
     - -0.6
     - margin 74.2
   * - ``row_data`` into the partitions
     - +410.7
     - +289.6
     - -121.1
     - margin 289.6
   * - pop command to spine registers
     - +444.4
     - +259.8
     - -184.6
     - margin 259.8
   * - spine registers, any source
     - +365.7
     - +257.8
     - -107.9
     - margin 257.8
   * - spine to partition command pins
     - +575.0
     - +365.9
     - -209.1
     - margin 365.9
   * - crossing ``clk`` to ``reg_clk`` (bound of one period)
     - +931.9
     - +806.8
     - -125.1
     - margin 806.8
   * - crossing ``reg_clk`` to ``clk`` (bound of one period)
     - +302.6
     - +118.9
     - -183.7
     - margin 118.9
   * - reset inputs (bound of one period)
     - +1,103.5
     - +919.8
     - -183.7
     - margin 919.8
   * - ``sum_valid``, ``sum_token``, ``sum_end``
     - +484.2
     - +308.6
     - -175.6
     - margin 308.6
   * - ``sum_data`` from the partitions
     - +457.4
     - +290.1
     - -167.3
     - margin 290.1
   * - ``credit_return``
     - +293.6
     - +124.9
     - -168.7
     - margin 124.9
   * - scan links in functional mode (``SI`` pins)
     - +470.0
     - -7.1
     - -477.1
     - misses by 7.1

.. list-table:: Top, worst path of each class at 1.000 ns
   :header-rows: 1

   * - Class
     - Startpoint
     - Endpoint
     - Cells
     - Launch / cells / wires (ps)
     - SLVT / LVT / RVT
   * - merge loop
     - ``u_merge.leaf[0]``
     - ``u_merge.next[64]``
     - 25
     - 61.0 / 801.3 / 9.5
     - 24 / 1 / 1
   * - into the merge
     - ``u_key_store.expert[3].used[3]``
     - ``u_merge.head[7]``
     - 16
     - 118.4 / 733.6 / 27.5
     - 6 / 0 / 11
   * - pass control
     - ``u_merge.leaf[0]``
     - ``u_pass.rows_current[5]``
     - 25
     - 61.0 / 798.4 / 10.4
     - 24 / 1 / 1
   * - input stage
     - ``u_input.expert[2]``
     - ``u_input.ends[14]``
     - 19
     - 71.6 / 758.5 / 30.3
     - 8 / 5 / 7
   * - key store
     - ``u_key_store.expert[3].used[3]``
     - ``u_key_store.expert[3].used[0]``
     - 15
     - 118.4 / 715.9 / 38.2
     - 5 / 1 / 10
   * - pop sequencer
     - ``u_merge.leaf[0]``
     - ``u_pop.command_slot[2]``
     - 24
     - 61.0 / 789.7 / 16.3
     - 18 / 5 / 2
   * - credits
     - ``u_input.expert[2]``
     - ``u_credit.owed[9]``
     - 21
     - 71.6 / 743.1 / 27.2
     - 6 / 12 / 4
   * - core registers
     - ``u_merge.leaf[0]``
     - ``u_core_regs.flags[3]``
     - 26
     - 61.0 / 808.4 / 10.4
     - 24 / 3 / 0
   * - ``row_valid``
     - ``row_valid``
     - ``u_part7/row_valid``
     - 4
     - 530.0 / 113.8 / 104.9
     - 4 / 0 / 0
   * - ``row_data``
     - ``row_data[86]``
     - ``u_part1/row_data[22]``
     - 1
     - 530.0 / 32.0 / 4.3
     - 0 / 0 / 1
   * - pop command to spine
     - ``u_pop.command_valid``
     - ``spine[7].read_valid_q``
     - 6
     - 83.0 / 464.9 / 101.4
     - 0 / 1 / 6
   * - spine to commands
     - ``spine[7].reset_q``
     - ``u_part7/part_rst_n``
     - 1
     - 91.4 / 42.3 / 0.5
     - 0 / 0 / 2
   * - crossing ``reg_clk`` to ``clk``
     - ``u_reg_port.request_wdata[21]``
     - ``u_merge.active[3]``
     - 17
     - 104.5 / 717.1 / 28.9
     - 3 / 3 / 12
   * - sum control
     - ``u_pop.stage[11].data[12]``
     - ``sum_token[11]``
     - 2
     - 110.3 / 75.2 / 0.9
     - 0 / 0 / 3
   * - ``sum_data``
     - ``u_part1/sum_data[46]``
     - ``sum_data[110]``
     - 1
     - 162.0 / 42.5 / 0.5
     - 0 / 0 / 1
   * - ``credit_return``
     - ``u_credit.credit_return[5]``
     - ``credit_return[5]``
     - 2
     - 110.8 / 79.9 / 9.5
     - 0 / 3 / 0
   * - scan link
     - ``spine[7].write_slot_q[6]``
     - ``u_merge.ready`` (``SI``)
     - 4
     - 124.2 / 458.4 / 333.0
     - 0 / 0 / 5

Cells are the logic cells and buffers between the launch and the endpoint, and the threshold counts include the launching register. A path from a port counts the driving cell of the constraints into its wires. A path into a partition pin ends at the setup time of the partition's view, which holds the partition's own input path.

.. list-table:: Partition, worst slack by class
   :header-rows: 1

   * - Class
     - 1.176 ns (part-9)
     - 1.000 ns (part-10)
     - Change
     - Worst path at 1.000 ns
     - Cells
     - Launch / cells / wires (ps)
     - SLVT / LVT / RVT
   * - ``row_valid`` from its pin
     - +261.8
     - +76.6
     - -185.2
     - ``row_valid`` to ``row_valid_q[0]``
     - 2
     - 750.0 / 61.6 / 16.3
     - 1 / 1 / 0
   * - ``row_data`` from its pins
     - +374.6
     - +68.7
     - -305.9
     - ``row_data[22]`` to ``row_q[22]``
     - 1
     - 780.0 / 39.8 / 19.9
     - 1 / 0 / 0
   * - multiplier
     - +55.6
     - +42.1
     - -13.5
     - ``gate_q[0]`` to ``product_q[0][19]``
     - 25
     - 56.2 / 812.3 / 12.4
     - 9 / 17 / 0
   * - level 1, align
     - +54.4
     - +100.1
     - +45.7
     - ``element_q[2][1]`` to ``u_level1.small_aligned_q[0]`` (column 2)
     - 23
     - 65.6 / 773.8 / 2.6
     - 15 / 5 / 4
   * - level 1, add and round
     - +105.2
     - +42.4
     - -62.8
     - ``u_level1.small_aligned_q[2]`` to ``u_level1.sum[22]`` (column 2)
     - 26
     - 72.4 / 804.2 / 3.8
     - 20 / 7 / 0
   * - level 2, align
     - +77.2
     - +65.4
     - -11.8
     - ``u_level1.sum[4]`` to ``u_level2.small_aligned_q[0]`` (column 1)
     - 18
     - 76.3 / 796.6 / 2.5
     - 6 / 5 / 8
   * - level 2, add and round
     - +90.0
     - +56.4
     - -33.6
     - ``u_level2.small_aligned_q[3]`` to ``u_level2.sum[20]`` (column 2)
     - 26
     - 57.6 / 816.6 / 2.9
     - 21 / 4 / 2
   * - level 3, align
     - +108.8
     - +72.0
     - -36.8
     - ``u_level3.hold_q[23]`` to ``u_level3.small_aligned_q[1]`` (column 1)
     - 19
     - 107.3 / 758.4 / 4.0
     - 6 / 8 / 6
   * - level 3, add and round
     - +97.9
     - +58.8
     - -39.1
     - ``u_level3.small_aligned_q[1]`` to ``u_level3.sum[29]`` (column 0)
     - 32
     - 62.6 / 798.2 / 2.8
     - 30 / 3 / 0
   * - BF16 rounding
     - +376.2
     - +158.1
     - -218.1
     - ``u_level3.sum[11]`` to ``rounded_q[0][15]``
     - 15
     - 100.5 / 664.2 / 1.4
     - 0 / 0 / 16
   * - ``sum_data`` to its pins
     - +410.7
     - +161.8
     - -248.9
     - ``sum_data[46]`` to the pin
     - 2
     - 92.1 / 79.3 / 1.7
     - 0 / 1 / 2

The commands, the conversion, the segment control, the output register and the register file inputs keep more than 200 ps at 1.000 ns, and the partition's scan links 476 ps.

.. list-table:: Both levels
   :header-rows: 1

   * - Figure
     - part-9 (1.176 ns)
     - part-10 (1.000 ns)
     - top-11 (1.176 ns)
     - top-12 (1.000 ns)
   * - cells after synthesis
     - 15,143
     - 15,702
     - 12,954
     - 13,322
   * - cells after detailed placement (fill, taps and macros left out)
     - 15,833
     - 16,379
     - 15,093 (436 spares)
     - 15,447 (436 spares)
   * - SLVT share
     - 12.3 % (1,955)
     - 17.3 % (2,835)
     - 10.0 % (1,502)
     - 10.6 % (1,635)
   * - WNS after detailed placement, flow / OpenROAD session
     - +52.8 / +54.4 ps
     - +38.8 / +42.1 ps
     - +59.6 / +66.2 ps
     - -6.9 / -7.1 ps
   * - TNS, endpoints that miss
     - 0, none
     - 0, none
     - 0, none
     - -7.1 ps, one
   * - hold at SS, ideal clocks
     - +21.4 ps
     - +15.8 ps
     - +0.5 ps
     - +2.4 ps
   * - tracks used by the congestion estimate
     - 12.7 %
     - 13.0 %
     - 3.3 %
     - 3.4 %

The SLVT share counts every standard cell but fill and taps, the top's spares included, as ``scripts/check_targets`` does, and both levels stay under the limit of 32 %. The partition places at 52.4 % utilization, against 51.3 % for part-9.

What limits each class
----------------------

The top misses at one place, a scan link in functional mode. Chain 26 hops from ``spine[7].write_slot_q[6]`` above the east partition to ``u_merge.ready`` in the west region, and the scan inputs keep their setup check in functional mode, where the link is timed at the core period. The repair stage after scan stitching buffered it, and it met there (that stage's worst path was +54.6 ps). Detailed placement then moved its buffer ``load_slew1741`` by 224 um along the row at y = 142.6 um, one of the four rows of the spine regions, from the channel between ``u_part1`` and ``u_part2`` to the one between ``u_part6`` and ``u_part7`` (the placer's maximum displacement, 224.1 um). The channel it left holds only two cells in those rows, and why the legalizer found no nearer site was not established. No other cell moved more than 21 um, and none in top-11 more than 20 um. The link then carries 333 ps of wire:

.. code-block:: text

     1   55.4  226.1  128.1  486.6 ^ load_slew1741/Y (BUFx3_ASAP7_75t_R)
               751.1  237.6  724.2 ^ load_slew1744/A (BUFx3_ASAP7_75t_R)
     1   16.7  100.6  166.1  890.3 ^ load_slew1744/Y (BUFx3_ASAP7_75t_R)
               122.7   25.3  915.6 ^ u_merge.ready$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_R)
                             915.6   data arrival time
                      -56.5  908.5   library setup time
                              -7.1   slack (VIOLATED)

It closes by a setup repair after detailed placement, by a bound on the legalizer's displacement, or by a chain order that does not cross the die between two neighbouring flops of a chain.

The merge loop is logic. Synthesis at 1.000 ns built its worst path from 25 cells, 24 of them SLVT, where the 1.176 ns netlist takes 36 cells and 959.5 ps of cell delay (``u_merge.loser1[0]`` to ``u_merge.leaf[59]``). After 61.0 ps of clock to output, its cells and wires take 810.8 ps, of which wires take 9.5 ps, against about 870 ps that the budget for 1.000 ns leaves them (the specification, section Budgets at 1.000 ns). At this stage the plain loop keeps 50.9 ps, while the 1.176 ns builds lost the loop 19 to 28 ps to clock skew at their final stage (`merge_loop.rst <merge_loop.rst>`_). The exits of the loop into ``u_pass``, ``u_pop`` and ``u_core_regs`` start at the same ``u_merge.leaf[0]`` and share its cone, so they close with it. The restructured merge of the specification (section Merge at 1.000 ns), or a tree that bounds the skew between the loop's registers, is what leaves the loop a margin for routing.

The rest of the west region meets by 53 to 83 ps. The path from the key store into the merge heads lost 196 ps, more than the 176 ps of the period, because its launching flop ``u_key_store.expert[3].used[3]`` is an RVT SDFHx1 driving eight loads and takes 118.4 ps from clock to output, where the worst such path of top-11 started at ``u_key_store.expert[3].used[4]`` with 96.5 ps. Eleven of the 17 cells on the path, the flop included, are RVT, so sizing that flop and the cells behind it has room. The crossing from ``reg_clk`` to ``clk`` keeps 118.9 ps under its bound of 1.000 ns through the mask compare of ``u_pass``, with 12 of its 18 cells RVT.

``row_valid`` crosses the die through four SLVT buffers (BUFx6f) and reaches ``u_part7`` at 748.7 ps, within 1.3 ps of the partition's budget of 750 ps, on ideal clocks and estimated wires. Top-11 reached the same pin at 911.9 ps through six buffers against a budget of 700 ps, so repair at 1.000 ns made this fan-out faster by 163 ps. The margin of +74.2 ps is what the partition's own input path leaves. Routing and the two clock trees will take from it, and the fan-out must be designed for 1.000 ns as the specification's budget asks. ``row_data`` goes through one port buffer per bit and keeps 290 ps.

The spine keeps about 260 ps. Its worst path runs from the pop command register ``u_pop.command_valid`` through an inverter, an AND gate and four buffers, five of the six RVT, with about 100 ps of wire over 326 um east and 100 um north. The sum outputs and credits launch from registers beside their pins. ``credit_return`` keeps 124.9 ps of the 325 ps that its budget of 640 ps leaves after the clock edge.

In the partition, the multiplier (+42.1 ps) and the add of level 1 (+42.4 ps) now limit the period, with the adds of levels 2 and 3 about 15 ps behind. Each is 25 to 32 cells of logic with under 13 ps of wire. At 1.176 ns the worst stage was the align of level 1, reached from ``u_segment.pair``. Synthesis at 1.000 ns moved the margin from the align steps to the add steps, and it put 9 of the 26 cells of the multiplier's path (the flop included) on SLVT and 30 of 33 on the add of level 3. At 1.176 ns the partition's tree cost 27 ps before repair. The partition's input paths are set by the budgets of 750 ps and 780 ps, which leave the partition 215 ps and 185 ps after the uncertainty. ``row_data`` uses one SLVT buffer and the flop's setup of about 56 ps, and keeps 68.7 ps.

Paths that changed for other reasons than the period
----------------------------------------------------

Synthesis at 1.000 ns made other choices, so a few paths lost more than the 176 ps of the period or moved against the trend:

* The key store into the merge heads lost 196.3 ps, from the slower launching flop above.
* The crossing from ``reg_clk`` to ``clk`` lost 183.7 ps.
* The partition's add of level 1 lost 62.8 ps while its align gained 45.7 ps.
* The partition has 546 more cells after placement. Its placed utilization of 52.4 % lies above the window of 47 to 52 % that the floorplan check (``make part-check``) holds a placement to before the tree, so that check fails on part-10.
* Hold at SS on ideal clocks fell from +21.4 ps to +15.8 ps in the partition, which carries 880 more SLVT cells, so hold repair at FF will add more buffers.

Not run
-------

These runs stop at detailed placement. No clock tree was built and nothing was routed or extracted, so every figure is on ideal clocks and on wires estimated from the placement, with the register files' typical views. Hold was taken only at SS on ideal clocks, and the fast corner, scan shift mode, flat timing across the hierarchy, the sign-off command and equivalence were not run. The top's placed cell count lies below the band of the planned count, as top-11's did at this stage, because the tree and hold buffers come later. The partition views of part-10 carry no tree delay. The comparison at 1.176 ns used views written from part-9's detailed placement into ``build/grade_1000/ref_1176``, not the signed-off views. The partition's tree and routing stages gave ``scan_en`` a fixed input delay of 470.4 ps, 40 % of 1.176 ns. Commit ``3602d96`` made them take it from the period, before the grade reaches them.

The routed layouts at 1.000 ns
------------------------------

The sign-off command timed the routed databases of release 1.2 (part-9 and top-11, unchanged) with the 1 GHz configurations, checks ``sdc``, ``constrained``, ``exceptions`` and ``slack`` only, each with its own output folder. The same checks of the 850 MHz configurations on the same databases gave the signed-off figures again (partition +47.4 ps and +6.7 ps, top +79.0 ps and +11.7 ps), so the constraints that take the period from ``CORE_PERIOD_PS`` time the 850 MHz grade as before.

.. code-block:: text

   cmb_part_1000  FAIL  slack  35 of 36 items passed
     fail setup/func/SS: -0.12861 ns, g_accumulator[2].u_accumulator.u_level1.small_aligned_q[13]
       to g_accumulator[2].u_accumulator.u_level1.sum[28]; 795 of 4323 endpoints miss, by 67.21 ns in all
   cmb_top_1000   FAIL  slack  34 of 36 items passed
     fail setup/func/SS: -0.097047 ns, u_merge.loser1[0] to u_merge.next[21]; 556 of 7153 endpoints miss, by 30.42 ns in all
     fail min_period/func/SS: -0.13564 ns, u_part0/clk; 8 of 8 endpoints miss

Hold does not change with the period (+6.7 ps and +11.7 ps at FF). The partition's view carries the minimum period of part-9's own worst path, so every 1 GHz top fails on the partitions' clock pins until the partition is closed at 1.000 ns. Flat timing of both routed levels at 1.000 ns (``flow/flat_timing.tcl`` with ``CORE_PERIOD_PS=1000``, functional mode at SS) gives +1.2 ps across the boundary on ``row_valid`` to ``u_part7``'s row clock gate, where it gives +177.2 ps at 1.176 ns. The arrivals it reports at the partitions' pins, from each partition's mean clock arrival, set the partition's port budgets of the grade:

.. list-table::
   :header-rows: 1

   * - Partition port
     - Measured on top-11 (SS)
     - Budget at 850 MHz
     - Budget at 1 GHz
   * - ``row_valid``
     - 724.9 ps (``u_part7``)
     - 700 ps
     - 750 ps
   * - ``row_data``
     - 761.9 ps (``u_part7``), hold buffers included
     - 600 ps
     - 780 ps
   * - ``sum_data`` (time from the pin to the port, with its 470 ps)
     - 608.2 ps (``u_part4``)
     - 550 ps
     - 630 ps
   * - commands
     - 185.9 ps (``u_part5``)
     - 250 ps
     - 250 ps
   * - ``part_rst_n``
     - 160.2 ps (``u_part3``)
     - 300 ps
     - 300 ps

