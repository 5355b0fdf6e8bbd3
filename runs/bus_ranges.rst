part-9 and top-9: registers declared from bit 0
================================================

The partition's whole sign-off run on part-8 ended open on the RTL comparison alone:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 841 s
           fail registers: 352 of 2068 registers' next states differ from the RTL: element_q[0][10], ...

Its ``points.txt`` listed 276 registers as different, 76 as unmatched and 32 bits of ``element_q`` as present only in the final netlist. Every one of them lay in ``element_q`` (declared ``[31:8]``, since the low byte of a widened product is always zero) or in the fan-out of the level-1 adders, whose ``big_significand_q`` is declared ``[23:LOW_BITS]`` with ``LOW_BITS`` at 8.

Smallest case
-------------

``tests/cases/rtl_offset_bus.sv`` holds one register declared ``[31:8]``. It was read with the commands that the check's log gives (``read_slang`` with the check's options, ``proc``, ``flatten``, the flop legalization and ``rename -enumerate``, then ``write_json``), and the register's entry in the JSON shows the offset:

.. code-block:: text

   element_q: offset 8 upto 0 bits 24

The netlist names the same flops by their declared bits, ``element_q[8]`` to ``element_q[31]``. The check's report on part-8 pairs RTL bit ``k`` of ``element_q[c]`` with netlist bit ``k`` for ``k`` from 8 to 23 (reported as different), leaves netlist bits 24 to 31 without a partner (only in the final netlist) and RTL bits 0 to 7 unreported. That is the pattern of a bus numbered from 0 whatever its declared range.

Change
------

``element_q`` is declared ``[23:0]`` and still holds product bits 31 to 8, and ``big_significand_q`` is declared ``[23-LOW_BITS:0]``. No other register in ``rtl/`` has a range that does not start at 0. The change is commit ``99fc3ba``, after the freeze at ``43e953a``. Its reason is the check's report line above, and it changes no function:

* the placed partition netlist of the new RTL was proved equal to the old RTL (``43e953a``'s ``rtl/part``) and to the new one by the project's equivalence check, with ``scan_en`` held at 0,
* the testbench's twelve runs passed, the ``trace`` run among them, so the committed port trace still matches.

The partition and the top were then built again from synthesis as part-9 and top-9, with every script unchanged. The RTL freeze moves to ``99fc3ba``, and the outline stays as fixed.

Results
-------

Both whole sign-off runs passed every check but the top's ``record``, whose figures moved with the new layout (setup, cell area and wire length) and are written by the next run with ``--record``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 905 s
           note: not a full proof: 21 of 6560 compare points rest on 20000 random cycles (product_q[94], ...)
   SIGNOFF PASS cmb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  record       14 of 17 items passed, 0 s
           fail setup_slack_ns: 0.064336, recorded as 0.095785 (within 0.0235)
   SIGNOFF FAIL cmb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - part-8
     - part-9
     - top-8
     - top-9
   * - registers proved equal to the RTL
     - 1,716 of 2,068
     - 2,047 of 2,068, 21 on random cycles
     - 3,140 of 3,140
     - 3,140 of 3,140
   * - setup, functional mode, SS (sign-off)
     - +47.3 ps
     - +47.4 ps
     - +95.8 ps
     - +64.3 ps
   * - hold, FF (sign-off)
     - +7.9 ps
     - +6.7 ps
     - +10.0 ps
     - +11.4 ps
   * - placed cells, fill, taps and macros left out
     - 16,433
     - 16,240
     - 18,577
     - 17,588
   * - partition utilization
     - 53.1 %
     - 52.5 %
     -
     -
   * - static drop, VDD and VSS
     - 0.26 %, 0.29 %
     - 0.27 %, 0.29 %
     - 1.33 %, 1.27 %
     - 1.33 %, 1.81 %
   * - power on the workload
     - 15.48 mW
     - 15.45 mW
     - 128.50 mW
     - 128.18 mW

The top's synthesis reads the partition's timing view, which changed with the partition's layout, and came out 134 cells smaller. Its worst setup path is now in the merge loop (``u_merge.loser1[14]`` to ``u_merge.leaf[38]``), 31.5 ps less than top-8's and still 64.3 ps positive. The partition's run and the top's, each with twelve cores or fewer, took 15 and 21 minutes.

Not run here: the project's own scripts, which ``make signoff`` runs with the recorded figures (`signoff.rst <signoff.rst>`_).
