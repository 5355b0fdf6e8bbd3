Darter-CMB integration notes
============================

Darter-CMB is delivered as one hard block, ``cmb_top``, for the ASAP7 kit in two speed grades, 1 GHz and 850 MHz, which share one layout. It contains eight copies of the hardened partition ``cmb_part``, each with two 128x64 register-file macros, and the top's own logic in the west region and along the north and south edges. The die is 381.888 x 152.820 um with the long edge south. Signal pins lie on the south and north edges only, and power enters from above on the M9 straps. The behaviour at the ports is defined in the interface description, and the block's internals in the specification.

Two revisions of the top are delivered: the base revision and the ECO revision, which ends a pass with its last row (see Revisions). Both contain the same partition and share the outline, pins and power hookup.

Hand-off
--------

``make handoff`` collects the views of the partition and of the base top, and of the ECO revision once its final stage has run, into ``build/handoff``. ``make handoff HANDOFF_ECO=`` collects the base revision alone. The target also checks each SDC (see Constraints) and the pin tables (see Pins), and fails when either check fails. Each level has a folder of its own (``cmb_part``, ``cmb_top`` and ``cmb_top_eco``), in which every file is named after the level's module.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.odb``
     - the layout tool's final database
   * - ``NAME.def``
     - the same layout as DEF, for tools that cannot read that database
   * - ``NAME.gds``
     - the layout, with the kit's cells and, at the top, the partitions merged in
   * - ``NAME.lef``
     - the abstract (see Abstracts)
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - the timing views at each corner
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the extracted wires of the final layout
   * - ``NAME.v``
     - the final netlist, with fill and tap cells
   * - ``NAME.1ghz.func.sdc``, ``NAME.1ghz.shift.sdc``
     - the constraints of the functional and scan shift modes of the 1 GHz grade (core period 1.000 ns)
   * - ``NAME.850mhz.func.sdc``, ``NAME.850mhz.shift.sdc``
     - the same for the 850 MHz grade (core period 1.176 ns)

Each SDC is plain. It reads no other file and needs nothing but the netlist and the kit's Liberty (see Constraints).

Pins
----

Every signal pin is a 24 x 96 nm shape on M5 at the die edge, on an M5 track. The south edge carries the network interface's buses in its pin order: the row sideband, the throttle, the sum sideband and the credits at the west end, then one column group above each partition, from west to east, with its 64 ``row_data`` bits followed by its 64 ``sum_data`` bits. The north edge carries the register port, clocks, resets and scan enable at the west end, and above each partition the scan chain inputs and outputs of its three chains. Within a bus the bits ascend from west to east.

The tables below are written from the placed DEF of each level by ``scripts/pin_table`` (``make pin-table``), and ``make pin-table-check`` fails when they differ from a fresh copy. Positions count from the west end of the edge, x is the pin's centre in the level's own coordinates, and the last column names the region of the top beside the pins. The partition's tables are needed only where the partition is used on its own.

.. pin tables begin: written by scripts/pin_table from the placed DEF of each level; make pin-table-check compares them

Every signal pin of ``cmb_top`` is on M5. Its west and east edges have no signal pin.

