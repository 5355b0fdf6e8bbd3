Trace at both core periods
==========================

The port trace of the sustained workload must match at the 1 GHz grade's core period of 1.000 ns as well as at 1.176 ns, while ``reg_clk`` stays at 10 ns. The trace counted every record from the core's reset release, and the workload's first pop waits for two ``MASK_NEXT`` writes through the register port. At 1.000 ns that wait is 21 more ``clk`` cycles, so every record after the 16 initial credits came 21 cycles late and the ``trace`` run failed:

.. code-block:: text

   MISS cycle 432: trace: record 16 has cycle 291 credits 0x01 sum_valid 0 token 0 end 0, seen cycle 312 credits 0x01 sum_valid 0 token 0 end 0
   BENCH FAIL

Fix
---

The testbench now counts every record after the first pass's mask load from that load, which its model knows as the first cycle with a mask other than ``0x00`` in its merge. Such records set bit 532. The initial credits keep counting from the reset release, so both parts of the trace stay exact (Tests, section Trace). The workload also fails when the merge waits for a row of an active expert, because only then can a late mask write change the pops. ``+reg_phase_ns`` moves the start of ``reg_clk`` for local runs.

Both trace generators now build the plain loser tree (the settled RTL of ``15ee6c2`` with the merge of ``855ccfb``), run the workload at the first clock period of each grade's design description and stop unless the records are the same. ``tests/cases/make_trace.py`` wrote the base reference and ``tests/cases/make_trace_eco.py`` the ECO reference at commit ``e6058b1``. Each new reference holds its old records with 290 cycles taken off every record after the initial credits and bit 532 set, and nothing else changed.

.. code-block:: text

   1448 records in tests/cases/workload_trace.hex, the same at [1.176, 1.0] ns, and the trace run passes on them
   1440 records in tests/cases/workload_trace_eco.hex, the same at [1.176, 1.0] ns, and the trace run passes on them

The ECO testbench's ``masks`` run then failed at 1.000 ns. Its sweep of a mask write across the last pop of a pass left its delay unchanged after a write that met the last pop, and at a whole ratio of the clocks every trial at one delay meets the same phase:

.. code-block:: text

   MISS cycle 15841: the writes around the last pop arrived 0 times before it and 4 times after it
   masks: a write for the next pass arrived 0 times before the last pop of a pass, 20 times in its cycle and 4 times after it

``eco/bench.patch`` now moves the delay on once that outcome has been seen twice, and otherwise carries the same changes as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - base ``trace`` at 1.176 ns
     - pass
     - pass
   * - base ``trace`` at 1.000 ns
     - fail, 1,432 misses
     - pass
   * - ECO ``trace`` at 1.000 ns
     - fail, 1,424 misses
     - pass
   * - ECO ``masks`` at 1.000 ns
     - fail
     - pass
   * - other runs, both revisions and periods
     - pass
     - pass
   * - first pop after the reset release, 1.176 and 1.000 ns
     - 290 and 311 cycles
     - 290 and 311 cycles

``signoff run --only design,bench`` passed 12 of 12 runs in each of ``cmb_top``, ``cmb_top_1000``, ``cmb_top_eco`` and ``cmb_top_eco_1000``, with 1.87, 1.98, 1.59 and 2.23 s of simulation, ``pass_overhead_cycles`` 8, 8, 0 and 0, and ``latency_cycles`` 13 in each. The twelve runs of both revisions also passed at 57 offsets of ``reg_clk`` at both periods, with the same records at every offset. ``make trace-periods`` passed, and ``make trace-cases`` failed the late sum beat at both periods with a trace miss, as it must:

.. code-block:: text

   late sum beat at 1.176 ns: BENCH FAIL, 26 trace misses shown
   MISS cycle 409: trace: record 32 has cycle 17 from the mask load credits 0x40 sum_valid 1 token 0 end 0, seen cycle 17 from the mask load credits 0x40 sum_valid 0 token 0 end 0, and the data differs
   late sum beat at 1.0 ns: BENCH FAIL, 26 trace misses shown

Not checked
-----------

The trace no longer fixes how many cycles the first pop follows the mask write that allows it, because that count is the origin. The model holds it only to the window of the write's transfer. Phases of ``reg_clk`` were run locally and are not part of sign-off. Coverage, mutants and gate-level simulation were not run again with the new testbench, and neither was ``make eco-faults``. Of its faults, only the two that the ``masks`` run alone catches were tried, and both still fail that run at both periods.
