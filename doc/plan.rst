Darter-CMB specification
========================

Darter-CMB is the expert-output combine unit of the MoE inference accelerator. It takes the output rows of eight local experts, merges them in ascending token order, scales every element by the gate weight of its row and sums the rows that share a token. One sum beat leaves for each token. The accelerator holds 32 copies, one for each group of eight experts.

The block is built in ASAP7 for 850 MHz as a top level (``cmb_top``) with eight identical hardened partitions (``cmb_part``, instances ``u_part0`` to ``u_part7``). Each partition owns four of the 32 BF16 columns of a row and holds two 128x64 register-file macros. The ports and registers are defined in the interface description. This document fixes the behaviour that the reference model (``model/``) and the testbench follow, and the floorplan and clocking that the layout follows. Two revisions ship. The ECO revision, which has no end markers, differs from the base revision only as the section ECO revision states, and every other section describes the base revision.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - First estimate (cells)
     - Planned cells
     - Macros
   * - top
     - ``cmb_top``
     - 1
     - 14,000
     - 18,600
     - none
   * - partition
     - ``cmb_part``
     - 8
     - 22,000
     - 16,400
     - ``u_sram0``, ``u_sram1`` (fakeregfile_128x64)

The first estimates, about 190,000 placed cells in all, were set before any synthesis and were high, mainly in the partition's datapath. The planned size is the one measured in the first full pass with ``KEY_DEPTH`` at 16, its largest value, and every unit at full function: 150,041 placed cells in runs part-8 and top-8 (16,433 in each partition and 18,577 at the top, fill, taps and macros left out), so about 150,000 in all. No logic is added to reach the first estimate, and no function is cut. Each level must place within 10 % of its planned count. The locked cell ceilings of 44,000 for a partition and 28,000 for the top still apply.

The key store depth ``KEY_DEPTH`` (entries per expert) is a parameter of ``cmb_pkg``. It is planned at 16 and may be set from 12 to 16 from the cell count of the first synthesis. It changes only the top. Partition ``k`` serves columns ``4k`` to ``4k+3``. Column ``j`` of a 512-bit row occupies bits ``16j+15:16j``.

Normal operation
----------------

A pass is a batch of tokens for which every active expert sends its output rows. Each row beat carries one row of expert ``row_expert`` for token ``row_token``: 32 BF16 elements and the BF16 gate weight ``row_gate``. An expert sends its rows of a pass in strictly ascending token order and marks its last row of the pass with ``row_end``. Each active expert sends at least one row in every pass. An expert with no token in a pass is cleared from the active-expert mask of that pass.

Every element is multiplied by its gate on arrival and the exact product is stored in the partition that owns its column. The merge then pops one stored row per cycle in ascending token order over all active experts. Rows of the same token pop back to back in ascending expert order. The partitions sum them in FP32 and round the sum once to BF16. The sum beat carries the token and, for the last token of the pass, ``sum_end``.

Flow control uses credits. After reset the unit returns ``KEY_DEPTH`` credits to every expert. A credit returns one cycle after each pop of one of that expert's rows. The network interface sends a beat of expert ``e`` only while it holds a credit for ``e``, and may send on a returned credit from the cycle after ``credit_return[e]`` is high.

Key store and slots
~~~~~~~~~~~~~~~~~~~

Each expert has ``KEY_DEPTH`` entries, used as a first-in first-out queue. A stored row takes the next entry of its expert, and its slot is ``expert * 16 + entry``. The slot is the SRAM address of the row's products in every partition. Entries 12 to 15 of each expert stay unused when ``KEY_DEPTH`` is 12. The key store holds ``{token, end}`` for each entry in flip-flops.

Passes, markers and the merge order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core keeps a current pass number. Within the current pass each active expert's stream is in one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Key that the stream offers to the merge
   * - rows
     - the stream has not yet popped its ``row_end`` row of this pass
     - ``{0, 0, token}`` of its oldest stored row, or nothing while its queue is empty
   * - marker
     - its ``row_end`` row has popped, the end marker has not yet won
     - ``{0, 1, 0}``
   * - done
     - its marker has won
     - ``{1, 0, token}`` of its oldest stored row (a row of the next pass), or ``{1, 1, 0}`` while its queue is empty

Keys compare as unsigned numbers ``{next pass, marker, token}``, and equal keys are ordered by the expert number, lower first. The two upper bits place every row of the pass before every end marker, and every marker before every row of the next pass. The rows stored after a stream's ``row_end`` row belong to the next pass. No pass number is stored with an entry: a row belongs to the next pass exactly when it follows its stream's ``row_end`` row of the current pass. An inactive expert's rows wait in its queue, unseen by the merge, and belong to the first pass in which the expert is active.

A stream is present when it is in the marker or done state, or in the rows state with a stored row. In every cycle in which every active stream is present, the merge selects the active stream with the least key. Then:

* If the winner offers a row and the registered ``sum_ready`` is high, the row pops. Its entry is freed at the end of the cycle. If the row carries ``row_end``, the stream enters the marker state.
* If the winner offers a row and the registered ``sum_ready`` is low, nothing pops.
* If the winner is an end marker, the marker retires whatever ``sum_ready`` is, and the stream enters the done state. A retiring marker pops no row and returns no credit.

The pass ends in the cycle in which the last active stream leaves the marker state. At the end of that cycle the current pass number increments, every stream returns to the rows state, and the rows that followed each ``row_end`` become rows of the current pass. The order of all keys other than the empty done keys is unchanged by this, so an implementation can keep its stored comparisons across the boundary.

A row stored in cycle ``t`` (see the pipeline below) is present from cycle ``t + 1``. A stream that is present only because it is done never delays the merge, so a pass never waits for rows of the next pass.

Segments and pass end
~~~~~~~~~~~~~~~~~~~~~

A popped row closes its token's segment when no other active stream in the rows state offers the same token. Streams in the marker or done state never hold a segment open. The close is decided at the pop from the offered keys alone, so a later stall never delays a sum. A segment holds at most eight rows.

A popped row is the last row of its pass when it carries ``row_end`` and every other active stream is in the marker or done state. Its sum beat carries ``sum_end``. Such a row always closes its segment.

Pass timing
~~~~~~~~~~~

A pass of ``R`` rows over ``A`` active experts takes ``R + A`` merge cycles when nothing stalls, because each end marker must win once. With eight active experts the interval between the first pops of consecutive passes is ``R + 8`` cycles. The throughput is one row per cycle, 32 elements at 850 MHz, or 27.2 G elements/s, less the markers.

Rows of pass ``p + 2`` may be sent only once the ``sum_end`` beat of pass ``p`` has been seen (section Masks), so a pass shorter than ``14 - A`` rows is followed by idle cycles. The overhead of a pass of ``R`` rows is then ``max(A, 14 - R)`` cycles, and the bound of 8 with eight experts holds for passes of 6 rows or more.

Masks
~~~~~

The active-expert mask belongs to a pass. A write of ``MASK_NEXT`` sets a pending mask and the number of the pass that it is for. The core is between passes after reset and after every pass end, until the first row of the new pass pops. The pending mask is loaded into the active mask:

* at the end of the cycle in which the previous pass ends, when it names the pass that then starts, or
* at the end of a cycle in which the core is between passes and no row pops, when it names the current pass.

A pending mask that names the current pass is therefore not loaded in the cycle in which the first row of that pass pops, nor later. It stays pending without effect and sets no flag until a later write replaces it, or until the pass number comes round to it again 65,536 passes later. This happens only to a write that arrives in the cycle in which another pending mask loads, because any other write for the current pass is loaded or discarded as it arrives.

A write that reaches the core in a cycle of either kind above, while no pending mask loads in it, is judged by the same rules and loads at the end of that cycle. At a pass end it is judged against the pass that then starts, so a write for the pass that ends is late.

A mask is loaded with no lost merge cycle: the first pop of the new pass can come in the cycle after the pass end, under the new mask. While the core is between passes a new write for the current pass replaces the active mask again, so a pass that was set to ``0x00`` can be given its real mask later. With an all-zero active mask nothing pops, the pass does not advance and the core stays idle.

A ``MASK_NEXT`` write that names a pass that has already begun (the current pass once a row of it has popped, or an earlier pass in 16-bit modular order) is discarded when it reaches the core and sets the ``MASK_LATE`` error flag. A mask that is already pending stays pending. A pass counts as begun from the end of the cycle in which its first row pops, so a write for it that reaches the core in that cycle is discarded. A pass number ``p`` is earlier than the current pass ``n`` when ``(p - n) mod 65536`` is 32,768 or more. A pending mask for a later pass waits. A second write before the first has loaded replaces it. A pass for which no mask is written keeps the active mask of the pass before. The mask after reset is ``0x00``, with the current pass 0.

Rows run at most one pass ahead of the merge. Rows of pass ``p + 2`` may be sent once the ``sum_end`` beat of pass ``p`` has been seen, because pass ``p`` has then ended: its markers retire within eight cycles of its last pop, whatever ``sum_ready`` does, and its ``sum_end`` beat leaves 13 cycles after that pop.

Errors
~~~~~~

The input stage checks every beat with ``row_valid`` high in this order. The first rule that applies decides.

.. list-table::
   :header-rows: 1

   * - Case
     - Flag
     - Beat
     - Credit
   * - the expert has no free entry
     - ``FULL``
     - dropped
     - none (the beat was sent without a credit)
   * - the expert already has two pass ends ahead of the merge: two stored ``row_end`` rows not yet popped, or one while its stream is in the marker or done state
     - ``AHEAD``
     - dropped
     - returned later
   * - the token is not above the expert's previous stored token since its last ``row_end`` beat
     - ``ORDER``
     - dropped
     - returned later
   * - otherwise
     - none
     - stored
     - returned one cycle after the row pops

The order check restarts after every stored ``row_end`` beat, so tokens may wrap from 4095 to 0 between passes. A dropped beat that was sent on a credit adds one to a per-expert count of owed credits at the end of its check cycle. An owed credit is returned on ``credit_return[e]`` in a cycle in which no row of that expert popped in the cycle before, so a pop credit and an owed credit never share a pulse. The owed credit of a beat dropped at the ports in cycle ``w`` can be returned from cycle ``w + 3`` on. Each owed credit is returned in the first cycle that these rules allow, one a cycle on its line. For an inactive expert the AHEAD rule takes its stream as being in the rows state. Every error also sets the expert's bit in ``ERROR``. A dropped ``row_end`` beat leaves its expert's pass without an end, and the merge then waits at that pass until the core is reset.

Throttle
~~~~~~~~

``sum_ready`` is registered once, and the register is 0 after a core reset. Rows pop only in cycles in which the registered value is high. Rows that have popped still produce their beats, one per cycle at most, and the network interface takes every beat with ``sum_valid`` high. If ``sum_ready`` is low in cycle ``c`` and stays low, the last row can pop in cycle ``c`` itself, so at most 13 beats follow cycle ``c``, in cycles ``c + 1`` to ``c + 13``.

Pipeline
--------

Write path
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top
     - Partition
   * - ``w``
     - beat at the ports
     - ``row_valid`` and ``row_data`` at its pins, registered
   * - ``w + 1``
     - sideband registered at the west end, checks, slot chosen, key stored at the end of the cycle
     - row data delayed
   * - ``w + 2``
     - key present, slot and gate registered, gate broadcast
     - ``wr_gate`` at its pins, registered
   * - ``w + 3``
     - spine register drives slot and write enable
     - products computed and registered, ``wr_valid`` and ``wr_slot`` registered
   * - ``w + 4``
     -
     - both SRAMs written at the end of the cycle

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after the pop
     - Event
   * - 0
     - row leaves the merge
   * - 1
     - pop command registered, ``credit_return`` high
   * - 2
     - spine register, command at the partitions' pins
   * - 3
     - partition command register, SRAM read at the end of the cycle
   * - 4
     - read data, converted to FP32
   * - 5 to 10
     - three accumulation levels, two cycles each
   * - 11
     - FP32 to BF16 rounding
   * - 12
     - output register loaded at the end of the cycle
   * - 13
     - sum beat at the ports

The latency from a token's last pop to its sum beat is exactly 13 cycles, against the limit of 16. A row stored in cycle ``w + 1`` can pop in cycle ``w + 2`` at the earliest, so its SRAM read (end of cycle ``w + 5``) follows its write (end of cycle ``w + 4``). A freed slot is written again no earlier than the end of cycle ``c + 6`` for a pop in cycle ``c``, after its read at the end of cycle ``c + 3``. The SRAMs never see a read and a write of one address at the same edge.

Arithmetic
----------

The rules below are bit exact. Inputs are BF16 (sign, 8 exponent bits, 7 fraction bits).

