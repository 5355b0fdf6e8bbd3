top-18, top-19 and top-eco-11: reg_rst_n stops the register port's core transfers at its fall
============================================================================================

Release 2.4 lets the ``reg_rst_n`` pin stop the register port from starting a core register transfer, as release 2.3 did for ``rst_n``. The top and its ECO revision were laid out again from synthesis, first as top-18 and top-eco-10, whose top placed more cells than the specification's plan allows, and then as top-19 and top-eco-11, whose hold repair may take the kit's delay cells. The partition is part-13, rebuilt from the same sources (final stage +15.8 ps at 1.000 ns, hold +3.0 ps).

.. code-block:: text

   make part-final part-views top-final
   make eco-connections eco-connections-cases
   make top-eco-final top-eco-synth eco-bench-src top-eco-layers

Register port
-------------

The port acted on its own reset only through ``port_rst_n`` from ``u_port_reset_sync``, two ``reg_clk`` flops, and the ``reg_rst_n`` pin acted at once only on ``reg_ack`` and ``reg_rdata``. At the first and second ``reg_clk`` edges after the fall, ``send`` (``start && core_register && core_ready``) still started a core transfer. A ``MASK_NEXT`` write held up through the reset then reached the core while ``reg_rst_n`` was low, and the request, still up after the release, reached it a second time as a new transfer, in a pass already begun, where it was discarded with ``MASK_LATE``. Release 2.3 had mended the same cause for ``rst_n`` alone.

Commit ``c123ca4`` adds the ``reg_rst_n`` pin to ``core_ready``, so no core transfer starts at an edge at which the pin is low. Both pins then reached the request toggle and the request clock gate, whose enable was ``send``. Where a fall meets a ``reg_clk`` edge, the toggle can take the pin high and the gate low, and the transfer then goes out with the fields of the one before. Commit ``7c803b2`` gives the gate its own enable, ``capture = start && core_register && core_up``, which leaves the pins out, so the fields are taken at every start of a core register access and the pins reach the request toggle alone. Either outcome at such an edge then sends the access with its own fields or holds it. The crossing list names ``u_reg_port.request_toggle`` alone as the end of both pins' paths, in both modes.

The extra testbench of the register port has a new run, ``port_fall``. Rows stored under mask 0 pop only once a ``MASK_NEXT`` write, shown before ``reg_rst_n`` falls and held through the reset, has started. The run checks that no credit returns before the third ``reg_clk`` edge after ``reg_rst_n`` rises, that the write is answered once, that ``ERROR`` reads 0 and that ``PASS`` advances, at five phases of the fall, four reset lengths and three edges at which the write is shown (60 writes in 422 transfers at each period, all answered in cycle 6). A check added to every run holds ``reg_ack`` and ``reg_rdata`` low while ``reg_rst_n`` is low. The port before the change, a copy with ``core_ready`` taken without the ``reg_rst_n`` pin (``tests/cases/extra_reg_reset_port_pin.sed``), fails ``port_fall`` at both periods, with the same misses at 1.176 ns: the rows pop while ``reg_rst_n`` is low, and the write that reaches the core again after the release sets ``MASK_LATE``. On the new RTL all six runs of the testbench pass at both periods (``make extra-bench``), and every copy of ``make extra-bench-cases`` fails the runs named for it.

.. code-block:: text

   run port_fall at 1.000 ns: 462 transfers, 80 misses
   MISS reg_clk cycle 36 at 362.001 ns: credit_return 0x01 after edge 1 from the fall of reg_rst_n, which is still low
   MISS reg_clk cycle 52 at 523.003 ns: MASK_NEXT write of 0x95 shown after edge 0, reg_rst_n falling 0.601 ns after edge 0 and low 40 ns: ERROR reads 0x00000008


Layout
------

The first layout of the change, on the RTL of ``c123ca4``, came out with the pass end formed as its complement in an ``AND3`` and inverted onto the kept net ``pass_end``, which the ECO's connection generator refused. The generator now checks the kept net against the base's pass end by simulation, and where the last gate forms the complement it moves the complement's loads to a new output of the patch, ``pass_end_n``, the inverter of the patch's leave keys. On that first layout (flow final stage +94.1 ps at 1.000 ns) the ECO stage met the patch's setup by +2.8 ps at SS; a form that took the pass end through an ``OR2`` in place of the inverter missed by 11.5 ps and was dropped. A trial whole sign-off of that first layout at 1.000 ns passed every check but the two items of ``scan_en`` in scan shift, among them the crossing check with the ``reg_rst_n`` pin's new paths listed; its figures were not kept, and ``7c803b2`` followed.

