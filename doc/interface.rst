Darter-CMB interface
====================

This is what is seen at the ports and registers of ``cmb_top``. Behaviour behind it is in the specification. Cycles are ``clk`` cycles unless ``reg_clk`` is named. A signal is sampled at the rising edge that ends the cycle in which it is shown. Two revisions ship. The ECO revision differs from the base revision only as the section ECO revision states, and every other section describes the base revision.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 850 MHz, or 1 GHz in the 1 GHz grade
   * - ``rst_n``
     - in
     - 1
     - none
     - north
     - core reset, active low, asynchronous, at least 40 ns
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - north
     - register port reset, active low, asynchronous, at least 40 ns
   * - ``row_valid``
     - in
     - 1
     - ``clk``
     - south
     - a row beat is offered in this cycle
   * - ``row_data``
     - in
     - 512
     - ``clk``
     - south
     - 32 BF16 elements, column ``j`` at bits ``16j+15:16j``
   * - ``row_token``
     - in
     - 12
     - ``clk``
     - south
     - token index of the row
   * - ``row_expert``
     - in
     - 3
     - ``clk``
     - south
     - expert that produced the row
   * - ``row_gate``
     - in
     - 16
     - ``clk``
     - south
     - BF16 gate weight of the row
   * - ``row_end``
     - in
     - 1
     - ``clk``
     - south
     - last row of this expert in its pass
   * - ``credit_return``
     - out
     - 8
     - ``clk``
     - south
     - bit ``e`` high for one cycle returns one credit of expert ``e``
   * - ``sum_valid``
     - out
     - 1
     - ``clk``
     - south
     - a sum beat is offered and must be taken in this cycle
   * - ``sum_data``
     - out
     - 512
     - ``clk``
     - south
     - 32 BF16 sums, column order as ``row_data``
   * - ``sum_token``
     - out
     - 12
     - ``clk``
     - south
     - token of the sum
   * - ``sum_end``
     - out
     - 1
     - ``clk``
     - south
     - last sum of the pass
   * - ``sum_ready``
     - in
     - 1
     - ``clk``
     - south
     - downstream can take more rows; throttles the merge
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - north
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - high for one ``reg_clk`` cycle when the request completes
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data while ``reg_ack`` answers a read, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     - none
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 28
     - ``clk``, ``reg_clk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 28
     - ``clk``, ``reg_clk``
     - north
     - scan chain outputs

Scan chain ``3k + i`` (``i`` from 0 to 2) runs through partition ``k``. Chains 24 to 26 run through the top's ``clk`` registers and chain 27 through its ``reg_clk`` registers.

Row input
---------

A beat is offered by holding ``row_valid`` high for one cycle with its data and sideband. Every beat with ``row_valid`` high is taken, and there is no ready signal. The sender must hold a credit of ``row_expert`` for each beat. The outcome of each beat is given in the specification's table of errors.

Rules that the sender must keep:

* Rows of one expert within a pass have strictly ascending tokens, and the last carries ``row_end``.
* Every active expert sends at least one row in each pass, and an inactive expert sends none.
* An expert's rows run at most one pass ahead of the merge. Rows of pass ``p + 2`` may be sent once the ``sum_end`` beat of pass ``p`` has been seen.
* The mask of a pass must be written, and acknowledged, before the first row of that pass is sent. A row is taken under the mask that is active when it is offered to the merge, not when it arrives.

Credits
-------

``credit_return[e]`` is high for exactly one cycle per returned credit. It is high in cycle ``c + 1`` when a row of expert ``e`` popped in cycle ``c``. It is also high for owed credits (of beats dropped by the ``AHEAD`` and ``ORDER`` rules). An owed credit can be returned only in a cycle that follows a cycle with no pop of ``e``, and for a beat dropped at the ports in cycle ``w`` not before cycle ``w + 3``. Each owed credit comes in the first cycle that this rule allows, one a cycle on its line. Pops of different experts return credits on their own lines in the same cycle.