#. An input with exponent 0 is zero with its sign. Subnormal inputs are flushed to zero. Exponent 255 with fraction 0 is infinity, and with a nonzero fraction it is NaN.
#. The product of an element and its gate is exact. It is NaN if either input is NaN or one is infinity and the other zero, infinity if either is infinity, zero if either is zero, and otherwise the exact product of the two 8-bit significands with the sum of the exponents. The sign is the exclusive OR of the input signs. The product is stored unrounded.
#. A stored product is converted to FP32 when it is read. A finite product of magnitude ``2^128`` or more becomes infinity, and one below ``2^-126`` becomes zero, each with its sign. Every other product is exact in FP32.
#. Each FP32 addition rounds to nearest, ties to even. A result below ``2^-126`` in magnitude (which arises only by cancellation and is then exact) becomes zero with the sign of the exact result. An exact zero sum of operands of opposite sign is ``+0``, and ``(-0) + (-0)`` is ``-0``. Overflow gives infinity, ``inf + (-inf)`` gives NaN, and a NaN operand gives NaN.
#. The rows of a segment, numbered ``r1`` to ``rn`` in pop order, are summed as a pairwise tree by position. Level 1 forms ``r1 + r2``, ``r3 + r4`` and so on, level 2 adds pairs of level-1 results in order, and level 3 likewise. An element without a partner at a level passes to the next level unchanged. Three rows give ``(r1 + r2) + r3``, and five give ``((r1 + r2) + (r3 + r4)) + r5``.
#. The FP32 sum is rounded once to BF16, to nearest with ties to even. A carry beyond the largest finite value gives infinity, and zeros keep their sign.
#. Every NaN result is the canonical quiet NaN, ``0x7FC00000`` in FP32 and ``0x7FC0`` in BF16.

Each column has three pipelined FP32 adders, one per level, and no adder output feeds its own input. The first element of a pair waits at its level until its partner or the segment close arrives. The segment's last element enters each level in the cycle in which it arrives, so the latency after the close is fixed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns (850 MHz), 1.000 ns in the 1 GHz grade
     - core, both levels
   * - ``reg_clk``
     - 10 ns
     - register port, top only

The two clocks are asynchronous. Every crossing goes through the synchronizer wrapper ``cmb_sync``, either as a toggle handshake or as a bus that is held stable while a synchronized toggle qualifies it. Each crossing path is bounded by ``set_max_delay`` of one core period. In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. Every register is a scan flip-flop, and every clock gate is the wrapper ``cmb_clock_gate``, whose test enable is ``scan_en``.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low and asynchronous at the pin. Each is synchronized in its own domain by two flip-flops and then acts synchronously, because the kit's scan flip-flops have no asynchronous reset. Each is also synchronized into the other domain, so that each side of the register handshake knows when the other is in reset. Each pin also acts at once where the synchronized reset would come too late. ``reg_rst_n`` holds ``reg_ack`` and ``reg_rdata`` low, and each pin stops the register port from starting a core register transfer (sections Core reset and Register port reset). The core reset reaches the partitions through ``part_rst_n``, driven by a top register one cycle after the top's own synchronized reset.

Core reset
~~~~~~~~~~

A core reset clears the key store, the merge, the credit and owed counts, the pass number, the masks and the error flags, and every pipeline valid in the top and in the partitions. Beats and sums in flight are lost. The network interface clears its credit counts with ``rst_n``. A core reset sets every expert's owed count to ``KEY_DEPTH``, and returns of owed credits start once ``part_rst_n`` has risen. Counting the cycle that begins at the first edge that samples ``rst_n`` high as cycle 0, ``credit_return`` is high on all eight lines in cycles 3 to ``KEY_DEPTH + 2``. A pop inside that window returns its own credit in its usual cycle, and the owed credits then continue under the ordinary rule, so the line stays high and the count is the same. ``row_valid`` is ignored while the core is in reset and up to cycle 1, since the partitions take row data from cycle 2 on. A beat in cycle 2 or later is taken. The register port keeps running, and ``ID``, ``CONFIG`` and unlisted addresses are answered as usual. The port sees the core's reset through the synchronizers two to three ``reg_clk`` edges after ``rst_n`` falls, and its release at most 3 ``reg_clk`` cycles after ``rst_n`` rises. It starts no core register transfer from the fall itself, because the ``rst_n`` pin also gates the port's request toggle. A core register access that starts at a ``reg_clk`` edge after the fall is not acknowledged. It waits until the port sees the release, and is then sent and answered within 6 ``reg_clk`` cycles, so a write takes effect and a read returns the register's value after the reset. If ``rst_n`` falls again before the port sends it, it waits for that reset's release as well. An access that started before the fall is acknowledged as usual if the core answered it before the port sees the reset, and otherwise in the cycle after the port sees the reset, with read data 0 and its write lost with the rest of the core state. The pin reaches only the request toggle, through a path bounded to one core period, and the request fields are taken at the start of every core register access without it. A fall less than that path's delay before a ``reg_clk`` edge at which an access starts therefore leaves that access either sent with its own fields, as one that started before the fall, or held until the release, and each is a legal outcome.

Register port reset
~~~~~~~~~~~~~~~~~~~

A reset of the register port alone leaves the core running, its mask, pass and error state included. ``reg_ack`` stays low while ``reg_rst_n`` is low and until its synchronizer releases. The port sees its own reset through that synchronizer two to three ``reg_clk`` edges after ``reg_rst_n`` falls, so the ``reg_rst_n`` pin also gates the port's request toggle, and no core register transfer starts at an edge at which ``reg_rst_n`` is low. A transfer that started before the fall and had not been acknowledged is abandoned. A write that had already reached the core stays applied. The requester must repeat any transfer that was not acknowledged. A request that the requester holds up through the reset is a new transfer once the port is out of reset, at the third rising ``reg_clk`` edge after ``reg_rst_n`` rises or later. The pin reaches the request toggle through a path bounded to one core period, so an access that starts at an edge less than that path's delay after the fall can still be sent as one that started before it.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 40 ns, four ``reg_clk`` periods (34 core cycles at 1.176 ns, 40 at 1.000 ns). That lets the other domain's synchronizer see it and clear its side of the handshake, and clears every core pipeline (at most 14 cycles deep). Both resets may be applied together, in either order.

ECO revision
------------

The ECO revision ends a stream's pass at the pop of its ``row_end`` row, so no end marker spends a merge cycle and a pass of ``R`` rows takes ``R`` cycles. Only the merge's eligibility term changes, together with the pass-end bookkeeping that follows from it and the revision field of ``ID``. The rest of this document holds for both revisions, and the rules below replace those of the base revision only where they say so. The RTL change is a patch applied to a copy of the frozen RTL, and the ECO revision has its own port trace of the sustained workload.

Streams and the merge order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within the current pass each active expert's stream is in one of two states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Key that the stream offers to the merge
   * - rows
     - the stream has not yet popped its ``row_end`` row of this pass
     - ``{0, 0, token}`` of its oldest stored row, or nothing while its queue is empty
   * - done
     - its ``row_end`` row has popped
     - ``{1, 0, token}`` of its oldest stored row (a row of the next pass), or ``{1, 1, 0}`` while its queue is empty

A stream enters the done state at the end of the cycle in which its ``row_end`` row pops. There is no marker state, and keys compare as in the base revision. For one cycle after that pop the stream's key in the tree carries the marker bit with the token of its next stored row (``{0, 1, token}``), or offers nothing while its queue is empty, and in that cycle it is replaced by the done key of the table. The marker key sorts after every row of the pass and before every row of the next, as the done key does, so the replays of the pass are unaffected by which of the two the stored comparisons hold. A stream is present when it is done, or in the rows state with a stored row. In every cycle in which every active stream is present, the merge selects the active stream with the least key. That stream is always in the rows state, because a done key sorts after every row of the pass and the pass ends as its last stream becomes done. The row pops if the registered ``sum_ready`` is high. Otherwise the merge does nothing in that cycle.

A stream that finishes early in its pass is done from the cycle after its ``row_end`` pop until the pass ends. In that time it offers its next-pass head, or ``{1, 1, 0}`` while its queue is empty. That key never wins within the pass and never holds a segment open, and since a done stream is always present, it never delays the merge.

The segment close and the test for the last row of the pass are those of the base revision. A popped row closes its segment when no other active stream in the rows state offers the same token, so the next-pass head of a done stream never holds a segment open, even with the same token (review case R2). For example, expert 0 pops token 10 with ``row_end`` and then offers token 20 of the next pass, while expert 1 still holds tokens 20 and 30 of the current pass. Expert 1's token 20 pops alone and closes its segment, and token 20 of the next pass later sums the rows of both experts.

Pass end
~~~~~~~~

A pass ends in the cycle in which its last row pops, which is the row that carries ``row_end`` while every other active stream is done. That row closes its segment, and its sum beat carries ``sum_end``. At the end of that cycle:

* the current pass number increments and the core is between passes,
* every stream returns to the rows state, and the rows that followed each ``row_end`` become rows of the current pass,
* a pending mask that names the new current pass is loaded into the active mask,
* the row count of the ended pass, its last row included, moves to ``PASS_ROWS[15:0]``, and the count of the current pass restarts at 0.

The first row of the new pass can pop in the next cycle, under the new mask. In the base revision a pass never ends in a cycle that pops a row. In the ECO revision it always does, and the pop of that cycle is counted in the ended pass.

In the cycle of the last pop, the winner's next key is that of its next row, which now belongs to the current pass (``{0, 0, token}``), and every other stream's key is loaded from its oldest stored row, as at a base-revision pass end. The stored comparisons may still hold marker keys of streams that finished during the pass, so the tree is built afresh from the keys in the cycle after every pass end. A full build takes no merge cycle, as after a mask change. A stream whose queue is empty after the pass end is not present, so the merge waits for its first row, whose write builds the tree again.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``c``
     - the last row of pass ``n`` pops, and pass ``n`` ends at the end of the cycle
   * - ``c + 1``
     - ``credit_return`` for that row, the core is between passes, and the first row of pass ``n + 1`` can pop
   * - ``c + 13``
     - sum beat of pass ``n`` with ``sum_end``
   * - ``c + 14``
     - rows of pass ``n + 2`` may be sent from this cycle on, one beat a cycle
   * - ``c + 15 + A``
     - earliest pop of a row of pass ``n + 2``, with ``A`` experts active in it (``c + 16`` for one expert, ``c + 23`` for eight)

Pass timing
~~~~~~~~~~~

A pass of ``R`` rows takes ``R`` merge cycles when every active stream is present, whatever the number of active experts. The interval between the first pops of consecutive passes is then ``R`` cycles, and the throughput is the full 27.2 G elements/s. The latency from a token's last pop to its sum beat stays exactly 13 cycles.

Short passes leave idle cycles, because the merge waits until every active stream of pass ``n + 2`` holds a row. Counting from the last pop of pass ``n`` in cycle ``c``, as in the table above, with ``A`` experts active in pass ``n + 2`` at least ``A`` beats are needed, and the last of them is at the ports in cycle ``c + 13 + A`` at the earliest. Its key is stored at the end of cycle ``c + 14 + A`` and is present from ``c + 15 + A``. A pass ``n + 1`` of ``R`` rows pops in cycles ``c + 1`` to ``c + R``, so it is followed by ``14 + A - R`` cycles without a pop when ``R`` is less than ``14 + A``. With eight experts a pass of eight rows leaves 14 idle cycles. ``pass_overhead_cycles`` is therefore 0 only when every pass has at least ``14 + A`` rows, with ``A`` counted in the pass that follows it (22 rows with eight experts). For a sender that sends every row as early as the rules allow this is also enough, and a shorter pass gives an overhead of ``14 + A - R``. The sustained workload's passes are longer than that, and its figures are these:

.. list-table::
   :header-rows: 1

   * - Line
     - Base revision
     - ECO revision
   * - ``FIGURE pass_overhead_cycles``
     - at most 8
     - 0
   * - ``FIGURE latency_cycles``
     - at most 16 (13 by design)
     - at most 16 (13 by design)

Throttle at a pass end
~~~~~~~~~~~~~~~~~~~~~~

Every merge cycle of the ECO revision pops a row, so the merge does nothing while the registered ``sum_ready`` is low, and a pass can end only in a cycle in which it is high. While the throttle holds back the last row of a pass, the pass number, the between-passes state, ``PASS_ROWS`` and a pending mask for the next pass stay as they are, and the pass ends in the cycle in which that row pops. In the base revision the markers retire during the throttle and end the pass. A mask write for the current pass still loads while the core is between passes, since that needs no pop.