Top-18 is the layout of ``7c803b2`` with the flow of release 2.3. Synthesis gives 15,487 cells, 2,964 of them registers (24,298.8 um2), 653 cells more than for ``cebda74``. Its pass end comes out in true form, so the connection table written again from it puts 11 loads on the pass end, 8 and 3 on the two copies and none on ``pass_end_n``. The whole sign-off of top-18 and top-eco-10, one ``make signoff`` from an empty build at the sources of commit ``b4a1fab`` (157 minutes), gave SIGNOFF PASS on both partition configurations and SIGNOFF OPEN on the four top configurations on the two items of ``scan_en`` alone, with setup at SS of +88.3 and +81.7 ps at 1.000 ns and +264.3 and +257.7 ps at 1.176 ns, base and ECO, and hold at FF of +3.0 ps in scan shift. Of the project's scripts, the targets check failed on both revisions:

.. code-block:: text

   FAIL  top cells 20549 placed, +10.5 % from the planned 18600, band 10 % (fill, taps and macros left out)

The specification's section Levels and sizes holds each level within 10 % of its planned count. 2,782 of top-18's cells were hold buffers, ``BUFx2`` and ``BUFx4`` in RVT: 1,638 of them in 512 chains on the partitions' ``row_data`` pins and 186 on the scan links into ``u_key_store.expert``, inserted by the repairs of the tree stage, of global routing and of the two rounds on extracted wires (1,390, 657 and 734 by the repairs' messages). The flow kept the kit's delay cells ``HB1xp67`` to ``HB4xp67`` out of every repair, with the platform's other narrow cells. Commit ``53ff4bb`` frees them for the hold repairs alone, where one delay cell holds a pin as long as two or three of the buffers. Top-19 is top-18 laid out again with that change from the same synthesis and floorplan, and its ECO revision is top-eco-11. The connection table written from top-19 is the same as top-18's. ``make release`` on top-18 was stopped unfinished, and top-18 is not the release's layout.

.. code-block:: text

   top-17:  final: wns 29.2 tns 0.0 hold 12.0   merge loop setup 29.2 ps at SS
   top-18:  cts: wns -23.1 tns -901.8 hold 11.8       1,390 hold buffers inserted
            final: wns 89.1 tns 0.0 hold 11.5   merge loop setup 101.9 ps at SS, 2,782 hold buffers placed
   top-19:  cts: wns -23.1 tns -897.6 hold 11.8       749 hold cells inserted
            global_repaired: wns -38.0 tns -1851.9 hold 12.0
            final: wns 68.0 tns 0.0 hold 11.7   merge loop setup 78.4 ps at SS, 2,139 hold cells placed
   top-eco-10, patch setup 64.5 ps at SS, patch hold 60.8 ps at FF, no cell added or moved
   top-eco-11, patch setup 82.6 ps at SS, patch hold 59.9 ps at FF, no cell added or moved

Top-19's hold cells are 1,526 ``HB1xp67``, 420 ``HB2xp67``, 162 ``HB3xp67``, 24 ``HB4xp67`` and 7 ``BUFx2``, all RVT. The delay cells are slower at SS than the buffers that they replace, so the paths through them keep less setup: the flow's final stage ends at +68.0 ps at 1.000 ns, 21.1 ps less than top-18, and ``row_data`` reaches its partition closer to its budget (below). Detailed routing ended with no violation in both revisions.

After detailed placement (-465.0 ps) the worst path is a scan link, ``spine[7].read_slot_q[4]`` to ``u_input.beat_gate[4]/SI``, with 411.5 ps of wire at its end, and after the tree stage (-23.1 ps) ``scan_en`` into the register port's spare flops under its bound of one core period. The repairs of the later stages meet both.

Sign-off
--------

