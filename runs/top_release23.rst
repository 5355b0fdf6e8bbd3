top-17 and top-eco-9: rst_n stops the register port's core transfers at its fall
================================================================================

Release 2.3 changes the register port once more and lists the two open items of ``scan_en`` in scan shift as the design's misses. The top and its ECO revision were laid out again from synthesis. The partition is part-13, rebuilt from the same sources with the same DEF (final stage +15.8 ps at 1.000 ns, hold +3.0 ps).

.. code-block:: text

   make part-final part-views top-final
   make eco-connections eco-connections-cases
   make top-eco-final top-eco-synth eco-bench-src top-eco-layers
   12 of 43 layers differ
   LAYERS PASS

Register port
-------------

The port learnt of a core reset only through ``u_core_reset_sync`` and ``u_core_reset_to_port``, so ``core_up`` fell two to three ``reg_clk`` edges after ``rst_n``. A core register access that started in those edges was sent to a core already in reset and then acknowledged with read data 0 once ``core_up`` fell, and a write was lost without a flag. Commit ``cebda74`` gates the port's send with the ``rst_n`` pin as well as with ``core_up``, so an access that starts at any edge after the fall waits, is sent once ``core_up`` rises and is answered 5 to 7 cycles after the release.

A first form, tried on the locked testbench and not laid out, cleared the port's whole view of the core with the pin, which the abandon of a transfer in flight uses too. Where the fall meets a ``reg_clk`` edge, some of the port's registers can then take the pin low and others high, and one mix gives two acknowledges for one transfer and another a read word mixed bit by bit from the core's data and 0. The committed form keeps the abandon on the synchronized ``core_up`` and makes the busy state the difference of the request toggle and a new answer toggle, so the pin reaches only the request toggle and the request clock gate. Either outcome there is one of the specification's. The ECO revision read the busy register for its ``ID`` bit, and now reads the kept net ``u_reg_port.idle``.

The locked testbench's new model passes in all twelve runs of each of the four top configurations. The extra testbench of the register port now starts a write and a read at the first, second and third edge after the fall (run ``after_fall``). The port before the change, a copy with ``core_ready`` taken from ``core_up`` alone, fails it at both periods:

.. list-table::
   :header-rows: 1

   * - ``after_fall``, 160 transfers at each period
     - before the change
     - after
   * - acknowledged with read data 0 while ``rst_n`` is low
     - 136
     - 0
   * - held, answered 5 to 7 cycles after the release, write applied
     - 24
     - 160

.. code-block:: text

   MISS reg_clk cycle 44 at 438.003 ns: access to 0x08 started at edge 44, which sampled rst_n low (first edge after the fall 44), acknowledged while rst_n is low

The pin's paths end at a register of ``reg_clk``, so the sign-off crossing list names them with the scheme ``other``, in both modes, ahead of the reset entries. The first run listed them for the functional mode alone and failed in scan shift, where an entry of that mode alone comes first (``reset/rst_n#2: in mode shift, rst_n reaches u_reg_port.u_request_gate.u_icg.ENA, which is no flip-flop``). The paths stay under the reset bound of one core period.

Layout
------

Synthesis gives 14,834 cells, 2,964 of them registers (24,236.8 um2). The flow closes at 1.000 ns with less margin on the merge loop than top-16, which lost it in the tree stage:

.. code-block:: text

   top-16:  final: wns 113.8 tns 0.0 hold 13.1   merge loop setup 116.1 ps at SS
   top-17:  detail_place: wns 86.9 tns 0.0 hold 2.5
            cts: wns 20.4 tns 0.0 hold 11.5
            final: wns 29.2 tns 0.0 hold 12.0   merge loop setup 29.2 ps at SS
   top-eco-9, patch setup 31.3 ps at SS, patch hold 54.3 ps at FF, merge loop 28.0 ps

The ECO's connection table was written again from top-17, and both of its bad inputs still stop the generator. On the new RTL each of the ECO revision's thirteen faults fails at least one run of its testbench at 1.176 ns and at 1.000 ns, and the copy without a fault passes all twelve (``make eco-faults``, both values of ``ECO_FAULT_CONFIG``). Both committed port traces are unchanged at both periods (``make trace-periods``). ``make handoff`` passed its 12 SDC checks and both pin-table checks on the new layouts.

scan_en in scan shift
---------------------

The constraints of release 2.2 stand. The sign-off check constrained measures the same pairs on top-17 as on top-16: 79 ends from ``clk`` to ``reg_clk`` and 2,942 from ``reg_clk`` to ``clk`` through ``scan_en`` have no bound, because full false paths cut them, and the check exceptions reports the two cuts (``constraints/cmb_top.shift.sdc`` lines 69 and 70). By the rule that the check states, these are misses of the constraints, and ``signoff/pending`` now lists them under their own keys with these figures and the best alternative, one core period against ``clk`` alone, which misses by 3,337.5 ps. The integration notes state the tie that the committed form puts on the tester: both shift clocks must rise within 4 ns of each other.

Sign-off
--------

The six sign-off runs gave SIGNOFF PASS on both partition configurations and SIGNOFF OPEN on the four top configurations, on the two items of ``scan_en`` alone (sign-off record, section Sign-off of release 2.3). The top keeps every bar with less setup margin than top-16, since the merge's worst class, now from ``head`` and ``next`` to ``precedes``, keeps 44.7 ps at 1.000 ns where top-16's worst kept 124.3 ps. The flow lost most of it in the tree stage (+86.9 ps after detailed placement, +20.4 ps after the tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16, top-eco-8
     - top-17, top-eco-9
   * - setup at SS, 1.000 ns, base and ECO
     - +120.0 and +107.1 ps
     - +44.6 and +42.1 ps
   * - setup at SS, 1.176 ns, base and ECO
     - +296.0 and +283.1 ps
     - +220.6 and +218.1 ps
   * - hold at FF, base and ECO
     - +12.7 and +12.5 ps
     - +10.9 and +11.1 ps
   * - setup in scan shift at SS, 1.176 ns, base and ECO
     - +358.8 and +357.4 ps
     - +289.7 and +288.2 ps
   * - merge loop and worst merge class at 1.000 ns, base
     - +366.8 and +124.3 ps
     - +358.7 and +44.7 ps
   * - arrivals at the partitions (budget)
     - ``row_valid`` 695.7 (750), ``row_data`` 724.1 (780), ``sum_data`` 591.8 (630) ps
     - ``row_valid`` 745.3, ``row_data`` 720.0, ``sum_data`` 558.3 ps
   * - ``scan_en`` at the partitions in shift (5 ns)
     - 4,328.0 ps at the latest (SS), +71.9 ps at the earliest (FF)
     - 4,348.0 ps and +94.5 ps
   * - interface registers against the partitions' leaf arrival (15 ps)
     - -10.0 to +6.7 ps at SS, -12.6 to +5.0 ps at FF
     - -4.9 to +9.8 ps at SS, -10.2 to +4.1 ps at FF
   * - power, whole workload, 1.000 ns and 1.176 ns
     - 119.7 and 107.3 mW
     - 119.6 and 107.2 mW
   * - static drop, 1.000 ns and 1.176 ns
     - 1.281 % and 1.129 %
     - 1.477 % and 1.302 %
   * - placed cells at the top, with the spares
     - 20,129
     - 18,996

``row_valid`` reaches its partition 4.7 ps inside its budget of 750 ps, the least margin of the three. Flat timing, the merge's path classes, the register files' timing, the scan shift and reset checks and the targets passed on both revisions, and the ECO proof gave EQUIVALENT.