The bound on beats after ``sum_ready`` falls is unchanged. If ``sum_ready`` is low in cycle ``c`` and stays low, the last row can pop, and the last pass can end, in cycle ``c`` itself. At most 13 beats follow, in cycles ``c + 1`` to ``c + 13``, and no further pass ends before the cycle after ``sum_ready`` is high again.

Rows ahead of the merge
~~~~~~~~~~~~~~~~~~~~~~~

The ``AHEAD`` rule keeps its base form without the marker state. A beat is dropped with ``AHEAD`` when its expert has two stored ``row_end`` rows not yet popped, or one while its stream is done. A stream is done from the end of the cycle of its ``row_end`` pop to the end of the cycle that ends the pass. As in the base revision, a beat is judged against the state before the pop of its check cycle, and an inactive expert's stream counts as being in the rows state.

Rows still run at most one pass ahead of the merge, and rows of pass ``p + 2`` may be sent once the ``sum_end`` beat of pass ``p`` has been seen. Pass ``p`` has then ended, because it ended in the cycle of its last pop, 13 cycles before that beat, whatever ``sum_ready`` did.

Masks at the pass end
~~~~~~~~~~~~~~~~~~~~~

The mask rules of the base revision apply at the new pass end. A ``MASK_NEXT`` write that reaches the core in the cycle of the last pop of pass ``n`` is judged against the pass and the between-passes state that hold after that cycle. When a pending mask for pass ``n + 1`` loads in that cycle, the write becomes the pending mask whatever pass it names, as in the base revision. A write for pass ``n + 1`` then loads only at the end of a later cycle in which the core is between passes and no row pops. If the first row of pass ``n + 1`` pops in the next cycle, as it does when every active stream holds a row and the registered ``sum_ready`` is high, the write stays pending without effect and pass ``n + 1`` runs under the mask that loaded at the pass end. Otherwise the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Write in the cycle of the last pop of pass ``n``
     - Outcome
   * - for pass ``n + 1``
     - loaded at the end of the cycle, so it governs the first pop of pass ``n + 1``
   * - for pass ``n`` or an earlier pass
     - discarded, ``MASK_LATE`` set, the active mask unchanged
   * - for a pass after ``n + 1``
     - pending

No cycle separates the last pop of a pass from the first pop of the next. A write for pass ``n + 1`` that reaches the core in the cycle after the last pop of pass ``n`` is discarded with ``MASK_LATE`` if the first row of pass ``n + 1`` pops in that cycle. The rule that the mask of a pass is written and acknowledged before the first row of that pass is sent avoids this in either revision.

Credits
~~~~~~~

Every pop returns its credit in the next cycle, and the initial and owed credits follow the base revision's rules. In the base revision each marker gives its expert a cycle without a pop at every pass end, in which an owed credit can be returned. The ECO revision has no such cycle. With two or more active experts every pass still holds a cycle without a pop of any one expert, because every active expert sends at least one row in each pass. A single active expert can pop in every cycle across its pass ends, and its owed credit then waits until a cycle follows one in which it did not pop.

Resets
~~~~~~

Each reset acts as in the base revision and has the same minimum length. A core reset in any cycle returns every stream to the rows state, the current pass to 0 and both masks to ``0x00``. A core reset in the cycle of a pass's last pop loses that pass end together with the sum beats in flight. Every flip-flop that the ECO adds is in the core's reset domain and is cleared by the core reset. A reset of the register port alone leaves the streams, the pass and the masks running.

What stays
~~~~~~~~~~

The ECO revision keeps these as they are in the base revision: the partitions and their arithmetic, the write and read pipelines, the 13 cycles from a token's last pop to its sum beat, one sum beat per token, the credit rule, the segment close, every error rule other than the timing of ``AHEAD`` above, the register map with every reset value other than that of ``ID``, and the clocks. ``ID`` reads ``0x434D0002`` in the ECO revision and ``0x434D0001`` in the base revision, so the network interface and a testbench can tell which revision is fitted. The value is a constant of the register port, so the change adds no flip-flop.

Speed grade of 1 GHz
--------------------

The block has a second speed grade at 1 GHz, a core clock of 1.000 ns, in both revisions. Each level keeps one layout, which is closed at 1.000 ns and timed at both periods by sign-off configurations of its own. The grade is cycle-exact. The port trace of the sustained workload is the one committed for each revision, the latency from a token's last pop to its sum beat stays 13 cycles, the pass overhead stays 8 cycles in the base revision and 0 in the ECO revision, and no path gains a cycle. Every other section of this document holds unchanged at 1 GHz, where one row a cycle is 32 G elements/s.

At 1.000 ns a path between registers has 860 ps for logic and wires (1000 ps less 35 ps of uncertainty, about 60 ps of clock to output, 25 ps of setup and 20 ps of skew). The loser tree's loop holds 945 to 960 ps of logic on the netlist synthesized for 1.176 ns. Synthesized for 1.000 ns it holds 25 cells and 801 ps (trial top-12), and keeps +50.9 ps on ideal clocks after placement, but the routed layouts at 1.176 ns lost 19 to 28 ps of the loop to skew and wires at their last stage, which leaves about 20 to 30 ps for a tree, routing and hold repair at FF. Timed by sign-off at 1.000 ns, the routed top-11 misses by 97.0 ps on the loop. The merge is therefore restructured as below, so that the loop keeps several hundred ps for wires, and the restructured merge is the one change of the RTL for the grade (section RTL freeze). The partition's RTL was held in reserve in case threshold voltages alone could not close its adders (section Budgets at 1.000 ns). They did, on part-12, and the partition's RTL is unchanged.

The new merge changes the RTL after the freeze and keeps every function. Its registers do not correspond to the loser tree's, so a check that pairs registers cannot compare the two. A sequential comparison can: a miter of both merges on one key store, with the input rules of this document as assumptions, compares their outputs in every cycle, and an induction shows them equal in every cycle of every run (section Merge at 1.000 ns, Comparison with the loser tree). Section RTL freeze gives the results on which the new merge's equality rests and the commit at which the freeze now stands.

Merge at 1.000 ns
~~~~~~~~~~~~~~~~~

The merge keeps a register bit for every ordered pair of streams, set when the first stream's key goes before the second's. A stream wins when its seven bits are set. The winner is therefore an eight-input AND of registers, and at most one stream leaves the head in a cycle. The bits of the next cycle are chosen by the winner from three candidates, each the order of the two streams' keys in the next cycle: when the first stream leaves, when the second leaves, and when neither does. The candidates are formed from registers and the row being stored, and each stream's next key is thus compared with the other heads in the cycle before it becomes a head. The merge order, the segment close, the pass end and every cycle count of sections Passes, markers and the merge order to Throttle are unchanged. The loser tree, its stored losers and its rebuild go.

A stream's key is the key of section Passes, markers and the merge order with a bit ``lose`` above it, ``{lose, next pass, marker, token}``. ``lose`` is set when the stream is not active or not present. Keys are ordered by these rules, taken in turn.

#. Two keys with ``lose`` set are equal.
#. A key with ``lose`` clear goes before a key with ``lose`` set.
#. Keys whose ``{next pass, marker}`` differ compare by those two bits.
#. Two rows keys (``{0, 0}``) or two done keys with a row (``{1, 0}``) compare by token. Two markers (``{0, 1}``) and two empty done keys (``{1, 1}``) are equal.
#. Of two equal keys, the key of the lower expert goes first.

For streams that are active and present this is the order of section Passes, markers and the merge order. Rules 1 and 4 make every bit defined from registers alone, even for a stream whose head register holds no row.

.. list-table:: Registers of the merge
   :header-rows: 1

   * - Register
     - Bits
     - Content
     - Reset
   * - ``head[e]``
     - 8 x 13
     - ``{token, row_end}`` of the stream's oldest stored row
     - none
   * - ``next[e]``
     - 8 x 13
     - ``{token, row_end}`` of its second oldest stored row
     - none
   * - ``head_valid[e]``
     - 8
     - at least one row stored
     - 0
   * - ``next_valid[e]``
     - 8
     - at least two rows stored
     - 0
   * - ``state[e]``
     - 8 x 2
     - rows, marker or done (section Passes, markers and the merge order)
     - rows
   * - ``active``
     - 8
     - active-expert mask
     - ``0x00``
   * - ``ready``
     - 1
     - ``sum_ready``, registered
     - 0
   * - ``precedes[e][f]``
     - 56
     - the key of stream ``e`` goes before the key of stream ``f`` (``e`` not ``f``)
     - none

``precedes[f][e]`` is always the complement of ``precedes[e][f]``. Both are kept, so that each stream's AND reads its own seven bits in one polarity and every bit drives one gate. ``head_valid[e]`` and ``next_valid[e]`` equal the key store's count of the expert being at least 1 and at least 2, and ``head[e]`` and ``next[e]`` equal its two oldest entries while they are valid. The key store supplies the third oldest entry (``third_entry``) and its count as it does today. The registers of the loser tree (``leaf``, ``loser1`` to ``loser3`` with their indices, ``winner``, ``winner_hot`` and ``rebuild``), 248 flip-flops, are removed, and 72 are added.

The pair bits need no reset. From the second cycle of a core reset ``active`` is 0. Every key then has ``lose`` set, and every candidate is the order of the expert numbers, which holds no unknown.

These signals are formed from registers alone.

.. list-table:: Terms formed from registers
   :header-rows: 1

   * - Signal
     - Definition
   * - ``present[e]``
     - ``state[e]`` is not rows, or ``head_valid[e]``
   * - ``go``
     - every active stream is present, and at least one stream is active
   * - ``eligible[e]``
     - ``active[e]`` and ``go`` and (``ready`` or ``state[e]`` is marker)
   * - ``pass_end``
     - an active stream is in the marker state and every other active stream is done
   * - ``end_mask``, ``end_mask_valid``
     - the pending mask if it names the pass after the current one, else a ``MASK_NEXT`` write that reaches the core in this cycle and names that pass
   * - ``now_mask``, ``now_mask_valid``
     - while the core is between passes, the pending mask if it names the current pass, else a write that reaches the core in this cycle and names the current pass
   * - ``active_next``
     - ``end_mask`` if ``pass_end`` and ``end_mask_valid``, else ``now_mask`` if ``now_mask_valid`` and not (``go`` and ``ready``), else ``active``

Every active stream is then present and the stream that ends the pass holds the least key, because a marker goes before every done key. It therefore wins and retires in that cycle whatever ``ready`` is. ``now_mask_valid`` is set only while the core is between passes, when no stream is in the marker state. A row then pops exactly when ``go`` and ``ready`` are set, and the condition for a mask load is the loser tree's without the pop.

The three cases of ``active_next`` are taken in the order of the table. A pass end loads the mask for the pass that then starts, if one is valid, and nothing else. A mask for the current pass loads only in a cycle that is not a pass end and pops no row. In every other cycle ``active`` holds. ``now_mask_valid`` is clear at every pass end of the base revision, because a row of the ending pass has popped, and an ECO pass end pops a row, so the order of the first two cases decides no outcome. ``active_next`` is also the mask that sets ``lose`` in every candidate key below, so the pair bits of the next cycle are formed under the mask that loads at the end of this one.

The loop is the eight-input AND and the one-hot select that follows it. Exactly eight terms lie between the registers and a stream's winner bit:

``leave[e] = eligible[e] & precedes[e][f]`` for the seven streams ``f`` other than ``e``.

``pop[e]`` is ``leave[e]`` of a stream not in the marker state and ``retire[e]`` is ``leave[e]`` of a stream in the marker state. The loop keeps these selects and no others.

.. list-table:: Selects that follow the winner
   :header-rows: 1

   * - Register or output
     - Select by the loop
   * - ``precedes[e][f]`` and ``precedes[f][e]``
     - the candidate for ``leave[e]``, for ``leave[f]``, or for neither
   * - ``head``, ``next``, ``head_valid``, ``next_valid`` of ``e``
     - ``pop[e]``, as in the register loads below
   * - ``state[e]``
     - ``pop[e]`` of a row with ``row_end``, and ``retire[e]``
   * - read pointer and count of expert ``e`` in the key store, credit of expert ``e``
     - ``pop[e]``
   * - ``pop_expert``, ``pop_token``, ``pop_end``, ``pop_close``, ``pop_last``
     - one-hot select by ``pop`` of each stream's values, which come from registers

``pop_close`` and ``pop_last`` are each stream's segment-close and last-row terms of section Segments and pass end, formed from the heads (the equality outputs of the head comparisons below), the states and the mask. In a cycle without a pop these outputs are 0, where the loser tree drove the winner's values. Every reader qualifies them with a pop, so the trace does not change.