.. list-table:: ``cmb_top``, south edge, west to east, 1,080 pins
   :header-rows: 1

   * - Position
     - Pins
     - Count
     - x (um)
     - Beside
   * - 1
     - ``row_valid``
     - 1
     - 1.020
     - west region
   * - 2 to 13
     - ``row_token[0]`` to ``row_token[11]``
     - 12
     - 1.500 to 7.212
     - west region
   * - 14 to 16
     - ``row_expert[0]`` to ``row_expert[2]``
     - 3
     - 7.740 to 8.748
     - west region
   * - 17 to 32
     - ``row_gate[0]`` to ``row_gate[15]``
     - 16
     - 9.276 to 17.052
     - west region
   * - 33
     - ``row_end``
     - 1
     - 17.580
     - west region
   * - 34
     - ``sum_valid``
     - 1
     - 18.060
     - west region
   * - 35
     - ``sum_ready``
     - 1
     - 18.588
     - west region
   * - 36 to 47
     - ``sum_token[0]`` to ``sum_token[11]``
     - 12
     - 19.116 to 24.780
     - west region
   * - 48
     - ``sum_end``
     - 1
     - 25.308
     - west region
   * - 49 to 56
     - ``credit_return[0]`` to ``credit_return[7]``
     - 8
     - 25.836 to 29.436
     - west region
   * - 57 to 120
     - ``row_data[0]`` to ``row_data[63]``
     - 64
     - 33.660 to 52.476
     - ``u_part0``
   * - 121 to 184
     - ``sum_data[0]`` to ``sum_data[63]``
     - 64
     - 52.764 to 71.532
     - ``u_part0``
   * - 185 to 248
     - ``row_data[64]`` to ``row_data[127]``
     - 64
     - 77.724 to 96.540
     - ``u_part1``
   * - 249 to 312
     - ``sum_data[64]`` to ``sum_data[127]``
     - 64
     - 96.828 to 115.596
     - ``u_part1``
   * - 313 to 376
     - ``row_data[128]`` to ``row_data[191]``
     - 64
     - 121.788 to 140.604
     - ``u_part2``
   * - 377 to 440
     - ``sum_data[128]`` to ``sum_data[191]``
     - 64
     - 140.892 to 159.660
     - ``u_part2``
   * - 441 to 504
     - ``row_data[192]`` to ``row_data[255]``
     - 64
     - 165.852 to 184.668
     - ``u_part3``
   * - 505 to 568
     - ``sum_data[192]`` to ``sum_data[255]``
     - 64
     - 184.956 to 203.724
     - ``u_part3``
   * - 569 to 632
     - ``row_data[256]`` to ``row_data[319]``
     - 64
     - 209.916 to 228.732
     - ``u_part4``
   * - 633 to 696
     - ``sum_data[256]`` to ``sum_data[319]``
     - 64
     - 229.020 to 247.788
     - ``u_part4``
   * - 697 to 760
     - ``row_data[320]`` to ``row_data[383]``
     - 64
     - 253.980 to 272.796
     - ``u_part5``
   * - 761 to 824
     - ``sum_data[320]`` to ``sum_data[383]``
     - 64
     - 273.084 to 291.852
     - ``u_part5``
   * - 825 to 888
     - ``row_data[384]`` to ``row_data[447]``
     - 64
     - 298.044 to 316.860
     - ``u_part6``
   * - 889 to 952
     - ``sum_data[384]`` to ``sum_data[447]``
     - 64
     - 317.148 to 335.916
     - ``u_part6``
   * - 953 to 1016
     - ``row_data[448]`` to ``row_data[511]``
     - 64
     - 342.108 to 360.924
     - ``u_part7``
   * - 1017 to 1080
     - ``sum_data[448]`` to ``sum_data[511]``
     - 64
     - 361.212 to 379.980
     - ``u_part7``

