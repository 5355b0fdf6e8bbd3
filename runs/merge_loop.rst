Closing the merge loop
======================

The merge keeps a register bit for every ordered pair of streams (``precedes[e][f]``), set when the key of stream ``e`` goes before that of ``f``. A stream leaves when it is eligible and its seven bits are set, and the winner then selects each pair bit of the next cycle from candidates formed a cycle ahead. The loop runs from the pair bits through that AND of eight and the one-hot select back to the pair bits. A second loop runs through eligibility, from ``head_valid``, ``state``, ``active`` and ``ready`` through ``go`` and the same AND back to the stream registers. Neither can be pipelined, because a register anywhere on them would halve the rate of one pop per cycle.

Until the 1 GHz grade the merge was a loser tree. Its loop closed at 1.176 ns but not at 1.000 ns, so commits ``217d3d3`` and ``66f685d`` replaced it with the pair-order merge.

The loser tree at 1.176 ns
--------------------------

Each stream's key (``leaf``) was 15 bits, ``{lose, next pass, marker, token}``, and the tree stored three levels of losers (``loser1`` to ``loser3``) with the last winner (``winner``). In every cycle the last winner's new key replayed through the three stored losers on its path, and the result was the next winner. That winner decided the pop, which in turn chose every stream's next key and the losers stored for the following replay. The loop ran from the ``leaf``, ``loser`` and ``winner`` registers of ``u_merge`` back to the same registers.

The loop and its budget
~~~~~~~~~~~~~~~~~~~~~~~

In the plain loser tree (commit ``855ccfb``) the loop was, in order: the winner's key selected from eight leaves, three comparisons in series, each followed by a select of the key that rises, the winner's index decoded to one hot, the pop (the winner ANDed with ``go`` and the registered ``sum_ready``), and the next keys and stored losers. Commit ``0b06f1f`` changed two things on it. Every leaf is compared with its own first stored loser in parallel with the winner's select, and each field of a leaf's next key is chosen apart by the one-hot winner. The same commit moved the pass counter's increment into a register of its own, so that the mask compares in ``u_pass`` no longer wait for it. The replay still held its second and third comparison in series.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at SS
   * - clock period
     - 1,176 ps
   * - setup uncertainty
     - 35 ps
   * - setup of the loop's scan flops
     - 18 to 36 ps
   * - left for clock to output, logic and wires on ideal clocks
     - 1,105 to 1,123 ps
   * - logic of the loop on the synthesized netlist, with no wire counted (scratch)
     - 945 to 960 ps through 29 or 30 cells

The logic alone took about 81 % of the period, so wires, the placement of the loop's 239 to 247 registers and the clock skew between them shared about 150 ps.

How the loop closed
~~~~~~~~~~~~~~~~~~~

Each row is a change that reached the loop, with the run whose record gives the figures. Slack is the design's worst setup slack, and the loop's own where the record names it. In every run whose record names the worst path, that path starts in the merge.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Run
     - Before
     - After
   * - plain loser tree, only the merge's registers held in rows 21.6 to 64.8 um, logic optimized across module borders
     - ``855ccfb``
     - top-1
     - synthesis estimate +4 ps (``winner`` to ``next``)
     - +35.2 ps after detailed placement, worst path ``leaf[42]`` to ``next[86]``
   * - every cell of ``u_merge`` and ``u_pass`` in one region sized for their area, and every module border kept in synthesis so the loop's logic keeps its prefix
     - ``4fdf72a`` (the region), ``4cf6200`` (synthesis)
     - top-2
     - -93.3 ps (borders crossed)
     - +27.8 ps (borders kept)
   * - region at 50 % instead of 40 %, global placement at 0.70, setup repair after the slew repair at global placement
     - ``f6ef3de``
     - top-3
     - +9.8 ps
     - +100.1 ps
   * - restructured loop, placed around the sized partition
     - ``0b06f1f``
     - top-4
     - +100.1 ps (top-3)
     - +122.9 ps, the loop alone (``leaf[44]`` to ``leaf[104]``) +132.4 ps
   * - region centred at 65 um instead of 100 um, which keeps the key store out of the north band
     - ``968fa35``
     - top-4
     - +133.8 ps
     - +122.9 ps
   * - settled specification (mask writes and the first pop of a pass)
     - ``15ee6c2``
     - top-5
     - +122.9 ps (top-4)
     - +88.5 ps, the loop alone (``leaf[106]`` to ``leaf[81]``) +89.6 ps
   * - clock trees, routing, repair on extracted wires
     - ``fc8bcb6``, ``2ebe2a5``
     - top-6
     - +88.5 ps (ideal clock, placement)
     - +70.7 ps (extracted), worst path ``u_merge`` to ``u_pass.pending_pass[0]``
   * - frozen outline, extraction read back from SPEF
     - ``cf95625``, ``cbf61a1``
     - top-7
     - +70.7 ps (top-6)
     - +60.0 ps (the flow), +67.0 ps (sign-off)
   * - frozen RTL, the input stage's reset window
     - ``43e953a``
     - top-8
     - +60.0 ps (top-7, the flow)
     - +85.8 ps (the flow, ``leaf[70]`` to ``leaf[119]``), +95.8 ps (sign-off, ``leaf[31]`` to ``state[12]``)

