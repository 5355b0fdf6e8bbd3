top-eco-1: the ECO stage on the routed top
==========================================

The ECO revision is built by a stage of its own on the base revision's routed top, the final database of the top's flow as rebuilt on the frozen RTL. The stage reads that database and never writes it. Its inputs are a gate-level patch, synthesized alone, and a connection table that names, for each patch port, the pin of the routed netlist whose net the port joins (an input) or which the port now drives (an output). Every step runs in the layout tool at four threads and saves a database in ``build/cmb_top_eco``. Two runs of the neutral test patch wrote the same final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Database
   * - base timed on extracted wires, incremental global route opened, patch cells and nets created, listed pins rewired
     - ``flow/eco/patch.tcl``
     - ``patched.odb``
   * - each cell placed at the mean of the pins that it joins, fill taken out in a window around it, legalized with every other cell locked, new flops hung on the leaf of the nearest merge register and spliced into its scan chain, windows filled again
     - ``flow/eco/patch.tcl``
     - ``placed.odb``
   * - wires of the touched nets taken off, incremental global route closed, detailed route
     - ``flow/eco/patch.tcl``
     - ``routed.odb``
   * - patch paths timed on extracted wires, and where they miss, the patch's cells and nets repaired with the base held, legalized and routed again
     - ``flow/eco/repair.tcl``
     - ``repaired.odb``
   * - final database, DEF and netlist, timing reports as in the base's final stage, GDS with the partition's
     - ``flow/eco/final.tcl``
     - ``final/cmb_top.odb``

``make top-eco-final`` runs these steps and then ``scripts/check_eco_cells``, which compares the base's routed DEF with the ECO's. Fill and tap cells are left out of that count, because the stage takes fill out and puts it back around its new cells and taps never move. The stage itself stops if any cell of the base has moved or changed its cell, if fill lands outside the opened windows, or if the router leaves a violation. It also writes the chain report in the form that the scan flush reads (``build/cmb_top_eco/scan_chains.tsv``), after walking every top chain from its scan input to its scan output.

Neutral test patch
------------------

The test patch puts two inverters in series in front of the D input of ``u_merge.leaf[119]``, the endpoint of the worst merge-loop path, and adds one flop that samples the same input and drives only its scan link. The flop joined leaf ``clknet_leaf_24_clk`` beside ``u_merge.leaf[119]`` and follows it in chain 26, which grew from 1,021 to 1,022 flops and no longer inverts. The scan flush passed on all 28 chains.

.. code-block:: text

   took out 85 fill cells around 3 cells
   placement: no cell of the base moved
   refilled the windows with 70 fill cells
   route: 7 nets touched, 4 wires taken off
   routing: no cell of the base moved
   added        3  u_merge.eco_inverter_first u_merge.eco_inverter_second u_merge.eco_leaf_sample
   PASS  3 cells added or moved, within the limit of 250

A partial sign-off run on this revision passed frozen (ports, pins, pin order, outline, clock tree with the new flop listed, placement, and the layers V7 to M9), routing, electrical and slack, with 8 nets rerouted, setup +38.6 ps at SS and hold +11.4 ps at FF.

The merge patch
---------------

The first build of the merge patch (the eligibility and pass-end change) holds 261 cells and no flop. It joins 313 existing nets and rewires 238 register inputs, and 104 nets of the base that fed those inputs are left without a load. Their cells stay in place, since removing them would fail the frozen placement. The patch step took out 5,416 fill cells and put back 4,485, and the router closed with no violation after starting from 54. The repair then added 6 slew buffers and resized 44 patch cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - neutral patch
     - merge patch, routed
     - merge patch, repaired
   * - merge loop setup, SS, the stage's extraction
     - +51.0 ps
     - +24.1 ps
     - -469.5 ps
     - -520.7 ps
   * - worst path through the patch, SS
     - 
     - +24.1 ps
     - -1,031.0 ps
     - -596.6 ps
   * - hold through the patch, FF
     - 
     - +18.4 ps
     - +60.7 ps
     - +60.7 ps
   * - cells added / moved
     - 
     - 3 / 0
     - 261 / 0
     - 267 / 0
   * - router violations
     - 0
     - 0
     - 0
     - 0

The merge patch cannot meet the clock as it stands. It takes the pass end from the D inputs of the pop command registers (``u_pop.command_valid`` and ``u_pop.command_last``), which the merge loop reaches at 1,479 ps, 86 ps before the registers behind the patch must have their data, and from there drives about 150 register inputs through an AND gate, a buffer and up to four more levels of logic. The register port's mask check adds a 16-bit ripple comparison on the same paths. With the base held, no repair of the patch alone can recover 520 ps.

