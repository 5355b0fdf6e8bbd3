Power of release 2.0, whole workload and traffic
================================================

Release 2.0 (commit ``b73b3e2``, part-12, top-14 and top-eco-6) is signed off at both grades, but its power is above the specification's goals at every level: 15.60 mW against 13.3 mW for a partition at 1.176 ns, and 128.5 mW against 110 mW for the block. This record gives where that power goes, over the testbench's whole workload, on which the goals are set, and over its traffic alone, from the first pop to the last sum beat. The figures after the register files' clocks are gated (release 2.1) were measured with the same script, windows and make target, and are in the last section.

Cause
-----

Each partition holds two register files (``fakeregfile_128x64``). The register file's Liberty charges 1.345 pJ on every rising and every falling edge of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` hold, and the wrapper of release 2.0 drives both pins from the free-running core clock. Each register file therefore takes 4 x 1.345 pJ in every cycle, 4.575 mW at 1.176 ns and 5.380 mW at 1.000 ns, whether it reads, writes or neither. This charge is the whole of the register files' internal power in sign-off's power check (9.151 mW for the two at 1.176 ns, of which 9.150 mW is the clock pins' share and the rest the Liberty's 0.013 pJ per toggle on the other inputs). With their leakage and the 1.2 mW that the analysis adds to each macro, the two register files take 11.82 mW of a partition's 15.60 mW, and the eight partitions are 97 % of the block.

Because the charge follows the clock and not the data, the register files draw as much in the core reset, in the 290 cycles from its release to the first pop (311 at 1.000 ns) and in the drain after the last sum beat as they do in traffic. The rest of the partition is 3.78 mW over the whole workload and 4.83 mW in traffic at 1.176 ns, where its registers and logic see rows.

Runs
----

.. code-block:: text

   make release
   make power-window
   signoff run signoff/power/NAME_traffic.toml --only power -j 4 --out build/power/release20/NAME_traffic
   make power-record POWER_RUNS=CLONE/build/release POWER_TRAFFIC=build/power/release20
   make power-cases POWER_RUNS=CLONE/build/signoff

The whole-workload figures are those of ``make release`` of release 2.0 at ``b73b3e2`` (build/release/NAME of that checkout, CLONE above). The power checks of ``make signoff`` at the same commit give the same tables to the last digit. The traffic runs were made one at a time in that checkout, with the six traffic configurations copied into it, so they read the databases, parasitics and netlists of release 2.0. Each ends SIGNOFF PARTIAL with its power check passed and 100 % of pins annotated. ``scripts/power_breakdown`` makes every table below from a run's ``report.json``, ``power/instances.tsv`` and netlist, and ``make power-record`` prints all twelve into build/power/record.txt. It stops where a run is missing:

.. code-block:: text

   no whole-workload run in build/signoff/cmb_part

The script stops on a missing file or figure, a line of the table that it cannot parse, parts that miss ``power_mw`` and an instance that falls in no unit or in two. ``make power-cases`` feeds it four bad copies of the partition's run, and each is refused with its own message:

.. code-block:: text

   power_breakdown: build/power/cases/truncated_table/power/instances.tsv: line 100672 cannot be parsed
   power_breakdown: the breakdown sums to 15.4935 mW against power_mw 15.5974
   power_breakdown: 1 instances fall in no unit
   power_breakdown: 1 instances of the table are not in build/power/cases/netlist_lost_cell/layout/final.v

Traffic window
--------------

The window opens at the rising edge that first raises ``rd_valid`` at the partitions, which carries the merge's first pop, and closes at the edge that takes the last sum beat (``sum_valid`` and ``sum_ready`` at the top's ports). A probe bound into the testbench (``tests/power/cmb_power_probe.sv``) marks both edges in the RTL simulation of the workload run (``+test=workload +period_ns=P``) without changing the testbench. The configuration's window opens a quarter period before the first edge and closes three quarters of a period after the last, so that it holds whole cycles and no clock edge lies on a bound. ``make power-window`` runs the probe on both revisions at both periods and fails when a committed configuration differs from what it measures. A configuration with its window opened one cycle early is refused (``make power-window-cases``).

