Darter-CMB protocol models
==========================

Two Murphi models check the credit and pass protocol between the network interface and the unit, and the slot pipeline that reads and writes the key store and the SRAMs. Both are built at the smallest size at which requests collide: two experts with two key entries each. The credit protocol model is run once for each revision. ``make model`` runs them through ``model/run_models.sh``, which generates each verifier with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and fails on any error, counterexample, deadlock or a run of more than five minutes. The build output is placed in ``build/model_check/``. The models are not part of CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time (2 threads)
     - Result
   * - ``credit_protocol.m``, base revision
     - 2,693,962
     - 15,679,681
     - 93 s
     - no error, both liveness properties hold
   * - ``credit_protocol.m``, ECO revision
     - 2,063,018
     - 12,074,641
     - 64 s
     - no error, both liveness properties hold
   * - ``slot_pipeline.m``
     - 53,715
     - 251,673
     - 1 s
     - no error, no deadlock

Every check was seen to fail once on a broken copy of its model, run outside the repository. The copies and the check that caught each are listed under "Checks seen to fail".

Credit protocol model
---------------------

The model has the network interface and the host on one side and the core on the other, joined by message channels. Beats travel in one first-in first-out channel shared by both experts, because the row bus is one bus. Credits and ``sum_end`` beats travel as counts. The core steps one clock cycle at a time, and in each cycle it may take the oldest beat from the channel and sees a registered ``sum_ready`` of either value. Everything else (a send, a credit taken, a mask written, a ``sum_end`` seen) interleaves freely between core cycles, so every delay on the wires is covered.

The core follows the specification's sections "Key store and slots", "Passes, markers and the merge order", "Segments and pass end", "Masks", "Errors" and "Throttle", or for the ECO revision the rules of its section "ECO revision" in their place. The key store is kept per expert as a queue of ``{token, row_end}`` entries. Streams take the states rows, marker and done, keys are compared as ``{next pass, marker, token}`` with ties to the lower expert, and markers retire whatever ``sum_ready`` is. Each beat is checked against the queue before that cycle's pop in the order ``FULL``, ``AHEAD``, ``ORDER``. A dropped beat adds to the owed count, which is returned only in a cycle with no pop of that expert. After a reset each expert gets ``KEY_DEPTH`` initial credits, one a cycle. A core reset may occur in any state and clears both sides and every channel.

The sender keeps the rules of the interface description, section "Row input". Each expert sends rows in strictly ascending tokens from three values, ends each pass with ``row_end`` on any row, sends only on a credit, runs at most one pass ahead and sends rows of pass ``p + 2`` only after the ``sum_end`` beat of pass ``p``. The host picks a nonzero mask for every pass, so experts skip passes. It may also write a zero mask for the current pass while the core is between passes and the real one later. Once in a run, an expert sends a beat that repeats its last token, which must be dropped by ``ORDER`` and its credit owed.

The constant ``ECO`` selects the revision. When it is set, a stream enters the done state at the pop of its ``row_end`` row, the pass ends at the pop of its last row, and the marker state never occurs. The script runs the model as written and then a copy with ``ECO`` set, as ``credit_protocol_eco``. The checks are the same for both. The ECO form has fewer states because no marker waits to win.

Pass numbers are kept modulo 4, which is enough because the sender, the host and the core are never more than three passes apart. The model therefore runs forever with a finite state space.

Checks:

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - credits are conserved
     - for each expert, outside reset: the sender's credits, beats in the channel, stored entries, credits on the wire, owed credits and initial credits not yet returned add up to ``KEY_DEPTH``
   * - no entry is overwritten
     - a credited beat never meets a full queue (``FULL`` is an error)
   * - no legal beat is dropped
     - ``AHEAD`` and ``ORDER`` fire only on the repeated-token beat, and that beat is never stored
   * - every row is summed once, in its own pass
     - each entry carries the pass it was sent for, and a pop of an entry of another pass is an error
   * - token order
     - pops of a pass are in ascending token order, equal tokens in ascending expert order
   * - segments
     - a segment closes only when no row of that token and pass is stored, in flight or still to be sent by another active expert, and no token is closed twice in a pass
   * - ``sum_end``
     - set on the pop of the pass's last row, which closes its segment, and the pass ends only after it with no row of the pass left anywhere
   * - masks
     - every pop of a pass happens under the mask the host wrote for that pass, and no pending mask names a pass that has begun
   * - unexpected messages
     - a credit that would take the sender above ``KEY_DEPTH`` is an error
   * - no deadlock
     - stuttering deadlock detection, and two liveness properties: from every reachable state a state is reachable in which the current pass is 0, and one in which it is 2, so passes keep ending

The liveness properties are checked only in the half of the state space that starts without resets. In the other half a reset is always possible, which would make any state reach a pass end.

