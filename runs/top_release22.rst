top-16 and top-eco-8: the register port's reset fix and scan_en in scan shift
=============================================================================

Two faults changed the top after release 2.1, one in the RTL and one in the constraints, and the top and its ECO revision were laid out once more for both. The partition's RTL, layout and views are those of part-13, rebuilt from the same sources with the same figures (final stage +15.8 ps at 1.000 ns, hold +3.0 ps).

.. code-block:: text

   make part-final part-views top-final
   make eco-connections eco-connections-cases
   make top-eco-final top-eco-synth eco-bench-src top-eco-layers
   12 of 43 layers differ
   LAYERS PASS

Register port
-------------

A core register access that started while the port saw the core in reset was answered at once, with read data 0 and its write dropped, because the branch for the port's own registers took every access that was not sent to the core. After a core reset the port sees the release up to three ``reg_clk`` cycles late, so a host that wrote ``MASK_NEXT`` for pass 0 in the first cycle after the release got an acknowledge while the write was lost, and the unit stayed idle. That branch now takes only the port's own and unlisted addresses (commit ``f968d8d``), so a core register access waits without ``reg_ack`` and is sent once ``core_up`` rises. The extra testbench of the register port shows the fault on the RTL before the fix (``MISS reg_clk cycle 48 at 478.003 ns: access to 0x08 requested in cycle 48, after the port saw the reset of cycle 44, acknowledged while rst_n is low``) and passes after it.

A second change was tried and withdrawn. Sending again a transfer that ``core_up`` catches in flight, in place of acknowledging it with read data 0, closes the window in which an access that starts just after ``rst_n`` falls is acknowledged while ``rst_n`` is low. The locked testbench fails it in the ECO revision (``run/test=core_reset`` and ``run/test=resets,seed=3``: ``read of 0x08 in cycles 725 to 759 returned 0x000501e5, expected 0x00000000``), because its model takes a write in flight at a core reset as lost. On the new RTL each of the ECO revision's thirteen faults fails at least one run at 1.176 ns and at 1.000 ns (``make eco-faults``, both values of ``ECO_FAULT_CONFIG``), and the copy without a fault passes all twelve. The interface description states the window: an access sent before the port sees the reset, up to three ``reg_clk`` cycles after ``rst_n`` falls, is acknowledged as usual or with read data 0 and its write lost.