Every stream has two candidate keys for the next cycle, its stay key if it does not leave and its leave key if it does. Both are formed in every cycle for all eight streams, whatever the mask. The oldest row of a stream is ``head[e]`` if ``head_valid[e]``, and otherwise the row that the input stage stores for the expert in this cycle, if any. Its following row is ``next[e]`` if ``next_valid[e]``, and otherwise the row stored in this cycle, if any. In both keys ``lose`` is set unless ``active_next[e]`` is set and the key is present. The first case that applies decides.

.. list-table:: Stay keys
   :header-rows: 1

   * - Stream in this cycle
     - Stay key
     - Present
   * - any state, ``pass_end`` set
     - ``{0, 0, token of the oldest row}``
     - if it has an oldest row
   * - rows
     - ``{0, 0, token of the oldest row}``
     - if it has an oldest row
   * - marker
     - ``{0, 1, 0}``
     - always
   * - done, with an oldest row
     - ``{1, 0, token of the oldest row}``
     - always
   * - done, without
     - ``{1, 1, 0}``
     - always

.. list-table:: Leave keys
   :header-rows: 1

   * - Stream in this cycle
     - Leave key
     - Present
   * - rows, the head carries ``row_end``
     - ``{0, 1, 0}``
     - always
   * - rows, the head carries no ``row_end``
     - ``{0, 0, token of the following row}``
     - if it has a following row
   * - marker, ``pass_end`` set
     - ``{0, 0, token of the oldest row}``
     - if it has an oldest row
   * - marker, with an oldest row
     - ``{1, 0, token of the oldest row}``
     - always
   * - marker, without
     - ``{1, 1, 0}``
     - always

A done stream never leaves. The marker bit of a rows stream's leave key (``leave_marker[e]``, set when its head carries ``row_end``) is a signal of its own, from which the leave key's present bit is also formed. It must stay a net of its own through synthesis, because the ECO revision's gates join it, and so must ``pass_end``, ``go``, ``ready``, ``offers_row`` and ``last_row`` (section ECO revision at 1.000 ns). The merge keeps these by name, except ``pass_end``, which is kept at the top (``cmb_top``) and not in the merge, because a kept net that is one with a module's port loses its name.

The pair bits of the next cycle are loaded from the candidates as follows.

.. list-table:: Candidates of the pair bits
   :header-rows: 1

   * - In this cycle
     - ``precedes[e][f]`` of the next cycle
   * - ``leave[e]``
     - the leave key of ``e`` goes before the stay key of ``f``
   * - ``leave[f]``
     - the stay key of ``e`` goes before the leave key of ``f``
   * - neither
     - the stay key of ``e`` goes before the stay key of ``f``

``precedes[f][e]`` is loaded with the complement. A token enters a candidate only through one of these comparisons of 12-bit tokens (``cmb_merge_compare``). Each comparator gives less-than, less-or-equal and equal, and synthesis removes the outputs that are not read. For ``e`` below ``f`` a pair bit needs the token of ``e`` at or before that of ``f``, since equal tokens go to the lower expert. It reads less-or-equal where the token of ``e`` is the first operand and the complement of less-than where the token of ``f`` is. The head comparisons also give equal for the segment close. Built from less and equal alone, every such bit carried an equality and an OR of its own, and the synthesized top held about 1,000 cells more.

.. list-table:: Token comparisons
   :header-rows: 1

   * - Comparison
     - Comparators
     - Used for
   * - head of ``e`` with head of ``f``
     - 28
     - stay keys, retiring markers, pass ends, and the segment close
   * - next of ``e`` with head of ``f``
     - 56
     - a stream that pops with a following row stored
   * - stored row with head of ``f``
     - 8
     - a row written into an empty stream, or behind the row that pops
   * - stored row with next of ``f``
     - 8
     - a row written into an empty stream while ``f`` pops

The registers load as follows. The input row is ``{token, row_end}`` of the beat in the input stage's register (``store_token``, ``store_end``), whatever its expert and whether its checks store it. A head or next register whose valid bit is clear loads the input row in every cycle, so that ``store`` reaches the valid bits alone and the pop is the last select of these registers. The valid bits qualify the value, so an input row that is not stored for the expert is never read. A row stored means ``store`` with the expert of the input register, and a register holds its value where its column gives no load.

.. list-table:: Register loads
   :header-rows: 1

   * - Register
     - Stream pops
     - Otherwise
   * - ``head[e]``
     - ``next[e]`` if ``next_valid[e]``, else the input row
     - the input row if ``head_valid[e]`` is clear
   * - ``next[e]``
     - the third entry if the count is 3 or more, else the input row
     - the input row if ``next_valid[e]`` is clear
   * - ``head_valid[e]``
     - ``next_valid[e]``, or a row stored
     - set by a row stored
   * - ``next_valid[e]``
     - count of 3 or more, or ``next_valid[e]`` and a row stored
     - set by a row stored while ``head_valid[e]``
   * - ``state[e]``
     - rows if ``pass_end``, else marker if the row carries ``row_end``
     - rows if ``pass_end``, else done if ``retire[e]``
   * - ``active``
     - ``active_next``
     - ``active_next``
   * - ``precedes``
     - candidates
     - candidates

In every case below the pair bits of cycle ``t + 1`` are the order of the keys of ``t + 1``. The winner and the pop of every cycle are therefore those of the loser tree, whose winner is the least key of its leaves.

.. list-table:: Cases
   :header-rows: 1

   * - Case in cycle ``t``
     - Candidates formed in ``t``
     - Cycle ``t + 1``
   * - stream ``e`` pops, with ``next_valid[e]``
     - leave key from ``next[e]``, compared with every head
     - ``next[e]`` is the head, and the entry after it, loaded into ``next[e]`` from the key store's third entry at the end of ``t``, is compared with the heads in ``t + 1``, ready for the next pop of ``e``
   * - ``e`` pops its only row and a row of ``e`` is stored
     - leave key from the stored row, compared with every head
     - the stored row is the head of ``e``, ordered
   * - ``e`` pops its only row and no row is stored
     - leave key not present, so ``lose`` is set
     - ``go`` is clear while ``e`` is active and empty, and ``e`` waits for its next row
   * - a row is stored into an empty stream ``f``
     - stay key of ``f`` from the stored row, compared with the other stay keys (heads) and with the leave key (next entry or stored row) of a stream that pops
     - ``f`` is present and ordered. The loser tree rebuilds in this cycle
   * - ``e`` pops a row with ``row_end``
     - leave key ``{0, 1, 0}``
     - ``e`` is a marker, after every row and before every done key
   * - a marker retires, the pass goes on
     - leave key ``{1, 0, token}`` of its oldest row, which is its next-pass head, or ``{1, 1, 0}``
     - ``e`` is done, and its next-pass head is ordered among the other done keys
   * - the last marker retires (``pass_end``)
     - every stay key and the leave key of the marker are the rows keys of the oldest rows, with ``lose`` from the mask that loads at the pass end
     - every pair bit is the order of the heads of the new pass. The loser tree rebuilds here when the mask changes or a finished stream is empty
   * - a mask loads between passes (``now_mask_valid``, no pop)
     - stay keys with ``lose`` from the new mask
     - ordered under the new mask. The loser tree rebuilds here
   * - registered ``sum_ready`` low
     - stay keys, or the leave key of a retiring marker
     - no row pops, a marker retires when it holds the least key, and the bits follow the keys
   * - core reset
     - every key has ``lose`` set from the second reset cycle
     - the pair bits hold the expert order, ``go`` is clear until every active stream has a row

After a core reset, the first cycle after the release finds no stream active or present, ``ready`` at 0 and the pair bits in the expert order. The first mask loads between passes and each stream's first row is a row stored into an empty stream, and both form their candidates in their own cycle. The first pop therefore comes in the first cycle in which every active stream is present and the registered ``sum_ready`` is high, as with the loser tree. A reset of the register port alone does not reach the merge.

In the example of back-to-back pops below, expert 3 holds tokens 4, 6 and 9 and expert 5 holds token 7. Both are active and ``ready`` is high.

.. list-table:: Back-to-back pops of one stream
   :header-rows: 1

   * - Cycle
     - Heads (3, 5)
     - ``next[3]``
     - Pop
     - ``precedes[3][5]`` loaded from
   * - ``t``
     - 4, 7
     - 6
     - 3 (token 4)
     - leave key 6 before stay key 7: 1
   * - ``t + 1``
     - 6, 7
     - 9 (the third entry in ``t``)
     - 3 (token 6)
     - leave key 9 before stay key 7: 0
   * - ``t + 2``
     - 9, 7
     -
     - 5 (token 7)
     - stay key 9 before leave key of 5

Review case R25 is a pass end. Pass 0 runs under ``0xFB`` and ``0xFF`` is pending for pass 1. Expert 2, inactive, has stored a row of pass 1 with token 9. The other seven end pass 0 with heads of pass 1 of tokens 1 to 6 (experts 0, 1, 3, 4, 5, 6 and 7 with 1, 2, 3, 4, 5, 6 and 6), and no other stored row is at or below token 9. Expert 7's marker is the last to retire, in cycle ``c``.

.. list-table:: Pass end of review case R25
   :header-rows: 1

   * - Cycle
     - Keys
     - Pair bits
     - Pop
   * - ``c``
     - 0, 1, 3 to 6 done ``{1, 0, t}``, 7 marker, 2 rows with ``lose`` (inactive)
     - 7 before all, 2 after all. ``pass_end`` is set from registers, the stay keys are ``{0, 0, 1}``, ``{0, 0, 2}``, ``{0, 0, 9}`` and so on, the leave key of 7 is ``{0, 0, 6}``, and no key has ``lose``, since ``active_next`` is ``0xFF``
     - 7 retires
   * - ``c + 1``
     - every stream rows, tokens 1, 2, 9, 3, 4, 5, 6, 6
     - 0 before all, 2 after all
     - 0 (token 1)
   * - ``c + 7``
     - 7 (token 6) and 2 (token 9) left
     - 7 before 2
     - 7, then 2 in ``c + 8``

Had the pair bits kept the classes of cycle ``c``, where the rows key of expert 2 goes before every done key, token 9 would pop in ``c + 1``, before token 1. The stay keys of a pass end are rows keys whatever the state, which prevents this.

The loser tree rebuilds in the cycle after a mask load, a write into an empty stream or a pass end with an empty finished stream, and after every pass end in the ECO revision, and takes that cycle's pop from a full tournament over its leaves. The new merge has formed the order of the same keys in the cycle before, from registers and the stored row, so it pops the same row in the same cycle with no rebuild state. The trace of the sustained workload, its figures ``pass_overhead_cycles`` and ``latency_cycles``, and every run of the testbench give the same results as with the loser tree.

The RTL asserts the following. They are checked in every cycle in which the synchronized core reset has released and the ``rst_n`` pin is high. The pin holds them off too, because the synchronized reset is unknown for two cycles after power-up while the pin is already low.

* ``leave`` has at most one bit set, and a set bit names the active stream with the least key.
* ``pass_end`` implies ``leave`` of the stream in the marker state, or in the ECO revision of the stream whose last row pops.
* ``precedes[f][e]`` is the complement of ``precedes[e][f]``. For every pair in which at least one key has ``lose`` clear, ``precedes[e][f]`` is the order of the two keys of that cycle, with one exception in the ECO revision (below).
* ``head_valid[e]`` and ``next_valid[e]`` equal the key store's count of the expert being at least 1 and at least 2.

The assertions stop a run at the first wrong pair bit, before any pop differs. The two broken merges that ``make masks-cases`` builds for review case R25 (a pass end whose stay keys keep the classes of the ending pass, and a row written into an empty stream that is left out of the keys of its store cycle) therefore have the assertions removed. The testbench's ``masks`` run, not the assertions, must catch each of them, at both periods.

.. rubric:: Comparison with the loser tree

A sequential comparison checks ``cmb_merge`` against the loser tree that it replaced, taken from commit ``f2b45bb`` and renamed ``cmb_merge_tree``. Both merges start from the same core reset and see the same ``sum_ready``, stored row, key store and mask loads in every cycle. One ``cmb_key_store`` with ``KEY_DEPTH`` at 16 feeds both and is popped by the loser tree. Until the first cycle in which the pops differ, a second key store popped by the new merge would hold the same entries, and that cycle already fails the comparison. The outputs below must be equal in every cycle after the reset.

.. list-table:: Outputs compared
   :header-rows: 1

   * - Output
     - Compared
   * - ``pop``, ``pass_end``, ``active``, ``finished``
     - every cycle
   * - ``pop_expert``, ``pop_token``, ``pop_end``, ``pop_close``, ``pop_last``
     - in a cycle with a pop, since the new merge drives 0 in the others