In a core reset, counting the first rising edge of ``clk`` that samples ``rst_n`` low as edge 1, every line is low from edge 3 until the release. After a core reset all eight lines are high together for ``KEY_DEPTH`` cycles, cycles 3 to ``KEY_DEPTH + 2`` when the cycle that begins at the first edge sampling ``rst_n`` high is cycle 0. These are owed credits, so a pop credit inside the window pushes one of them to a later cycle.

Sum output
----------

A sum beat is shown for exactly one cycle with ``sum_valid`` high. There is no backpressure on it. ``sum_data``, ``sum_token`` and ``sum_end`` hold the values of the last beat while ``sum_valid`` is low. The beat for a token whose last row popped in cycle ``c`` is shown in cycle ``c + 13``. Beats leave in pop order, at most one a cycle.

In a core reset, with the edges counted as in "Credits", ``sum_valid`` is low from edge 3 and ``sum_data``, ``sum_token`` and ``sum_end`` are 0 from edge 4, until the release.

``sum_ready`` is registered once before it acts. If it is low in cycle ``c`` and stays low, at most 13 beats follow, in cycles ``c + 1`` to ``c + 13``. End markers retire whatever ``sum_ready`` is, so a pass can end while the output is throttled.

Register port
-------------

A transfer starts at a rising edge of ``reg_clk`` at which ``reg_req`` is high and the port is idle. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it samples ``reg_ack`` high. ``reg_ack`` is high for exactly one cycle. At the edge that samples it, the requester drops ``reg_req`` or presents its next request, and the port is idle again from that edge. A register of the port itself answers in the cycle after the request. Outside a core reset, a core register answers within 6 ``reg_clk`` cycles. The outcome table below gives the answer to an access that meets a reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - ``0x00``
     - ``ID``
     - read
     - 31:16 block, 15:0 revision
     - ``0x434D0001`` in the base revision, ``0x434D0002`` in the ECO revision
     - block identification and revision
   * - ``0x04``
     - ``CONFIG``
     - read
     - 4:0 ``KEY_DEPTH``, 11:8 experts, 23:16 columns
     - ``KEY_DEPTH``, 8, 32
     - build parameters
   * - ``0x08``
     - ``MASK_NEXT``
     - read, write
     - 7:0 mask, 8 pending (read only), 31:16 pass
     - 0
     - pending mask and the pass it is for. Bits 7:0 and 31:16 hold the last write that was not discarded. A write that is neither discarded nor loaded at once sets pending, which clears when that mask loads or a later write loads at once.
   * - ``0x0C``
     - ``MASK_ACTIVE``
     - read
     - 7:0 mask, 16 between passes
     - 0, 1
     - mask of the current pass and whether the core is between passes
   * - ``0x10``
     - ``PASS``
     - read
     - 15:0
     - 0
     - current pass number, which counts passes ended since reset, modulo 65,536
   * - ``0x14``
     - ``PASS_ROWS``
     - read
     - 15:0 rows of the last ended pass, 31:16 rows popped so far in the current pass
     - 0
     - pass counters
   * - ``0x18``
     - ``ERROR``
     - read, write 1 to clear
     - 0 ``FULL``, 1 ``ORDER``, 2 ``AHEAD``, 3 ``MASK_LATE``, 15:8 expert of each row error
     - 0
     - sticky error flags