.. list-table:: ``cmb_top``, north edge, west to east, 136 pins
   :header-rows: 1

   * - Position
     - Pins
     - Count
     - x (um)
     - Beside
   * - 1
     - ``reg_req``
     - 1
     - 1.020
     - west region
   * - 2
     - ``reg_write``
     - 1
     - 1.308
     - west region
   * - 3 to 10
     - ``reg_addr[0]`` to ``reg_addr[7]``
     - 8
     - 1.644 to 3.948
     - west region
   * - 11 to 42
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 32
     - 4.284 to 14.412
     - west region
   * - 43
     - ``reg_ack``
     - 1
     - 14.748
     - west region
   * - 44 to 75
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 32
     - 15.084 to 25.212
     - west region
   * - 76
     - ``reg_rst_n``
     - 1
     - 25.548
     - west region
   * - 77
     - ``reg_clk``
     - 1
     - 25.836
     - west region
   * - 78
     - ``clk``
     - 1
     - 26.172
     - west region
   * - 79
     - ``rst_n``
     - 1
     - 26.508
     - west region
   * - 80
     - ``scan_en``
     - 1
     - 26.844
     - west region
   * - 81 to 84
     - ``scan_in[24]`` to ``scan_in[27]``
     - 4
     - 27.180 to 28.140
     - west region
   * - 85 to 88
     - ``scan_out[24]`` to ``scan_out[27]``
     - 4
     - 28.476 to 29.436
     - west region
   * - 89 to 91
     - ``scan_in[0]`` to ``scan_in[2]``
     - 3
     - 33.372 to 35.244
     - ``u_part0``
   * - 92 to 94
     - ``scan_out[0]`` to ``scan_out[2]``
     - 3
     - 69.708 to 71.532
     - ``u_part0``
   * - 95 to 97
     - ``scan_in[3]`` to ``scan_in[5]``
     - 3
     - 77.436 to 79.308
     - ``u_part1``
   * - 98 to 100
     - ``scan_out[3]`` to ``scan_out[5]``
     - 3
     - 113.772 to 115.596
     - ``u_part1``
   * - 101 to 103
     - ``scan_in[6]`` to ``scan_in[8]``
     - 3
     - 121.500 to 123.372
     - ``u_part2``
   * - 104 to 106
     - ``scan_out[6]`` to ``scan_out[8]``
     - 3
     - 157.836 to 159.660
     - ``u_part2``
   * - 107 to 109
     - ``scan_in[9]`` to ``scan_in[11]``
     - 3
     - 165.564 to 167.436
     - ``u_part3``
   * - 110 to 112
     - ``scan_out[9]`` to ``scan_out[11]``
     - 3
     - 201.900 to 203.724
     - ``u_part3``
   * - 113 to 115
     - ``scan_in[12]`` to ``scan_in[14]``
     - 3
     - 209.628 to 211.500
     - ``u_part4``
   * - 116 to 118
     - ``scan_out[12]`` to ``scan_out[14]``
     - 3
     - 245.964 to 247.788
     - ``u_part4``
   * - 119 to 121
     - ``scan_in[15]`` to ``scan_in[17]``
     - 3
     - 253.692 to 255.564
     - ``u_part5``
   * - 122 to 124
     - ``scan_out[15]`` to ``scan_out[17]``
     - 3
     - 290.028 to 291.852
     - ``u_part5``
   * - 125 to 127
     - ``scan_in[18]`` to ``scan_in[20]``
     - 3
     - 297.756 to 299.628
     - ``u_part6``
   * - 128 to 130
     - ``scan_out[18]`` to ``scan_out[20]``
     - 3
     - 334.092 to 335.916
     - ``u_part6``
   * - 131 to 133
     - ``scan_in[21]`` to ``scan_in[23]``
     - 3
     - 341.820 to 343.692
     - ``u_part7``
   * - 134 to 136
     - ``scan_out[21]`` to ``scan_out[23]``
     - 3
     - 378.156 to 379.980
     - ``u_part7``

Every signal pin of ``cmb_part`` is on M5. Its west and east edges have no signal pin.

.. list-table:: ``cmb_part``, south edge, west to east, 129 pins
   :header-rows: 1

   * - Position
     - Pins
     - Count
     - x (um)
   * - 1
     - ``row_valid``
     - 1
     - 0.972
   * - 2 to 65
     - ``row_data[0]`` to ``row_data[63]``
     - 64
     - 1.260 to 20.076
   * - 66 to 129
     - ``sum_data[0]`` to ``sum_data[63]``
     - 64
     - 20.364 to 39.132

.. list-table:: ``cmb_part``, north edge, west to east, 42 pins
   :header-rows: 1

   * - Position
     - Pins
     - Count
     - x (um)
   * - 1 to 3
     - ``scan_in[0]`` to ``scan_in[2]``
     - 3
     - 0.972 to 2.844
   * - 4
     - ``scan_en``
     - 1
     - 3.756
   * - 5
     - ``part_rst_n``
     - 1
     - 4.716
   * - 6 to 21
     - ``wr_gate[0]`` to ``wr_gate[15]``
     - 16
     - 5.628 to 19.596
   * - 22
     - ``clk``
     - 1
     - 20.508
   * - 23
     - ``wr_valid``
     - 1
     - 21.468
   * - 24 to 30
     - ``wr_slot[0]`` to ``wr_slot[6]``
     - 7
     - 22.380 to 27.996
   * - 31
     - ``rd_valid``
     - 1
     - 28.908
   * - 32 to 38
     - ``rd_slot[0]`` to ``rd_slot[6]``
     - 7
     - 29.820 to 35.436
   * - 39
     - ``rd_close``
     - 1
     - 36.348
   * - 40 to 42
     - ``scan_out[0]`` to ``scan_out[2]``
     - 3
     - 37.308 to 39.132

