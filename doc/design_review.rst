Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it. Each finding below was fixed in the specification, and each names the testbench run (``+test=NAME`` of the top-level testbench) or the flow run that covers it. A second reading of the plan added the cases R9 to R12. The status column says whether the covering test or run has been run and passed on the current RTL and layout. The specification of the ECO revision was reviewed the same way against the requirements alone, and its findings are the rows from R13 on. Each is fixed in the specification, covered by the reference model and by the ECO revision's testbench run named for it, which passed. The spare cells of the base top, which let the ECO revision be made in metal alone, were reviewed in the same way against the requirements, the specification and the plan, and their findings are the rows from R16 on. The 1 GHz grade was reviewed twice. The plan of the grade gave the rows R24 to R27, fixed before the grade's specification was written. That specification was then reviewed against the requirements alone by working cases through it, which gave the rows from R28 on. A row of the grade that names a run not yet made stays open until the grade's layout and merge exist. The power recovery of release 2.1, which gates the register files' clocks, was reviewed against the requirements and the power record of release 2.0 in the same way, and gave the rows R38 to R40.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At a pass boundary every leaf changes to its next-pass head at once. A replay over stored losers that are all markers lets token 9 of expert 7 pop before token 1 of expert 5, so a segment closes early and token 9 gives two sums. A full rebuild costs three cycles a pass.
     - high
     - Keys carry a next-pass bit above the token and end markers sort between the rows of a pass and those of the next, so stored comparisons stay valid at the boundary.
     - ``passes`` (next-pass heads in descending expert order, a next-pass row that arrives after its marker retired), ``workload`` (``pass_overhead_cycles`` 8)
     - passed
   * - R2
     - After the ECO a finished stream's next-pass head for token 20 holds the segment of token 20 open, and one beat carries the sum of tokens 20 and 30.
     - high
     - The segment close looks only at streams in the rows state, so heads of the next pass never hold a segment open.
     - ``passes`` (the same token in consecutive passes), in both revisions
     - passed in both revisions: the ``passes`` run of each revision's testbench in the whole sign-off runs of top-10 and top-eco-3, as before in top-9 and top-eco-2
   * - R3
     - With the mask bound to the arrival of a row, a row of an expert that becomes active in the next pass is dropped, or taken as out of order.
     - high
     - Every beat with a free entry is stored whatever the mask. A row's pass follows from its stream's ``row_end`` rows, the mask is bound to a pass number and loaded at that pass's start, and the order check restarts after each ``row_end``.
     - ``masks`` (a new active set every pass with 16 rows), ``passes`` (token wrap from 4095 to 0)
     - passed
   * - R4
     - With an all-zero mask nothing pops and the pass never ends, so no later mask can load. After reset with a full mask, a pass on four experts never starts.
     - high
     - The core is between passes after reset and after every pass end. There the pending mask for the current pass loads, and an all-zero mask keeps the core idle. The mask after reset is 0.
     - ``masks`` (0x00 passes between normal passes), ``core_reset`` and ``reg_reset`` (a mask write in the first cycle after each reset)
     - passed
   * - R5
     - Credits granted at reset reach the sender before the partitions leave reset, so a beat is lost with its credit. The sender cannot know the key store depth.
     - high
     - The sender clears its counts with ``rst_n``. The top returns ``KEY_DEPTH`` credits on every line once ``part_rst_n`` has risen, and takes no beat before the partitions can take its data.
     - ``core_reset`` (with beats offered in the reset and in cycles 0 and 1 after it), ``resets``, and the credits in the committed trace
     - passed
   * - R6
     - A beat dropped while its expert wins every cycle has no free cycle for its credit. Without a return the expert runs out of credits after ``KEY_DEPTH`` errors.
     - high
     - A dropped beat sent on a credit adds to an owed count, returned in a cycle that follows no pop of that expert. A beat with no free entry returns nothing.
     - ``errors`` (drops while the expert wins back to back, then a full pass)
     - passed
   * - R7
     - A 40 x 140 um partition comes to 56 to 60 % utilization with scan flip-flops, and leaves no room for hold buffers.
     - medium
     - Partitions of about 43 x 148 um and a die of about 404 x 162 um, set from a placement with scan flip-flops and hold repair.
     - partition placement run in runs/, the floorplan check in CI
     - passed: 52.5 % in the routed partition of run part-9 (53.1 % in part-8), at 40.176 x 137.7 um set from the measured area so that the die is 2.5:1
   * - R8
     - The port registers of one interface sit at both levels. With the top balanced to the partitions' clock pins, ``sum_data`` launches about 200 ps after ``sum_valid``.
     - medium
     - Partition insertion at most 150 ps at SS, and the top's port and spine registers clocked at the partitions' leaf arrival within 15 ps.
     - flat timing at SS and FF with the spread of each interface's port registers
     - passed: by flat timing on the sign-off parasitics of part-9 with top-10 (and with top-eco-3), every top port and spine register lies -5.5 to +7.2 ps at SS and -10.2 to -3.8 ps at FF from its partitions' registers, once each leaf net was trimmed to the middle of its offsets at the two corners; insertion 147.3 ps at SS (part-8, unchanged in part-9)
   * - R9
     - Experts 0 and 1 are active in pass p and expert 0 has no row in p+1. Its marker retires, no next-pass head comes, and with the rule that every active stream needs a head, expert 1's marker never retires.
     - high
     - A stream whose marker has won is present until the pass ends, with or without a next-pass row.
     - ``masks`` (an expert that sits out the next pass), ``passes``
     - passed
   * - R10
     - An expert that sits out pass 0 sends its pass 1 row (token 9, ``row_end``) during pass 0, and its pass 2 row (token 5) during pass 1. Counting ``row_end`` beats at the input puts token 5 into pass 1, where it pops after ``sum_end`` and splits token 5's sum.
     - high
     - No pass number is stored. A row belongs to the next pass exactly when it follows its stream's ``row_end`` row of the current pass, and an inactive expert's rows wait unseen.
     - ``masks`` (experts that skip passes and run ahead)
     - passed
   * - R11
     - With one row per pass and ``sum_ready`` low after the last pop, markers that must win the throttled merge do not retire. The sender sees ``sum_end`` and sends a row of pass p+2, which is flagged as two passes ahead.
     - high
     - Markers retire whatever ``sum_ready`` is, and rows of pass p+2 may be sent once ``sum_end`` of pass p has been seen.
     - ``throttle`` (``sum_ready`` low across a pass end, then rows of pass p+2)
     - passed
   * - R12
     - A rebuild of the tree at a mask change adds cycles to the pass, against the requirement of ``R + 8``.
     - high
     - A mask change costs no merge cycle: the mask loads at the edge that ends the pass, and the next winner is found in the next cycle.
     - ``workload`` (mask changes included, ``pass_overhead_cycles``), the committed trace
     - passed
   * - R13
     - Pass 4 runs on experts 0 and 1, and mask 0x03 is pending for pass 5. A second write, 0x06 for pass 5, reaches the core in cycle ``c``, the last pop of pass 4, so 0x03 loads and 0x06 becomes pending. Expert 0 pops token 2 in cycle ``c + 1`` as the first row of pass 5. The core is between passes in that cycle and the pending mask names the current pass, so the plan loads 0x06 at the end of ``c + 1``, after the pass has begun. Expert 0's later rows of pass 5 then wait unseen and expert 2 joins a begun pass, while the interface says that 0x06 stays pending without effect. The base revision has the same fault.
     - medium
     - A pending mask for the current pass loads only at the end of a cycle in which the core is between passes and no row pops, as the frozen RTL does. Once the pass's first row has popped, the mask stays pending without effect and sets no flag. Stated in the specification's sections Masks and Masks at the pass end and in both outcome tables of the interface. The reference model already followed the rule in both revisions.
     - ``test_r13_pending_mask_never_loads_after_its_pass_began`` (both revisions), and the ECO revision's ``masks`` run with a second write for pass ``n + 1`` in the cycle of the last pop of pass ``n`` and the first row of pass ``n + 1`` in the next cycle
     - passed: the ECO revision's testbench in the whole sign-off runs of top-eco-2 and top-eco-3
   * - R14
     - Eight experts are active in passes ``n + 1`` and ``n + 2``, and pass ``n + 1`` has eight rows. Pass ``n`` ends in cycle ``c`` and pass ``n + 1`` pops in cycles ``c + 1`` to ``c + 8``. The first rows of pass ``n + 2`` may be sent only from ``c + 14``, one beat a cycle, so the eighth is present in ``c + 23`` and no row of pass ``n + 2`` can pop before it. That gives 14 cycles without a pop, where the ECO revision states a first pop in ``c + 16`` and ``15 - R`` = 7 cycles. For the same reason ``pass_overhead_cycles`` is 0 only when every pass has at least 22 rows.
     - medium
     - The first row of pass ``n + 2`` pops in cycle ``c + 15 + A`` at the earliest, with ``A`` experts active in it, so a pass ``n + 1`` of ``R`` rows is followed by ``14 + A - R`` idle cycles when that is positive. ``pass_overhead_cycles`` is 0 only when every pass has at least ``14 + A`` rows (22 with eight experts). Stated in the ECO revision's pass-end table and pass timing and in the interface's ECO section.
     - ``test_short_pass_waits_for_rows_two_passes_on`` and ``test_eco_pass_overhead_is_zero_from_fourteen_plus_a_rows``, and the ECO revision's ``passes`` run (passes of eight rows on eight experts, rows sent as early as the rule allows) and ``workload`` run (``pass_overhead_cycles`` 0)
     - passed: the ECO revision's testbench in the whole sign-off runs of top-eco-2 and top-eco-3
   * - R15
     - Both revisions ship. A pass of ``R`` rows on eight experts takes ``R + 8`` cycles in one and ``R`` in the other, and only the base revision ends a pass while ``sum_ready`` is low. ``ID``, described as block identification and revision, reads ``0x434D0001`` in both, so neither the network interface nor a test can tell which revision is fitted.
     - low
     - ``ID`` reads ``0x434D0002`` in the ECO revision and ``0x434D0001`` in the base revision, stated in the specification's section What stays and in the interface's register table and ECO section.
     - the ECO revision's ``masks`` run, which reads every register. The reference model has no registers, so no model test covers it.
     - passed: the ECO revision's testbench in the whole sign-off runs of top-eco-2 and top-eco-3
   * - R16
     - Every merge cluster holds one ``AOI22x1``, ``NAND2x2``, ``NOR2x2`` and ``OR2x6``, but the pass-end tree of the patch needs four of each within a few um of (25, 64). Mapped nearest first, the third and fourth gate of each type stand 13 to 15 um away, and the path from ``pop[7]`` through a pair gate, a half gate and ``merge_n[1]`` grows three nets from 2 to 7 um to 19 to 28 um, about 40 ps against the loop's margin.
     - high
     - A loop cluster with four of each of these gates, two ``OR2x6`` and eight ``AO21x1`` stands at the centre of the merge's stream state registers, found by query. After the mapping, cells move or swap between spares of their type wherever that shortens the patch's nets weighted by the base's slack at their pins.
     - the metal-only ECO runs of the run record of top-11 and top-eco-4 (spare cells): merge loop 3.3 ps at SS with merge clusters alone and the mapping nearest first, 11.8 ps with the swaps, 57.9 ps with the loop cluster and the weighted swaps (base 66.0 ps)
     - passed: top-eco-4
   * - R17
     - The patch's three gates at the register port's read data (``u_reg_port.rdata``) include an ``AND2x2`` at (26.4, 135.4). The unit cluster there holds no ``AND2x2``, and the nearest one is 50 um away, beyond the reach of 40 um, so the mapping stops. The first ECO run on spares stopped in this way.
     - medium
     - Every unit cluster holds one gate of every spare type.
     - the metal-only ECO run top-eco-4, which maps the three gates onto the register port's cluster
     - passed: top-eco-4
   * - R18
     - The plan put a unit cluster at "the register port's core side" with its flip-flop on ``clk``, but every flip-flop of ``u_reg_port`` is on ``reg_clk``, so the spare flip-flop there joins the register port's chain (77 to 78 flip-flops), not a chain of ``clk``.
     - low
     - The plan says that the register port's spare flip-flop is on ``reg_clk`` and in that clock's chain.
     - the spare table of top-11 (``spares.tsv``, clock column) and the scan flush of every chain in make signoff
     - passed: top-11
   * - R19
     - The plan said that 40 um reaches every merge cluster from anywhere in the merge region. From the region's south-west corner the farthest cluster is 63.4 um away along x and y.
     - low
     - The reach is stated as counted along x and y from the cell's aim, and reaches every cluster in and around the merge region from the region's centre. A patch that needs more gates of one type than the reach offers stops the mapping.
     - ``make top-eco-spares-cases``: a patch whose 29 two-input gates are all ``XOR2x2`` stops with "no free spare of its type within 40 um"
     - passed: top-eco-4
   * - R20
     - The centre of the input stage's cells (16.7, 46.1) lies inside the merge region, although 4 of its 605 cells are there, so its cluster would join the merge region's group, which is not sized for it. The centre of the pop sequencer's cells lies where few of them are.
     - low
     - A unit cluster stands at the centre of its unit's cells in the 12 um square that holds the most of them, and moves out of any other unit's region.
     - the spare table of top-11: no unit cluster in the merge region, input stage's cluster at (14.1, 37.9)
     - passed: top-11
   * - R21
     - The ECO's sign-off configuration left ``base_layers`` out of its frozen list, so nothing showed that the ECO revision shares the base revision's base layers.
     - low
     - ``base_layers`` is kept in the ECO configuration's ``[frozen]`` table with the ECO's start, the base's routed top.
     - sign-off's frozen check on top-eco-4: 11 of 11 items, 0 cells added, removed, resized or moved
     - passed: top-eco-4
   * - R22
     - The plan did not say where a constant of the patch comes from. The patch ties the D pins of the eight marker state registers low, and no spare gives a 1.
     - low
     - A constant 0 comes from the nearest spare tie net. No spare gives a 1, and a patch that needs one stops the mapping, which this patch does not. A free ``INVx2`` whose input stays tied would give one, and the mapping does not use that yet.
     - the metal-only ECO run top-eco-4 (the eight D pins on spare tie nets). A constant 1 is not covered.
     - passed for a constant 0, open for a constant 1
   * - R23
     - The patch uses no ``BUFx4f``, and the ten unit clusters serve no change that the requirements name.
     - low
     - None. They are the thinner reserve for later fixes that the plan asks for, and they are named as the ECO reserve wherever cells are counted.
     - the targets script, which counts the spares apart from the top's own cells
     - passed: top-11

   * - R24
     - The trace counted core cycles from the core's reset release, while the workload's first pop waits for two mask writes through the 10 ns register port. A write takes about 34 core cycles at 1.176 ns and 40 at 1.000 ns, so every record after the 16 initial credits came about seven cycles later at 1 GHz and the trace run failed there.
     - high
     - The trace counts from the first cycle in which the testbench's model has a non-zero mask in its merge, and the initial credits from the reset release, told apart by a flag bit of the record. The workload fails if the merge ever waits on an empty stream. Both references were written again from the plain loser tree and its ECO at 1.176 and 1.000 ns, which gave byte-identical records (1,448 and 1,440).
     - ``trace`` of both revisions at both periods (``make trace-periods``), and ``make trace-cases``: a sum beat one cycle late fails the trace run at both periods
     - passed
   * - R25
     - A merge that keeps its comparisons across a pass end, or drops the loser tree's rebuild in the cycle of a mask load, a write into an empty stream or a pass end, pops token 9 of expert 2 before token 1 in the case of section Merge at 1.000 ns (pass 0 under ``0xFB``, expert 2 holding a row of pass 1). A rebuild over several cycles raises the pass overhead above 8 and 0.
     - high
     - The pair bits cover all eight streams whatever the mask, the stay keys of a pass end are the rows keys of the oldest rows, and a row stored into an empty stream is compared in its store cycle (section Merge at 1.000 ns).
     - ``masks`` (this pass end, reached exactly, with the heads of pass 1 checked to pop from experts 0, 1, 3, 4, 5, 6, 7 and 2), ``passes``, ``random`` and ``trace``, at both periods. ``make masks-cases``: a merge that keeps the classes at this pass end, and one that does not rebuild there, fail ``masks`` at both periods
     - passed on the restructured merge (commit ``66f685d``) in the base revision at both periods, with both bad merges of ``make masks-cases`` rewritten for it. The comparison with the loser tree (``make merge-proof``) is proved by induction since release 2.1
   * - R26
     - The levels check finds the partition's run by the macro's name, so a 1 GHz top would read the 850 MHz partition run and pass while the 1 GHz partition misses by 128.6 ps, and its drop would take the partitions' power at 850 MHz.
     - medium
     - The 1 GHz tops name the ``cmb_part_1000`` run as the partition's report, and ``make signoff`` runs it before them.
     - the levels check of ``cmb_top_1000`` and ``cmb_top_eco_1000``, and their drop analysis
     - passed: in ``make signoff`` of release 2.0 the levels check of ``cmb_top_1000`` read the ``cmb_part_1000`` run on part-12 (SIGNOFF PASS), and its drop took that run's 17.76 mW a partition (1.52 % at the top, against 1.34 % at 850 MHz)
   * - R27
     - ``row_valid`` arrives at ``u_part7`` 724.9 ps after the partitions' mean clock arrival on top-11, so at 1.000 ns flat timing keeps +1.2 ps across the boundary, against +177.2 ps at 1.176 ns.
     - medium
     - The partition's port budgets are taken from the arrivals that flat timing measures at its pins, and flat timing judges every arrival against its budget. ``row_valid``'s buffer tree is built for 1.000 ns without an added cycle.
     - flat timing of ``row_valid`` at SS at 1.000 ns in ``make signoff``, with its margin in the runs
     - passed on top-14 and part-12: +69.0 ps across the boundary at 1.000 ns, ``row_valid`` at 735.8 of its 750 ps (run record of top-13 and top-14), and in ``make signoff`` of release 2.0 +69.9 ps with ``row_valid`` at 735.5 ps. The margin came from the partition closed at 1.000 ns, and no buffer tree of its own was built for the net
   * - R28
     - The input stage decides late whether it stores a beat. Its checks take up to 860 ps in the trial at 1.000 ns, so a stored row whose comparisons wait for ``store`` needs about 1,050 to 1,130 ps, against 945 ps.
     - medium
     - The stored row's expert comes from the registered sideband and its comparisons from the registered token. Each pair bit's candidates are formed with and without the stored row, and ``store`` chooses between them in one gate just before the pair select.
     - the path classes of the restructured merge at 1.000 ns (class into the merge), then the slack of ``cmb_top_1000``
     - passed on top-14: input stage to the pair bits +95.9 ps on sign-off's wires, and ``cmb_top_1000`` +73.3 ps (run record of top-13 and top-14)
   * - R29
     - The partition's budgets of 850 MHz (700, 600 and 550 ps) lay below the arrivals at its pins on the shared layout (724.9, 761.9 and 608.2 ps), so the partition was signed off on inputs earlier than the top gives it.
     - medium
     - One set of budgets (750, 780 and 630 ps) for both grades, and flat timing fails when an arrival exceeds its budget. A copy of the budgets with ``row_valid`` at 700 ps fails it.
     - the partition's timing in the sign-off run of ``cmb_part`` at 1.176 ns, flat timing (``make flat-timing``, ``make flat-timing-cases``)
     - passed: ``cmb_part`` signed off on the new budgets, and flat timing passes at 1.176 ns with every arrival within its budget
   * - R30
     - The loop's budget read 870 ps, but 1000 - 35 - 60 - 25 - 20 ps leaves 860 ps.
     - low
     - 860 ps, with its derivation, and the margins that follow from it.
     - none needed
     - fixed
   * - R31
     - The reason given for the new merge was the loser tree's 945 to 960 ps of logic, which is the netlist of 1.176 ns. Synthesized for 1.000 ns the loser tree keeps +50.9 ps after placement.
     - low
     - The specification gives the figure at 1.000 ns and the reason, about 20 to 30 ps left after the skew and wires of routing, and keeps the loser tree synthesized for 1.000 ns as the fallback.
     - the grade's routed layout
     - passed: the loop keeps +373.4 ps on top-14, where the loser tree missed by 97.0 ps on top-11
   * - R32
     - The section said that the merge is the only change, while the partition's adders may change and the new merge changes the RTL after its freeze, with state that no equivalence check can compare with the loser tree's.
     - low
     - The merge is the one planned RTL change, the partition's change is a fallback, and the new merge's equality is shown by both traces, every testbench run and the merge's assertions. The freeze moves to the commit of the new merge.
     - ``trace`` of both revisions at both periods and the testbench on the new RTL
     - passed: every run of the testbench at both periods on the new RTL (commit ``66f685d``), both traces unchanged. The freeze stands at that commit. A formal comparison with the loser tree was added later (``make merge-proof``), bounded at 7 cycles in release 2.0 and proved by induction in release 2.1. The freeze moved to ``5772d60`` in release 2.1, for the register files' clock gates (R38)
   * - R33
     - The metal-only ECO joins base nets such as ``go``, ``offers_row`` and the last-row terms that synthesis may fold away, which leaves the patch no pins to join.
     - medium
     - The specification lists every base net that the ECO joins, the base synthesis keeps them by name, and a check of the base netlist must find each.
     - the check of the base netlist, then the ECO's frozen and goal checks
     - passed: the base netlist keeps every net (``make eco-base-nets``: 75 of 75 found, and a copy with ``u_merge.go`` renamed fails), and the ECO's frozen and goal checks pass on top-14 in the whole runs of ``cmb_top_eco`` and ``cmb_top_eco_1000`` (no cell added, removed, resized or moved, base layers and clock tree unchanged). The ECO that ships (top-eco-6) reads the stream registers' outputs for its pass end in place of ``go``, ``offers_row`` and ``last_row``, which the base still keeps
   * - R34
     - In the ECO revision a pop and a pass end share a cycle, and the specification did not say which wins in the pass control. If the pop won, a mask write for the next pass in the following cycle would be taken as late.
     - low
     - The pass end has priority over the pop, as in today's ECO revision: the core is between passes after that cycle, ``rows_current`` starts again and ``PASS_ROWS`` takes ``rows_current + 1``.
     - ``passes`` and ``masks`` of the ECO revision at both periods
     - passed on the present ECO RTL
   * - R35
     - ``end_mask`` and ``now_mask`` were not defined, and the mask rules did not say what a write that reaches the core in a base pass-end cycle does when no pending mask loads.
     - low
     - Both terms are defined, and the mask rules and the interface description say that such a write is judged against the pass that then starts.
     - ``masks``: a sweep places writes for the next and the ending pass in the pass-end cycle with no mask pending, in both revisions at both periods. ``make masks-cases``: pass control that judges such a write against the ending pass fails it
     - passed
   * - R36
     - ``make signoff`` ran the 850 MHz configurations only, so the 1 GHz misses were neither run nor listed.
     - medium
     - ``make signoff`` runs all six configurations and gives each grade its verdict, and every 1 GHz miss stands in the list of open items with its figure.
     - ``make signoff``
     - passed: ``make signoff`` ran whole from a fresh clone on part-12, top-14 and top-eco-5 and gave each grade its verdict: SIGNOFF PASS on five configurations, and ``cmb_top_eco_1000`` open on the slack that its pending row listed (-160.2 ps). The ECO of top-eco-6 closed it, both ECO configurations passed with ``--record`` in the same clone, and ``make release`` then gave SIGNOFF PASS on all six (sign-off record, section Sign-off of release 2.0). An earlier whole run on the layouts of release 1.2 found that the 850 MHz tops read the 1 GHz partition's report, which was fixed before release 2.0
   * - R37
     - Sections that the grade depends on still described the 850 MHz design only: the spare cells (the loop cluster, 436 cells), the clock table and the interface's clock, and the example's "below token 9".
     - low
     - The spare section points to the stream cluster of the new base (441 cells), both periods are given, and the example reads "at or below token 9".
     - the targets script's spare count on the new base
     - passed: 441 spare cells on top-14
   * - R38
     - With a clock gate in front of each register file, the tree stage finds no register-file clock pin on the clock net and stops. Left as ordinary sinks of the tree, the gates clock the register files a gate delay after the registers, their FF hold margin of about 25 ps goes, and repair pads their 144 driven inputs.
     - medium to high
     - The four gates take the register files' place on the branch of their own from the root, built before the tree, and the tree stage moves the gates' clock pins, not the register files', onto it. Each enable's setup to its gate is checked against the early edge, and the register files' input hold at FF must be met without repair.
     - the partition's tree and route stages, which stop if repair changes the driver of a register-file input, ``make register-file-timing`` on sign-off's parasitics, and sign-off's slack check at both periods
     - passed on part-13: the first run with gates of size 1 clocked the register files after the registers and was stopped with 11 inputs repaired; with ``ICGx8DC`` gates no input was repaired, input hold at FF is +19.7 ps (part-12 +24.6 ps) and the enables keep +612.1 ps at the early edge (run record of part-13)
   * - R39
     - The power goals are measured over the whole workload, 5.2 % of which is the core reset and 290 cycles of which lie before the first pop. Most of the cycles in which the enables are low fall there, so a goal met over the workload says little about traffic.
     - medium
     - The goals stay on the whole workload, the measure of release 2.0, and the traffic power, over the power check's window from the first pop to the last sum beat, is measured before and after the change and reported beside each goal.
     - sign-off's power figure of each configuration and a power run over the traffic window, in the power record
     - passed: the power record gives both figures of every configuration before and after
   * - R40
     - The breakdown of the partition's power counted the register files' 0.26 mW of leakage twice, under the register files and under leakage, so its parts did not add up to the total.
     - low
     - The breakdown counts the register files' leakage once, under the register files.
     - none needed, and ``scripts/power_breakdown`` stops where its parts miss the total
     - passed