.. list-table::
   :header-rows: 1

   * - Configurations
     - RTL
     - Period
     - First pop edge
     - Last sum beat edge
     - from_ns
     - to_ns
     - Cycles
     - Whole run
   * - cmb_part, cmb_top
     - base
     - 1.176 ns
     - 462.757 ns
     - 2,200.885 ns
     - 462.463
     - 2,201.767
     - 1,479
     - 2,363.173 ns
   * - cmb_part_1000, cmb_top_1000
     - base
     - 1.000 ns
     - 432.501 ns
     - 1,910.501 ns
     - 432.251
     - 1,911.251
     - 1,479
     - 2,067.501 ns
   * - cmb_top_eco
     - ECO revision
     - 1.176 ns
     - 462.757 ns
     - 2,146.789 ns
     - 462.463
     - 2,147.671
     - 1,433
     - 2,303.197 ns
   * - cmb_top_eco_1000
     - ECO revision
     - 1.000 ns
     - 432.501 ns
     - 1,864.501 ns
     - 432.251
     - 1,865.251
     - 1,433
     - 2,017.501 ns

The testbench's own line agrees with the first edge (``workload: first pop 290 cycles after the core reset`` at 1.176 ns, 311 at 1.000 ns). The windows were measured on the RTL of release 2.0 and again on the RTL with the gated register-file clocks, and are the same, as the change moves no port in any cycle. The power check reports the window in its notes:

.. code-block:: text

   activity is counted from 462.463 to 2201.77 ns of the run's 2363.17

The partitions' figure in a top
-------------------------------

The top's power check counts each of the eight partitions at the ``power_mw`` of the partition run that its configuration names (``[[macro]] report``), which is always the whole-workload run. The top's traffic run therefore gives its own cells over the window but its partitions over the whole workload (``each cmb_part counts with the 15.6 mW of its own run``), and its ``power_mw`` is not a traffic figure. The top's traffic figure in this record is its own cells over its window plus eight times the partition's traffic figure at the same period, which ``scripts/power_breakdown --partitions`` computes after checking the top run's own total. The ECO revision's partitions are counted at the base revision's partition runs in both of its figures, because the partition's configurations run the base testbench. Their traffic window is 46 cycles longer than the ECO's, with the same rows, so both figures of the ECO revision's partitions are estimates.

Summary
-------

In every table, "whole" is the ``make release`` run of release 2.0 at ``b73b3e2`` of the configuration named, and "traffic" is the power run of that configuration's traffic window at the same commit (``signoff/power/NAME_traffic.toml``). A top's traffic column counts each partition at the partition's traffic run of the same period. The macros are the two register files of a partition and the eight partitions of a top.

.. list-table:: power_mw, mW
   :header-rows: 1

   * - Configuration
     - Goal
     - Whole workload
     - Traffic
     - Macros, whole
     - Macros, traffic
   * - cmb_part
     - 13.3
     - 15.597
     - 16.653
     - 11.820
     - 11.824
   * - cmb_part_1000
     - 15.0
     - 17.761
     - 19.110
     - 13.432
     - 13.438
   * - cmb_top
     - 110
     - 128.548
     - 137.481
     - 124.779
     - 133.226
   * - cmb_top_1000
     - 125
     - 146.455
     - 157.878
     - 142.087
     - 152.878
   * - cmb_top_eco
     - 110
     - 128.584
     - 137.540
     - 124.779
     - 133.226
   * - cmb_top_eco_1000
     - 125
     - 146.494
     - 157.947
     - 142.087
     - 152.878

Over the whole workload the partition is 2.3 mW above its goal at 1.176 ns and 2.8 mW at 1.000 ns, and the register files alone are 11.82 and 13.43 mW. In traffic the partition draws more, 16.65 mW at 1.176 ns and 19.11 mW at 1.000 ns, since its registers and logic see a row in most cycles, while the register files draw the same. The top's own cells are 3.77 mW over the whole workload at 1.176 ns and 4.26 mW in traffic, so the top's goals follow the partition's.

Where the power goes
--------------------