What the model leaves out:

* Row data, gates, sums and the arithmetic. A sum beat is represented only by the segment close and ``sum_end``.
* Exact cycle timing of the wires. The ``sum_end`` beat is seen by the sender only after its pass has ended, which rests on the specification's timing (the markers retire within eight cycles of the last pop and the beat leaves 13 cycles after it, and in the ECO revision the pass ends with that pop). The idle cycles that short passes leave before pass ``n + 2`` are therefore not measured here. The reference model's tests give them.
* The register port, its clock crossing and ``MASK_LATE`` writes. The host reads the pending and between-passes state directly, and writes a mask only while none is pending. A write that meets the load of another pending mask, which can leave the written mask pending without effect (specification, section Masks), is covered by the reference model's tests instead.
* A beat sent without a credit, and a dropped ``row_end`` beat (the pass then waits for a reset as specified). ``FULL`` and ``AHEAD`` are only shown never to fire for a legal sender, so their drop paths are not exercised.
* More than two experts and two entries, tokens beyond 0 to 2 and the token wrap from 4095 to 0. Tokens restart at any value after each ``row_end``, which covers the wrap.

Slot pipeline model
-------------------

The model steps one clock cycle at a time and keeps every table of the pipeline: the free entries, the key store of each expert as a circular queue, the SRAM contents of every slot as the tag of the beat that wrote it, and the write and pop command pipelines. In each cycle the sender may put a beat of either expert on the ports if it holds a credit, and the merge may pop the head of either expert whose key is stored. The pop choice is free, which covers every merge order, every stall by the throttle or a missing head and every marker cycle.

The latencies are those of the specification, section "Pipeline".

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event in the model
   * - ``w``
     - beat at the ports, registered at the end of the cycle
   * - ``w + 1``
     - checks against the free entries before this cycle's pop, slot chosen, key stored at the end of the cycle
   * - ``w + 2``, ``w + 3``
     - slot in the write pipeline
   * - ``w + 4``
     - SRAM written at the end of the cycle
   * - ``c``
     - head pops (``c >= w + 2``), its entry is freed at the end of the cycle
   * - ``c + 1``
     - pop command registered, ``credit_return`` high, credit taken by the sender at the end of the cycle
   * - ``c + 2``
     - spine register, earliest beat sent on the returned credit
   * - ``c + 3``
     - partition command register, SRAM read at the end of the cycle

No stall or bypass is modelled beyond these. A slot freed in a cycle is not taken by a beat in the same cycle. Tags count each expert's beats modulo ``2 * KEY_DEPTH``, so the two beats that use one slot in turn always have different tags.