``store``, ``store_expert``, ``store_token``, ``store_end``, ``sum_ready`` and the four mask-load inputs are free inputs, held only to these rules.

.. list-table:: Input rules taken as assumptions
   :header-rows: 1

   * - Rule
     - Section
   * - The core reset is low in the first two cycles and high after them. No row is stored and no mask loads in its second cycle.
     - Core reset, Minimum reset length
   * - A row is stored only while its expert has a free entry.
     - Errors (``FULL``)
   * - A row is not stored while its expert has two stored ``row_end`` rows not yet popped, or one while its stream is in the marker or done state.
     - Errors (``AHEAD``), Masks
   * - A row's token is above the expert's previous stored token since its last stored ``row_end`` row.
     - Normal operation, Errors (``ORDER``)
   * - ``now_mask_valid`` is set only while the core is between passes (from a core reset or a pass end to the next pop).
     - Masks, Merge at 1.000 ns
   * - ``end_mask_valid``, ``end_mask`` and ``now_mask`` may take any value in any cycle, since the merge reads ``end_mask`` only at a pass end.
     - Masks

A reset of two cycles clears every register that either merge or the key store resets, and the pair bits load the expert order in the second cycle, so a longer reset gives the same state. The miter is at full size, with 12-bit tokens and 16 key entries for each expert. The key store's entries load from ``clk`` with the write as enable in place of their clock gate, and the assertions of the RTL are read as the equivalent Boolean implications.

The equality is proved by induction. The miter asserts invariants in five groups: the reset state, the stream registers of the two merges against each other and against the key store's counts, the loser tree's leaves against the keys of its registers, its stored losers against the tournament that chose the last winner, and the pair bits against the order of the same keys, with the lower expert first on equal keys. One induction over all groups got no answer within 20 minutes, so each group is proved by a 1-induction of its own from every group and the compared outputs of the cycle before, which a register of the miter carries, and two further tasks show that the groups imply equal outputs and the RTL's own assertions. Together they form one induction on the conjunction of the groups. The tests README (section Comparison with the loser tree) gives the groups in full and the argument by which the tasks combine, which no single run checks.

.. list-table:: Runs of the comparison
   :header-rows: 1

   * - Command
     - Check
     - Engine
     - Result
     - Time
   * - ``make merge-proof``, first step
     - cover of two pass ends with a mask change between them, depth 7
     - smtbmc with z3
     - reached in cycle 6
     - 10 s
   * - ``make merge-proof``
     - induction, 13 tasks at depth 1
     - smtbmc with z3
     - PASS in every task
     - about 5 min on three processes
   * - ``make merge-proof-cases``
     - a copy of the merge that gives every tie to the higher expert: bounded to depth 7, and the induction steps of the pair bits
     - abc ``bmc3``, smtbmc with z3
     - FAIL at cycle 4 in the bounded run, as required (``pop``, ``pop_expert`` and ``pop_end`` differ), and every pairs step fails
     - 43 s

The proof covers the merge of commit ``66f685d``, which the RTL still holds. The ECO revision's merge is not compared.

The loop's composition below counts gate stages between registers. The estimates take ASAP7 SLVT and LVT cells at SS with their fan-out: 15 to 25 ps a NAND2, NOR2 or AOI stage, 50 to 60 ps from clock to output and 20 to 30 ps of setup. The last column is a trial synthesis of the merge alone on SLVT cells at SS, with ideal clocks and no wires, from clock to output to setup. The same trial gives the loser tree's loop 952 ps plus setup, which matches the 945 to 960 ps of the synthesized netlist.

.. list-table:: Loop composition
   :header-rows: 1

   * - Path
     - Stages
     - Estimate at SS
     - Trial synthesis
   * - ``precedes`` to ``precedes`` (the loop): clock to output, AND of eight (two NAND4 into a NOR2), a buffer to the stream's 14 pair selects, the one-hot select (an AO222 with the NOR of ``leave[e]`` and ``leave[f]``), setup
     - 5
     - 160 to 220 ps
     - 300 ps, 9 cells
   * - ``head_valid``, ``state`` or ``active`` to the same registers (the loop through eligibility): clock to output, ``present`` and the AND over eight streams into ``go`` (4 stages), ``eligible`` (1), the AND of eight (2), buffers of ``pop`` to about 60 loads (2), select of ``head_valid`` or ``state`` (2), setup
     - 11
     - 235 to 365 ps
     - 500 ps, 13 cells
   * - ``state``, ``active`` and the masks to ``precedes``, not a loop: ``pass_end`` and ``active_next`` (5 stages), fan-out to the sixteen keys (2), their ``lose`` and class bits (2), key order rules (4), select (1)
     - 14
     - 280 to 440 ps
     - 570 ps, 20 cells
   * - ``head`` and ``next`` to ``precedes``, not a loop: 12-bit comparison (5 stages), choice of comparison and key order rules (4), select (1)
     - 10
     - 220 to 340 ps
     - below 570 ps
   * - input stage's checks to ``precedes``, not a loop: the checks and ``store`` (up to 19 cells, 860 ps in trial top-12), the choice between the candidates with and without the stored row (1), select (1)
     - about 21
     - the checks, and 40 to 60 ps after ``store``
     - 450 ps from ``store`` with the stored row's choice placed before the key order rules. The RTL places it last

The loop itself holds 5 gate stages by hand and about 300 ps in the trial, and the loop through eligibility about 500 ps, where the loser tree's loop holds 29 to 33 cells and 945 to 960 ps. Of the 860 ps for logic and wires at 1.000 ns, the loop leaves about 645 ps to wires and the loop through eligibility about 445 ps. The tightest path into the merge is not a loop but the stored row's. The input stage decides to store or drop a beat late, because its checks (free entry, order, pass, reset window) take up to 860 ps from their registers in the trial at 1.000 ns (``u_input.expert`` to ``u_input.ends``, 19 cells), so that decision must not pass through any comparison. The stored row's expert is therefore decoded from the registered sideband (``row_expert`` of the input register), and its comparisons with every head and next key are formed from the registered token whatever the checks decide. Each pair bit's candidates are formed twice, once as if the row is stored and once as if it is not, and ``store`` chooses between them in one gate just before the pair bit's select. Between ``store`` and a pair bit there are then two gate stages, about 50 ps, so the checks may settle as late as about 800 ps after the clock and still leave room for the wires to the merge. The trial gives 5,880 cells with 305 flip-flops for the new merge and 5,940 with 481 for the loser tree, so the top keeps its size.

In the RTL each stream's AND of eight is formed once (``leave[e]``), and the same net drives the pop, the retire, the stream registers and the pair selects. The estimate's buffer to the pair selects is left to synthesis. The choice by ``store`` is written as the last gate before each pair select, after the key order rules. Sign-off's extraction of the routed top-14 at 1.000 ns, timed at SS with the 5 % derates and propagated clocks, gives these paths of the merge:

.. list-table:: Paths of the merge on top-14
   :header-rows: 1

   * - Path
     - Slack at 1.000 ns
   * - ``precedes`` to ``precedes`` (the loop)
     - +373.4 ps
   * - ``state``, ``active``, ``head_valid`` and ``ready`` to the stream registers (the loop through eligibility)
     - +189.8 ps
   * - ``precedes`` to the key store's read pointers and the stream registers
     - +236.0 ps
   * - ``head`` and ``next`` to ``precedes``, the worst path of the top
     - +73.3 ps
   * - input stage to ``precedes`` (the stored row)
     - +95.9 ps

The loop keeps more than a third of the period, where the loser tree's loop missed by 97.0 ps on top-11. The tightest paths of the merge are the token comparisons of the heads, which are not loops.

ECO revision at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision keeps its function: a marker retires in the cycle it reaches a stream's head, so a stream whose ``row_end`` row pops is done in that cycle and a pass of ``R`` rows takes ``R`` cycles. On the restructured merge it changes three terms of the merge, all formed from registers, and as today ``PASS_ROWS`` and ``ID``. The AND, the selects of the loop and ``eligible`` stay as they are. As no stream enters the marker state, the term (``ready`` or marker) of ``eligible`` reduces to ``ready``.

.. list-table:: Terms that the ECO changes
   :header-rows: 1

   * - Term
     - Base revision
     - ECO revision
   * - ``pass_end``
     - an active stream in the marker state and every other active stream done
     - ``go`` and ``ready`` and a stream whose last-row term and ``offers_row`` are both set (its head carries ``row_end``, it is active in the rows state with a row, and no other active stream is in the rows state)
   * - ``leave_marker[e]``
     - head carries ``row_end``
     - head carries ``row_end`` and ``pass_end`` is clear
   * - ``state[e]`` after a ``row_end`` pop
     - marker
     - done
   * - ``PASS_ROWS`` at the pass end
     - ``rows_current``
     - ``rows_current + 1``
   * - ``ID``
     - ``0x434D0001``
     - ``0x434D0002``

The ECO's pass end is the pop of the last row, and its stream is known from registers: the only active stream in the rows state, with ``row_end`` at its head. The pass therefore ends in the cycle in which that stream pops, which needs ``go`` and ``ready``. Its leave key is then the rows key of its following row, the key of every other pop, so the candidates need no comparison that the base lacks. Every stay key of that cycle is the rows key of the oldest row, as at a base pass end, and the ECO revision therefore takes its comparisons of the following heads at every pass end in the same way. A stream whose ``row_end`` row pops while the pass goes on leaves with the marker key ``{0, 1, 0}`` and is done from the next cycle. For that one cycle its pair bits hold the marker's order, which differs from its done key's only against other done keys. Those bits never decide a winner, because a done stream never wins within a pass, and the next cycle or a pass end forms them again. This is the one exception to the checks above.

In the ECO revision a pop and a pass end share a cycle. The pass control is that of today's ECO revision and gives the pass end priority over the pop: after that cycle the core is between passes, ``PASS`` has advanced, ``rows_current`` starts again at 0 and ``PASS_ROWS`` takes ``rows_current + 1``. A ``MASK_NEXT`` write in that cycle is judged as the interface description states for the cycle of a pass's last pop.

A metal-only patch can join only nets that the base netlist keeps. The base synthesis therefore keeps by name every net that the patch joins, as it keeps registers, and a check of the base netlist must find each of them before the base is signed off:

.. list-table:: Base nets that the ECO joins
   :header-rows: 1

   * - Net
     - Definition
   * - ``pass_end``
     - as in Terms formed from registers, kept at the top and driven at its root so that the patch can replace its driver
   * - ``leave_marker[e]``
     - the head of stream ``e`` carries ``row_end``
   * - ``go``, ``ready``
     - as in Terms formed from registers, and the registered ``sum_ready``
   * - ``offers_row[e]``
     - stream ``e`` is active, in the rows state and holds a row (``head_valid[e]``)
   * - ``last_row[e]``
     - ``leave_marker[e]``, and no other active stream is in the rows state
   * - ``rows_next``
     - ``rows_current + 1``, the pass control's incrementer
   * - the read data of ``ID``
     - the data pins of the register port's read data registers (``u_reg_port.rdata``), bit by bit

``ID`` is a constant of the register port, and a constant keeps no net of its own through synthesis, so the patch changes it at the data pins of the read data registers, which the synthesis keeps as registers. The check (``make eco-base-nets``) looks for the 43 nets of the table, each with one driver and at least one load, and for the 32 read data registers with their data pins, and fails when one is missing or the netlist cannot be read. The restructured merge synthesized for 1.000 ns gives 75 of 75, and a copy of the netlist with ``u_merge.go`` renamed fails.

The patch that ships no longer joins ``go``, ``ready``, ``offers_row`` or ``last_row``. It reads the inverted outputs (QN) of the stream registers and of ``ready`` instead, which synthesis keeps as registers. The four nets stay kept in the base and checked, since a later ECO may need them.

The patch, synthesized from the spare types alone, holds 67 gates and no flip-flop. The pass end is a tree over the eight streams. Each level records, for its streams, whether none is active in the rows state (idle) and whether exactly one is and its head holds a ``row_end`` row (last), in alternating polarity.

.. list-table:: ECO patch on the restructured merge
   :header-rows: 1

   * - Function
     - Gates
   * - pass end, each stream: not in the rows state, not active in it, head without a ``row_end`` row, and last
     - 8 ``NAND2x2``, 8 ``OR2x6``, 8 ``OR2x2``, 8 ``NOR2x2``
   * - pass end, pairs and halves of streams
     - 4 ``AOI22x1``, 4 ``NAND2x2``, 2 ``OAI22x1``, 2 ``NOR2x2``
   * - pass end from the two halves, and two copies with ``ready`` that share the loads of the base's ``pass_end`` net
     - 1 ``AOI22x1``, 2 ``NOR2x2``
   * - ``leave_marker[e]`` gated by ``pass_end``
     - 8 ``AND2x2``, 1 ``INVx2``
   * - ``state[e]``: the marker bit's set term moved to the done bit, the marker bit tied low
     - 8 ``OR2x2``
   * - ``PASS_ROWS``: ``rows_current + 1``, which the base's incrementer ``rows_next`` already forms
     - none
   * - ``ID``
     - 1 ``AND2x2``, 1 ``AO21x1``, 1 ``INVx2``