Two changes did most of the work. Fencing the whole module with its logic, and keeping the module borders so that the fence could find that logic, moved the loop by 121 ps at detailed placement. The denser placement with setup repair moved it by another 90 ps. Sign-off's worst path on top-8 is the loop, through 33 cells in 993.9 ps:

.. code-block:: text

   Startpoint: u_merge.leaf[31]$_SDFF_PP0_
   Endpoint: u_merge.state[12]$_SDFFE_PP0P_
                       0.0344    0.0045    0.4733 ^ u_merge.leaf[31]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
                                           1.4672   data arrival time
                       0.0274    0.0050    1.5866 ^ u_merge.state[12]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0433    1.5948   clock reconvergence pessimism
                                           0.0958   slack (MET)

The restructuring measured alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run placed the plain tree and the restructured one with the same flow, so both were built again in scratch builds on the present flow, from synthesis to the final database. The plain tree is the merge of ``855ccfb`` with the mask rules of ``15ee6c2`` and the assertion guard of ``7a204b5``, and ``u_pass`` without its own increment register, on the frozen RTL. Everything else is the same in both. The partition views changed between the first pair of builds and the second: the first used part-8's views, the second the views written after commit ``99fc3ba``, which renumbered two of the partition's buses. Every figure in this table is from a scratch build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plain tree
     - Restructured
   * - synthesized netlist, no wires: loop arrival
     - 960.4 ps, 29 cells
     - 944.9 ps, 30 cells
   * - detailed placement, part-8 views: loop
     - +82.0 ps (1,023.0 ps, 32 cells)
     - +86.8 ps (1,028.9 ps, 34 cells)
   * - detailed placement, part-8 views: from the loop to any register
     - +36.9 ps (``u_core_regs.flags[3]`` through ``u_pass``)
     - +73.4 ps (the same register)
   * - detailed placement, later views: loop
     - +98.9 ps (1,017.8 ps, 30 cells)
     - +73.4 ps (1,048.1 ps, 34 cells)
   * - detailed placement, later views: from the loop to any register
     - +85.5 ps (``u_key_store.expert[7].used[0]``)
     - +63.9 ps (``u_pass.pending``)
   * - final database, extracted, SS, propagated clocks: loop, which is also the design's worst path
     - +52.5 ps (31 cells)
     - +51.0 ps (30 cells)
   * - top cells after the final stage, fill and taps left out
     - 17,226
     - 17,588

The restructuring shortens the loop's logic by about 15 ps on the synthesized netlist. After placement that gain is lost in the spread of the placement itself. A change of the partition views alone moved the loop by 17 ps in one RTL and by 13 ps in the other, in opposite directions, and the paths that leave the loop through the pass end to ``u_pass`` and the error flags moved by up to 37 ps. At the final stage both versions close with about 51 ps. The restructuring that the architecture plans for the loop (section The merge loop), with each stream's next key held in registers and its comparisons with the other heads computed a cycle ahead so that the loop is only a one-hot select and an eight-input AND, was not made then, so the loop kept three comparisons in series. It was made for the 1 GHz grade (below).