Addresses that are not listed read 0 and ignore writes. ``ID`` and ``CONFIG`` live in the ``reg_clk`` domain. The rest live in the core and are reached through a handshake across the clocks.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and a later read of one register
     - transfers complete in order, so the read returns the written value, or for ``ERROR`` the flags left after the clear and any flag set since
   * - an error and a write-1-to-clear of the same flag in one core cycle
     - the flag stays set
   * - a ``MASK_NEXT`` write in the cycle in which a pending mask is loaded
     - the earlier pending mask is loaded, and the written one becomes pending
   * - a ``MASK_NEXT`` write that reaches the core in the cycle in which pass ``n`` ends (its last marker retires), while no pending mask loads in that cycle
     - judged as if the core were already between passes in pass ``n + 1``. A write for pass ``n + 1`` is loaded at the end of that cycle. A write for pass ``n`` or an earlier pass is discarded and sets ``MASK_LATE``. A write for a later pass becomes pending
   * - a ``MASK_NEXT`` write for the current pass while the core is between passes, in a cycle in which no row pops
     - loaded at the end of the cycle in which it reaches the core. It also replaces a pending mask for a later pass, which is dropped, and the later pass then runs under this mask unless its own mask is written again
   * - a ``MASK_NEXT`` write for the current pass in or after the cycle of its first pop, or for an earlier pass
     - discarded on arrival, ``MASK_LATE`` set, the active mask and any pending mask unchanged
   * - a ``MASK_NEXT`` write for a later pass while another is pending
     - the new write replaces the pending one
   * - a ``MASK_NEXT`` write that reaches the core in the cycle in which another pending mask loads
     - it becomes the pending mask whatever pass it names. If it names the pass that the loaded mask is for, it loads at the end of a later cycle in which the core is still between passes and no row pops. Once the first row of that pass has popped, the next case applies
   * - a pending mask for the current pass when the first row of that pass pops
     - not loaded in that cycle or later. It stays pending without effect and sets no flag until a later write replaces it, or until ``PASS`` comes round to its pass again
   * - a pop credit and an owed credit of one expert in one cycle
     - the pop credit is returned, and the owed credit comes in the first later cycle that follows a cycle with no pop of that expert
   * - a slot freed by a pop and reused by a beat sent on its credit
     - the new beat's products are written after the old read, so each read returns its own row
   * - a beat of an expert in the cycle in which its previous row pops
     - the beat is checked against the free entries and ``row_end`` rows before that pop
   * - a beat with ``row_valid`` high while the core is in reset, or in cycle 0 or 1 after it (counted as for the credits)
     - ignored: it is not stored, sets no flag and returns no credit
   * - a core register access that starts at a ``reg_clk`` edge after ``rst_n`` falls and before the port sees the release, at most 3 ``reg_clk`` cycles after ``rst_n`` rises
     - no ``reg_ack`` until the port sees the release. It is then sent and answered within 6 ``reg_clk`` cycles (5 to 7 cycles after ``rst_n`` rose). If ``rst_n`` falls again before the port sends it, it waits for that reset's release as well. A write takes effect and a read returns the register's value after the reset (``MASK_ACTIVE`` reads ``0x00010000`` just after a core reset)
   * - a core register transfer in flight when ``rst_n`` falls, one that started before the fall. The pin reaches the port's registers within one core period, so an access that starts at an edge that close after the fall can still count as one that started before it
     - acknowledged as usual if the core answered it before the port sees the reset, 2 to 3 ``reg_clk`` edges after the fall. Otherwise acknowledged in the cycle after the port sees the reset, possibly while ``rst_n`` is still low and at the latest in the fourth ``reg_clk`` cycle after the one in which ``rst_n`` falls, with read data 0, and a write is lost with the rest of the core state. It was accepted while the core was running
   * - a transfer in flight when ``reg_rst_n`` falls, one that started before the fall. The pin reaches the port's registers within one core period, so an access that starts at an edge that close after the fall can still count as one that started before it
     - abandoned without ``reg_ack``. A write that has reached the core stays applied. No transfer starts at an edge at which ``reg_rst_n`` is low, so a request that the requester holds up through the reset is a new transfer once the port is out of reset, as in the next case
   * - a request in the first ``reg_clk`` cycle after a reset ends
     - after a register port reset, no transfer starts before the third rising edge of ``reg_clk`` after ``reg_rst_n`` rises. A request to ``ID``, ``CONFIG`` or an unlisted address is then answered in the second cycle after it, and a core register one cycle later than it would be otherwise. A core reset leaves ``ID``, ``CONFIG`` and unlisted addresses answered as usual, during the reset and after it, and a core register access waits for the release as in the case above
   * - ``MASK_NEXT`` written for pass 0 after a core reset
     - loaded while the core is between passes, so the first pass can start

ECO revision
------------