The requirements estimate 40 to 80 gates and two or three flip-flops and bound the ECO at 250 cells added or moved. Made in metal and vias on the base's spares, the ECO adds and moves no cell. None of its gates is on the loop. The patch drives the loads of the net of the base's last pass end gate. The first copy of the pass end drives the merge loads whose logic reaches only the pair bits and the stream states, which hold the worst paths. The second drives the rest, the repair buffers among them, and the patch's own inverter for the leave keys. Synthesis may also form the complement in that last gate and put it on ``pass_end`` through an inverter. The loads of the complement then move to the inverter for the leave keys, which is the patch's inverted pass end, and the loads of ``pass_end`` itself to the two copies. In top-18 the last gate forms the pass end itself and drives eleven loads, eight on the first copy and three on the second, and the inverted pass end drives only the leave keys. The connection generator (``make eco-connections``) splits the loads by these rules. It first checks that the kept ``pass_end`` holds the base's pass end of the stream registers in 1,024 random states, and stops on a net that holds its complement.

Behind the pass end the pass counter's incrementer, the pending mask and the pair bits hold about 550 ps of base logic, so the pass end is due at about 760 ps after the clock edge at SS. A first patch (top-eco-5) formed it from the base's ``last_row`` and ``offers_row`` nets with ``go`` and ``ready``. The base synthesis built those nets for area, since in the base they feed only paths with over 400 ps to spare, and they arrive up to 800 ps and 744 ps after the clock edge. That patch missed 1.000 ns by 160.2 ps, and no choice of spares could close it, because the nets were late before any patch gate.

The patch that ships (top-eco-6) forms the pass end from the register outputs alone. A pass ends when ``ready`` is set and exactly one active stream is in the rows state with a ``row_end`` row at its head. Every active stream is then present, so ``go`` follows from that term and is not read. The tree takes seven gate levels from the register outputs, and each register output gains one or two light gate inputs (0.5 to 2.0 fF), so the latest stream register (``u_merge.head_valid[2]``) gives its output 4 ps later than in top-eco-5 (the layout stage's extraction). The pass end leaves its driver at 704 ps at SS, against 924 ps in top-eco-5.

.. list-table:: ECO revision on top-14
   :header-rows: 1

   * - Figure
     - top-eco-5
     - top-eco-6
   * - setup at 1.000 ns, SS
     - -160.2 ps
     - +57.2 ps
   * - setup at 1.176 ns, SS
     - +15.8 ps
     - +233.3 ps
   * - hold at FF, both periods
     - +11.1 ps
     - +11.2 ps
   * - spares taken, cells added or moved
     - 27, 0
     - 67, 0

The figures are sign-off's slack check with the partition timed by its views. The worst path at 1.000 ns still runs through the pass end, from the done bit of stream 6 into a pair bit of the merge.

The ECO is again made in metal and vias alone on the base's spares, whose plan in section Spare cells was derived again from the patch of top-eco-5. Every type that patch used is carried at least twice over in and around the merge region, and the per-stream gates (eight ``AND2x2`` and eight ``OR2x2``) and the pass-end gates stand next to the stream state registers, where their nets join. The sixteen merge clusters and the ten unit clusters stay as they are, and the register port's unit cluster takes the three gates of ``ID``. The loop cluster, whose gates served today's pass-end tree after the pops, is replaced by a stream cluster at the centre of ``u_merge.state``.

.. list-table:: Spares for the ECO on the restructured merge
   :header-rows: 1

   * - Type
     - Patch (merge and pass control)
     - Merge clusters (16)
     - Stream cluster
     - Carried
   * - ``AOI22x1``
     - 5
     - 16
     - 4
     - 20
   * - ``NAND2x2``
     - 12
     - 16
     - 2
     - 18
   * - ``NOR2x2``
     - 12
     - 16
     - none
     - 16
   * - ``OR2x6``
     - 8
     - 16
     - none
     - 16
   * - ``OAI22x1``
     - 2
     - 16
     - none
     - 16
   * - ``OA211x2``
     - 0
     - 16
     - 2
     - 18
   * - ``AND2x2``
     - 9
     - 16
     - 8
     - 24
   * - ``OR2x2``
     - 16
     - 16
     - 8
     - 24
   * - ``XOR2x2``
     - 0
     - 16
     - 4
     - 20
   * - ``INVx2``
     - 2
     - 32
     - 2
     - 34
   * - ``TIELOx1``
     - a constant 0
     - 32
     - 5
     - 37

The stream cluster holds 30 gates and five tie cells (one for each 16 inputs), against 26 gates and four tie cells in the loop cluster. The top then holds 358 spare gates, 26 spare flip-flops and 57 tie cells, 441 cells. The types ``NOR2x2``, ``AO21x1``, ``OAI22x1``, ``OR2x6``, ``BUFx4f`` and the spare flip-flops stand in the merge and unit clusters alone. The stream cluster was planned for the pass end of top-eco-5, which took 27 spares. The patch that ships takes 67 spares (16 ``OR2x2``, 12 ``NAND2x2``, 12 ``NOR2x2``, 9 ``AND2x2``, 8 ``OR2x6``, 5 ``AOI22x1``, 2 ``OAI22x1``, 2 ``INVx2`` and 1 ``AO21x1``), and 317 of the 384 spare gates and flip-flops stay tied. Of the 67, 55 stand in eleven merge clusters, 8 in the stream cluster (two ``NAND2x2`` and six ``OR2x2``), 3 in the register port's unit cluster (``ID``) and one ``NOR2x2`` in the input stage's unit cluster. The mapping weights each net by the base's slack at its pins, so most pass-end gates went to merge clusters rather than to the stream cluster. The patch fits within what every type carries, but it leaves 5 of the 16 ``NOR2x2`` and 6 of the 18 ``NAND2x2`` in and around the merge region for a later metal-only fix there.

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

Every budget below is at SS with 5 % derates and the setup uncertainty of 35 ps, so a register-to-register path has 965 ps less the setup time of its capturing flip-flop. Three figures are given for each path. The first is sign-off's timing of the routed layouts of release 1.2 at a period of 1.000 ns (``cmb_part_1000`` and ``cmb_top_1000`` on part-9 and top-11). The second is the trial of the RTL of release 1.2 synthesized and placed at 1.000 ns (part-10 and top-12, detailed placement on ideal clocks, run record part-10 and top-12: the frozen RTL placed at 1.000 ns). The third is the layouts closed at 1.000 ns, the partition of part-12 and the top of top-14 with the restructured merge (run records part-11 and part-12: the partition closed at 1.000 ns, and top-13 and top-14: the restructured merge routed at 1.000 ns). Sign-off's slack check of ``cmb_part_1000`` on part-12 gives +16.8 ps of setup at SS and +7.1 ps of hold at FF, and that of ``cmb_top_1000`` on top-14 gives +73.3 ps and +11.1 ps. Figures that touch the register files rest on their typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Available at 1.000 ns
     - Routed at 1.000 ns (part-9, top-11)
     - Trial placement (part-10, top-12)
     - What closes it
     - Closed (part-12, top-14)
   * - merge loop
     - 860 ps of logic and wire: 1000 ps less 35 ps of uncertainty, 60 ps of clock to output, 25 ps of setup and 20 ps of skew
     - -97.0 ps, the loser tree (556 of 7,153 endpoints miss, all in and around the merge)
     - +50.9 ps on ideal clocks, 25 cells of which 24 SLVT. The routed builds at 1.176 ns lost 19 to 28 ps of the loop to skew and wires
     - the merge of section Merge at 1.000 ns, whose loop holds 5 gate stages (about 300 ps in a trial synthesis) and whose loop through eligibility about 500 ps
     - +373.4 ps on the loop and +189.8 ps on the loop through eligibility, on sign-off's extraction of top-14
   * - stored row into the merge
     - as the merge loop
     - part of the loop's miss
     - +53.5 ps (key store to ``u_merge.head``, a launching flip-flop of 118 ps clock to output)
     - the stored row's comparisons formed from the input stage's token register whatever ``store`` is (section Merge at 1.000 ns), about 250 ps left to wires
     - +95.9 ps from the input stage to ``precedes`` on top-14
   * - partition accumulators
     - 965 ps less about 25 ps of setup
     - -128.6 ps in the second cycle of a level-1 adder (795 of 4,323 endpoints miss, -67.2 ns in all)
     - +42.1 ps (multiplier and level-1 addition), 17.3 % SLVT before the tree
     - SLVT on the cones that miss (below), then the cancellation's leading-zero count anticipated from the operands beside the subtraction in the same cycle, which keeps every result bit and every cycle
     - +44.9 ps register to register (a level-1 add and round) on part-12, timed by OpenROAD on sign-off's parasitics, with SLVT alone and no change of the RTL
   * - ``row_valid`` into a partition
     - 1000 - 35 - 750 = 215 ps inside the partition to its first register or clock gate, after the partition budget of 750 ps
     - arrives 724.9 ps after the partitions' mean clock arrival at ``u_part7``. Flat timing gives +1.2 ps
     - top +74.2 ps, partition +76.6 ps from its pin
     - the budget of 750 ps, and ``row_valid``'s buffer tree across the top built for it, so that the flat margin is not taken by routing
     - arrives 735.8 ps after the mean clock arrival at ``u_part7`` on top-14, and flat timing gives +69.0 ps. The flow's repair buffers it, and no buffer tree of its own was built
   * - ``row_data`` into a partition
     - 185 ps inside the partition after its budget of 780 ps
     - arrives 761.9 ps after the mean clock arrival, hold buffers at FF included
     - top +289.6 ps, partition +68.7 ps from its pin
     - the budget of 780 ps, with the hold buffers on these nets kept as they are
     - arrives 703.7 ps after the mean clock arrival at ``u_part5`` on top-14. Inside part-12 it keeps +16.8 ps at sign-off, the partition's worst path
   * - spine and commands
     - 250 ps budget at the partition
     - commands arrive 185.9 ps after the mean clock arrival
     - +259.8 ps (pop command to spine), +365.9 ps (spine to pins)
     - unchanged
     - met, within the top's worst path of +73.3 ps at sign-off
   * - crossings
     - one core period, 1,000 ps, in both directions
     - met
     - +118.9 ps (``reg_clk`` to ``clk``)
     - unchanged
     - met, within the top's worst path of +73.3 ps at sign-off
   * - sum outputs and credits
     - 495 ps and 325 ps from the clock edge to the pin, with the port budgets of 470 ps and 640 ps
     - ``sum_data`` needs 608.2 ps of the partition budget of 630 ps
     - +290.1 ps (``sum_data``), +124.9 ps (``credit_return``)
     - registers beside the pins, unchanged
     - ``sum_data`` needs 536.2 ps of the 630 ps (``u_part3``) on top-14, and the credits are met within the top's +73.3 ps
   * - scan links in functional mode
     - 40 % of the period, 400 ps, at the scan ports
     - met
     - -7.1 ps on one link whose repair buffer detailed placement moved 224 um
     - repair after the last legalization, and a bound on that buffer's move
     - met, since the worst path of top-14 lies in the merge. No bound on a repair buffer's move was added, so the case can come back with another placement
   * - partition clock pin
     - the partition view's minimum period at most 1,000 ps
     - -135.6 ps, since the view of part-9 carries that partition's own worst path
     - not timed
     - the partition closed at 1.000 ns
     - met, with a minimum period of 960.0 ps in part-12's view

The partition's budgets cover the arrivals that flat timing measured at its pins on top-11, and they are the same at both grades, because both grades time one layout. The budgets of release 1.2 (700, 600 and 550 ps) lay below these arrivals, because the top's hold buffers for the fast corner lie on these nets and ``row_valid`` crosses the die. That release is still met across the boundary, since flat timing gives +177.2 ps there at 1.176 ns. Flat timing now judges every measured arrival against its budget at SS in functional mode, so a budget that the top does not keep fails the run. On top-14 with part-12 it passes in both modes at SS and FF. The arrivals are 735.8 ps for ``row_valid``, 703.7 ps for ``row_data`` and 536.2 ps for ``sum_data``, setup across the boundary keeps +69.0 ps (``row_valid`` to the row clock gate of ``u_part7``), and hold across it +31.3 ps at FF.

Threshold voltages. The share of SLVT cells stays under the specification's 32 % at each level. SLVT goes first to the cones that miss: at the top the merge's pair-bit selects and comparators and the key store's outputs into the merge, in the partition the second cycle of each adder level (the significand addition, the one-bit normalization with rounding, and the cancellation's shift) and the multiplier's product reduction. Repair after the tree puts every cell with room to spare back to LVT or RVT. At 1.176 ns that repair took the partition from about 12 % to 5.6 % SLVT. The trial at 1.000 ns starts at 17.3 % in the partition and 10.6 % at the top before the tree, so the grade is planned at no more than 25 % in the partition and 15 % at the top, which leaves at least 7 points of the limit for hold repair and ECO cells. More SLVT cells need more hold repair at FF, and the trial's hold at SS fell from +21.4 to +15.8 ps in the partition.