The register files' line holds their internal power, the switching of their read data, their leakage and the 1.2 mW that the analysis adds to each. Their leakage is counted there alone, and the line for leakage holds that of the standard cells. The clock tree holds the clock buffers and clock gates. Each total equals the run's ``power_mw``, and the clock tree, registers and other logic, each with its leakage, equal the power check's ``clock_power_mw``, ``sequential_power_mw`` and ``combinational_power_mw``.

.. list-table:: Partition, mW
   :header-rows: 1

   * - Part
     - cmb_part, whole
     - cmb_part, traffic
     - cmb_part_1000, whole
     - cmb_part_1000, traffic
   * - register files (2)
     - 11.820
     - 11.824
     - 13.432
     - 13.438
   * - of which, internal
     - 9.151
     - 9.151
     - 10.761
     - 10.762
   * - of which, switching of their outputs
     - 0.011
     - 0.016
     - 0.013
     - 0.018
   * - of which, leakage
     - 0.258
     - 0.258
     - 0.258
     - 0.258
   * - of which, added by the analysis
     - 2.400
     - 2.400
     - 2.400
     - 2.400
   * - clock tree (buffers and gates)
     - 0.699
     - 0.799
     - 0.811
     - 0.940
   * - registers
     - 1.389
     - 1.795
     - 1.591
     - 2.110
   * - other logic
     - 1.654
     - 2.199
     - 1.891
     - 2.586
   * - leakage of the standard cells
     - 0.035
     - 0.035
     - 0.035
     - 0.035
   * - total
     - 15.597
     - 16.653
     - 17.761
     - 19.110

.. list-table:: Top at 1.176 ns, mW
   :header-rows: 1

   * - Part
     - cmb_top, whole
     - cmb_top, traffic
     - cmb_top_eco, whole
     - cmb_top_eco, traffic
   * - partitions (8), each at its partition run
     - 124.779
     - 133.226
     - 124.779
     - 133.226
   * - clock tree (buffers and gates)
     - 1.243
     - 1.286
     - 1.248
     - 1.293
   * - registers
     - 1.378
     - 1.509
     - 1.387
     - 1.523
   * - other logic
     - 1.128
     - 1.441
     - 1.151
     - 1.478
   * - leakage of the standard cells
     - 0.020
     - 0.020
     - 0.020
     - 0.020
   * - total
     - 128.548
     - 137.481
     - 128.584
     - 137.540

.. list-table:: Top at 1.000 ns, mW
   :header-rows: 1

   * - Part
     - cmb_top_1000, whole
     - cmb_top_1000, traffic
     - cmb_top_eco_1000, whole
     - cmb_top_eco_1000, traffic
   * - partitions (8), each at its partition run
     - 142.087
     - 152.878
     - 142.087
     - 152.878
   * - clock tree (buffers and gates)
     - 1.455
     - 1.511
     - 1.460
     - 1.520
   * - registers
     - 1.604
     - 1.773
     - 1.614
     - 1.791
   * - other logic
     - 1.290
     - 1.695
     - 1.314
     - 1.737
   * - leakage of the standard cells
     - 0.020
     - 0.020
     - 0.020
     - 0.020
   * - total
     - 146.455
     - 157.878
     - 146.494
     - 157.947

By unit
-------

Units are found by instance name, by patterns in ``scripts/power_breakdown`` that must take every instance exactly once. Clock gates count with the clock tree wherever they sit in the hierarchy, and the buffers that the layout inserted count by their kind. The partition's logic is flattened by synthesis, so its combinational cells carry numbers only and stand in one row.