The final stage loses the loop another 19 to 28 ps to clock skew. On the worst loop path the capture register's clock arrives 61 ps (restructured) or 70 ps (plain) before the launch register's, of which 42 ps come back as reconvergence pessimism. The top's tree balances its registers against the partitions' leaves and does not aim at the skew inside the merge. The scratch build of the present RTL with the later views reads:

.. code-block:: text

   Startpoint: u_merge.leaf[9]$_SDFF_PP0_
   Endpoint: u_merge.leaf[38]$_SDFF_PP0_
                   36.5    3.3  469.9 ^ u_merge.leaf[9]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_L)
                               1506.3   data arrival time
                   23.8    3.1 1584.9 ^ u_merge.leaf[38]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
                         -35.0 1549.9   clock uncertainty
                          42.0 1591.9   clock reconvergence pessimism
                         -34.6 1557.3   library setup time
                                 51.0   slack (MET)

Top-8, on part-8's views, read +85.8 ps at the same stage.

Trace
~~~~~

The port trace of the sustained workload, ``tests/cases/workload_trace.hex``, holds 1,448 records (every cycle with a sum beat or a credit) and was written by ``tests/cases/make_trace.py`` from the RTL of commit ``15ee6c2``. That RTL already carries the loser tree restructured by ``0b06f1f``, so the committed trace holds every later version to the restructured merge, and by itself it does not show that the restructuring kept the plain tree's cycles. The plain tree's own trace is compared with the committed one in `Port trace of the plain loser tree <merge_trace_reference.rst>`_: all 1,448 records are equal. The testbench's ``trace`` run compares every sum beat, its cycle and every credit with the file. In the whole sign-off run of top-8 it passed on the RTL, and on the synthesized and final netlists from four start states. The plain tree built for the scratch measurements above also passes the ``trace`` run, with 330 sum beats and no miss, and its ``workload`` run gives a pass overhead of 8 cycles and a latency of 13 cycles.

The ECO and the loop
~~~~~~~~~~~~~~~~~~~~

The ECO revision retires a stream at the pop of its ``row_end`` row, so the marker state goes and the pass ends with its last pop. On the loser tree this changed the eligibility term inside the loop. In the base revision the pass end was the retiring marker ANDed with the one-hot winner and a vector of the streams' states, and it clears the next-pass bit of every stored loser and every leaf and selects the mask loaded into ``active``, all within the same cycle. In the ECO revision the same clearing follows from the pop of the pass's last row. The requirements estimated about 40 to 80 gates and two or three flops, with the clock tree frozen and at most 250 cells added or moved. A first patch rebuilt the pass-end bookkeeping behind the last pop and missed the loop by 520 ps with 267 cells. The patch of release 1.2 drives the base's own pass-end net anew from the eight pop nets and the streams' last-row terms, so every register that read the base's pass end keeps its own logic, and it adds 62 cells and no flop. The pops enter only its last three gates, and the loop keeps +38.4 ps in the stage's extraction (+51.0 ps in the base) and +58.5 ps at sign-off (`top-eco-1: the ECO stage on the routed top <top_eco.rst>`_).

Not checked on the loser tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratch builds were timed with the flow's own extraction and reports, not by sign-off, and their final stages were not routed to sign-off's checks. The plain tree built there differs from commit ``855ccfb`` by the mask rules that came later, so its figures stand for the plain tree on the RTL of release 1.2. Hold on the loop at FF was not looked at. The first pair of scratch builds stopped at detailed placement, because the partition's views changed while their later stages ran, and those stages were discarded.

The pair-order merge at 1.000 ns
--------------------------------