The ECO revision differs from the base revision at the ports only in when a pass ends and in the value of ``ID``. It has no end markers, and a pass ends in the cycle in which its last row pops. The specification gives the rules in its section "ECO revision", and this section states what they change at the ports. Everything not named here is as in the base revision.

Rows and sums
~~~~~~~~~~~~~

The rules for the sender in "Row input" are unchanged. A pass of ``R`` rows pops in ``R`` consecutive cycles while every active expert that has not finished the pass has a row stored, and the first row of the next pass can pop in the cycle after the last row of a pass. Sum beats of consecutive passes can therefore leave in consecutive cycles. Every token still gives exactly one sum beat, in cycle ``c + 13`` for a last row that popped in cycle ``c``, and ``sum_end`` is set on the beat of the pass's last row. Because the pass ends in the cycle of that pop, the ``sum_end`` beat always leaves 13 cycles after its pass has ended.

Rows of pass ``p + 2`` may still be sent only once the ``sum_end`` beat of pass ``p`` has been seen. The sender sees that beat 13 cycles after the last pop of pass ``p`` and sends one beat a cycle from the next cycle, and no row of pass ``p + 2`` pops until each of its ``A`` active experts has a row stored. Its first row can therefore pop ``15 + A`` cycles after the last pop of pass ``p`` at the earliest (16 cycles with one expert, 23 with eight). A pass of ``R`` rows between them, with ``R`` below ``14 + A``, is followed by ``14 + A - R`` cycles without a pop, so ``pass_overhead_cycles`` is 0 only when every pass has at least ``14 + A`` rows, with ``A`` counted in the pass that follows it.

Credits
~~~~~~~

``credit_return`` follows the rules in "Credits", with one credit a cycle after each pop. With a single active expert that pops in every cycle, an owed credit of that expert waits until a cycle follows one in which it did not pop, which a pass end no longer provides.

Throttle
~~~~~~~~

``sum_ready`` acts as in "Sum output", and at most 13 beats follow a cycle in which it is low. A pass ends only with the pop of its last row, and that pop needs the registered ``sum_ready`` high. While it is low, no pass ends, and ``PASS``, ``PASS_ROWS`` and a pending mask for the next pass stay as they are. The base revision's rule that markers end a pass while the output is throttled does not apply.

Registers
~~~~~~~~~

The register map and every reset value are those of the base revision, except that ``ID`` reads ``0x434D0002``, so the revision can be told from the register port. At the end of the cycle in which the last row of a pass pops, ``PASS`` increments, ``MASK_ACTIVE`` bit 16 (between passes) is set until the first row of the next pass pops, and ``PASS_ROWS`` bits 15:0 take the rows of the ended pass, its last row included, while bits 31:16 restart at 0.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases replace or add to the base revision's table.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a ``MASK_NEXT`` write that reaches the core in the cycle of the last pop of pass ``n``, while no pending mask loads in that cycle
     - judged as if the core were already between passes in pass ``n + 1``. A write for pass ``n + 1`` is loaded at the end of that cycle and governs the first pop of pass ``n + 1``. A write for pass ``n`` or an earlier pass is discarded and sets ``MASK_LATE``. A write for a later pass becomes pending.
   * - a ``MASK_NEXT`` write that reaches the core in the cycle of the last pop of pass ``n``, while a pending mask for pass ``n + 1`` loads in that cycle
     - the pending mask is loaded and the written one becomes pending, whatever pass it names. A write for pass ``n + 1`` loads at the end of the next cycle only if no row pops in it. If the first row of pass ``n + 1`` pops in that cycle, the write stays pending without effect, sets no flag, and pass ``n + 1`` runs under the mask loaded at the pass end
   * - a ``MASK_NEXT`` write for pass ``n + 1`` that reaches the core in the cycle after the last pop of pass ``n``, in which the first row of pass ``n + 1`` pops
     - discarded, ``MASK_LATE`` set
   * - the last row of a pass wins the merge while the registered ``sum_ready`` is low
     - it does not pop, and the pass does not end, until the registered ``sum_ready`` is high
   * - a core reset in the cycle of a pass's last pop
     - the pass end and the sum beats in flight are lost, and the core restarts between passes in pass 0
