Cell count and key store depth
==============================

The key store depth ``KEY_DEPTH`` is set from the first full-size syntheses so that the placed design comes nearest to the planned 190,000 cells. It changes only the top, where each entry of a key store costs 13 flip-flops per expert.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesis
     - Placed (final layout)
     - Source
   * - partition, each of 8
     - 22,000
     - 15,143 (2,068 registers)
     - 16,229
     - runs part-1 and part-7
   * - top
     - 14,000
     - 12,954 (3,139 registers) with ``KEY_DEPTH`` 16
     - 18,078
     - runs top-5 and top-6
   * - both levels
     - about 190,000
     - 134,098
     - 147,910
     -

Even at the largest allowed depth of 16 the design stays 22 % under the planned count, because the partition datapath came out smaller than the plan's estimate of 19,800 logic cells. ``KEY_DEPTH`` therefore stays at 16, where it was planned, and a depth of 12 would take 416 key flip-flops and their read logic away from the top. No logic is added to reach a size. The gap is listed in ``signoff/pending`` as ``placed_cells``.