The loser tree did not close at 1.000 ns. Timed by sign-off at that period, the routed top-11 missed by 97.0 ps from ``u_merge.loser1[0]`` to ``u_merge.next[21]``, and 556 of 7,153 endpoints failed, all in and around the merge. Synthesized and placed for 1.000 ns in the trial top-12, its loop held 25 cells with 801.3 ps of cell delay and kept +50.9 ps on ideal clocks (`part-10 and top-12: the frozen RTL placed at 1.000 ns <grade_1000_trial.rst>`_). The final stage had cost the loop 19 to 28 ps of skew in the scratch builds above, which left about 20 to 30 ps for the tree, routing and hold repair. Shortening the replay, as ``0b06f1f`` did, had gained about 15 ps of logic, which placement then lost.

Commit ``217d3d3`` replaced the tree with the pair-order registers. Each pair's order for the next cycle is formed a cycle ahead from registers and the row in the input register, so the loop holds only the AND of eight and the one-hot select. The tree's 248 flip-flops went and 72 came in. Commit ``66f685d`` gave the 100 token comparators a less-or-equal output of their own, which took about 1,000 cells off the synthesized top. How the new merge is shown equal to the loser tree is in the specification (sections Merge at 1.000 ns and RTL freeze).

Top-13 was routed on ``217d3d3`` and top-14 on ``66f685d``, both around part-12 at 1.000 ns with the flow of top-11 and the stream spare cluster of the new ECO patch (`top-13 and top-14: the restructured merge routed at 1.000 ns <top_1000_closure.rst>`_). Slack is at SS with the setup uncertainty of 35 ps. The merge figure is the worst path between any two registers of the merge, which includes the paths from ``head`` and ``next`` into the pair bits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Loser tree (top-12 trial, top-11 timed at 1.000 ns)
     - top-13
     - top-14
   * - detailed placement, merge
     - +49.3 ps
     - +80.5 ps
     - +67.4 ps
   * - detailed placement, WNS
     - -6.9 ps (a scan link)
     - +80.5 ps
     - +49.2 ps
   * - final stage, WNS and hold (flow)
     - not routed at 1.000 ns
     - +63.5 and +11.6 ps
     - +58.3 and +11.0 ps
   * - sign-off at 1.000 ns, setup at SS and hold at FF
     - -97.0 and +11.7 ps (top-11)
     - +75.1 and +10.8 ps
     - +73.3 and +11.1 ps
   * - registers of the top
     - 3,140
     - 2,964
     - 2,964

Sign-off's slack, electrical and clocks checks of ``cmb_top_1000`` pass on top-14. The only failures are the two rows of the list of open items that named the loser tree's misses, under which nothing fails any more:

.. code-block:: text

   FAIL  slack        36 of 38 items passed
         fail pending/setup/func/SS: nothing fails under the pending row cmb_top_1000:slack:setup/func/SS: remove the row
         fail pending/min_period/func/SS: nothing fails under the pending row cmb_top_1000:slack:min_period/func/SS: remove the row
   figures: period_ns=1 setup_slack_ns=0.07333 hold_slack_ns=0.011091

On sign-off's extracted wires of top-14, timed at SS with the 5 % derates and propagated clocks, the loop keeps more than a third of the period. The worst path of the top is not a loop but a token comparison of the heads:

.. list-table::
   :header-rows: 1

   * - Path of the merge on top-14
     - Slack at 1.000 ns
   * - loop: ``precedes`` to ``precedes``
     - +373.4 ps
   * - loop through eligibility: ``state``, ``active``, ``head_valid``, ``ready`` to the stream registers
     - +189.8 ps
   * - ``precedes`` to the key store's read pointers and the stream registers
     - +236.1 ps
   * - ``head`` and ``next`` to ``precedes``
     - +73.3 ps
   * - input stage to ``precedes`` (the stored row)
     - +95.8 ps

