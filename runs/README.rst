Runs
====

Each row is one run of a level's flow at full size, from the committed sources. Timing is at the slow corner (SS, 0.63 V, 100 C) in functional mode, with scan flops, clock gates, 5 % derates and the setup uncertainty of 35 ps. Runs that stop at placement are timed on ideal clocks, and their hold, also taken at SS, says nothing about the fast corner. Routed runs give sign-off's setup at SS and hold at FF where a sign-off run was made. Overflow is that of the global route. Area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (global / detailed placement)
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `part-1 <cmb_part_plan_outline.rst>`_
     - detailed placement
     - +81.6 / +77.5 ps
     - 0
     - +20.5 ps
     - 0 (10.7 % of tracks used)
     - not routed
     - 43.2 x 146.88 um, 6,345 um2
   * - `part-2 <cmb_part_sized_outline.rst>`_
     - detailed placement
     - +80.5 / +73.4 ps
     - 0
     - +20.2 ps
     - 0 (11.8 % of tracks used)
     - not routed
     - 43.2 x 131.22 um, 5,669 um2
   * - `part-3 <cmb_part_tree_trial.rst>`_
     - trial tree, setup and hold repair (scratch session)
     - +20.3 ps after repair
     - 0
     - +5.8 ps (SS and FF)
     - not routed
     - not routed
     - 43.2 x 131.22 um, 5,669 um2
   * - `part-4 <cmb_part_final_outline.rst>`_
     - detailed placement
     - +49.4 / +43.6 ps
     - 0
     - +20.3 ps
     - 0 (11.9 % of tracks used)
     - not routed
     - 43.2 x 127.98 um, 5,529 um2
   * - `part-5 <cmb_part_north_pins.rst>`_
     - detailed placement
     - +80.9 / +73.1 ps
     - 0
     - +20.3 ps
     - 0 (11.9 % of tracks used)
     - not routed
     - 43.2 x 127.98 um, 5,529 um2
   * - `part-6 <cmb_part_placement_spread.rst>`_
     - detailed placement
     - +93.0 / +92.3 ps
     - 0
     - +21.5 ps
     - 0 (11.9 % of tracks used)
     - not routed
     - 43.2 x 127.98 um, 5,529 um2
   * - `part-7 <cmb_part_routed.rst>`_
     - GDS and sign-off
     - +50.4 ps (sign-off, SS)
     - 0
     - +8.6 ps (sign-off, FF)
     - 0 (17.6 % of tracks used)
     - 0
     - 43.2 x 127.98 um, 5,529 um2
   * - `part-8 <cmb_part_frozen_outline.rst>`_
     - GDS and sign-off (open on the rtl check's tool fault)
     - +47.3 ps (sign-off, SS)
     - 0
     - +7.9 ps (sign-off, FF)
     - 0
     - 0
     - 40.176 x 137.7 um, 5,532 um2
   * - `part-9 <bus_ranges.rst>`_
     - GDS and sign-off (pass, also in ``make signoff``)
     - +47.4 ps (sign-off, SS)
     - 0
     - +6.7 ps (sign-off, FF)
     - 0
     - 0
     - 40.176 x 137.7 um, 5,532 um2
   * - `top-1 <top_first_place.rst>`_
     - detailed placement
     - +44.5 / +35.2 ps
     - 0
     - +19.9 ps
     - not reported
     - not routed
     - 406.08 x 162.0 um, 65,785 um2
   * - `top-2 <top_merge_region.rst>`_
     - detailed placement
     - +47.5 / +27.8 ps
     - 0
     - +19.3 ps
     - not reported
     - not routed
     - 406.08 x 162.0 um, 65,785 um2
   * - `top-3 <top_merge_region.rst>`_
     - detailed placement
     - +43.1 / +100.1 ps
     - 0
     - +20.4 ps
     - not reported
     - not routed
     - 406.08 x 162.0 um, 65,785 um2
   * - `top-4 <top_sized_partition.rst>`_
     - detailed placement
     - +33.1 / +122.9 ps
     - 0
     - +24.2 ps
     - 0 (1.6 % of tracks used)
     - not routed
     - 406.08 x 146.34 um, 59,426 um2
   * - `top-5 <top_settled_rtl.rst>`_
     - detailed placement
     - +37.9 / +88.5 ps
     - 0
     - +22.5 ps
     - 0 (1.6 % of tracks used)
     - not routed
     - 406.08 x 146.34 um, 59,426 um2
   * - `top-6 <top_routed.rst>`_
     - GDS
     - +70.7 ps (extracted, SS; sign-off's timing +83.0 ps)
     - 0
     - +11.3 ps (extracted, FF; sign-off's timing +11.4 ps)
     - 0 (2.1 % of tracks used)
     - 0 router markers
     - 406.08 x 143.1 um, 58,111 um2
   * - `top-7 <top_frozen_outline.rst>`_
     - GDS and sign-off (open on levels)
     - +67.0 ps (sign-off, SS)
     - 0
     - +11.0 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-8 <top_reset_window.rst>`_
     - GDS and sign-off (open on levels)
     - +95.8 ps (sign-off, SS)
     - 0
     - +10.0 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-9 <bus_ranges.rst>`_
     - GDS and sign-off (pass in ``make signoff``)
     - +64.3 ps (sign-off, SS)
     - 0
     - +11.4 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-1 <top_eco.rst>`_
     - ECO stage on top-9, first patch, routed (partial sign-off: slack fails)
     - -520.7 ps (stage's extraction), -561.9 ps (sign-off, SS)
     - not recorded
     - +60.7 ps through the patch (FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-2 <top_eco.rst>`_
     - ECO stage on top-9, GDS and sign-off (pass in ``make signoff``)
     - +58.5 ps (sign-off, SS)
     - 0
     - +11.4 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-10 <interface_trim.rst>`_
     - GDS and sign-off (pass in ``make signoff``, with flat timing)
     - +64.3 ps (sign-off, SS)
     - 0
     - +11.4 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-3 <interface_trim.rst>`_
     - ECO stage on top-10, GDS and sign-off (pass in ``make signoff``, with flat timing)
     - +58.5 ps (sign-off, SS)
     - 0
     - +11.4 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-11 <spares.rst>`_
     - GDS and sign-off with 436 spare cells (pass in ``make signoff``, with flat timing)
     - +79.0 ps (sign-off, SS)
     - 0
     - +11.7 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-4 <spares.rst>`_
     - metal-only ECO stage on top-11's spares, GDS and sign-off (pass in ``make signoff``, with flat timing and ``base_layers`` frozen)
     - +70.7 ps (sign-off, SS)
     - 0
     - +11.7 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `part-10 <grade_1000_trial.rst>`_
     - detailed placement at 1.000 ns (trial)
     - +53.7 / +38.8 ps
     - 0
     - +15.8 ps
     - 0 (13.0 % of tracks used)
     - not routed
     - 40.176 x 137.7 um, 5,532 um2
   * - `top-12 <grade_1000_trial.rst>`_
     - detailed placement at 1.000 ns (trial)
     - +27.3 / -6.9 ps
     - -6.9 ps (one scan link)
     - +2.4 ps
     - 0 (3.4 % of tracks used)
     - not routed
     - 381.888 x 152.82 um, 58,360 um2
   * - `part-11 <cmb_part_1000_closure.rst>`_
     - GDS at 1.000 ns from part-10's placement, slack and electrical sign-off at both periods
     - +18.1 ps (sign-off at 1.000 ns, SS)
     - 0
     - +10.6 ps (sign-off, FF)
     - 0
     - 0
     - 40.176 x 137.7 um, 5,532 um2
   * - `part-12 <cmb_part_1000_closure.rst>`_
     - GDS at 1.000 ns, synthesis with the area goal and a smaller tree root, slack and electrical sign-off at both periods
     - +16.8 ps (sign-off at 1.000 ns, SS), +192.8 ps at 1.176 ns
     - 0
     - +7.1 ps (sign-off, FF)
     - 0
     - 0
     - 40.176 x 137.7 um, 5,532 um2
   * - `top-13 <top_1000_closure.rst>`_
     - GDS at 1.000 ns with the first restructured merge, slack, electrical and clocks sign-off at 1.000 ns
     - +75.1 ps (sign-off at 1.000 ns, SS)
     - 0
     - +10.8 ps (sign-off, FF)
     - not recorded (its logs were overwritten by top-14)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-14 <top_1000_closure.rst>`_
     - GDS at 1.000 ns with the committed restructured merge, slack, electrical and clocks sign-off at 1.000 ns
     - +73.3 ps (sign-off at 1.000 ns, SS)
     - 0
     - +11.1 ps (sign-off, FF)
     - 0 (4.0 % of tracks used)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-5 <top_eco_1000.rst>`_
     - metal-only ECO stage on top-14's spares, GDS, slack and electrical sign-off at both periods
     - -160.2 ps (sign-off at 1.000 ns, SS), +15.8 ps at 1.176 ns
     - -8.914 ns at 1.000 ns (90 endpoints), 0 at 1.176 ns
     - +11.1 ps (sign-off, FF)
     - 0 (incremental route of 123 nets)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-6 <top_eco_1000.rst>`_
     - metal-only ECO stage on top-14's spares with the pass end formed from the stream registers, GDS and sign-off at both periods
     - +57.2 ps (sign-off at 1.000 ns, SS), +233.3 ps at 1.176 ns
     - 0
     - +11.2 ps (sign-off, FF)
     - 0 (incremental route)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `part-13, first run <cmb_part_gated_clocks.rst>`_
     - tree stage with the register files' clock gates of size 1 on their branch, stopped by the check of the register files' inputs
     - not timed
     - not timed
     - 11 register-file inputs repaired
     - not routed
     - not routed
     - 40.176 x 137.7 um, 5,532 um2
   * - `part-13 <cmb_part_gated_clocks.rst>`_
     - GDS at 1.000 ns with the register files' clocks gated on their branch by ICGx8DC gates, whole sign-off at both periods
     - +16.1 ps (sign-off at 1.000 ns, SS), +192.1 ps at 1.176 ns
     - 0
     - +3.25 ps (sign-off, FF), +19.7 ps at the register files' inputs
     - 0
     - 0
     - 40.176 x 137.7 um, 5,532 um2
   * - `top-15 <top_release21.rst>`_
     - GDS at 1.000 ns on part-13's views, whole sign-off at both periods
     - +103.9 ps (sign-off at 1.000 ns, SS), +279.9 ps at 1.176 ns
     - 0
     - +11.5 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-7, first run <top_release21.rst>`_
     - ECO stage on top-15 with the connection table of top-14, stopped on a repair buffer that top-15 does not have
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-7 <top_release21.rst>`_
     - metal-only ECO stage on top-15's spares with the connection table written again from top-15, GDS and whole sign-off at both periods
     - +101.6 ps (sign-off at 1.000 ns, SS), +277.6 ps at 1.176 ns
     - 0
     - +11.5 ps (sign-off, FF)
     - 0 (incremental route)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-16, first run <top_release22.rst>`_
     - GDS at 1.000 ns on the register port's fix, with ``scan_en`` freed in the repair stages without an input delay
     - +35.0 ps (flow, SS)
     - 0
     - +11.5 ps (flow)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-16, send-again trial <top_release22.rst>`_
     - GDS at 1.000 ns on a port that sends again a transfer caught in flight, withdrawn after the locked testbench of the ECO revision failed two runs
     - +85.9 ps (flow, SS)
     - 0
     - +9.9 ps (flow)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-16, second run <top_release22.rst>`_
     - GDS at 1.000 ns with ``scan_en`` at 40 % of the core period in the repair stages, sign-off of ``cmb_top`` failed on the clock slew at TT (61.1 ps) and on the reset crossings in shift
     - +273.5 ps (sign-off at 1.176 ns, SS)
     - 0
     - +11.6 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-16 <top_release22.rst>`_
     - GDS at 1.000 ns with the clock trim cells held to 65 ps at their loads, whole sign-off at both periods
     - +120.0 ps (sign-off at 1.000 ns, SS), +296.0 ps at 1.176 ns
     - 0
     - +12.7 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-8 <top_release22.rst>`_
     - metal-only ECO stage on top-16's spares with the connection table written again from top-16, GDS and whole sign-off at both periods
     - +107.1 ps (sign-off at 1.000 ns, SS), +283.1 ps at 1.176 ns
     - 0
     - +12.5 ps (sign-off, FF)
     - 0 (incremental route)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-17 <top_release23.rst>`_
     - GDS at 1.000 ns on the register port that ``rst_n`` stops at its fall, whole sign-off at both periods
     - +44.6 ps (sign-off at 1.000 ns, SS), +220.6 ps at 1.176 ns
     - 0
     - +10.9 ps (sign-off, FF)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-9 <top_release23.rst>`_
     - metal-only ECO stage on top-17's spares with the connection table written again from top-17, GDS and whole sign-off at both periods
     - +42.1 ps (sign-off at 1.000 ns, SS), +218.1 ps at 1.176 ns
     - 0
     - +11.1 ps (sign-off, FF)
     - 0 (incremental route)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-18, first run <top_release24.rst>`_
     - GDS at 1.000 ns on the RTL of ``c123ca4``, its ECO stage, and one trial whole sign-off at 1.000 ns
     - +94.1 ps (flow's final stage, 1.000 ns)
     - 0
     - figure not kept
     - 0
     - 0 (trial sign-off)
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-18 <top_release24.rst>`_
     - GDS at 1.000 ns on the register port that ``reg_rst_n`` stops at its fall, whole sign-off at both periods; 20,549 top cells, over the planned size
     - +88.3 ps (sign-off at 1.000 ns, SS), +264.3 ps at 1.176 ns
     - 0
     - +3.0 ps (sign-off, FF, scan shift)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-10 <top_release24.rst>`_
     - metal-only ECO stage on top-18's spares with the connection table written again from top-18, GDS and whole sign-off at both periods
     - +81.7 ps (sign-off at 1.000 ns, SS), +257.7 ps at 1.176 ns
     - 0
     - +3.0 ps (sign-off, FF, scan shift)
     - 0 (incremental route)
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-19 <top_release24.rst>`_
     - top-18 with hold repair that may take the kit's delay cells, GDS at 1.000 ns, whole sign-off at both periods
     - +74.0 ps (sign-off at 1.000 ns, SS), +250.0 ps at 1.176 ns
     - 0
     - +6.9 ps (sign-off, FF, scan shift)
     - 0
     - 0
     - 381.888 x 152.82 um, 58,360 um2
   * - `top-eco-11 <top_release24.rst>`_
     - metal-only ECO stage on top-19's spares with the same connection table, GDS and whole sign-off at both periods
     - +74.4 ps (sign-off at 1.000 ns, SS), +250.4 ps at 1.176 ns
     - 0
     - +6.9 ps (sign-off, FF, scan shift)
     - 0 (incremental route)
     - 0
     - 381.888 x 152.82 um, 58,360 um2

Run part-7 is timed by sign-off on the routed and extracted layout with the clock tree built, setup at SS and hold at FF. Its picture (``make part-final-picture``) is `cmb_part_route.png <cmb_part_route.png>`_, with the supply straps and fill hidden.

The picture of part-6 after detailed placement (``make part-picture``) is `cmb_part_place.png <cmb_part_place.png>`_. The register files stand at the north-east corner with their pins facing west, and the accumulators fill the rows between them and the south pins.

The top's runs place the eight partitions as hardened blocks by their placed views, so the partitions' own paths are not in these figures. For the top, the first WNS is taken after global placement and before any repair, and the second after detailed placement, which follows the slew and setup repairs from top-3 on. The picture of top-5 after detailed placement (``make top-picture``) is `cmb_top_place.png <cmb_top_place.png>`_.

Runs part-8 and top-8 are the layouts of the frozen RTL at the fixed outline, and top-7 that of the RTL before the last change. Their whole sign-off runs are recorded in `signoff.rst <signoff.rst>`_, and their figures are in ``signoff.csv``, which the sign-off command writes with ``--record``.

Run top-6 is timed on extracted wires with both clock trees built. Its first whole sign-off run is recorded in `top_signoff.rst <top_signoff.rst>`_. Its picture after routing (``make top-final-picture``) is `cmb_top_final.png <cmb_top_final.png>`_, with the partitions and the M9 straps.

Runs part-9 and top-9 are the layouts of the RTL after its registers were declared from bit 0 (`bus_ranges.rst <bus_ranges.rst>`_), with every script unchanged. How the merge loop closed, run by run and against the plain loser tree in scratch builds, is in `merge_loop.rst <merge_loop.rst>`_, and the plain loser tree's port trace is compared with the committed one in `merge_trace_reference.rst <merge_trace_reference.rst>`_. The ECO revision's layout stage on the routed top is recorded in `top_eco.rst <top_eco.rst>`_. Further DRC draws on both levels are recorded in `drc_windows.rst <drc_windows.rst>`_.

Run top-10 is top-9's flow with the routed stage's interface trim aimed at the middle of each leaf net's offsets at SS and FF, and top-eco-3 is the same ECO patch on it (`interface_trim.rst <interface_trim.rst>`_). They are the layouts of the sign-off in ``make signoff`` from a fresh clone at commit ``d4e8823``, with part-9 (`signoff.rst <signoff.rst>`_).

Run top-11 is top-10's flow with a stage that places the spare cells of the ECO reserve after the first global placement, and top-eco-4 is the ECO revision made on those spares in metal alone (`spares.rst <spares.rst>`_, with the picture `cmb_top_eco_spares.png <cmb_top_eco_spares.png>`_). They are the layouts of the sign-off in ``make signoff`` from a fresh clone at commit ``9f90535``, with part-9 (`signoff.rst <signoff.rst>`_). The README's picture was top-11's until release 2.0.

Runs part-12 and top-14 are the layouts of release 2.0, closed at 1.000 ns and signed off at both periods, and top-eco-6 is the ECO revision made on top-14's spares in metal alone. Its first mapping, top-eco-5, took its pass end from the base's slow ``last_row`` nets and missed 1.000 ns by 160.2 ps (`top_eco_1000.rst <top_eco_1000.rst>`_, with the picture `cmb_top_eco_spares.png <cmb_top_eco_spares.png>`_). A clean build folder gives these three layouts again exactly, as ``make signoff`` in a fresh clone showed (`signoff.rst <signoff.rst>`_). The README's picture is now top-14's (``make top-cells-picture``), with the merge region at the centre of the west region, the key store north of it and the input stage south.

Runs part-13, top-15 and top-eco-7 are the layouts of release 2.1, in which each register file's clocks are gated by its enables (`cmb_part_gated_clocks.rst <cmb_part_gated_clocks.rst>`_ and `top_release21.rst <top_release21.rst>`_). The power they give, against release 2.0, is in `power_record.rst <power_record.rst>`_, and their whole sign-off runs in ``make signoff`` from a fresh clone are recorded in `signoff.rst <signoff.rst>`_.

Runs part-13, top-16 and top-eco-8 are the layouts of release 2.2, with the register port's reset fix and ``scan_en`` timed in scan shift (`top_release22.rst <top_release22.rst>`_). Part-13 is rebuilt from the same sources with the same figures. Their whole sign-off runs in ``make signoff`` from a fresh clone, and the ``make release`` that followed in that clone, are recorded in `signoff.rst <signoff.rst>`_, and their traffic power in `power_record.rst <power_record.rst>`_.

Runs part-13, top-17 and top-eco-9 are the layouts of release 2.3, in which the ``rst_n`` pin stops the register port from starting a core register transfer (`top_release23.rst <top_release23.rst>`_). Their whole sign-off runs and the ``make release`` that followed are recorded in `signoff.rst <signoff.rst>`_, and their traffic power in `power_record.rst <power_record.rst>`_. The README's picture is now top-17's (``make top-cells-picture``).

Runs part-13, top-19 and top-eco-11 are the layouts of release 2.4, in which the ``reg_rst_n`` pin also stops the register port from starting a core register transfer (`top_release24.rst <top_release24.rst>`_). The first run of top-18, on the RTL of ``c123ca4``, had one trial whole sign-off at 1.000 ns, open on the two items of ``scan_en`` alone, whose figures were not kept. Top-18 and top-eco-10, on the RTL of ``7c803b2``, went through a whole ``make signoff``, in which the top placed 10.5 % more cells than planned; top-19 and top-eco-11 are the same RTL laid out again with hold repair that may take the kit's delay cells. Their whole sign-off runs and the ``make release`` that followed are recorded in `signoff.rst <signoff.rst>`_, and their traffic power in `power_record.rst <power_record.rst>`_. The README's picture is now top-19's (``make top-cells-picture``).