.. list-table:: Partition by unit, mW
   :header-rows: 1

   * - Unit
     - Cells
     - cmb_part, whole
     - cmb_part, traffic
     - cmb_part_1000, whole
     - cmb_part_1000, traffic
   * - row input and delay registers
     - 211
     - 0.299
     - 0.366
     - 0.342
     - 0.430
   * - product registers
     - 112
     - 0.131
     - 0.161
     - 0.150
     - 0.189
   * - register files and wrapper
     - 144
     - 11.820
     - 11.824
     - 13.432
     - 13.438
   * - convert registers (element_q)
     - 96
     - 0.122
     - 0.163
     - 0.140
     - 0.192
   * - accumulators
     - 1,472
     - 0.719
     - 0.965
     - 0.822
     - 1.134
   * - segment control
     - 27
     - 0.049
     - 0.057
     - 0.057
     - 0.066
   * - rounding and sum registers
     - 128
     - 0.041
     - 0.051
     - 0.047
     - 0.060
   * - read and write commands
     - 22
     - 0.035
     - 0.040
     - 0.041
     - 0.047
   * - scan port buffers
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock tree (buffers and gates)
     - 112
     - 0.704
     - 0.804
     - 0.816
     - 0.945
   * - port buffers
     - 163
     - 0.049
     - 0.062
     - 0.056
     - 0.072
   * - timing and hold buffers
     - 1,039
     - 0.189
     - 0.244
     - 0.215
     - 0.286
   * - numbered logic (flattened by synthesis)
     - 13,015
     - 1.439
     - 1.917
     - 1.642
     - 2.251
   * - fill and tap cells
     - 84,126
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 100,671
     - 15.597
     - 16.653
     - 17.761
     - 19.110

.. list-table:: Top by unit at 1.176 ns, mW
   :header-rows: 1

   * - Unit
     - Cells
     - cmb_top, whole
     - cmb_top, traffic
     - cmb_top_eco, whole
     - cmb_top_eco, traffic
   * - input staging
     - 695
     - 0.220
     - 0.243
     - 0.221
     - 0.245
   * - key store
     - 6,664
     - 0.336
     - 0.396
     - 0.340
     - 0.403
   * - merge
     - 5,267
     - 0.483
     - 0.545
     - 0.486
     - 0.550
   * - pop and output delay line
     - 437
     - 0.093
     - 0.114
     - 0.095
     - 0.116
   * - spine registers
     - 272
     - 0.344
     - 0.399
     - 0.347
     - 0.404
   * - pass control
     - 516
     - 0.097
     - 0.100
     - 0.097
     - 0.101
   * - credits
     - 281
     - 0.054
     - 0.055
     - 0.055
     - 0.056
   * - register port
     - 382
     - 0.021
     - 0.020
     - 0.021
     - 0.020
   * - reset synchronizers
     - 16
     - 0.005
     - 0.005
     - 0.005
     - 0.005
   * - spare cells
     - 441
     - 0.032
     - 0.032
     - 0.032
     - 0.032
   * - partitions (8), each at its partition run
     - 8
     - 124.779
     - 133.226
     - 124.779
     - 133.226
   * - clock tree (buffers and gates)
     - 286
     - 1.250
     - 1.293
     - 1.255
     - 1.301
   * - port buffers
     - 1,205
     - 0.206
     - 0.262
     - 0.211
     - 0.270
   * - timing and hold buffers
     - 2,006
     - 0.597
     - 0.752
     - 0.609
     - 0.772
   * - numbered logic (flattened by synthesis)
     - 285
     - 0.031
     - 0.039
     - 0.031
     - 0.040
   * - fill and tap cells
     - 241,389
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 260,150
     - 128.548
     - 137.481
     - 128.584
     - 137.540

.. list-table:: Top by unit at 1.000 ns, mW
   :header-rows: 1

   * - Unit
     - Cells
     - cmb_top_1000, whole
     - cmb_top_1000, traffic
     - cmb_top_eco_1000, whole
     - cmb_top_eco_1000, traffic
   * - input staging
     - 695
     - 0.256
     - 0.286
     - 0.257
     - 0.288
   * - key store
     - 6,664
     - 0.388
     - 0.467
     - 0.391
     - 0.474
   * - merge
     - 5,267
     - 0.563
     - 0.641
     - 0.565
     - 0.647
   * - pop and output delay line
     - 437
     - 0.108
     - 0.134
     - 0.109
     - 0.137
   * - spine registers
     - 272
     - 0.397
     - 0.468
     - 0.401
     - 0.476
   * - pass control
     - 516
     - 0.114
     - 0.117
     - 0.114
     - 0.118
   * - credits
     - 281
     - 0.064
     - 0.065
     - 0.064
     - 0.065
   * - register port
     - 382
     - 0.023
     - 0.023
     - 0.023
     - 0.023
   * - reset synchronizers
     - 16
     - 0.006
     - 0.006
     - 0.006
     - 0.006
   * - spare cells
     - 441
     - 0.036
     - 0.036
     - 0.037
     - 0.037
   * - partitions (8), each at its partition run
     - 8
     - 142.087
     - 152.878
     - 142.087
     - 152.878
   * - clock tree (buffers and gates)
     - 286
     - 1.462
     - 1.519
     - 1.468
     - 1.527
   * - port buffers
     - 1,205
     - 0.235
     - 0.308
     - 0.241
     - 0.317
   * - timing and hold buffers
     - 2,006
     - 0.682
     - 0.884
     - 0.695
     - 0.906
   * - numbered logic (flattened by synthesis)
     - 285
     - 0.035
     - 0.046
     - 0.035
     - 0.047
   * - fill and tap cells
     - 241,389
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 260,150
     - 146.455
     - 157.878
     - 146.494
     - 157.947