The closed partition stays inside the plan. After the repair that follows the tree, part-12 holds 14.5 % SLVT by the targets check (2,404 of 16,543 cells, taps left out), against the plan's 25 % and the limit of 32 %. It carries 481 hold buffers, and its hold of +7.1 ps at FF is, with its placed utilization, the thinnest of its figures. The SLVT share of top-14 is not given in its run record, so the top's plan of 15 % is not yet checked at 1.000 ns.

Power and IR drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, and leakage does not. At 850 MHz the sustained workload gives each partition 15.45 mW and the whole block 128.1 mW, nearly all of it dynamic at the typical corner, so at 1 GHz a partition takes about 18 mW and the block about 150 mW (estimates, since the register files have a typical view only). The static drop grows in the same proportion, from 0.29 % to about 0.34 % inside a partition and from 1.50 % to about 1.75 % at the top, inside the shares of 0.5 % and 2.5 %. The register files keep their 1.2 mW each in the analysis. The sign-off configurations of the 1 GHz grade run the workload at 1.000 ns, so their power and drop are those of that grade.

Reset lengths at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum reset length stays 40 ns, four ``reg_clk`` periods, for both resets (see Minimum reset length). That is 34 core cycles at 1.176 ns and 40 at 1.000 ns, against a deepest core pipeline of 14 cycles, so it clears every pipeline at both periods. The register handshake is counted in ``reg_clk`` periods and does not change.

Sign-off of both grades
~~~~~~~~~~~~~~~~~~~~~~~

Each level has one layout, and both grades' configurations read the same databases, netlists and partition views. The constraints take the core period from ``CORE_PERIOD_PS``, which each configuration's modes set (1176 for the 850 MHz configurations, 1000 for the 1 GHz ones) and which the flow takes from make. The crossings' bound is one core period of the grade. The partition's port budgets are the same at both grades (see Budgets at 1.000 ns), and inside the partition the 1 GHz grade leaves its paths 176 ps less. A partition view holds the partition's arcs only, which do not depend on the period, so one set of views serves both grades. Hold at FF does not depend on the period either.

.. list-table::
   :header-rows: 1

   * - Grade
     - Partition
     - Top, base revision
     - Top, ECO revision
   * - 850 MHz (1.176 ns)
     - ``cmb_part``
     - ``cmb_top``
     - ``cmb_top_eco``
   * - 1 GHz (1.000 ns)
     - ``cmb_part_1000``
     - ``cmb_top_1000``
     - ``cmb_top_eco_1000``

A top's levels check and its drop analysis read the run of its own grade's partition, so the 1 GHz tops name the ``cmb_part_1000`` run as the partition's report. ``make signoff`` builds every level once and then runs, in this order, ``cmb_part``, ``cmb_part_1000``, ``cmb_top``, ``cmb_top_eco``, ``cmb_top_1000`` and ``cmb_top_eco_1000``, then the project's scripts on both revisions at each grade's period. The record holds each configuration's figures under its own name, and it reports each grade's verdict apart. A grade is signed off when its three configurations give SIGNOFF PASS and the scripts pass at its period. Every miss of the 1 GHz grade stands in the list of open items with its figure until the grade is closed. Both grades were signed off this way on the layouts of release 2.0 (part-12, top-14, top-eco-6) and of release 2.1 (part-13, top-15, top-eco-7), each time in ``make signoff`` from a fresh clone.

Register-file clock gating
--------------------------

Each register file is clocked only in the cycles in which it is used. The register file's Liberty charges 1.345 pJ on every rising and every falling edge of ``wclk`` and of ``rclk``, whatever ``wen_in`` and ``ren_in`` hold, and until release 2.0 both pins were driven by the free-running core clock. The two register files then took 11.82 mW of a partition's 15.60 mW at 1.176 ns on the sustained workload, and the eight partitions 97 % of the block (run record Power of release 2.0). The wrapper ``cmb_sram_128x64`` therefore clocks the write port through a clock gate enabled by ``wr_en`` and the read port through one enabled by ``rd_en``. Both are ``cmb_clock_gate`` wrappers whose test enable is ``scan_en``, so both clocks run in shift.

Function
~~~~~~~~

Gating removes only edges that change nothing. The register file writes an entry only at an edge with ``wen_in`` set, and loads its read data only at an edge with ``ren_in`` set, holding it otherwise. Both enables come from registers of the partition (``write_valid_q`` and ``read_valid_q``), which the gate's latch holds through the high phase of the clock. The partition samples read data only in the cycle after an enabled read, and no read and write of one address share an edge. The gated wrapper is therefore equal to the plain one at its outputs in every cycle, and no port of the partition changes in any cycle. This is proved by induction on the register file's simulation model (``make sram-gate-proof``), and a wrapper that gates the read clock with the write enable fails the same comparison (``make sram-gate-proof-cases``).

Clocking
~~~~~~~~

The register files' clock pins hung on a branch of their own from the clock root in release 2.0, a ``BUFx12f`` under the last M5 supply strap west of the register files, built before the tree. That branch clocks the register files ahead of the registers, and the earlier edge covers part of the register file's 50 ps input hold. The four gates take the place of the register files' pins on that branch:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Loads
   * - clock root
     - ``BUFx16f_ASAP7_75t_SL``
     - the register tree and the register files' branch
   * - register files' branch (``register_file_clock_buffer``)
     - ``BUFx12f_ASAP7_75t_SL``
     - the four gates' ``CLK`` pins
   * - gates (``u_sram0.u_write_gate`` and so on)
     - ``ICGx8DC_ASAP7_75t_SL``, beside the register file's clock pins
     - one ``wclk`` or ``rclk`` pin of 25 fF each

The tree stage takes the four gates' clock pins off the clock net while the tree is built and joins them to the branch afterwards. It stops unless it finds exactly four gates, each driving one register-file clock pin. The gate is the largest of the kit's clock gates, because a gate of size 1 took 140 ps at SS to drive the register file's pin and clocked the register files after the registers, which made repair pad their inputs (run record of part-13). The tree and route stages stop if repair changes the driver of any of the register files' 144 driven inputs, so their hold at FF must be met by the early clock alone. Each enable must reach its gate's latch before the early edge, which costs its path the branch's lead, about 100 ps, out of several hundred ps of slack. The final stage reports both (``final.register_files.txt``).

Targets
~~~~~~~

The power goals are sign-off's ``power_mw`` over the whole sustained workload, the measure of release 2.0. The traffic power, over the power check's window from the first pop to the last sum beat, is measured beside each goal, because the workload's reset and the cycles before the first pop are a large share of the cycles in which the enables are low.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 2.0
     - Goal
   * - ``cmb_part`` (1.176 ns)
     - 15.60 mW
     - 13.3 mW
   * - ``cmb_part_1000`` (1.000 ns)
     - 17.76 mW
     - 15.0 mW
   * - ``cmb_top``, ``cmb_top_eco`` (1.176 ns)
     - 128.5, 128.6 mW
     - 110 mW
   * - ``cmb_top_1000``, ``cmb_top_eco_1000`` (1.000 ns)
     - 146.5, 146.5 mW
     - 125 mW

The top counts each partition at its own sign-off run, so the top's goals follow the partition's. The function, the cycles, the outlines, the port budgets, the routing layers, the IR shares, the SLVT share and the register files' 1.2 mW in the drop analysis are unchanged. The top's RTL and the ECO revision's patch do not change, and both tops are built again on the new partition's views.

Floorplan
---------

The die is 381.888 um by 152.820 um (58,360 um2, 2.50:1), long edge south. The outline was fixed at RTL freeze from the partition area measured after scan insertion, the clock tree and hold repair, at 53 % utilization (see RTL freeze below).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west region
     - x 0 to 32.4 um, full height
     - input staging, key store, merge, pop sequencer, output assembly, credit registers
   * - partitions
     - eight columns of 40.176 x 137.7 um from x 32.4 um eastwards at a pitch of 44.064 um, channels of 3.888 um
     - ``cmb_part``, all in orientation R0
   * - north band
     - 10.8 um along the north edge
     - spine registers, register port, reset and scan logic
   * - south strip
     - 4.32 um along the south edge
     - port buffers

Every partition sits above its own 128 pins of the south edge. Its ``row_data`` and ``sum_data`` pins are on its south edge in the order of the top's pins, and its command, reset and scan pins are on its north edge. The SRAMs have all their signal pins on their west edge on M4, so they face the datapath, which lies between them and the south pins. Partitions route on M1 to M6 with supply pins on M6. The top routes signals up to M7, carries power on M8 and M9 and joins the partitions' M6 from M7.

Partition area
~~~~~~~~~~~~~~

The plan estimated 3,200 to 3,350 um2 of cells for a partition of 22,000 cells. The routed partition holds 17,701 cells (2,068 scan flip-flops) on 2,838.5 um2, macros included, so 53 % utilization needs a core of about 5,350 um2. The partition is 40.176 um wide (93 times the 0.432 um grid on which the top places partitions) and 137.7 um tall, a core of 5,341.3 um2 inside a margin of 0.54 um. These widths give the die its 2.5:1 outline:

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - die width
     - 32.4 (west region) + 7 x 44.064 + 40.176 + 0.864 (east margin)
     - 381.888 um
   * - die height
     - 4.32 (south strip) + 137.7 + 10.8 (north band)
     - 152.820 um

The partition closed at 1.000 ns keeps this outline. Part-12 places at 51.8 % (2,767.3 of 5,341.3 um2, 17,223 cells), inside the window of 47 to 52 % to which the floorplan check holds a placement before the tree and hold repair, where part-10 and part-11 placed at 52.4 %. After the tree, hold repair and routing it holds 17,811 cells on 2,845.1 um2, 53.3 % of the core.

Pins
~~~~

The south edge carries 1,080 signal pins: 512 ``row_data``, 512 ``sum_data`` and 56 at the west end (33 of row sideband, ``sum_valid``, ``sum_ready``, 12 of ``sum_token``, ``sum_end`` and 8 credits). Each partition's 128 data pins share its 40.2 um, a pitch of about 0.31 um, which fits the M4 and M5 track pitch of ASAP7 (0.048 to 0.064 um) with room for every pin on one layer.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's limits. The partition's cover the arrivals that flat timing measures at its pins on the routed top (section Budgets at 1.000 ns), and serve both grades.

.. list-table::
   :header-rows: 1

   * - Partition port
     - Source or sink
     - Budget
   * - ``row_data``
     - top input delay 530 ps, a port buffer, hold buffers for FF and the wire, 761.9 ps measured
     - input 0.78 ns
   * - ``row_valid``
     - top input delay 530 ps and a buffer tree across the die, 724.9 ps measured
     - input 0.75 ns
   * - ``wr_gate``, ``wr_valid``, ``wr_slot``, ``rd_valid``, ``rd_slot``, ``rd_close``
     - a spine register above the partition in the north band
     - input 0.25 ns
   * - ``part_rst_n``
     - a top register
     - input 0.30 ns
   * - ``sum_data``
     - top output delay 470 ps, hold buffers and the wire, 608.2 ps measured
     - output 0.63 ns
   * - ``scan_en``, in scan shift
     - top input delay 4 ns (40 % of the shift period) and a buffer tree to every scan flop and clock gate of the block, 4337.7 ps measured on top-16
     - input 5 ns

In scan shift the partition takes every port at 40 % of the 10 ns period but ``scan_en``, which reaches it through the top's buffer tree after the block's own 40 % at its port, so the partition's budget for it is half the period. Its earliest arrival must not come before the partition's mean clock arrival, the minimum delay of 0 that the partition's shift constraints assume. Flat timing judges both in scan shift at SS and FF.

The broadcast from the west region to the farthest partition runs about 380 um in one cycle, from the pop command register to the spine registers. With repeaters on M5 and M6 this takes about 350 ps at SS, which leaves more than half the period.

Clock budget
~~~~~~~~~~~~

