top-1: first placement of the top
=================================

This run took the first top RTL (commit 855ccfb) through synthesis with the partitions as hardened cells, the floorplan and detailed placement. The partition views came from the partition's placed database at 43.2 x 146.88 um, so the die was 406.08 x 162.0 um. Only the 473 registers of the merge were held in a region (21.6 to 64.8 um of height across the west region), and synthesis optimized across module borders.

Synthesis gave 12,936 cells of the top's own and 3,120 registers, about 1,850 um2 before the scan swap. Its estimate met the clock with 4 ps to spare, on the path from ``u_merge.winner`` to ``u_merge.next``.

.. code-block:: text

   global_place: wns 44.5 tns 0.0 hold 19.9
   detail_place: wns 35.2 tns 0.0 hold 19.9

The worst path after detailed placement ran from ``u_merge.leaf[42]`` to ``u_merge.next[86]``, which is the merge's replay.

Cause and fix
-------------

The picture showed the region almost empty, with the merge registers lined up along its upper and lower edges. The placer keeps every other cell out of a region, so the merge's own logic, which had no module prefix after synthesis and could not join the group, stayed outside and pulled its registers to the edges. The loop's registers were therefore split into two rows about 43 um apart. The next runs hold the whole merge module in the region and size the box for its own cells.

Not checked
-----------

The port buffers were HB1xp67 cells, which synthesis bars, because the layout did not read the list of cells kept out of synthesis. Overflow was not reported.