``make signoff`` ran once from an empty build at the sources of commit ``53ff4bb``, layouts included (95 minutes). It gave SIGNOFF PASS on both partition configurations and SIGNOFF OPEN on the four top configurations, on the two items of ``scan_en`` in scan shift alone, and every project script passed on both revisions at both periods (sign-off record, section Sign-off of release 2.4):

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cmb_top (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cmb_top_eco_1000 (not signed off): 28 passed; open: constrained, exceptions; not applicable: antenna, rebuilt, faults, record
   ok    top cells 19893 placed, +7.0 % from the planned 18600, band 10 % (fill, taps and macros left out)
   ok    func SS  partition budget row_data: 769.8 ps measured on u_part7, budget 780 ps
   Verdict: EQUIVALENT (exit 0)                                  (ECO proof)

Sign-off's RTL comparison proved the top's routed netlists equal to the RTL of ``7c803b2`` in the base revision and to its patched copy in the ECO revision (check rtl, 6 of 6 items: 567 outputs, 2,989 next states, 2,964 clocks and resets, 832 macro inputs), and its bench check passed all twelve runs of the locked testbench in each of the four top configurations, with a pass overhead of 8 cycles in the base revision and 0 in the ECO revision and a latency of 13. The mutant check of each top run ran the extra testbenches on the unmutated RTL first, and ``port_fall`` passed there in all four (``run port_fall at 1.176 ns: 422 transfers, 0 misses``, and the same at 1.000 ns). ``make extra-bench`` passed all six runs of the register port's testbench and both of the ``AHEAD`` testbench at both periods, and every copy of ``make extra-bench-cases`` failed the runs named for it, the copy without the ``reg_rst_n`` pin in ``core_ready`` among them. On the RTL of ``7c803b2`` each of the ECO revision's thirteen faults fails at least one run of its testbench at 1.176 ns and at 1.000 ns and the copy without a fault passes all twelve (``make -j2 eco-faults``, both values of ``ECO_FAULT_CONFIG``), both committed port traces match at both periods (``make trace-periods``), and ``make top-eco-layers`` finds 12 of 43 layers different between the revisions, all of them allowed (``LAYERS PASS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17, top-eco-9 (release 2.3)
     - top-18, top-eco-10
     - top-19, top-eco-11
   * - setup at SS, 1.000 ns, base and ECO
     - +44.6 and +42.1 ps
     - +88.3 and +81.7 ps
     - +74.0 and +74.4 ps
   * - setup at SS, 1.176 ns, base and ECO
     - +220.6 and +218.1 ps
     - +264.3 and +257.7 ps
     - +250.0 and +250.4 ps
   * - hold at FF, functional mode and scan shift, base
     - +10.9 ps (worst of both)
     - +11.4 and +3.0 ps
     - +11.2 and +6.9 ps
   * - setup in scan shift at SS, 1.176 ns, base and ECO
     - +289.7 and +288.2 ps
     - +421.5 and +422.7 ps
     - +454.6 and +453.9 ps
   * - merge loop and worst merge class at 1.000 ns, base
     - +358.7 and +44.7 ps
     - not kept
     - +384.6 and +100.5 ps (head and next to ``precedes``)
   * - arrivals at the partitions at SS (budget)
     - ``row_valid`` 745.3 (750), ``row_data`` 720.0 (780), ``sum_data`` 558.3 (630) ps
     - not kept
     - ``row_valid`` 726.2, ``row_data`` 769.8, ``sum_data`` 590.1 ps
   * - ``scan_en`` at the partitions in shift (5 ns)
     - 4,348.0 ps at the latest (SS), +94.5 ps at the earliest (FF)
     - not kept
     - 4,324.2 ps and +78.1 ps
   * - power, whole workload, 1.000 ns and 1.176 ns, base
     - 119.59 and 107.16 mW
     - 119.98 and 107.50 mW
     - 119.50 and 107.09 mW
   * - static drop, 1.000 ns and 1.176 ns, base
     - 1.477 % and 1.302 %
     - 1.346 % and 1.183 %
     - 1.251 % and 1.109 %
   * - placed cells at the top, without and with the spares
     - 18,555 and 18,996
     - 20,549 and 20,990
     - 19,893 and 20,334
   * - SLVT share at the top, with the spares
     - 5.5 %
     - 13.3 %
     - 14.2 %
   * - hold cells at the top
     - not counted
     - 2,782 buffers
     - 2,132 delay cells and 7 buffers
   * - cell area and wire length at the top
     - 2,580.3 um2, 109,151 um
     - 2,781.3 um2, 112,368 um
     - 2,664.2 um2, 111,581 um

The 1.000 ns grade keeps 74.0 ps at the top, 14.3 ps less than top-18 and 29.4 ps more than top-17. ``row_data`` now reaches its partition 10.2 ps inside its budget of 780 ps, the least margin of the three budgets, where top-17 kept 60.0 ps: the delay cells on its hold chains are slower at SS than the buffers were. Hold in scan shift rose from +3.0 to +6.9 ps. The top's cells draw slightly less power than on either earlier layout.

What failed or went unchecked
-----------------------------

* The four top configurations stay open on the two items of ``scan_en`` in scan shift (README, Open items), in every run of this release.
* Top-18 missed the specification's size band at the top by 0.5 point, and top-19 was laid out to meet it; top-18's whole sign-off is kept here, but its ``make release`` was stopped unfinished and its figures marked "not kept" were not recorded.
* DRC was checked in the default draw of each whole run alone (0 judged markers); no further draw was made on top-19 or top-eco-11.
* The extra testbench's runs are cycle-based RTL runs; no run puts a fall of a reset pin within the pin path's delay of a ``reg_clk`` edge with cell delays, so the two outcomes that the specification allows there are not shown.