The partition tree has at most 150 ps of insertion at SS. The tree of part-12, closed at 1.000 ns, has five levels below a ``BUFx16f`` root with a sink cluster diameter of 60 um and a skew limit of 20 ps. Its mean clock arrival at the registers is 142.0 ps at SS (136.8 to 145.5 ps) and 92.7 ps at FF, by sign-off's measure on sign-off's parasitics, where part-11's six levels gave 154.3 ps. Part-13, with the register files' gates on their own branch (section Register-file clock gating), gives 147.3 ps at SS and 95.8 ps at FF with the same settings. The top's port registers and spine registers are clocked at the partitions' leaf arrival within 15 ps, by buffers added on the top's leaf nets after its tree is built, because the port registers of one interface sit at both levels.

The budget holds at SS and at FF. The top's trimmed leaf nets slow down 10 to 16 ps more than the partitions' trees from FF to SS, so once the wires are extracted each leaf net of the interface is set to the middle of its offsets at the two corners, by resizing its trim buffer or adding one. Its registers then lie about as far before the partitions' registers at FF as after them at SS. On top-14 at 1.000 ns, built against part-12's views, sign-off's clocks check of ``cmb_top_1000``, which holds the spread of the port registers to this window, passes in all 16 items.

Power
~~~~~

Static IR drop is shared out between the levels: 0.5 % inside a partition and 2.5 % at the top, with 1.2 mW for each SRAM macro. The top's drop is taken from feed points on its M9 straps placed like a bump array.

Spare cells
~~~~~~~~~~~

The base top carries spare cells, so that the ECO revision, or a later fix, can be made in metal and vias alone and share every base layer mask with the base revision. The spares are an ECO reserve and serve no function of the base revision. The partitions carry none (see the integration notes). Every spare gate is an SLVT gate of a type that the ECO's patch uses, or a ``BUFx4f`` for a later fix that needs drive, and every spare flip-flop is the design's own scan flip-flop ``SDFHx1_ASAP7_75t_R``. They stand in clusters. This section describes the spares of the base of release 1.2. The base that is closed at 1.000 ns replaces the loop cluster with the stream cluster of section ECO revision at 1.000 ns, and carries 441 spare cells. The ECO revision on that base (top-eco-6) takes 67 of its spare gates and no spare flip-flop.

.. list-table::
   :header-rows: 1

   * - Cell
     - Merge cluster
     - Loop cluster
     - Unit cluster
   * - ``INVx2``
     - 2
     - 4
     - 1
   * - ``AOI22x1``, ``NAND2x2``, ``NOR2x2``
     - 1 each
     - 4 each
     - 1 each
   * - ``OR2x6``
     - 1
     - 2
     - 1
   * - ``AO21x1``
     - 1
     - 8
     - 1
   * - ``BUFx4f``, ``AND2x2``, ``OR2x2``, ``OA211x2``, ``OAI22x1``, ``XOR2x2``
     - 1 each
     - none
     - 1 each
   * - ``SDFHx1`` (RVT)
     - 1
     - none
     - 1
   * - ``TIELOx1``
     - 2
     - 4
     - 2

The count follows from the ECO. Its patch, synthesized from these types alone, is 67 gates and no flip-flop in the merge and pass logic and at the register port's read data, and the requirements estimate 40 to 80 gates and two or three flip-flops. Sixteen merge clusters and the loop cluster give 234 gates and 16 flip-flops in and around the merge region, 2.9 times the largest estimate of gates and five times that of flip-flops. Twelve merge clusters stand inside the merge region on a grid of four columns by three rows, and four stand 2.5 um outside it, two above and two below, within the west region.

The loop cluster stands at the centre of the merge's stream state registers (``u_merge.state``), which the loop's eligibility term writes. It holds four of each gate of a pass-end tree over eight streams and a gate for each stream's next state, because a change of the loop needs its gates close together and a merge cluster holds one of each type (review case R16).

Ten unit clusters are a thinner reserve for later fixes in the rest of the top's own logic: one at the input stage, two over the key store, one at the credits, one at the pop sequencer and output assembly, one at the register port, and four in the spine rows above partitions 1, 3, 5 and 7. Each holds one gate of every type (review case R17) and stands where its unit's cells are densest, at the centre of the unit's cells in the 12 um square that holds the most of them, and outside every other unit's region. The register port's cluster has its flip-flop on ``reg_clk`` and in the register port's chain, the others on ``clk``. In all the top holds 354 spare gates, 26 spare flip-flops and 56 tie cells, 436 cells.

Every input of a spare gate and the D input of a spare flip-flop is tied low by a tie cell of its own cluster, one for each 16 inputs, and every gate output is left open. A spare flip-flop stands on an ungated leaf of its clock and in a scan chain from the start: its clock pin joins the clock net of its unit's nearest register before the tree is built, and the chain stitching, which runs after the spares are placed, takes it with the other registers of its place. It therefore adds no clock sink and edits no chain when an ECO uses it. Spare gates, tie cells and tie nets are marked ``dont_touch`` when they are created, so that no repair resizes, buffers or removes them. The spare flip-flops are marked once the tree is built, because the tree builder refuses such a sink.

The merge region is sized for its own cells and the spares inside it together, at the same density of 50 %, so the spares take no room from the loop's logic. A spare whose place lies in a placement region joins that region's group, as the spine rows' clusters do.

A metal-only ECO synthesizes its patch from these types alone, and maps each patch cell onto the free spare of its type nearest to its aim, the mean place of the pins that it joins. Cells are taken in the order of their distance to that spare, nearest first, so a cell whose nearest spare is taken gets the next free one. The mapping is made three times, each time from the places of the previous one. Then a cell moves to another spare of its type, or swaps with the cell on it, wherever that shortens the patch's nets, each taken as half the perimeter of its pins and weighted by the base's setup slack at the pins that it joins (weight 1, and one more for every 10 ps below 150 ps), so the loop's nets stay shortest. The mapping stops when a cell has no free spare of its type within 40 um of its aim, counted along x and y, which reaches every cluster in and around the merge region from the region's centre. A constant 0 of the patch comes from the nearest spare tie net. No spare gives a constant 1, so a patch that needs one stops the mapping. Only the used spares' connections and the nets that they join change, and unused spares stay tied.

RTL freeze
----------

The RTL was frozen at commit ``43e953a``. The first full pass asked for one change before the freeze, found while the partition's surviving mutants were examined: the input stage took a beat offered in cycle 1 after a core reset, while the partitions were still in reset (see Core reset). After the freeze, commit ``99fc3ba`` declared two partition registers (``element_q`` and the level adders' ``big_significand_q``) from bit 0, because the sign-off RTL comparison numbers every bus from 0 and paired their bits wrongly. That change alters no function: the placed netlist of the new RTL was proved equal to the RTL of ``43e953a``, and the port trace still matches. The layouts of both levels were built again on ``99fc3ba`` as runs part-9 and top-9, the layouts of release 1.2.

The 1 GHz grade changed the RTL once more after the freeze, in the merge. Pass control and the top only gained keep attributes on the nets that the ECO revision joins. The loser tree's loop does not close at 1.000 ns. Sign-off's timing of the routed top-11 at 1.000 ns misses by 97.0 ps from ``u_merge.loser1[0]`` to ``u_merge.next[21]``, with 556 of 7,153 endpoints failing in and around the merge. Synthesized and placed for 1.000 ns (trial top-12), the loop keeps +50.9 ps on ideal clocks, while the routed layouts at 1.176 ns lost 19 to 28 ps of it to skew and wires at their last stage (run records part-10 and top-12: the frozen RTL placed at 1.000 ns, and Closing the merge loop). Commit ``217d3d3`` therefore replaced the loser tree with the pair-order registers of section Merge at 1.000 ns, and commit ``66f685d`` gave the merge's comparators a less-or-equal output of their own, which removed about 1,000 cells from the synthesized top. Neither commit changes a function or a cycle of either revision. The equality of the new merge with the loser tree rests on these results:

* the committed port traces of both revisions (1,448 and 1,440 records), matched at 1.176 ns and 1.000 ns,
* all twelve runs of the locked testbench at both periods, in which the sustained workload gives a pass overhead of 8 cycles and a latency of 13,
* the merge's assertions, which hold in every one of those runs,
* the formal comparison with the loser tree of commit ``f2b45bb`` (``make merge-proof``), proved by induction at full size, which a copy of the merge that gives ties to the higher expert fails at cycle 4.

The layouts of the grade were built on the RTL of ``66f685d`` as runs part-12 and top-14, the layouts of release 2.0, and the ECO revision's RTL patch is made on the new merge.

Release 2.1 changed the partition's RTL once more, for power (section Register-file clock gating). The power record of release 2.0 shows that the two register files take three quarters of a partition's power on their free-running clock pins, so commit ``5772d60`` gates each register file's write and read clocks with their enables in the wrapper ``cmb_sram_128x64``, and passes ``scan_en`` to it as the gates' test enable. No other module changed, and the top's RTL and the ECO revision's patch are untouched. The change alters no function or cycle:

* all twelve runs of the locked testbench pass at 1.176 ns and 1.000 ns in both revisions, with both committed port traces unchanged,
* the gated wrapper is proved equal to the plain one at every output in every cycle by induction (``make sram-gate-proof``), and a wrapper that gates the read clock with the write enable fails it,
* the placed and routed netlists of the partition are proved equal to the new RTL, and the scan shift testbench flushes every chain of the new netlists.

The layouts of release 2.1 were built on ``5772d60`` as runs part-13, top-15 and top-eco-7.

Release 2.2 changed the top's RTL once, in the register port (section Core reset). Until then a core register access that started while the port saw the core in reset was answered at once, with read data 0 and its write dropped, because the branch for the port's own registers took every access that was not sent. Commit ``f968d8d`` keeps that branch to the port's own and unlisted addresses, so such an access waits and is sent once the port sees the release, and commit ``f2e114d`` corrects the comment above it. Nothing changes outside a core reset:

* all twelve runs of the locked testbench pass at 1.176 ns and 1.000 ns in both revisions, and both committed port traces are unchanged (``make trace-periods``),
* the extra testbench of the register port (``tests/extra/cmb_reg_reset_tb.sv``) passes on the new RTL, and the RTL before the change fails it,
* sign-off's equivalence check proves the top's netlists equal to the new RTL in both revisions.

The layouts of release 2.2 were built on commit ``f2e114d`` as runs part-13 (the partition, unchanged), top-16 and top-eco-8.

Release 2.3 changed the register port again (section Core reset). It saw a core reset only through its synchronizers, two to three ``reg_clk`` edges after ``rst_n`` fell, and sent a core register access that started in those edges to a core already in reset, which the port then acknowledged with read data 0 and its write lost. Commit ``cebda74`` lets the ``rst_n`` pin stop the start of such a transfer at once, and keeps the port's busy state as the difference of its request and answer toggles. Nothing changes outside a core reset:

* all twelve runs of the locked testbench pass at 1.176 ns and 1.000 ns in both revisions, with the testbench's model of a transfer that starts while ``rst_n`` is low,
* the extra testbench of the register port passes on the new RTL, and the RTL before the change fails its runs that start an access after the fall,
* sign-off's equivalence check proves the top's netlists equal to the new RTL in both revisions.

Release 2.4 lets the ``reg_rst_n`` pin stop the start of a core register transfer as the ``rst_n`` pin does (section Register port reset), in commits ``c123ca4`` and ``7c803b2``. The request fields are taken at every start of a core register access, and both pins reach the request toggle alone. Nothing changes outside a reset:

* all twelve runs of the locked testbench pass at 1.176 ns and 1.000 ns in both revisions,
* the extra testbench of the register port passes on the new RTL, and the RTL before the change fails its run that holds a write through a register port reset,
* sign-off's equivalence check proves the top's netlists equal to the new RTL in both revisions.

The RTL freeze therefore stands at ``7c803b2``, the last change under ``rtl/``. The layouts of release 2.4 were built on it as runs part-13 (the partition, unchanged), top-19 and top-eco-11. The die outline is 381.888 x 152.820 um (58,360 um2) and changes only with a new review of the floorplan. A functional change after the freeze is an ECO: the frozen RTL and scripts stay as they are, and the change is a patch applied to a copy.

Verification
------------

The reference model (``model/``) follows this document bit for bit. The self-checking testbench instantiates ``cmb_top`` and is written from this document. The sustained workload prints ``FIGURE pass_overhead_cycles N`` (the largest interval between the first pops of consecutive passes, less the rows of the earlier pass) and ``FIGURE latency_cycles N`` (the largest count of cycles from a token's last pop to its sum beat). The port trace of the original merge on the sustained workload is kept as a test case, and every later merge must reproduce it exactly.