The numbered cells of the partition are then given to units by the registers they feed, in a walk back through the run's netlist from the data inputs of every named register and register file (``--feeds``). The accumulators' alignment and adders are most of them. The multipliers are the cells before the product registers, and the conversion to FP32 those before ``element_q``.

.. list-table:: Partition, numbered cells by the unit whose registers they feed, mW
   :header-rows: 1

   * - Feeds
     - Cells
     - cmb_part, whole
     - cmb_part, traffic
     - cmb_part_1000, whole
     - cmb_part_1000, traffic
   * - accumulators
     - 11,456
     - 1.108
     - 1.501
     - 1.264
     - 1.762
   * - product registers
     - 799
     - 0.198
     - 0.245
     - 0.227
     - 0.288
   * - register files and wrapper
     - 128
     - 0.051
     - 0.063
     - 0.058
     - 0.074
   * - convert registers (element_q)
     - 136
     - 0.030
     - 0.041
     - 0.034
     - 0.048
   * - row input and delay registers
     - 133
     - 0.026
     - 0.032
     - 0.030
     - 0.038
   * - segment control
     - 30
     - 0.012
     - 0.016
     - 0.014
     - 0.019
   * - rounding and sum registers
     - 250
     - 0.007
     - 0.010
     - 0.009
     - 0.012
   * - no register (ports and clock-gate enables)
     - 73
     - 0.005
     - 0.007
     - 0.006
     - 0.009
   * - read and write commands
     - 10
     - 0.001
     - 0.001
     - 0.001
     - 0.002
   * - total
     - 13,015
     - 1.439
     - 1.917
     - 1.642
     - 2.251

Register-file enables
---------------------

The probe also counts, at each rising edge, whether partition 0's register files see ``wr_en`` and ``rd_en`` set, and the rising edges of their ``wclk`` and ``rclk``. Partition 0 is the instance whose activity gives the partition's power (``dut.u_part0``). The two register files of a partition share both enables.

.. list-table::
   :header-rows: 1

   * - RTL, period
     - Span
     - Cycles
     - Write enable high
     - Read enable high
     - Edges of wclk and of rclk
   * - base, 1.176 ns
     - whole workload
     - 2,010
     - 1,421 (70.7 %)
     - 1,421 (70.7 %)
     - 2,010 each
   * - base, 1.176 ns
     - traffic
     - 1,479
     - 1,293 (87.4 %)
     - 1,421 (96.1 %)
     - 1,479 each
   * - base, 1.000 ns
     - whole workload
     - 2,068
     - 1,421 (68.7 %)
     - 1,421 (68.7 %)
     - 2,068 each
   * - base, 1.000 ns
     - traffic
     - 1,479
     - 1,293 (87.4 %)
     - 1,421 (96.1 %)
     - 1,479 each
   * - ECO revision, 1.176 ns
     - whole workload
     - 1,959
     - 1,421 (72.5 %)
     - 1,421 (72.5 %)
     - 1,959 each
   * - ECO revision, 1.176 ns
     - traffic
     - 1,433
     - 1,293 (90.2 %)
     - 1,421 (99.2 %)
     - 1,433 each
   * - ECO revision, 1.000 ns
     - whole workload
     - 2,018
     - 1,421 (70.4 %)
     - 1,421 (70.4 %)
     - 2,018 each
   * - ECO revision, 1.000 ns
     - traffic
     - 1,433
     - 1,293 (90.2 %)
     - 1,421 (99.2 %)
     - 1,433 each