These figures come from ``make merge-paths`` (``flow/merge_paths.tcl``). It times each class, named by its registers, on the final netlist of top-14 with the SS parasitics of sign-off's runs ``cmb_top_1000`` and ``cmb_top`` of release 2.0, the functional constraints at the grade's period and propagated clocks, and fails on a negative slack, a class without a path or a name that finds no register. The first timing of these paths was made in OpenSTA and gave +236.0 ps and +95.9 ps on the third and fifth rows. The layout tool's timer reads them 0.1 ps apart, and the table now holds its figures. That timer must take the inputs of a gate that share a net one at a time, as sign-off does, and the target sets it so. Timed with those inputs switching together, the same top reads +66.1 ps on its worst path and +362.2 ps on the loop. The top's worst setup slack in the script equals sign-off's at both periods (+73.3 ps and +249.3 ps), and so does that of the ECO revision top-eco-6 (+57.2 ps and +233.2 ps). At 1.000 ns and 1.176 ns it prints:

.. code-block:: text

   class                                                slack cells  startpoint                               endpoint
   loop                                                +373.4     7  u_merge.precedes[51]$_DFF_P_/QN          u_merge.precedes[53]$_DFF_P_/D
   loop through eligibility                            +189.8    19  u_merge.state[11]$_SDFFE_PP0P_/QN        u_merge.next_valid[1]$_SDFF_PP0_/D
   precedes to read pointers and stream registers      +236.1    11  u_merge.precedes[34]$_DFF_P_/QN          u_key_store.expert[4].read_pointer[3]$_SDFFE_PP0P_/D
   head and next to precedes                            +73.3    15  u_merge.next[68]$_DFFE_PP_/QN            u_merge.precedes[53]$_DFF_P_/D
   input stage to precedes                              +95.8    17  u_input.token[2]$_DFF_P_/QN              u_merge.precedes[60]$_DFF_P_/D

   period 1000 ps, worst setup slack of the top +73.3 ps

   loop                                                +549.4     7  u_merge.precedes[51]$_DFF_P_/QN          u_merge.precedes[53]$_DFF_P_/D
   loop through eligibility                            +365.8    19  u_merge.state[11]$_SDFFE_PP0P_/QN        u_merge.next_valid[1]$_SDFF_PP0_/D
   precedes to read pointers and stream registers      +412.1    11  u_merge.precedes[34]$_DFF_P_/QN          u_key_store.expert[4].read_pointer[3]$_SDFFE_PP0P_/D
   head and next to precedes                           +249.3    15  u_merge.next[68]$_DFFE_PP_/QN            u_merge.precedes[53]$_DFF_P_/D
   input stage to precedes                             +271.8    17  u_input.token[2]$_DFF_P_/QN              u_merge.precedes[60]$_DFF_P_/D

   period 1176 ps, worst setup slack of the top +249.3 ps

Each path has the same end points at both periods, so the classes shift by the 176 ps between the grades. ``make merge-paths-cases`` fails as it must on a copy of the netlist whose ``precedes`` registers are renamed (``FAIL  no register matches u_merge.precedes*``) and at a period of 800 ps (``FAIL  loop through eligibility: slack -10.2 ps``).

Top-14 gives up 1.8 ps of top-13's sign-off slack and about 2,300 cells, of which about 1,000 are the merge's logic and most of the rest hold buffers.

On the pair-order merge the ECO revision's pass end is formed from registers (``go``, ``ready``, ``offers_row`` and ``last_row``), so none of the gate-level patch's 27 gates lies on the loop through the pair bits. The ECO revision on the new merge is not yet laid out at 1.000 ns, and its slack stays in the list of open items.

Not checked on the pair-order merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge's paths were first timed by a script outside the project and only on top-14, and top-13's were not. ``make merge-paths`` (``flow/merge_paths.tcl``) now gives them on every routed top, and its figures for top-14 are those of the table above. Only the slack, electrical and clocks checks of ``cmb_top_1000`` were run here, and the whole sign-off runs of both grades followed in ``make signoff`` of release 2.0. Hold on the loop at FF was not taken apart from the design's +11.1 ps. The formal comparison with the loser tree was bounded at 7 cycles in release 2.0, because its induction did not close, and is proved by induction since release 2.1 (tests README, section Comparison with the loser tree).