.. pin tables end

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Requirement
   * - ``clk``
     - core clock
     - 1.176 ns (850 MHz) in functional mode, 10 ns in scan shift
   * - ``reg_clk``
     - register port clock, asynchronous to ``clk``
     - 10 ns (100 MHz) in both modes
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, held low for at least 40 ns
   * - ``reg_rst_n``
     - register port reset, active low
     - asserted asynchronously, held low for at least 40 ns
   * - ``scan_en``
     - scan shift enable
     - 0 in functional mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - 28 scan chains
     - chains 0 to 26 on ``clk``, chain 27 on ``reg_clk``

The minimum reset length is four ``reg_clk`` periods (34 core cycles), the time that each domain's synchronizers need to see the other's reset and that the deepest core pipeline needs to clear. Both resets may be applied together, in either order, and each may be applied alone while the other domain keeps running. Each reset is synchronized inside the block by two flip-flops, so its release needs no timing relation to either clock. Chain ``3k + i`` runs through partition ``k`` and chains 24 to 27 through the top's own registers.

The clock reaches the registers through the block's own tree. Its insertion delay is part of each timing view, as the clock tree path of the clock pin, and the mean arrival at SS is given under Figures. The chip's clock tree must balance ``clk`` at the block's pin against this delay.

Constraints
-----------

The constraints of each mode are written for the hand-off from the project's own, which take the clock arrival at the block's registers from the sign-off command. The hand-off SDC carries the result for the final layout instead: the clocks are propagated through the built tree, and every port delay counts from the clock pin of the register nearest the mean clock arrival, named by ``-reference_pin``. That register is chosen over the SS, TT and FF corners together, so one file serves every corner. The port budgets of the functional mode are these, all with a minimum delay of 0:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``row_valid``, ``row_data``, ``row_token``, ``row_expert``, ``row_gate``, ``row_end``, ``sum_ready``
     - ``clk``
     - input delay 530 ps
   * - ``sum_valid``, ``sum_data``, ``sum_token``, ``sum_end``
     - ``clk``
     - output delay 470 ps, load 4 fF
   * - ``credit_return``
     - ``clk``
     - output delay 640 ps, load 8 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 5 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 5 ns, load 4 fF
   * - ``scan_in``, ``scan_out``, chains 0 to 26
     - ``clk``
     - 471 ps each way
   * - ``scan_in[27]``, ``scan_out[27]``
     - ``reg_clk``
     - 4 ns each way
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous, no input delay
   * - ``scan_en``
     - ``clk``, and ``reg_clk`` for the register port's chain
     - held at 0 in functional mode. In scan shift, input delay 4 ns against each clock, so it must change 0 to 4 ns after a rising edge of ``clk`` and 0 to 4 ns after one of ``reg_clk``, which needs the two shift clocks to rise within 4 ns of each other

Every input is taken as driven by ``BUFx2_ASAP7_75t_R``. In scan shift every port has 4 ns of the 10 ns period. ``scan_en`` is timed in scan shift, so that its switch between shift and capture is checked at every scan flop and clock gate. It must change within 4 ns of the rising edge of the shift clock of each chain, ``clk`` for chains 0 to 26 and ``reg_clk`` for chain 27, and the constraints cut the paths that pair its delay on one clock with registers of the other. Those two cuts miss the sign-off rule that every crossing keeps a bound, so the top is not signed off (README, Open items). Paths between ``clk`` and ``reg_clk`` are bounded to one core period with their hold check removed, because each of them ends in a synchronizer. So are the paths from each reset pin, which reach the first stage of its synchronizers and the register port's request toggle. ``check_setup`` reports the reset ports, which have no input delay, with the first stages of their synchronizers.

``make handoff-check`` reads each hand-off SDC in a fresh ``sta`` session with only the level's hand-off netlist and SPEF and the kit's Liberty, the partition's views added at the top. ``read_sdc`` must give no message, ``check_setup`` must report what it reports for the project's own constraints on the same netlist, and the worst setup and hold slack over the three corners must agree within 1 ps.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are its M9 straps, 18 of each net, 1.6 um wide and running the full height of the die at a pitch of 21.6 um, with each VSS strap 2.6 um west of its VDD strap. M8 carries rows at the same pitch below them, and the top's grid reaches the partitions' M6 rows through M7.