Every read falls inside the window. The 128 writes before it are the first 16 rows of each of the eight experts, which fill the key store before the first pop. Most of the low cycles of the whole workload are therefore the core reset, the cycles before the first pop and the drain after the last sum beat. In traffic the read port is idle in only 58 cycles of the base revision and 12 of the ECO revision. On the RTL of commit ``5772d60`` the same probe counts 1,421 edges on each of ``wclk`` and ``rclk`` over the whole workload, one for each enabled cycle.

From these counts and the Liberty's charge, gating both clocks would take 9.150 mW x (1 - 1,421 / 2,010) = 2.68 mW from a partition over the whole workload at 1.176 ns, but only 9.150 mW x (1 - 2,714 / 2,958) = 0.75 mW in traffic, before the gates' own power. These are estimates, and the runs after the change are the measure.

Static drop
-----------

The drop is that of the whole-workload runs (``make release`` of release 2.0 at ``b73b3e2``). The traffic runs ran the power check alone. The partition's and the top's drops add, and the specification shares the requirement's 3 % between them as 0.5 % and 2.5 %.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ir_drop_pct
     - Limit
     - Worst place
   * - cmb_part
     - 0.274 (VSS), 0.257 (VDD)
     - 0.5
     - register_file_clock_buffer, u_sram0.u_mem
   * - cmb_part_1000
     - 0.322 (VSS), 0.298 (VDD)
     - 0.5
     - register_file_clock_buffer
   * - cmb_top
     - 1.336 (VDD), 1.279 (VSS)
     - 2.5
     - u_part7, hold2665
   * - cmb_top_1000
     - 1.521 (VDD), 1.463 (VSS)
     - 2.5
     - u_part7, hold2665
   * - cmb_top_eco
     - 1.336 (VDD), 1.306 (VSS)
     - 2.5
     - u_part7, hold2665
   * - cmb_top_eco_1000
     - 1.522 (VDD), 1.487 (VSS)
     - 2.5
     - u_part7, hold2665

After the change
----------------

The figures after the register files' clocks are gated come from the layouts of release 2.1 (part-13, top-15, top-eco-7): "whole" is each configuration's run in ``make signoff`` from a fresh clone at ``bff92d6``, and "traffic" the power run of the same traffic window on those layouts (``make power-record`` with the runs of that clone, build/power/release21). ``make power-window`` passes on the RTL of commit ``5772d60``, so the windows of release 2.0 hold, and the enables are high in the same cycles as before: 1,421 of 2,010 cycles over the workload at 1.176 ns, and in traffic 1,293 (write) and 1,421 (read) of 1,479. Each register file port now sees a clock edge in exactly those cycles (``make power-gate-edges``).

.. list-table:: power_mw, mW
   :header-rows: 1

   * - Configuration
     - Goal
     - Release 2.0, whole
     - After, whole
     - Release 2.0, traffic
     - After, traffic
     - After, macros (whole)
     - After, ir_drop_pct (whole)
   * - cmb_part
     - 13.3
     - 15.597
     - 12.923
     - 16.653
     - 15.914
     - 9.143
     - 0.199
   * - cmb_part_1000
     - 15.0
     - 17.761
     - 14.402
     - 19.110
     - 18.240
     - 10.070
     - 0.219
   * - cmb_top
     - 110
     - 128.548
     - 107.541
     - 137.481
     - 132.019
     - 103.386
     - 1.184
   * - cmb_top_1000
     - 125
     - 146.455
     - 120.028
     - 157.878
     - 151.454
     - 115.216
     - 1.345
   * - cmb_top_eco
     - 110
     - 128.584
     - 107.582
     - 137.540
     - 132.087
     - 103.386
     - 1.211
   * - cmb_top_eco_1000
     - 125
     - 146.494
     - 120.071
     - 157.947
     - 151.531
     - 115.216
     - 1.372

