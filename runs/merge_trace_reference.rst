Port trace of the plain loser tree
==================================

The committed port trace of the sustained workload (``tests/cases/workload_trace.hex``) names the RTL of commit ``15ee6c2``, whose merge had already been restructured by commit ``0b06f1f`` to shorten its loop. This run shows that the plain loser tree of commit ``855ccfb``, under the same settled specification, gives the same trace, so the trace holds the original merge as the requirements ask.

Build
-----

The trace was written at commit ``5b9caf5`` with the testbench and the generator of that commit. Its ``rtl/`` and ``sim/`` are those of ``15ee6c2``, so both builds below were made in a scratch clone checked out at ``5b9caf5``.

.. list-table::
   :header-rows: 1

   * - Build
     - ``cmb_merge.sv``
     - ``cmb_pass.sv``
     - Other RTL
   * - reference
     - ``15ee6c2``
     - ``15ee6c2``
     - ``15ee6c2``
   * - plain tree
     - ``855ccfb``, with the two terms of ``15ee6c2``
     - ``15ee6c2``, with ``pass_after`` computed again from ``pass``
     - ``15ee6c2``

Commit ``0b06f1f`` changed two files. In the merge it chose each field of the next keys by the winner, compared every leaf with its first stored loser beside the challenger select, moved the head and next shadows into a register block without reset, and rebuilt the tree after every mask load rather than after a load that changes the mask. In the pass control it made ``pass_after`` a register, to keep the increment out of the mask compares of the merge loop. Both belong to the loop restructuring, and both were reverted. Commit ``15ee6c2`` added ``!pop_row`` to the merge's mask load and to its rebuild condition, because a mask write for the current pass that meets the first pop of that pass is late. These two terms were kept in the plain tree's ``active_next`` and ``mask_change``, together with ``15ee6c2``'s changes to the pass and credit control.

The generator needs committed RTL, so the plain tree was committed in the scratch clone only. Each build ran::

    python3 tests/cases/make_trace.py

which compiles the testbench with the simulator and runs ``+test=workload +dump_trace``. It writes a trace only when the run ends with ``BENCH PASS``, and both runs did.

Result
------

The reference build reproduces the committed file byte for byte, so the generator, testbench and RTL of the reference are those that wrote it. The plain tree's trace differs from the committed one only in its first line, which names the scratch commit:

.. code-block:: text

   // workload port trace from the RTL of commit 15ee6c2fba0689bb1526aaf2b76a711c52f6c0e2, written by tests/cases/make_trace.py
   // workload port trace from the RTL of commit ff990a20d002ada4556c684c650b47d91f9f7d85, written by tests/cases/make_trace.py

.. list-table::
   :header-rows: 1

   * - Figure
     - committed trace
     - plain tree
   * - records
     - 1,448
     - 1,448
   * - records that differ
     -
     - 0
   * - sum beats
     - 330
     - 330
   * - ``sum_end`` beats
     - 7
     - 7
   * - credit pulses
     - 1,549
     - 1,549
   * - cycles of the first and last record
     - 3 and 1,769
     - 3 and 1,769

The records were compared one by one, each with its cycle, credit lines, ``sum_valid``, ``sum_end``, token and data. Since nothing differs, the current testbench's ``trace`` run was not repeated on the plain tree.

Not checked
-----------

The trace covers the sustained workload alone: seven passes on the masks ``0xff``, ``0xef`` and ``0xfe``, with no throttling and no errors. Where the two merges are known to act differently, the workload reaches little. The restructured merge rebuilds its tree after a mask load that leaves the mask unchanged and the plain one does not, and the workload's only such load is the ``0x00`` write before its first pass, before any row pops. The plain tree was not run on throttled traffic, error drops or the resets, where the restructured merge is held only to the testbench's own model of the specification.

Later format
------------

For the 1 GHz grade the trace was written again from this plain tree, now by ``tests/cases/make_trace.py`` itself, with every record after the first mask load counted from that load (run record Trace at both core periods). The records above are those of the earlier format, in which every record counted from the core's reset release. The new file holds the same 1,448 records with 290 cycles taken off every record after the 16 initial credits, and every figure of the table above still holds except the cycle of the last record, which is now 1,479 counted from the load.