The chip must feed the straps at these points, placed like a bump array of 43.2 um with VDD and VSS in alternate columns. Each column is fed at three points 6 um apart, under one 16 um pad, in each of four rows.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (x, um)
     - Feed points along each strap (y, um)
   * - VDD
     - 7.032 + 43.2 k, k = 0 to 8
     - 5.0, 11.0, 17.0, 48.2, 54.2, 60.2, 91.4, 97.4, 103.4, 134.6, 140.6, 146.6
   * - VSS
     - 26.032 + 43.2 k, k = 0 to 8
     - as VDD

The static IR drop of 3 % per rail is shared between the levels: 0.5 % inside a partition and 2.5 % at the top. The top's share is counted from these feed points with the partitions' current included, so the chip's supply must hold the nominal voltage at the feed points.

Abstracts
---------

The partition's abstract keeps only what the top's router meets, so that the top's checks finish. M1 to M3 and the cuts V1 to V5 are one blockage over the whole outline, so no via of the level above may stand over the partition below M6. M4 and M5 are one blockage except in bands of 2.16 um along the north and south edges, where the pins are and the partition's shapes keep their own size. A partition wire that touches a pin in these bands is part of the pin, cut to the band, so that a wire ending on the pin keeps its end-of-line spacing. M6 keeps every shape at its own size, with the supply rows as pins. Implant and threshold layers are left out. The shapes are written unmerged, because merged shapes joined a pin's wire to the supply stripe beside it. The run record of top-7 (Partition abstract) gives the faults that led to each rule.

The top's abstract is written by the layout tool with its default settings. It holds the layout's shapes as blockages on M1 to M9 and on the implant and threshold layers, and the M9 straps as the supply pins.

Timing views
------------

Each level has a Liberty view at each corner, written from its final layout on extracted wires with clocks propagated, one corner per session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Conditions
     - Use in sign-off
   * - SS
     - 0.63 V, 100 C
     - setup, 5 % derate each way
   * - TT
     - 0.70 V, 25 C
     - clock slew and power
   * - FF
     - 0.77 V, 0 C
     - hold, 5 % derate each way

The views are written from the project's constraints without their input drivers, because the model would otherwise count the driving cell into every arc. The kit has one set of extraction rules, so the three SPEF files of a level describe the same wires. The top's views contain the partitions through their own views, and the partitions' views are the ones that the top was built and signed off with.

The kit's register file has a typical view only. Its delays at SS and FF are the typical ones with a derate of 10 % each way instead of 5 %, and the IR analysis counts 1.2 mW for each macro. Every figure that rests on it is an estimate: the partition's own slack, the power of both levels and the IR drop of both levels. The partition's ports are registered on both sides, so the arcs of its views do not pass through the macros. The top's slack rests on those views instead, so it is an estimate too, and flat timing of both levels' netlists and parasitics checks the paths across the boundary.

Figures
-------