Every configuration meets its goal in sign-off's own run, with 0.38 mW to spare a partition at 1.176 ns and 0.60 mW at 1.000 ns, and 2.5 and 5.0 mW for the block. Over the whole workload the gating saves 2.67 mW a partition at 1.176 ns (17 %) and 3.36 mW at 1.000 ns (19 %), all of it on the register files' clock pins (11.820 to 9.143 mW, and 13.432 to 10.070 mW), while the clock tree, with the four new gates, rose from 0.699 to 0.762 mW. In traffic the saving is 0.74 mW (4.4 %) and 0.87 mW (4.6 %), because the read enable is high in 96 % of the traffic cycles and the write enable in 87 %. Gating removes only the edges of cycles without a read or write, and most of those fall in the reset and before the first pop.

The partition's other power was read for a further cause, and none was changed. The registers and other logic (1.38 and 1.60 mW at 1.176 ns over the workload) sit behind the gates of their stages, which the enables of the row and the read path already open only with a row, and the numbered logic that feeds the accumulators takes 1.11 mW, most of it in traffic, where the adders do work. The write and read slot registers load in every cycle, but they are 14 bits and draw 0.036 mW with the commands. With the goals met, no other RTL changed after the freeze.

The static drop fell with the power at both levels: 0.199 % and 0.219 % in the partition (0.274 % and 0.322 % before), and 1.184 % and 1.345 % at the top (1.336 % and 1.521 % before), within the shares of 0.5 % and 2.5 %.

Release 2.2
-----------

Release 2.2 keeps part-13 and lays out the top again as top-16 and its ECO revision as top-eco-8, on the RTL of commit ``f2e114d``, whose register port holds a core register access that meets a core reset. "Whole" is each configuration's run in ``make signoff`` from a fresh clone at ``0f416dd``, and "traffic" the power run of the same traffic window on those layouts (``make power-record POWER_RUNS=build/signoff POWER_TRAFFIC=build/power/release22`` in that clone). ``make power-window`` passed there, before the traffic runs, so the windows of release 2.0 still hold on the new RTL, and the enables are high in the same cycles as in release 2.1. Each traffic run ended SIGNOFF PARTIAL with its power check passed.

.. list-table:: power_mw, mW
   :header-rows: 1

   * - Configuration
     - Goal
     - Release 2.1, whole
     - Release 2.2, whole
     - Release 2.1, traffic
     - Release 2.2, traffic
     - Release 2.2, ir_drop_pct (whole)
   * - cmb_part
     - 13.3
     - 12.923
     - 12.923
     - 15.914
     - 15.914
     - 0.199
   * - cmb_part_1000
     - 15.0
     - 14.402
     - 14.402
     - 18.240
     - 18.240
     - 0.219
   * - cmb_top
     - 110
     - 107.541
     - 107.265
     - 132.019
     - 131.714
     - 1.129
   * - cmb_top_1000
     - 125
     - 120.028
     - 119.707
     - 151.454
     - 151.094
     - 1.281
   * - cmb_top_eco
     - 110
     - 107.582
     - 107.303
     - 132.087
     - 131.777
     - 1.156
   * - cmb_top_eco_1000
     - 125
     - 120.071
     - 119.748
     - 151.531
     - 151.167
     - 1.309

The partition's figures are those of release 2.1 to the last digit, as its layout is the same. The top's own cells draw 0.28 to 0.36 mW less than on top-15 over both spans (4.40 against 4.71 mW in traffic at 1.176 ns, from 131.714 - 8 x 15.914), and the partitions' share is unchanged. Every configuration meets its goal in sign-off's own run, with 2.7 mW to spare for the block at 1.176 ns and 5.3 mW at 1.000 ns.

Release 2.3
-----------

Release 2.3 keeps part-13 and lays out the top again as top-17 and its ECO revision as top-eco-9, on the RTL of commit ``cebda74``, whose register port stops a core register transfer at the fall of ``rst_n``. "Whole" is each configuration's run in the steps of ``make signoff`` at commit ``2d92263``, and "traffic" the power run of the same traffic window on those layouts (``make power-record`` in the working tree). ``make power-window`` passed first, so the traffic windows still agree with the RTL. Each traffic run ended SIGNOFF PARTIAL with its power check passed.

