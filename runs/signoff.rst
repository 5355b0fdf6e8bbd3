Whole sign-off runs on part-8, top-7 and top-8
==============================================

Both levels went through ``make signoff``: the partition's run with four cores and the top's with twelve, each with ``--record``, which writes its figures to ``signoff.csv``. The partition's run took 15 minutes and the top's 16, most of it in DRC.

Partition
---------

The partition's run on part-8 ended open, with every check passed but the RTL comparison, whose fault is the command's (``signoff/pending``):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 841 s
           fail registers: 352 of 2068 registers' next states differ from the RTL: element_q[0][10], ...
   PASS  drc          3 of 3 items passed, 876 s
   PASS  mutants      2 of 2 items passed, 904 s
   SIGNOFF OPEN cmb_part (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The check numbers a bus that does not start at bit 0 from 0, so ``element_q[k]``, declared as ``[31:8]``, is paired with the wrong bits. The project's own equivalence check (``make part-equivalence-final``) proves the routed netlist equal to the RTL with ``scan_en`` held at 0.

The mutant check passed its bars with five survivors: two sticky terms and a normalization bit of the rounding adders, a cancellation test of a level-1 adder, and the partition reset of the row valid pipeline. Their tests are listed in the testbench's description (``tests/README.rst``).

Top
---

The top needed three whole runs. The first stopped after these two failures:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 310 s
           fail shorts: 89 shorts: VDD to VSS to _0308_ to _0342_, _0282_ to _0288_ to _0290_, ...
   FAIL  ir           1 of 2 items passed, 452 s
           fail drop/VDD: 3.2671 % (at most 2.5), 22.9 mV at hold4407 (361.071, 3.78)

The partition's abstract, written with a bloat of 1, merged each north pin's own wire with the supply stripe beside it, and the stripe became part of the pin. The south strip's M5 stripes stopped short of its top rail. Both are described in `top_frozen_outline.rst <top_frozen_outline.rst>`_. After the fixes, routing, LVS, power and drop passed in a run of those checks alone, and the top went through its second whole run:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 890 s
           fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (36.16, 141.97) in cmb_top, (110.94, 141.97) in cmb_top; stock blocks have none
   OPEN  levels       0 of 1 items passed, 0 s
           fail cmb_part: build/signoff/cmb_part/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL cmb_top (not signed off): 27 passed; failed: drc; open: levels

Both markers sat on north pins, where the top's router had stepped from M4 to M5 on the pin beside a via of the partition's own wire. The abstract holds no cut shapes, so it now blocks V1 to V5 over the whole partition and the top's vias stay outside it.

The levels check follows the partition's verdict, so it stays open while the partition's RTL comparison is.

The third whole run of the top passed every check but levels:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 876 s
   PASS  drc          3 of 3 items passed, 942 s
           note: the deck ran on 125 of the die's 624 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail cmb_part: build/signoff/cmb_part/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN cmb_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cmb_part (part-8)
     - cmb_top (top-7)
   * - verdict
     - OPEN (rtl, a fault of the command)
     - OPEN (levels, which follows the partition)
   * - setup, functional mode, SS
     - +47.3 ps
     - +67.0 ps
   * - hold, FF
     - +7.9 ps
     - +11.0 ps
   * - setup, shift mode, SS
     - passed
     - +313.9 ps
   * - mean clock arrival at SS
     - 147.3 ps
     - 442.0 ps
   * - clock skew, largest clock slew
     - 9.1 ps, 31.6 ps
     - 37.3 ps, 33.1 ps
   * - power on the workload
     - 15.48 mW
     - 128.35 mW, the partitions' 15.48 mW each included
   * - static drop
     - 0.26 %
     - 1.43 % (VSS), 1.33 % (VDD)
   * - line and branch coverage
     - (tested through the top)
     - 99.7 %, 99.2 %
   * - mutants caught
     - 26 of 30, and 19 of 20 in control logic (four of the five survivors now caught by new records)
     - 100 %, and 100 % in control logic
   * - DRC, LVS, routing
     - pass
     - pass

The DRC check ran the deck on a draw of windows (36 of 70 for the partition, 125 of 624 for the top), and does not judge the 13 rules that stock blocks break too. The register files' timing and power rest on their typical view and are estimates.

The project's own scripts (``make signoff-scripts``) ran after the top's third run, on the sign-off parasitics of both levels. The scan flush passed on all 28 chains of the top and the three of the partition, and the four-state reset check and the targets passed. Flat timing first failed at FF on the spine registers, which lay -18.6 to +0.6 ps from the mean of all partitions' command registers, against 15 ps. A spine register feeds one partition's command registers only, so the check now judges each partition's command interface on its own. It then passes in both modes at SS and FF:

.. code-block:: text

   ok    func SS  setup slack +190.3 ps across the boundary, row_valid to u_part7/u_row_gate.u_icg/ENA
   ok    func FF  hold slack +35.9 ps across the boundary, spine[4].write_slot_q[3]$_DFF_P_/QN to u_part4/write_slot_q[3]$_DFF_P_/D
   ok    func FF  sum output: 14 top and 512 partition registers, spread 17.2 ps, top -13.0 to -8.8 ps from the partitions' mean (budget 15), ...
   ok    func FF  spine to command, u_part1: 34 top and 132 partition registers, spread 14.6 ps, top -13.1 to -5.9 ps from the partitions' mean (budget 15), ...
   FLAT TIMING PASS func FF

Every interface register of the top is early at FF, by up to 13.1 ps, because the partition's tree slows less from FF to SS than the top's leaf paths.

make signoff on part-8 and top-8
--------------------------------

After the input stage's reset window was fixed (`top_reset_window.rst <top_reset_window.rst>`_), the top was built again as top-8, and ``make signoff`` ran both levels and the project's scripts. A whole run of the top before it had failed its levels check, because the partition's testbench reads the top's RTL:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail cmb_part: build/signoff/cmb_part/report.json says OPEN, but changed since: rtl/top/cmb_input.sv

``make signoff`` repeated the partition's run first. Both levels then ended open as before, every other check passed, and so did the project's scripts:

.. code-block:: text

   SIGNOFF OPEN cmb_part (not signed off): 26 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN cmb_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff scripts passed
   not signed off: cmb_part cmb_top

.. list-table::
   :header-rows: 1

   * - Figure
     - cmb_part (part-8)
     - cmb_top (top-8)
   * - setup, functional mode, SS
     - +47.3 ps
     - +95.8 ps
   * - hold, FF
     - +7.9 ps
     - +10.0 ps
   * - setup, shift mode, SS
     - passed
     - +276.1 ps
   * - mean clock arrival at SS
     - 147.3 ps
     - 445.3 ps
   * - power on the workload
     - 15.48 mW
     - 128.50 mW
   * - static drop
     - 0.26 %
     - 1.33 % (VDD), 1.27 % (VSS)
   * - mutants caught
     - 30 of 30, and 19 of 20 in control logic (survivor 95, a listed miss)
     - 100 %, and 100 % in control logic
   * - line and branch coverage
     - (tested through the top)
     - 99.7 %, 99.2 %
   * - flat timing across the boundary
     - setup +177.2 ps at SS, hold +37.5 ps at FF
     -
   * - interface registers against their partitions' port registers (flat)
     - -7.6 to +7.2 ps at SS, -10.9 to -0.1 ps at FF
     -

The flat-timing figures hold for both levels together and stand in the first column only.

``make signoff`` ran once more after the partition's final stage began to read its extraction back from SPEF, which rewrote the partition's GDS with a new date and nothing else. Both levels gave the same verdicts and figures, and the project's scripts passed again.

make signoff from a fresh clone: part-9, top-9 and top-eco-2
------------------------------------------------------------

``make signoff`` ran in a fresh clone with an empty ``build/``. It rebuilt the partition, the top and the ECO revision from synthesis, ran the sign-off command on each level with ``--record``, and then the project's scripts on both revisions. The clone was made at commit ``a12ea16``. While the top's run went on, the clone was brought to commit ``5de838a``, whose ECO RTL patch keeps the base revision's marker terms, and the ECO revision's RTL copy, its synthesized netlist and its layout were made again before its own run began. The layout came out identical. Nothing that the partition's or the top's runs read differs between the two commits. The netlists and DEFs of all three levels are byte for byte those built in the working tree. The run took 60 minutes.

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   FAIL  func FF  spine to command, u_part6: 34 top and 132 partition registers, spread 18.4 ps, top -15.2 to -6.2 ps from the partitions' mean (budget 15), ...
   signoff scripts failed: flat-timing
   not signed off: scripts eco-scripts

Every level passed. Of the project's scripts, the scan flush (3 chains in the partition, 28 at the top), the four-state reset check (209 and 814 samples) and the targets passed on both revisions, and so did the ECO's cell count (62 added, none moved). Flat timing passed at SS in both modes and failed at FF in both modes on one interface, the spine registers of ``u_part6``, which lie up to 15.2 ps early against the 15 ps budget. The ECO revision shares the base's clock tree, so it gives the same figure. The miss stands in ``signoff/pending``. The ECO proof (``make eco-proof``) was added to ``make signoff`` after this run and was run alone on the same clone: equivalent, exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - cmb_part (part-9)
     - cmb_top (top-9)
     - cmb_top_eco (top-eco-2)
   * - setup, functional mode, SS
     - +47.4 ps
     - +64.3 ps
     - +58.5 ps
   * - hold, FF
     - +6.7 ps
     - +11.4 ps
     - +11.4 ps
   * - setup, shift mode, SS
     - +5,448.6 ps
     - +232.8 ps
     - +232.4 ps
   * - static drop, VDD and VSS
     - 0.27 %, 0.29 %
     - 1.33 %, 1.81 %
     - 1.33 %, 1.85 %
   * - power on the workload
     - 15.45 mW
     - 128.2 mW
     - 128.2 mW
   * - pass overhead, latency (testbench)
     - 8, 13 cycles
     - 8, 13 cycles
     - 0, 13 cycles
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - cells added or moved against the base
     -
     -
     - 62, none moved (frozen: ports, pins, pin order, outline, clock tree, placement, layers V7 to M9)
   * - flat timing across the boundary
     - setup +125.2 ps at SS, hold +34.9 ps at FF
     - (both levels together)
     - the same

Release runs
~~~~~~~~~~~~

After ``make signoff``, ``signoff run signoff/NAME.toml --release`` ran in the same clone on each level with its own ``--out`` (``build/release/NAME``):

.. code-block:: text

   SIGNOFF PASS cmb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cmb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then built the hand-off of the partition and both revisions of the top in the same clone in 20 minutes. Each plain SDC read in a fresh timing session with the same slack as the committed SDC (``HANDOFF SDC PASS`` for both modes of all three), and the pin tables of the integration notes matched both top revisions. The release bars pass at every level, and the design is still not signed off, because the project's flat timing misses at FF as stated above.

make signoff from a fresh clone: part-9, top-10 and top-eco-3
-------------------------------------------------------------

After the interface trim was changed (`interface_trim.rst <interface_trim.rst>`_), ``make signoff`` ran again in a new clone at commit ``d4e8823`` with an empty ``build/``. It rebuilt all three levels from synthesis, ran the sign-off command on each with ``--record``, then the project's scripts on both revisions, the ECO's cell count and the ECO proof. The run took 55 minutes.

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS 3 chains
   SCAN SHIFT PASS 28 chains
   RESET XCHECK PASS 209 samples
   RESET XCHECK PASS 814 samples
   TARGETS PASS
   FLAT TIMING PASS func SS
   FLAT TIMING PASS func FF
   FLAT TIMING PASS shift SS
   FLAT TIMING PASS shift FF
   signoff scripts passed
   PASS  62 cells added or moved, within the limit of 250
   Verdict: EQUIVALENT (exit 0)
   signed off at every level

The scripts' lines are those of the base revision, and the ECO revision's gave the same verdicts. The partition is part-9 again, built anew from the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - cmb_part (part-9)
     - cmb_top (top-10)
     - cmb_top_eco (top-eco-3)
   * - setup, functional mode, SS
     - +47.4 ps
     - +64.3 ps
     - +58.5 ps
   * - hold, FF
     - +6.7 ps
     - +11.4 ps
     - +11.4 ps
   * - setup, shift mode, SS
     - +5,448.6 ps
     - +232.8 ps
     - +232.4 ps
   * - static drop, VDD and VSS
     - 0.27 %, 0.29 %
     - 1.33 %, 1.81 %
     - 1.33 %, 1.85 %
   * - power on the workload
     - 15.45 mW
     - 128.1 mW
     - 128.2 mW
   * - placed cells, fill and taps left out
     - 16,240
     - 17,580
     - 17,642
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - flat timing across the boundary
     - setup +122.9 ps at SS, hold +37.6 ps at FF
     - (both levels together)
     - setup +123.0 ps at SS, hold +37.6 ps at FF
   * - top registers against their partitions' registers
     - -5.5 to +7.2 ps at SS, -10.2 to -3.8 ps at FF
     - (both levels together)
     - the same within 0.1 ps

Power and drop rest on the register files' typical-only views and are estimates.

Release runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was then brought to commit ``5f274e7``, which empties ``signoff/pending`` and records the figures above, and changes no input of any level. ``signoff run signoff/NAME.toml --release`` ran on each level with its own ``--out`` (``build/release/NAME``), one at a time:

.. code-block:: text

   SIGNOFF PASS cmb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cmb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

They took 21, 15 and 16 minutes. ``make handoff`` then built the hand-off of the partition and both revisions of the top in the same clone in 16 minutes. Each plain SDC read in a fresh timing session with the same slack as the committed SDC (``HANDOFF SDC PASS`` for both modes of all three), and the pin tables of the integration notes matched both top revisions (``PIN TABLE PASS``).

make signoff from a fresh clone: part-9, top-11 and top-eco-4
-------------------------------------------------------------

With the spare cells in the base top and the ECO revision made on them in metal alone (`spares.rst <spares.rst>`_), ``make signoff`` ran in a new clone at commit ``9f90535`` with an empty ``build/``. It rebuilt all three levels from synthesis, ran the sign-off command on each with ``--record``, then the project's scripts on both revisions, the ECO's cell count and the ECO proof. The run took 97 minutes, beside DRC draws on the same machine.

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS 28 chains
   RESET XCHECK PASS 814 samples
   TARGETS PASS
   FLAT TIMING PASS func SS
   FLAT TIMING PASS func FF
   FLAT TIMING PASS shift SS
   FLAT TIMING PASS shift FF
   PASS  0 cells added or moved, within the limit of 250
   Verdict: EQUIVALENT (exit 0)
   signed off at every level

The scripts gave the same verdicts on both revisions. Sign-off's frozen check of the ECO revision kept ``base_layers`` with the placement, pins, outline and clock tree: 0 cells added, removed, resized or moved, and 222 nets routed again. Its equivalence and RTL checks passed with the 26 spare flip-flops, which have no counterpart in the RTL, in the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - cmb_part (part-9)
     - cmb_top (top-11)
     - cmb_top_eco (top-eco-4)
   * - setup, functional mode, SS
     - +47.4 ps
     - +79.0 ps
     - +70.7 ps
   * - hold, FF
     - +6.7 ps
     - +11.7 ps
     - +11.7 ps
   * - setup, shift mode, SS
     - +5,448.6 ps
     - +289.5 ps
     - +288.4 ps
   * - static drop, VDD and VSS
     - 0.27 %, 0.29 %
     - 1.33 %, 1.50 %
     - 1.33 %, 1.53 %
   * - power on the workload
     - 15.45 mW
     - 128.0 mW
     - 128.1 mW
   * - placed cells, fill and taps left out (sign-off's count)
     - 16,240
     - 17,622, 436 spares among them
     - 17,622
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - flat timing across the boundary
     - setup +191.8 ps at SS, hold +36.5 ps at FF
     - (both levels together)
     - setup +192.7 ps at SS, hold +36.5 ps at FF
   * - top registers against their partitions' registers
     - -3.3 to +9.8 ps at SS, -11.7 to +1.3 ps at FF
     - (both levels together)
     - the same

Against release 1.1 (part-9, top-10 and top-eco-3) every sign-off margin grew or held: setup by 14.7 ps at the top and 12.2 ps in the ECO revision, hold by 0.3 ps, the drop at VSS fell. Two figures of the project's flat timing came out slightly lower on the rebuilt top, both within their limits: the interface registers lie up to 11.7 ps early at FF against 10.2 ps (budget 15 ps), on the spine of ``u_part4``, and hold across the boundary is +36.5 ps against +37.6 ps. The partition is part-9 again, byte for byte.

Power and drop rest on the register files' typical-only views and are estimates.

Release runs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was then brought to commit ``f6c5b24``, which records the figures above and changes no input of any level. ``signoff run signoff/NAME.toml --release`` ran on each level with its own ``--out`` (``build/release/NAME``), one at a time:

.. code-block:: text

   SIGNOFF PASS cmb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cmb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

They took 10, 12 and 22 minutes, beside DRC draws on the same machine.
``make handoff`` then built the hand-off of the partition and both revisions of the top in the same clone in 20 minutes. Each plain SDC read in a fresh timing session with the same slack as the committed SDC (``HANDOFF SDC PASS`` for both modes of all three), and the pin tables of the integration notes matched both top revisions (``PIN TABLE PASS``).

The 850 MHz grade after the testbench of both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench now counts the trace from the first pass's mask load, carries new references, reaches the pass end of review case R25 and sweeps mask writes into a pass-end cycle, and the partition's port budgets became 750, 780 and 630 ps for ``row_valid``, ``row_data`` and ``sum_data``. The databases of part-9, top-11 and top-eco-4 did not change. The checks that these touch ran again on them, each with its own ``--out``, at commit ``1f021de``, whose testbench differs from that of ``35c240e`` only in the name of the review case in three messages:

.. code-block:: text

   cmb_part      whole run, --record       SIGNOFF PASS cmb_part: 28 passed
   cmb_top       lock,design,bench,gatesim,coverage,mutants   6 passed
                 bench,placement,goals     3 passed (goals need the die area of placement)
   cmb_top_eco   lock,design,bench,gatesim,coverage,mutants,placement,frozen,goals   9 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_part``
     - ``cmb_top``
     - ``cmb_top_eco``
   * - bench runs, pass overhead, latency
     - 12 of 12, 8, 13
     - 12 of 12, 8, 13
     - 12 of 12, 0, 13
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - lines and branches covered
     - 98.7 %, 98.4 %
     - 99.7 %, 99.2 %
     - 98.7 %, 98.8 %
   * - mutants caught, all and control
     - 30 of 30, 19 of 20 (survivor 95, the listed miss)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - goals
     - passed
     - passed (die 58,360 um2)
     - passed, 0 cells added or moved
   * - setup at SS, hold at FF
     - +47.4 ps, +6.7 ps on the new budgets
     - not run again (+79.0 ps, +11.7 ps with the constraints of ``CORE_PERIOD_PS``, checks slack, sdc, constrained and exceptions)
     - not run again

No figure moved. The partition's whole run on the new budgets is its sign-off run of record. The sign-off of the tops at 850 MHz stays that of release 1.2, whose constraints the new form gives unchanged: the slack, sdc, constrained and exceptions checks of ``cmb_top`` on top-11 with the constraints that read ``CORE_PERIOD_PS`` gave +79.0 ps and +11.7 ps again, and the partition views written with the new budgets are byte-identical to release 1.2's.

The 1 GHz configurations on the layouts of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three configurations of the 1 GHz grade ran on the unchanged databases of part-9, top-11 and top-eco-4 at commit ``9c04672``, the partition as a whole run with ``--record`` and then both tops with every check but ``drc``, each with its own ``--out`` under ``build/signoff``. The tops' DRC was left out because they read the same GDS as the 850 MHz runs, whose DRC passed. The misses are the slack of the layouts closed at 1.176 ns, and the tops' levels check, which finds the ``cmb_part_1000`` run open. All of them stand in ``signoff/pending``, so the partition's verdict is open.

.. code-block:: text

   SIGNOFF OPEN cmb_part_1000 (not signed off): 27 passed; open: slack
   SIGNOFF PARTIAL cmb_top_1000 (not signed off): 26 passed; open: slack, levels; not run: drc
   SIGNOFF PARTIAL cmb_top_eco_1000 (not signed off): 27 passed; open: slack, levels; not run: drc
   fail setup/func/SS: -0.12861 ns, g_accumulator[2].u_accumulator.u_level1.small_aligned_q[13] to ...sum[28]; 795 of 4323 endpoints miss
   fail setup/func/SS: -0.097047 ns, u_merge.loser1[0] to u_merge.next[21]; 556 of 7153 endpoints miss
   fail setup/func/SS: -0.10534 ns, u_merge.loser1[0] to u_merge.state[5]; 554 of 7145 endpoints miss
   fail min_period/func/SS: -0.13564 ns, u_part0/clk; 8 of 8 endpoints miss
   fail cmb_part: build/signoff/cmb_part_1000/report.json says OPEN

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_part_1000``
     - ``cmb_top_1000``
     - ``cmb_top_eco_1000``
   * - setup at SS, hold at FF
     - -128.6 ps, +6.7 ps
     - -97.0 ps, +11.7 ps
     - -105.3 ps, +11.7 ps
   * - power on the workload at 1.000 ns
     - 17.59 mW (15.45 mW at 850 MHz)
     - 145.9 mW
     - 145.9 mW
   * - static drop, worst rail
     - 0.342 % (0.29 %)
     - 1.71 % (1.50 %)
     - 1.74 % (1.53 %)
   * - bench, pass overhead, latency
     - 12 of 12, 8, 13
     - 12 of 12, 8, 13
     - 12 of 12, 0, 13
   * - lines and branches covered, mutants
     - 98.7 %, 98.4 %, 30 of 30 and 19 of 20
     - 99.7 %, 99.2 %, 30 of 30 and 20 of 20
     - 98.7 %, 98.8 %, 30 of 30 and 20 of 20

Gate-level simulation, equivalence, the RTL comparison, crossings, the grid, routing, LVS, the clocks, electrical limits, the constraints checks and the goals passed in all three. The power and drop at 1 GHz match the specification's estimates (section Power and IR drop at 1 GHz: about 18 mW, 0.34 % and 1.75 %).

Sign-off of release 2.0
-----------------------

Release 2.0 carries the 1 GHz grade on the layouts of part-12, top-14 and the ECO revision. Each configuration of the grade had run on its own before, and ``make signoff`` had run whole in its six-configuration form once, early, on the layouts of release 1.2 at commit ``f2b45bb``. That run found that the levels check of the 850 MHz tops read the 1 GHz partition's report, since both partition runs now stand under ``build/signoff``, and it was fixed (commit ``44689fb``). The machine of that run was replaced before its log was kept, so its later results are not recorded.

make signoff from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in a fresh clone at commit ``257cd8e`` with an empty ``build/``. It rebuilt the partition, the top and the ECO revision from synthesis at six threads, and the layouts came out as part-12 and top-14 (17,811 partition cells at 53.3 %, final stage +14.3 ps, and the top's final stage +58.3 ps and +11.0 ps, as recorded), with the ECO revision top-eco-5 on them. The first call asked for release runs with ``--record``, which the command refuses ("CI and releases compare figures with the record"), so its six runs stopped at once, while the rebuild and the project's scripts ran. ``make signoff`` then ran again in the same clone on the layouts just built and made the six runs with ``--record``, one at a time, and the scripts on both revisions at both periods. The six runs took from 23:23 to 01:19, 30 minutes a partition run on four cores and 17 to 35 minutes a top run on twelve.

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_part_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cmb_top_eco_1000 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS 3 chains / SCAN SHIFT PASS 28 chains       (both revisions)
   RESET XCHECK PASS 209 samples / RESET XCHECK PASS 814 samples
   TARGETS PASS
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF       (base and ECO at 1.176 ns and 1.000 ns)
   PASS  0 cells added or moved, within the limit of 250
   Verdict: EQUIVALENT (exit 0)                                  (ECO proof)
   850 MHz grade signed off at every level
   1 GHz grade not signed off: cmb_top_eco_1000

The open item was the ECO revision's setup at 1.000 ns, -160.2 ps at SS through its pass end, which ``signoff/pending`` listed. Every other check of the six runs and every script passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_part``
     - ``cmb_part_1000``
     - ``cmb_top``
     - ``cmb_top_1000``
     - ``cmb_top_eco`` (top-eco-5)
   * - setup at SS, functional mode
     - +192.8 ps
     - +16.8 ps
     - +249.3 ps
     - +73.3 ps
     - +15.8 ps
   * - hold at FF
     - +7.1 ps
     - +7.1 ps
     - +11.1 ps
     - +11.1 ps
     - +11.1 ps
   * - setup at SS, scan shift mode
     - +5,560.7 ps
     - +5,560.7 ps
     - +298.0 ps
     - +122.0 ps
     - +297.6 ps
   * - power on the workload
     - 15.60 mW
     - 17.76 mW
     - 128.5 mW
     - 146.5 mW
     - 128.6 mW
   * - static drop, worst rail
     - 0.274 %
     - 0.322 %
     - 1.336 %
     - 1.521 %
     - 1.336 %
   * - clock insertion and skew at SS
     - 142.0 ps, 8.7 ps
     - the same
     - 355.2 ps, 29.7 ps
     - the same
     - 355.2 ps, 29.7 ps
   * - lines and branches covered
     - 98.7 %, 98.4 %
     - the same
     - 99.7 %, 99.1 %
     - the same
     - 98.8 %, 98.7 %
   * - mutants caught, all and control
     - 30 of 30, 19 of 20 (the listed miss)
     - the same
     - 29 of 30, 19 of 20
     - the same
     - 30 of 30, 20 of 20
   * - bench runs, pass overhead, latency
     - 12 of 12, 8, 13
     - the same
     - 12 of 12, 8, 13
     - the same
     - 12 of 12, 0, 13
   * - DRC in the default draw
     - 0 judged, 10,568 stock markers
     - the same
     - 0 judged, 70,368 stock markers
     - the same
     - 0 judged, 70,474 stock markers

``cmb_top_eco_1000`` gave the same figures as ``cmb_top_eco`` but for setup (-160.2 ps, 90 of 6,793 endpoints) and its power and drop at 1 GHz. The shift mode's setup of the top falls at 1.000 ns because its worst path is a crossing from ``reg_clk`` into the merge (``u_reg_port.request_index[1]`` to ``u_merge.precedes[3]``), whose ``set_max_delay`` of one core period the constraints give in both modes.

The two survivors of the top's mutant run are the input stage's ``finished[0]`` held at 0 and the row-end count raised across a row-end pop. The locked testbench does not reach either, and the extra testbench of the AHEAD rule was written for them (``tests/README.rst``, Mutants). With it the mutant run of ``cmb_top`` catches 30 of 30 and 20 of 20, in a run of its own; a release run counts the locked testbench alone.

Flat timing on sign-off's parasitics, with every partition arrival within its budget:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.176 ns
     - 1.000 ns
   * - setup across the boundary at SS, ``row_valid`` into ``u_part7``
     - +245.9 ps
     - +69.9 ps
   * - hold across the boundary at FF
     - +32.0 ps
     - +32.0 ps
   * - arrivals at the partition's pins (budget)
     - ``row_valid`` 735.5 ps (750), ``row_data`` 703.4 ps (780), ``sum_data`` 535.9 ps (630), commands 193.0 ps (250), ``part_rst_n`` 149.5 ps (300)
     - the same arrivals
   * - interface registers against the partitions' mean leaf arrival (budget 15 ps)
     - -7.9 to +6.2 ps at SS, -8.7 to -1.2 ps at FF
     - the same

The ECO revision top-eco-6
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO that ships forms its pass end from the stream registers' outputs (run records top-eco-5 and top-eco-6). The same clone was brought to commit ``b1447b0``, which changes the ECO's gate-level patch, its connection table and its generator, the extra testbench of the base tops and documents, and no file that the partition's or the base top's runs read. ``make top-eco-final top-eco-synth eco-bench-src`` built the ECO revision again on the base of the clone, and its DEF is byte for byte that of top-eco-6 in the working tree. Its two configurations then ran whole with ``--record``, and the ECO's scripts after them as ``make signoff`` runs them: the checks on the ECO revision at 1.176 ns, the cell count, the proof (``make eco-proof``, run just before) and flat timing at 1.000 ns.

.. code-block:: text

   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco_1000: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS 3 chains and 28 chains, RESET XCHECK PASS 209 and 814 samples, TARGETS PASS
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF         (at 1.176 ns and at 1.000 ns)
   PASS  0 cells added or moved, within the limit of 250
   Verdict: EQUIVALENT (exit 0)
   12 of 43 layers differ
   LAYERS PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_top_eco``
     - ``cmb_top_eco_1000``
   * - setup at SS, functional mode
     - +233.2 ps
     - +57.2 ps
   * - hold at FF
     - +11.2 ps
     - +11.2 ps
   * - setup at SS, scan shift mode
     - +297.4 ps
     - +121.4 ps
   * - power on the workload, static drop
     - 128.6 mW, 1.336 %
     - 146.5 mW, 1.522 %
   * - lines and branches covered, mutants
     - 98.8 %, 98.7 %, 30 of 30 and 20 of 20
     - the same
   * - frozen and goals
     - no cell added, removed, resized or moved, base layers and clock tree unchanged; pass overhead 0, latency 13
     - the same
   * - flat timing across the boundary
     - +245.6 ps at SS, +31.7 ps at FF
     - +69.6 ps at SS
   * - interface registers against the partitions' mean leaf arrival
     - -7.8 to +6.2 ps at SS, -8.7 to -1.2 ps at FF
     - the same

With these two runs every configuration of both grades has given SIGNOFF PASS in this clone, and every script has passed. The six runs were not made again in one call of ``make signoff`` after the ECO changed, since no input of the other four had changed.

Release runs of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release`` ran ``signoff run --release`` on each configuration in its own folder (``build/release/NAME``), one at a time, in the same clone: the four configurations of the partition and the base top at commit ``d38e704``, which records the figures of ``make signoff``, and the ECO revision's two at commit ``b73b3e2``, which records theirs.

.. code-block:: text

   SIGNOFF PASS cmb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_part_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cmb_top_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cmb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cmb_top_eco_1000: 31 passed; not applicable: antenna, rebuilt, faults

A release run counts the locked testbench alone, so the top's mutant run there is 29 of 30 and 19 of 20, the two survivors that the extra testbench catches. The partition's runs took 21 minutes each on four cores and the top's 16 to 16 on twelve.

Hand-off and landing checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` built the hand-off of the partition and of both revisions of the top in the same clone, after the ECO revision was rebuilt: one set of views a level, and an SDC of each mode for each grade. Every plain SDC read in a fresh timing session with the same slack as the committed SDC (``HANDOFF SDC PASS`` for both modes of both grades at all three levels, 12 checks), and the pin tables of the integration notes matched both top revisions (``PIN TABLE PASS``).

The landing checks (``.ci/run``, ``make ci``) passed in a fresh clone at commit ``accada4`` with an empty home folder: 15 passed, 0 failed.

Sign-off of release 2.1
-----------------------

Release 2.1 gates the register files' clocks (specification, section Register-file clock gating) on the layouts of part-13, top-15 and top-eco-7. ``make signoff`` ran in a fresh clone at commit ``bff92d6`` with an empty ``build/``, from 10:08 to 12:34 (146 minutes). It built the partition, its views, the top and the ECO revision from synthesis at six threads, and their DEF files are byte for byte those of the working tree. It then made the six runs with ``--record``, one at a time, four cores for a partition run and eight for a top run, and the project's scripts on both revisions at both periods.

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_part_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cmb_top_eco_1000: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS 3 chains / SCAN SHIFT PASS 28 chains       (both revisions)
   RESET XCHECK PASS 209 samples / RESET XCHECK PASS 814 samples
   TARGETS PASS
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF       (base and ECO at 1.176 ns and 1.000 ns)
   MERGE PATHS PASS                                            (base and ECO at 1.176 ns and 1.000 ns)
   PASS  0 cells added or moved, within the limit of 250
   Verdict: EQUIVALENT (exit 0)                                  (ECO proof)
   850 MHz grade signed off at every level
   1 GHz grade signed off at every level

Every power goal passed in the runs' goals check. The scripts of that commit did not yet hold ``make register-file-timing`` (commit ``ddd8569``). It ran afterwards on the clone's partition and sign-off parasitics and passed at FF and SS (run record of part-13), as did ``make power-gate-edges`` on the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_part``
     - ``cmb_part_1000``
     - ``cmb_top``
     - ``cmb_top_1000``
     - ``cmb_top_eco``
     - ``cmb_top_eco_1000``
   * - setup at SS, functional mode
     - +192.1 ps
     - +16.1 ps
     - +279.9 ps
     - +103.9 ps
     - +277.6 ps
     - +101.6 ps
   * - hold at FF
     - +3.25 ps
     - +3.25 ps
     - +11.5 ps
     - +11.5 ps
     - +11.5 ps
     - +11.5 ps
   * - setup at SS, scan shift mode
     - +5,546.4 ps
     - +5,546.4 ps
     - +389.9 ps
     - +213.9 ps
     - +389.4 ps
     - +213.4 ps
   * - power on the workload (goal)
     - 12.92 mW (13.3)
     - 14.40 mW (15.0)
     - 107.54 mW (110)
     - 120.03 mW (125)
     - 107.58 mW (110)
     - 120.07 mW (125)
   * - static drop, worst rail
     - 0.199 %
     - 0.219 %
     - 1.184 %
     - 1.345 %
     - 1.211 %
     - 1.372 %
   * - clock insertion and skew at SS
     - 147.3 ps, 11.0 ps
     - the same
     - 411.7 ps, 56.7 ps
     - the same
     - 411.7 ps, 56.7 ps
     - the same
   * - lines and branches covered
     - 98.7 %, 98.4 %
     - the same
     - 99.7 %, 99.1 %
     - the same
     - 98.8 %, 98.7 %
     - the same
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - the same
     - 30 of 30, 20 of 20
     - the same
     - 30 of 30, 20 of 20
     - the same
   * - DRC in the default draw
     - 0 judged, 10,723 stock markers
     - the same
     - 0 judged, 70,945 stock markers
     - the same
     - 0 judged, 71,434 stock markers
     - the same

The partition's worst setup and hold paths are its ``row_data`` inputs, which the port budgets set. The partition's two mutant survivors are ``row_valid_q`` without its reset, the listed miss of earlier releases, and the test enable of ``u_sram0``'s write gate held at 1, which no port can show and which ``make power-gate-edges`` catches (tests README, section Known weaknesses). The top's runs count the extra testbench of the AHEAD rule, which catches its two survivors of the locked testbench. The top's mean clock arrival at SS is 56.5 ps later than on top-14 and its skew 27 ps wider by sign-off's measure, while the interface registers stay within their 15 ps of the partitions' leaf arrival and setup improved by 30.6 ps at both periods. That rise was not taken apart.

Flat timing and the merge's path classes on sign-off's parasitics, with every partition arrival within its budget:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.176 ns
     - 1.000 ns
   * - setup across the boundary at SS, ``row_data`` into ``u_part1``
     - +262.9 ps
     - +86.9 ps
   * - hold across the boundary at FF
     - +34.7 ps
     - +34.7 ps
   * - arrivals at the partition's pins (budget)
     - ``row_valid`` 704.8 ps (750), ``row_data`` 759.2 ps (780), ``sum_data`` 542.3 ps (630), commands 203.4 ps (250), ``part_rst_n`` 150.5 ps (300)
     - the same arrivals
   * - interface registers against the partitions' mean leaf arrival (budget 15 ps)
     - -0.5 to +12.4 ps at SS, -14.8 to -6.2 ps at FF
     - the same
   * - merge loop, base and ECO revision
     - +553.8 and +552.0 ps
     - +377.8 and +376.0 ps
   * - merge's worst class, base and ECO revision
     - +347.2 ps (stored row) and +309.3 ps (``head`` and ``next``)
     - +171.2 ps and +133.3 ps

Release runs
~~~~~~~~~~~~

``make release`` then ran in the same clone from 12:35 to 14:30, one configuration at a time with its own folder, against the figures that ``make signoff`` had recorded. It gave SIGNOFF PASS on all six: ``cmb_part`` and ``cmb_part_1000`` with 29 checks passed, ``cmb_top`` and ``cmb_top_1000`` with 30, ``cmb_top_eco`` and ``cmb_top_eco_1000`` with 31. A release run counts the locked testbench alone, so the top's mutant run there catches 29 of 30 and 19 of 20. ``make handoff`` ran beside it in the same clone (38 minutes) and built the views of every level and the SDC of each mode for each grade, with all 12 SDC checks and both pin-table checks passing. The traffic power runs and the further DRC draws ran on the same layouts afterwards (power record, DRC draw record).

Sign-off of release 2.2
-----------------------

Release 2.2 fixes the register port's answer to a core register access that meets a core reset and times ``scan_en`` in scan shift (run record of top-16 and top-eco-8), on the layouts of part-13, top-16 and top-eco-8. ``make signoff`` ran in a fresh clone at commit ``0f416dd`` with an empty ``build/``, from 01:27 to 04:23 (176 minutes). It built the partition, its views, the top and the ECO revision from synthesis at six threads, and their DEF files are byte for byte those of the working tree. It then made the six runs with ``--record``, one at a time, four cores for a partition run and twelve for a top run, and the project's scripts on both revisions at both periods.

.. code-block:: text

   SIGNOFF PASS cmb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_part_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cmb_top (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cmb_top_eco (not signed off): 28 passed; open: constrained, exceptions; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN cmb_top_1000 (not signed off): 27 passed; open: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cmb_top_eco_1000 (not signed off): 28 passed; open: constrained, exceptions; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS 3 chains / SCAN SHIFT PASS 28 chains       (both revisions)
   RESET XCHECK PASS 209 samples / RESET XCHECK PASS 814 samples
   TARGETS PASS
   FLAT TIMING PASS func SS, func FF, shift SS, shift FF       (base and ECO at 1.176 ns and 1.000 ns)
   MERGE PATHS PASS                                            (base and ECO at 1.176 ns and 1.000 ns)
   REGISTER FILES PASS FF, SS
   PASS  0 cells added or moved, within the limit of 250
   Verdict: EQUIVALENT (exit 0)                                  (ECO proof)
   850 MHz grade not signed off: cmb_top cmb_top_eco
   1 GHz grade not signed off: cmb_top_1000 cmb_top_eco_1000

The top's two open items are the two cuts of ``scan_en``'s cross-clock pairs in scan shift, which miss the command's rule that every crossing keeps a bound. They were then listed with ``tool:`` in ``signoff/pending``, and release 2.3 lists them as the design's misses (README, Open items). Nothing else failed in any run. An earlier ``make signoff`` at commit ``5c279e5`` was stopped after ``cmb_top`` failed its clocks check on a trim buffer and its crossings check on the reset pins in shift (run record of top-16 and top-eco-8). ``make release`` then ran in the same clone, from 05:41 to 08:04 (143 minutes), one configuration at a time in a folder of its own, four cores for a partition and twelve for a top:

.. code-block:: text

   SIGNOFF PASS cmb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_part_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cmb_top (not signed off): 28 passed; failed: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL cmb_top_eco (not signed off): 29 passed; failed: constrained, exceptions; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL cmb_top_1000 (not signed off): 28 passed; failed: constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL cmb_top_eco_1000 (not signed off): 29 passed; failed: constrained, exceptions; not applicable: antenna, rebuilt, faults
   release bars not met: cmb_top cmb_top_eco cmb_top_1000 cmb_top_eco_1000

   cmb_top, the two failed checks (the other three top runs give the same items):
   FAIL  exceptions   2 of 3 items passed, 500 s
           fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/cmb_top.shift.sdc:67, set_false_path at constraints/cmb_top.shift.sdc:68 [open: tool: ...]
   FAIL  constrained  18 of 19 items passed, 500 s
           fail crossings/shift: clk to reg_clk: no bound on the paths to spare_u_reg_port0_12/SE, u_core_reset_to_port.stage1$_DFF_P_/SE and 77 more; reg_clk to clk: no bound on the paths to spare_merge00_12/SE, spare_merge01_12/SE and 2940 more [open: tool: ...]

The release bars admit no open item, so the two items of ``scan_en`` that ``make signoff`` left open fail every top configuration there, and nothing else fails. Each release run's check record passed (16 to 18 items), so its main figures lie within 2 % of those that ``make signoff`` recorded; ``cmb_top`` gave the same setup slack (+296.0 ps), hold slack (+12.7 ps) and power (107.26 mW). The two items fail with the same ends and the same lines as in ``make signoff``, on the same version of the command (1.6d).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_part``
     - ``cmb_part_1000``
     - ``cmb_top``
     - ``cmb_top_1000``
     - ``cmb_top_eco``
     - ``cmb_top_eco_1000``
   * - setup at SS, functional mode
     - +192.1 ps
     - +16.1 ps
     - +296.0 ps
     - +120.0 ps
     - +283.1 ps
     - +107.1 ps
   * - hold at FF
     - +3.25 ps
     - +3.25 ps
     - +12.7 ps
     - +12.7 ps
     - +12.5 ps
     - +12.5 ps
   * - setup at SS, scan shift mode
     - +4,546.4 ps
     - +4,546.4 ps
     - +358.8 ps
     - +182.8 ps
     - +357.4 ps
     - +181.4 ps
   * - power on the workload (goal)
     - 12.92 mW (13.3)
     - 14.40 mW (15.0)
     - 107.26 mW (110)
     - 119.71 mW (125)
     - 107.30 mW (110)
     - 119.75 mW (125)
   * - static drop, worst rail
     - 0.199 %
     - 0.219 %
     - 1.129 %
     - 1.281 %
     - 1.156 %
     - 1.309 %
   * - clock insertion and worst clock-pin slew at TT
     - 147.3 ps, 25.3 ps
     - the same
     - 361.4 ps, 45.9 ps
     - the same
     - 361.4 ps, 45.9 ps
     - the same
   * - lines and branches covered
     - 98.7 %, 98.4 %
     - the same
     - 99.7 %, 99.1 %
     - the same
     - 98.8 %, 98.7 %
     - the same
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - the same
     - 30 of 30, 20 of 20
     - the same
     - 30 of 30, 20 of 20
     - the same
   * - DRC in the default draw
     - 0 judged
     - the same
     - 0 judged
     - the same
     - 0 judged
     - the same
   * - open items
     - none
     - none
     - constrained, exceptions (tool)
     - the same
     - the same
     - the same

The partition's two mutant survivors are those of release 2.1 (tests README, section Known weaknesses), and the top's runs count the extra testbenches, which catch the top's two survivors of the locked testbench. Flat timing on sign-off's parasitics gives +273.3 ps at 1.176 ns and +97.3 ps at 1.000 ns across the partition boundary at SS and +34.8 ps of hold at FF, every partition arrival within its budget (``row_valid`` 695.7 of 750 ps, ``row_data`` 724.1 of 780 ps, ``sum_data`` 591.8 of 630 ps), ``scan_en`` at the partitions between +71.9 ps and 4,328.0 ps after their clock against 0 to 5 ns, and the interface registers -10.0 to +6.7 ps at SS and -12.6 to +5.0 ps at FF from the partitions' leaf arrival. The merge's loop keeps +366.8 ps at 1.000 ns and its worst class (input stage to ``precedes``) +124.3 ps. The register files' input hold at FF is +19.7 ps with no buffer on any driven input.
