Own sign-off checks
===================

The sign-off command judges timing, the layout, the power grid and the testbench. Four short checks of the project cover what it leaves out: a scan flush through every chain, a four-state reset simulation, the floorplan targets of both levels, and timing across the hierarchy. ``make signoff-scripts`` runs all four on the last database of each level (final, routed, clock tree or placed, in that order) and fails if any of them fails. ``make signoff-script-cases`` feeds each check the bad inputs in ``tests/cases`` and fails unless every one of them is caught. The tool that runs each step is named in the README of the tools folder.

A check that cannot run fails. A missing database, report or pin, an unread line, a simulation that ends without its closing line, and a time-out of 15 minutes are all failures.

Scan flush
----------

The netlist of each level is written from its database and simulated with the kit's cell models, with the scan flops and clock gates replaced by the models in ``tests/scan/cells.sv``. Every threshold flavour is simulated with the RVT model of the same cell, and fill and tap cells are left out. In shift mode (``scan_en`` high, both clocks on one 10 ns waveform), every chain is fed an alternating word longer than the longest chain and then a single one in a field of zeros. The word read back at ``scan_out`` must equal the word sent, delayed by the chain's length and inverted when that length is odd, because the kit's scan flop has only a QN output.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Expected length and inversion from
   * - partition
     - 0 to 2
     - the stitching report of the partition
   * - top
     - 0 to 23 through the partitions (chain ``3k + i`` through chain ``i`` of ``u_partk``), 24 to 27 of its own
     - the stitching reports of both levels

The length is measured from where the single one leaves the chain and must equal the stitched length, and every bit after the flush must match. The top is simulated with all eight partitions from the partition's own netlist.

Not covered: capture of functional data, shift at speed, and the timing of the scan links, which sign-off times in shift mode.

Four-state reset
----------------

The netlists start with every register unknown. The top is simulated with its eight partitions, and the partition alone. The control outputs are sampled in their own clock at every cycle from the end of the first reset to the end of the run, and none may be unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs read
     - Sequence
   * - top
     - ``credit_return``, ``sum_valid``, ``sum_end`` on ``clk``, ``reg_ack`` on ``reg_clk``
     - both resets from the unknown start, then ``rst_n`` alone in mid-traffic, ``reg_rst_n`` alone during a read, and both together in mid-traffic, each held low for 40 ns
   * - partition
     - ``sum_data``
     - ``part_rst_n`` from the unknown start, then again in mid-traffic, each for 40 ns

Between the resets a mask is written, the identification register is read and passes of two rows from each expert are sent, so every control output changes during the run. The partition drives no output that the top reads as control. Its ``sum_data`` reaches the top's ports directly and must be 0 after a core reset, so it is checked instead. The partition is given constant row data and gate, so that every product is known whatever the alignment of its write.

Not covered: a random start state, resets that are shorter than 40 ns, and the values of the outputs. The testbench checks those against the reference model.

Floorplan targets
-----------------

``scripts/check_targets`` reads the last DEF of each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - placed cells, each partition, the top, and both levels with eight partitions
     - within 10 % of the planned 16,400, 18,600 and 150,000 (specification, Levels and sizes)
   * - SLVT share of cells, each level
     - at most 32 %
   * - partition utilization, cells, taps and macros over the rows
     - 51 to 55 %
   * - channel between neighbouring partitions
     - at most 12 um
   * - pin edges, top
     - register port, clocks, resets and scan on the north edge, every other pin south, none east or west
   * - south pin order, top
     - the row sideband, ``sum_valid``, ``sum_ready``, ``sum_token``, ``sum_end`` and ``credit_return`` west of every data pin, then eight groups of 64 ``row_data`` and 64 ``sum_data`` bits, ascending from west to east
   * - pin edges and south order, partition
     - ``row_valid``, then ``row_data`` and ``sum_data`` ascending on the south edge, all other pins north

Cells are counted without fill, tap and decap cells and without macros. The requirements' first estimate of about 190,000 cells is not a limit here, because the specification's plan replaced it with the size that the first full pass measured at full function. The utilization band is the target of 53 % with two points either side. The outline is set before the clock tree and hold repair, and the trial of those steps came out 1.9 points from the estimate that sized it, so a routed figure within that distance still matches the sizing.

Not covered: the order of the sideband pins among themselves, which the network interface sets, and the pin layers, which the floorplan check holds in CI.

Flat timing
-----------

``flow/flat_timing.tcl`` links the top's netlist with the partition's netlist for all eight instances and reads each level's parasitics, the partition's file once for each instance. It runs once for each mode (func, shift) and corner (SS, FF) with the top's constraints for that mode and propagated clocks. A level whose extracted parasitics were written by sign-off after its final database uses them, with its final netlist. Failing that, it uses the SPEF that its final stage extracted, if that is newer than the final database. Otherwise its wires are estimated from the placement of its last stage. The output names the source of each level on its ``parasitics`` line.

Each run reports the worst setup and hold paths that pass a partition pin. Both slacks must be at least 0.

For each interface the clock arrival at every port register is taken midway between its early and late rising edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Registers of the top
     - Registers of the partitions
   * - row input
     - those fed by ``row_valid``, ``row_token``, ``row_expert``, ``row_gate`` and ``row_end``
     - those fed by ``row_valid`` and ``row_data``
   * - sum output
     - those driving ``sum_valid``, ``sum_token`` and ``sum_end``
     - those driving ``sum_data``
   * - spine to command, one for each partition
     - the spine registers driving that partition's command pins and ``part_rst_n``
     - that partition's command registers behind those pins

Every register of the top must be within 15 ps of the mean arrival of the interface's partition registers (specification, Clock budget). A spine register feeds the command registers of one partition only, so each partition's command interface is judged on its own. Judged against the mean of all partitions' command registers, the spine registers of top-7 lay -18.6 to +0.6 ps from it at FF, while against their own partitions they lie -13.1 to -1.6 ps. Every register of the interface, at either level, must be within 5 % of the core period (58.8 ps) of the interface's mean, which is the sign-off window for registers on port paths in ASAP7. The spread from the earliest to the latest register and the signed range of the top's registers against the partitions' mean are printed as well.

In scan shift, at both corners, ``scan_en``'s arrival at every partition's pin is judged against the partition's shift constraints, counted from that partition's mean clock arrival. The latest must come within the budget that ``constraints/cmb_part.shift.sdc`` sets as ``scan_enable_budget`` (5 ns), and the earliest at 0 or later, since the partition assumes a minimum delay of 0. Only the delay against ``clk`` counts there, because the partitions' registers are on ``clk`` alone. The shift constraints cut the two pairs of ``scan_en``'s delay on one clock with registers of the other, so the same run checks that every other path end between ``clk`` and ``reg_clk`` keeps its ``set_max_delay`` bound, and that each cut, taken away, leaves paths through ``scan_en`` on its pair. These two stand in for sign-off's constrained and exceptions items that the pending list names.

Not covered: paths inside one level, which sign-off times, and crosstalk. With estimated parasitics the figures are estimates.