Synthesis of the new RTL gives 15,318 cells of the same area (24,257 against 24,238 um2 for top-15's 14,836), with another form of the input checks. The ECO's connection table was written again from the new base (``make eco-connections``), and both of its bad inputs still fail.

scan_en in scan shift
---------------------

Both modes of the top held ``scan_en`` by case analysis, and the repair stages freed it with no input delay, so no path from it was timed anywhere at the top, although it reaches 3,178 pins through 145 buffers. The shift constraints now give it an input delay of 4 ns (40 % of the shift period, minimum 0), and the repair stages give it 40 % of the core period against ``clk``. The repair stages' delay alone moved top-16 at 1.000 ns from +35.0 ps without it to +96.7 ps with it, because setup and hold repair now see the enable's tree.

.. code-block:: text

   without a delay on scan_en in repair:   final: wns 35.0 tns 0.0 hold 11.5   merge loop setup 53.0 ps at SS
   with 40 % of the core period:           final: wns 96.7 tns 0.0 hold 11.6   merge loop setup 229.5 ps at SS

The partition's shift constraints took ``scan_en`` at 40 % of the period like its other ports, but the top's tree comes after the block's own 40 % at its port. Flat timing on the flow's parasitics measured the latest arrival at 4372.4 ps after the partition's mean clock arrival, over that 4 ns. The partition's shift budget for ``scan_en`` is now half the period (5 ns), and flat timing judges the latest and earliest arrival at every partition in shift at SS and FF. A budget of 40 % must fail that check (``make flat-timing-cases``).

``scan_en`` also reaches the 79 registers and the clock gate of the register port's chain on ``reg_clk``. Four forms of the constraint were tried on top-16, the second and third with sign-off's constraint checks, the first in OpenSTA on the flow's parasitics and the fourth in OpenSTA on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Constraint for the register port's chain
     - Result
   * - delay against ``clk`` only, the crossing bound of one core period
     - setup misses: the enable arrives 4 ns after the clock, ``u_reg_port.rdata[27]/SE`` at -3,337.5 ps against the bound of 1,176 ps
   * - delay against ``clk`` only, a bound of one shift period on its paths into ``reg_clk``
     - sdc fails (``set_max_delay: 10 (at most 1.176)``), and exceptions reports the bound as matching no path
   * - delay against each chain's own clock, the two cross-clock pairs through ``scan_en`` cut
     - timing passes. constrained reports the cut pairs as crossings without a bound, and exceptions reports both cuts as matching no path
   * - one shift clock on both clock pins, so that no path in shift crosses between clocks
     - hold fails at FF (a probe session in OpenSTA on both netlists of top-16 with sign-off's parasitics, outside the flow and not committed): ``reg_rdata[6]`` at -188.9 ps, its register clocked at 39 ps against the one clock's mean arrival of about 270 ps at the partitions' registers, and the first stage of the synchronizer that takes the register port's reset to the core, ``u_port_reset_to_core.stage1/D``, at -181.7 ps, since the ``reg_clk`` tree is much shorter than the core's

The third form is committed. It binds the tester too, since ``scan_en`` must then change 0 to 4 ns after a rising edge of ``clk`` and 0 to 4 ns after one of ``reg_clk``, and no moment meets both unless the two shift clocks rise within 4 ns of each other. The fourth would tie the two clocks in the same way, in phase through shift where the specification has ``reg_clk`` asynchronous to the core, and it was not laid out. The locked limits bound every ``set_max_delay`` to 1.176 ns, so no form above meets the crossing rule, which takes a full false path for a crossing without a bound. The two refusals are therefore misses of the committed constraints, not faults of the command. They stood as ``tool:`` rows in ``signoff/pending`` in this release, although the locked pending list admits a row of any key, and release 2.3 lists them under their own keys with their figures. Flat timing stands in for both: every other path between the clocks keeps its bound (34 ends from ``clk`` to ``reg_clk`` and 135 back), and each cut takes paths that are there without it (79 and 19,862 ends). A blanket cut from ``clk`` to ``reg_clk`` must fail that check.

Clock trim and the reset crossings in shift
-------------------------------------------

The first sign-off run of ``cmb_top`` on top-16 failed two checks that the changes above brought out.

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_port_reset_sync.stage1 (reg_clk), rst_n (asynchronous) to u_core_reset_sync.stage1 (clk)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.114 ps (at most 60), u_input.token[0]$_DFF_P_/CLK; 8 of 2990 pins over

With ``scan_en`` held at 1 in shift, the reset pins' paths into their synchronizers' functional inputs were blocked there, and the reset crossings were listed for the functional mode only. They now have an entry for scan shift too. The clock trim of the tree stage had put one ``BUFx3`` trim buffer in front of the 32 registers of the input stage's sideband behind their clock gate, since it takes the trim cell that brings the arrival closest to its aim, whatever slew it gives. Trim cells are now held to 65 ps at their loads at SS, which is about 51 ps at TT, with the largest cell always allowed. The same group now sits behind a ``BUFx4`` at 46.4 ps at TT, the tree stage adds 63 trim buffers where it added 91, and the routed stage resizes 13 and adds 5.

.. code-block:: text

   trim by arrival alone:   final: wns  96.7 tns 0.0 hold 11.6   merge loop setup 229.5 ps at SS
   trim held to 65 ps:      final: wns 113.8 tns 0.0 hold 13.1   merge loop setup 116.1 ps at SS

That run gave +273.5 ps of setup at SS and +11.6 ps of hold at FF at 1.176 ns, 107.37 mW and 1.109 % of drop, with the two items of ``scan_en`` open and nothing else failing.

Sign-off
--------

All four configurations of the top ran whole in ``make signoff`` from a fresh clone and stand OPEN on the two items of ``scan_en`` alone (sign-off record, section Sign-off of release 2.2). Against release 2.1, the base revision has 16.1 ps more setup at 1.176 ns and the ECO revision 5.5 ps more, and both about 1 ps more hold. The mean clock arrival by sign-off's measure fell from 411.7 to 361.4 ps, since the tree stage adds 63 trim buffers where it added 91.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-15, top-eco-7
     - top-16, top-eco-8
   * - setup at SS, 1.000 ns, base and ECO
     - +103.9 and +101.6 ps
     - +120.0 and +107.1 ps
   * - setup at SS, 1.176 ns, base and ECO
     - +279.9 and +277.6 ps
     - +296.0 and +283.1 ps
   * - hold at FF, base and ECO
     - +11.5 and +11.5 ps
     - +12.7 and +12.5 ps
   * - setup in scan shift at SS, 1.176 ns, base and ECO
     - +389.9 and +389.4 ps, ``scan_en`` held at 1
     - +358.8 and +357.4 ps, ``scan_en`` timed
   * - merge loop at 1.000 ns, base and ECO
     - +377.8 and +376.0 ps
     - +366.8 and +366.6 ps
   * - arrivals at the partitions (budget)
     - ``row_valid`` 704.8 (750), ``row_data`` 759.2 (780), ``sum_data`` 542.3 (630) ps
     - ``row_valid`` 695.7, ``row_data`` 724.1, ``sum_data`` 591.8 ps
   * - ``scan_en`` at the partitions in shift (5 ns)
     - not timed
     - 4,328.0 ps at the latest (SS), +71.9 ps at the earliest (FF)
   * - interface registers against the partitions' leaf arrival (15 ps)
     - -0.5 to +12.4 ps at SS, -14.8 to -6.2 ps at FF
     - -10.0 to +6.7 ps at SS, -12.6 to +5.0 ps at FF
   * - power, whole workload, 1.000 ns and 1.176 ns
     - 120.0 and 107.5 mW
     - 119.7 and 107.3 mW
   * - static drop, 1.000 ns and 1.176 ns
     - 1.345 % and 1.184 %
     - 1.281 % and 1.129 %
   * - placed cells at the top, with the spares
     - 19,733
     - 20,129
