top-8: the input stage's reset window, and RTL freeze
=====================================================

This run is top-7's flow on the RTL of commit ``43e953a``, the last RTL change before the freeze. The partition and its views are those of part-8.

The change came from the partition's whole sign-off run, whose mutant check left this survivor:

.. code-block:: text

   note: survivor 95 (control): rtl/part/cmb_part.sv:86: u_segment.rst_n stuck at 1 as the condition of 'row_valid_q <= 3'd0;', in the logic of row_valid_q

No test that keeps the interface's rules can catch it, because the first beat sent on a credit after a core reset arrives in cycle 4, when those flags have emptied. Looking for a case that could, a beat sent without a credit in cycle 1 turned up. The core's synchronized reset releases the input stage in cycle 1, and the spine register that drives ``part_rst_n`` releases the partitions one cycle later. A beat offered in cycle 1 was therefore stored in the key store while the partitions, still in reset, dropped its data, and its sum carried the products of a row sent before the reset. In a scratch simulation the sum read ``0x4000``, the product of that older row, where the beat itself gives ``0x3F80``. The requirements say that no port accepts a transfer while the logic behind it is in reset.

The input stage now takes a beat only when a register that follows the core reset, as the spine's ``part_rst_n`` register does, shows the partitions released. The specification states the window (Core reset): ``row_valid`` is ignored while the core is in reset and up to cycle 1. The testbench's ``core_reset`` run offers beats in that window and checks that they leave no trace. The committed port trace of the sustained workload still matches, since no beat is sent before the first credit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - registers of the top
     - 3,139
     - 3,140
   * - WNS setup, SS, the flow's extraction
     - +60.0 ps
     - +85.8 ps
   * - hold, FF, the flow's extraction
     - +11.3 ps
     - +9.9 ps
   * - interface registers against their partitions' leaves, SS
     - -6.4 to +8.9 ps
     - -4.3 to +7.7 ps
   * - interface registers against their partitions' leaves, FF
     - -10.7 to -0.9 ps
     - -9.4 to 0.0 ps
   * - router violations
     - 0
     - 0
   * - setup, functional mode, SS (sign-off)
     - +67.0 ps
     - +95.8 ps
   * - hold, FF (sign-off)
     - +11.0 ps
     - +10.0 ps
   * - static drop with the partitions' power (sign-off)
     - 1.43 %
     - 1.33 %
   * - top cells, fill and taps left out
     - 17,673
     - 18,577

``make signoff`` then ran both levels and the project's scripts on part-8 and top-8 (`signoff.rst <signoff.rst>`_). The partition's run had to be repeated, because its testbench reads the top's RTL, and the top's levels check refused the earlier run once ``cmb_input.sv`` had changed.