.. code-block:: text

    1479.0 ^ u_merge._6308_/Y (INVx1_ASAP7_75t_R)
    1536.6 ^ u_merge.eco__0136_/Y (AND2x2_ASAP7_75t_SL)      fanout 18
    1648.2 ^ load_slew4795/Y (BUFx2_ASAP7_75t_R)             fanout 34
    1774.8 ^ u_merge.eco__0160_/Y (AND4x1_ASAP7_75t_L)       fanout 12
    2086.1 ^ u_merge.active[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    -520.7   slack (VIOLATED)

Sign-off's partial run on this revision passed frozen, routing and electrical and failed slack at -561.9 ps in functional mode at SS, from ``u_merge.loser1[0]`` to ``u_pass.pending_mask[6]``, with 124 of 7,111 endpoints missing. The cell count fails at 267 added against the bound of 250.

top-eco-2: the patch on the base's own pass-end logic
-----------------------------------------------------

The first patch rebuilt, behind the last pop, every register that reads the pass end. The base already holds that logic, driven by one net: the base's pass end, which in the ECO revision never fires, because no stream enters the marker state and a done key never wins. The second patch drives that net's loads anew with ``|(pop & last_row)``, built from the eight pop nets (which the loop reaches at about 1,280 ps) and from each stream's active, finished and ``row_end`` terms. The pop command's next state (``_1050_``, 1,480 ps) arrives about 94 ps after the old net is needed, so it is not used. The pops enter only the last three gates (four AOI22, doubled NAND2s, and OR2x6 and NOR2 drivers for both polarities of the old net's loads).

The rest follows from the base's own terms:

.. list-table::
   :header-rows: 1

   * - Change
     - How
     - Cells
   * - pass end, both polarities
     - the streams' last-row terms and new drivers for the old net's loads, whose inverters and buffer are bypassed
     - 37
   * - a ``row_end`` pop enters DONE
     - ``done = done | (marker & !pass_end)``, ``marker = 0`` on each stream's state
     - 9
   * - the popped key's token after a ``row_end`` pop
     - 21 pins of the popped-key selects that read ``head_end`` take another input of their own gate
     - 0
   * - tree built afresh after every pass end
     - one pin makes the existing ``(a | b) & pass_end`` term of ``rebuild`` equal to the pass end
     - 0
   * - ``PASS_ROWS`` counts the last pop
     - seven sum nets and nine carry nets of the base's incrementer, and ``rows_current + 1`` completed
     - 13
   * - ``ID`` reads ``0x434D0002``
     - the idle port's read-data bit 0, which only ``ID`` sets
     - 3

The RTL patch keeps the base's marker terms and sends every stream that is not in the rows state to DONE, so that the patched RTL and the patched netlist hold the same registers. The project's equivalence check (``make eco-proof``) proves the patched routed netlist equal to it in about 6 s with the patched RTL's own synthesis stages as hints, and finds a table with the two patched read-data bits swapped different at ``reg_rdata[0]`` in about 2.5 minutes. A table with the pops of experts 0 and 1 swapped (``tests/cases/eco_swapped_pops.sed``) got no answer within the budget, so it is not used as the bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - first patch, repaired
     - second patch
   * - merge loop setup, SS, the stage's extraction
     - +51.0 ps
     - -520.7 ps
     - +38.4 ps
   * - hold through the patch, FF
     -
     - +60.7 ps
     - +54.8 ps
   * - setup, functional mode, SS (sign-off)
     - +64.3 ps
     - -561.9 ps
     - +58.5 ps
   * - cells added / moved
     -
     - 267 / 0
     - 62 / 0
   * - router violations
     - 0
     - 0
     - 0

The old pass-end gate and the bypassed inverters and buffer stay in place without a load, because the base's placement is frozen. The patch fits this routed netlist only: its connection table names 21 select pins and the incrementer's bits by their cells, and ``eco/connections.py`` stops when a lookup is not unique, which a routed top with a doubled register shows (``make eco-connections-cases``).

Faults found in the stage
-------------------------

The first builds stopped on their own checks, and each cause was mended in the stage.

- New fill landed at two sites outside the windows. A fill cell that only overlapped the edge of a window was taken out, and its site lay outside the window as drawn. Each window now grows to cover the fill that it takes out.
- Eighty cells clustered at the merge would have had too little room in fixed windows. A window now widens until it leaves three times the area of the new cells inside it free, which an 83-cell test patch legalized without moving any cell of the base.
- The merge patch's repair left 3,383 fill cells outside its windows. The check counted fill from the patch step as new, and the places of patch cells that the repair moved or resized were not opened. Only this round's fill is checked now, and the old places of changed patch cells join the windows.
- A second run of the repair read a cell list that the first run had rewritten. The repair now writes its own list.
- Sign-off's frozen check failed its exception for new flops, which matched nothing, because the merge patch adds no flop. The exception was taken out, and the clock tree passes with every sink unchanged.

Not run
-------

No patch path has missed hold, so the hold repair ran only once, in a scratch copy of the repair step with the miss forced 100 ps deeper on a small inverter patch. It put two hold buffers on patch nets, moved no cell of the base, and left hold through the patch at +13.0 ps. Shift mode is timed inside the stage only as the functional constraints with ``scan_en`` free, and its own constraints only by sign-off. For the first patch, equivalence, the RTL comparison, the testbench on the ECO netlist, structure, DRC, LVS, drop and the goals were not run. Timing in this record is at SS and FF on the stage's own extraction, and the partitions are timed by their views. The second patch had a whole sign-off run in ``make signoff`` from a fresh clone, which passed every check (SIGNOFF PASS, `signoff.rst <signoff.rst>`_): setup +58.5 ps at SS, hold +11.4 ps at FF, frozen with no change to the clock tree or the placement of the base, 62 cells against the goal of 250, drop 1.85 %, the testbench with a pass overhead of 0 and a latency of 13 cycles, and 30 of 30 mutants caught. The project's scan flush (28 chains), four-state reset check and targets passed on it, and flat timing misses at FF by 0.2 ps on the spine of ``u_part6``, as the base does.