.. list-table:: power_mw, mW
   :header-rows: 1

   * - Configuration
     - Goal
     - Release 2.2, whole
     - Release 2.3, whole
     - Release 2.2, traffic
     - Release 2.3, traffic
     - Release 2.3, ir_drop_pct (whole)
   * - cmb_part
     - 13.3
     - 12.923
     - 12.923
     - 15.914
     - 15.914
     - 0.199
   * - cmb_part_1000
     - 15.0
     - 14.402
     - 14.402
     - 18.240
     - 18.240
     - 0.219
   * - cmb_top
     - 110
     - 107.265
     - 107.160
     - 131.714
     - 131.575
     - 1.302
   * - cmb_top_1000
     - 125
     - 119.707
     - 119.590
     - 151.094
     - 150.933
     - 1.477
   * - cmb_top_eco
     - 110
     - 107.303
     - 107.197
     - 131.777
     - 131.635
     - 1.330
   * - cmb_top_eco_1000
     - 125
     - 119.748
     - 119.629
     - 151.167
     - 151.002
     - 1.508

The partition's figures are unchanged, as its layout is the same. The top's own cells draw about 0.1 mW less than on top-16 (4.26 against 4.40 mW in traffic at 1.176 ns, from 131.575 - 8 x 15.914). The static drop at the top rose from 1.129 % to 1.302 % at 1.176 ns, within the bar of 2.5 %.

Release 2.4
-----------

Release 2.4 keeps part-13 and lays out the top again as top-19 and its ECO revision as top-eco-11, on the RTL of commit ``7c803b2``, whose register port stops a core register transfer at the fall of ``reg_rst_n`` too, with hold repair that may take the kit's delay cells. "Whole" is each configuration's run in ``make signoff`` at commit ``53ff4bb``, and "traffic" the power run of the same traffic window on those layouts (``make power-record`` in the working tree, beside ``make release``). ``make power-window`` passed first, so the traffic windows still agree with the RTL. Each traffic run ended SIGNOFF PARTIAL with its power check passed.

.. list-table:: power_mw, mW
   :header-rows: 1

   * - Configuration
     - Goal
     - Release 2.3, whole
     - Release 2.4, whole
     - Release 2.3, traffic
     - Release 2.4, traffic
     - Release 2.4, ir_drop_pct (whole)
   * - cmb_part
     - 13.3
     - 12.923
     - 12.923
     - 15.914
     - 15.914
     - 0.199
   * - cmb_part_1000
     - 15.0
     - 14.402
     - 14.402
     - 18.240
     - 18.240
     - 0.219
   * - cmb_top
     - 110
     - 107.160
     - 107.085
     - 131.575
     - 131.478
     - 1.109
   * - cmb_top_1000
     - 125
     - 119.590
     - 119.502
     - 150.933
     - 150.815
     - 1.251
   * - cmb_top_eco
     - 110
     - 107.197
     - 107.116
     - 131.635
     - 131.529
     - 1.109
   * - cmb_top_eco_1000
     - 125
     - 119.629
     - 119.535
     - 151.002
     - 150.875
     - 1.252

The partition's figures are unchanged, as its layout is the same. The top's own cells draw about 0.1 mW less than on top-17 (4.17 against 4.26 mW in traffic at 1.176 ns, from 131.478 - 8 x 15.914). The static drop at the top fell from 1.302 % to 1.109 % at 1.176 ns, within the bar of 2.5 %.

Not covered
-----------

* The partition's 13,015 numbered cells (1.44 mW of 15.60 at 1.176 ns) are given to units by the walk through the netlist, not by name. A cell that feeds two units goes to the nearer, so the split between neighbouring units is approximate.
* The traffic runs checked power alone, without the drop.
* The ECO revision's partitions are counted at the base revision's partition runs, over the whole workload and in traffic (section The partitions' figure in a top).
* The register files' power rests on their Liberty and on the 1.2 mW that the analysis adds, with a typical view only, so every figure here is an estimate in the sense of the power check's note.
* Glitches are not counted, since the activity comes from a simulation without cell delays.