The figures come from partition run part-13, top run top-16 and the ECO revision's run top-eco-8, the layouts in the hand-off of release 2.2, and their whole sign-off runs in ``make signoff`` from a fresh clone. All of them will change when a level is rebuilt. Each cell gives the 1 GHz figure first and the 850 MHz one after it where the period changes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_part`` (part-13)
     - ``cmb_top`` (top-16)
     - ``cmb_top`` ECO (top-eco-8)
   * - sign-off verdict, both grades
     - pass
     - open on two faults of the sign-off command (README, Open items)
     - open on the same two faults
   * - setup, functional mode, SS
     - +16.1 ps, +192.1 ps (estimate)
     - +120.0 ps, +296.0 ps (estimate)
     - +107.1 ps, +283.1 ps (estimate)
   * - hold, FF
     - +3.25 ps (estimate)
     - +12.7 ps (estimate)
     - +12.5 ps (estimate)
   * - setup, scan shift, SS
     - +4,546.4 ps, with ``scan_en`` at 5 ns
     - +182.8 ps, +358.8 ps (a crossing bounded by one core period)
     - +181.4 ps, +357.4 ps
   * - mean clock arrival at the registers, SS
     - 147.3 ps
     - 361.4 ps
     - 361.4 ps
   * - power on the sustained workload
     - 14.40 mW, 12.92 mW (estimate)
     - 119.7 mW, 107.3 mW, partitions included (estimate)
     - 119.7 mW, 107.3 mW, partitions included (estimate)
   * - static IR drop, VDD and VSS
     - 0.22 % and 0.22 %, 0.20 % and 0.20 % (estimate)
     - 1.24 % and 1.28 %, 1.11 % and 1.13 % (estimate)
     - 1.24 % and 1.31 %, 1.11 % and 1.16 % (estimate)
   * - flat timing across the partition boundary
     - setup +97.3 ps and +273.3 ps at SS, hold +34.8 ps at FF
     - (both levels together)
     - setup +97.1 ps and +273.1 ps, hold +34.4 ps
   * - arrivals at the partition's pins against its budgets
     - ``row_valid`` 695.7 of 750 ps, ``row_data`` 724.1 of 780 ps, ``sum_data`` 591.8 of 630 ps
     - (both levels together)
     - the same within 0.2 ps
   * - ``scan_en`` at the partition's pin in scan shift, against its 5 ns
     - 4,328.0 ps at the latest (SS), +71.9 ps after the clock at the earliest (FF)
     - (both levels together)
     - 4,328.1 ps and +71.5 ps
   * - interface registers against the partitions' leaf arrival
     - -10.0 to +6.7 ps at SS, -12.6 to +5.0 ps at FF, within the 15 ps budget
     - (both levels together)
     - the same
   * - spare cells, the ECO reserve
     - none
     - 441, all tied
     - 441, 67 of them used by the ECO

Each register file's write and read clocks are gated by its enables inside the partition since release 2.1, and the gates' test enable is ``scan_en``, so both clocks run in scan shift. Nothing changes at the partition's or the top's ports. The register files are not on the scan chains.

Revisions
---------

The base revision is built from the RTL in ``rtl/``. The ECO revision changes only the eligibility term of the merge at the top and the pass-end bookkeeping that follows from it, so that a stream's pass ends with the pop of its ``row_end`` row and a pass of ``R`` rows takes ``R`` cycles instead of one more for every active expert. The partitions are untouched. At the top the clock tree is frozen and at most 250 cells are added or moved. The constraints are those of the base revision, and the ECO revision has a database, views and hand-off SDC of its own. ``make handoff`` checks its pins against the tables above.

The ECO revision is made in metal and vias alone. The base top carries 441 spare cells, an ECO reserve that serves no function of the base revision (the specification's section Spare cells), and the ECO's patch takes 67 of them. No cell or fill cell is added, moved or resized. A layer-by-layer comparison of the two GDS files (``make top-eco-layers``) finds 12 of their 43 layers different, M2 to M7 and the vias V1 to V6, where the nets whose pins the patch changes are routed afresh. The revisions share every mask below M2 (wells, implants, fins, diffusion, gate, the cells' own contacts and local interconnect, and M1) and M8, M9 and the vias V7 and V8. The masks of the base revision can therefore be made before the network interface's answer, and the ECO revision then needs new masks of M2 to M7 and V1 to V6 alone.

The ECO revision serves both speed grades. Its pass end is formed by the patch from the stream registers' outputs, which keeps it early enough for 1.000 ns.

The partitions carry no spares. The ECO leaves them untouched, every ``cmb_part`` is the same block in both revisions, and a later change inside a partition would need a new hardened partition, its views and a new top, which spares in the partition would not spare. Keeping them out leaves the partition's outline and its 53 % utilization as they are.

At the ports the port list is the same. A pass ends in the cycle of its last pop, so the first row of the next pass can pop in the following cycle and sum beats of consecutive passes can leave back to back. A pass no longer ends while ``sum_ready`` holds the merge. ``ID`` reads ``0x434D0002`` in the ECO revision and ``0x434D0001`` in the base revision. The specification's section ECO revision and the interface's section of the same name give the rules.

The ECO revision may be fitted only once the network interface has confirmed that its pass-start handshake tolerates a pass that finishes with its last row, without the cycles of the end markers. Until then the base revision is the one to fit, and both are delivered.