Checks: every read finds the slot written and not yet read, with the tag of the beat whose key was popped. No slot is written while it holds an unread row, and no slot is read and written at one edge. Credits are conserved (sender's credits, beat in the input register, stored keys and the credit on ``credit_return`` add up to ``KEY_DEPTH``), the free table matches the key store, and stuttering deadlock detection is on.

With these latencies a row is read one edge after its write at the earliest (written at the end of ``w + 4``, read at the end of ``w + 5``), and a freed slot is written three edges after its read at the earliest (read at the end of ``c + 3``, written at the end of ``c + 6``). The write path therefore has no spare cycle and the read path two.

What the model leaves out: reset and the initial credits (it starts with ``KEY_DEPTH`` credits at the sender), drops and owed credits, passes and markers (covered by the free pop choice), and the data itself.

The model holds for the ECO revision as it stands, because that revision changes only the cycles in which rows pop, and the free pop choice already covers every sequence of pops and idle cycles.

Decisions
---------

The models needed these rules, which the first issue of the specification and the interface description did not state.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule taken in the models
   * - a row pops while the initial credits are being returned, so its pop credit falls in a cycle in which ``credit_return[e]`` already carries an initial credit
     - no row pops until the last initial credit has been returned. The interface description, section "Credits", fixes the initial pulses to ``KEY_DEPTH`` consecutive cycles, and a pop within them needs only a mask written soon after reset, because the first pop can come four cycles after the first initial credit.
   * - an owed credit is due while the initial credits are being returned
     - the owed credit waits until the initial credits are out. The specification's section "Errors" returns it in the first cycle that follows no pop.
   * - a ``MASK_NEXT`` write for a pass that has begun reaches the core while the mask of the next pass is pending
     - the late write is discarded as it arrives and the pending mask stays. Read as written (a second write replaces the pending one, and a pending mask for a begun pass is discarded), the next pass's mask is lost and that pass runs under the old mask.
   * - when the host may write a pass's mask
     - the host writes the mask of pass ``q`` only while no mask is pending and before it sends any row of pass ``q``. The interface description asks only that the mask be written before a row of the pass pops, which the sender cannot observe.
   * - when the sender may count ``sum_end`` of pass ``p`` as seen
     - only after pass ``p`` has ended, as the specification's timing gives. If ``sum_end`` were seen before the last marker retired, rows of pass ``p + 2`` would meet a core still in pass ``p``.

The specification has since settled the first four cases. The initial credits are owed credits, so a pop inside the initial window returns its own credit in its usual cycle and the remaining initial credits follow under the owed rule. No credit is lost, and the line carries the same pulses as under the models' stricter rule, which holds pops back instead. A late ``MASK_NEXT`` write is discarded on arrival and the pending mask stays, as in the models. The mask of a pass must be written and acknowledged before the first row of that pass is sent. The models keep their stricter rules for the initial window and for owed credits, so they do not explore a pop inside that window.

Checks seen to fail
-------------------

Each check was broken on purpose in a copy of its model. The copies with a longer initial-credit window use ``KEY_DEPTH`` 3 or 4 and tokens 0 to 1, because at two entries the initial credits are out before a beat sent on the first of them can pop.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Check that failed
   * - pops not held while the initial credits go out (``KEY_DEPTH`` 3)
     - pop credit and initial credit in one pulse
   * - owed credits returned before the initial ones (``KEY_DEPTH`` 4)
     - owed credit and initial credit in one pulse
   * - a late mask write replaces the pending mask
     - pass runs under another pass's mask
   * - ``sum_end`` seen before its pass ends
     - pass runs under another pass's mask
   * - a dropped beat returns no credit
     - credits conserved
   * - the merge waits for inactive experts too
     - deadlock
   * - the segment close ignores equal tokens
     - segment closed before its last row
   * - ties go to the higher expert
     - pop out of token order
   * - SRAM write one cycle later
     - read and write of one slot at one edge
   * - SRAM read three cycles later
     - read and write of one slot at one edge
   * - the sender ignores credits
     - credits conserved
   * - ECO form: a done stream's next-pass head of the same token holds a segment open
     - ``sum_end`` on an open segment
   * - ECO form: the pass ends at any ``row_end`` pop
     - pass ended without ``sum_end``

Cases for the testbench
-----------------------

Each case below comes from a counterexample of a broken copy that reflects a real hazard. Expert numbers are examples.

Pop during the initial credits
   #. Hold ``rst_n`` low for the minimum length and release it.
   #. Write ``MASK_NEXT`` with mask ``0x01`` for pass 0 as soon as the register port serves core registers.
   #. Send one row of expert 0 with ``row_end`` in the cycle after the first ``credit_return[0]`` pulse.
   #. Check that ``credit_return[0]`` shows exactly ``KEY_DEPTH`` pulses from the reset and then one pulse for the pop, and that the sum beat carries ``sum_end``.

Owed credit during the initial credits
   #. Release the core reset and write mask ``0x01`` for pass 0.
   #. On the first initial credit send a row of expert 0 with token 5, and on the second a row with token 5 again.
   #. Check that ``ERROR`` shows ``ORDER`` for expert 0, and that ``credit_return[0]`` carries ``KEY_DEPTH`` initial pulses and one more for the owed credit, in cycles that follow no pop of expert 0.

Late mask write while the next mask is pending
   #. Write mask ``0x01`` for pass 0 and send expert 0's rows of pass 0.
   #. Write mask ``0x03`` for pass 1.
   #. After the first pop of pass 0, write ``MASK_NEXT`` for pass 0 again.
   #. Send pass 1 rows of both experts with a shared token.
   #. Check that ``MASK_LATE`` is set, that pass 1 runs under ``0x03`` and that the shared token gives one sum of both rows.

Equal tokens across experts and passes
   #. With mask ``0x03``, send token 0 from both experts as their last rows of pass 0, then token 0 from both as rows of pass 1 before pass 0 ends.
   #. Check one sum per token and pass, with rows in ascending expert order, and ``sum_end`` only on the pass 0 sum of token 0 and then on the last sum of pass 1.

Expert that skips a pass
   #. Write masks ``0x03``, ``0x01`` and ``0x03`` for passes 0, 1 and 2.
   #. Send expert 1's rows of pass 2 as soon as ``sum_end`` of pass 0 has been seen, while pass 1 is still open.
   #. Check that pass 1 ends without waiting for expert 1, that no error flag is set and that expert 1's rows are summed in pass 2.

Slot reuse at the earliest credit
   #. Fill both entries of expert 0 with tokens 1 and 2 and let token 1 pop.
   #. Send a new row of expert 0 in the second cycle after its ``credit_return[0]`` pulse.
   #. Check that the sum of token 1 carries the old row's data and the new row's sum carries its own data.
