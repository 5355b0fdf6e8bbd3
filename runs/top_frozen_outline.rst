top-7: the frozen outline, a reduced abstract and the interface trim on extracted wires
======================================================================================

This run took the top through the whole flow around the partition of part-8. Its die is 381.888 x 152.82 um (2.5:1). It settles three items that top-6 left open: the top's routing check, which never finished, the spread of the interface registers, and the feed points for the new die.

Partition abstract
------------------

The abstract of top-6 kept every shape of the partition at its own size, 267,752 rectangles. The sign-off routing check of top-6 had not finished its first tile after 33 minutes. The abstract now keeps only what the top can meet. M1 to M3 are one block over the outline. M4 and M5 are one block between bands of 2.16 um along the north and south edges, where the pins are and the shapes keep their own size. M6 stays whole, because the top joins the supply pins there from M7. Implant and threshold layers are left out. The abstract holds 1,591 rectangles, and the routing check takes 72 s.

The first check on it found 1,054 markers:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M5: 1054 in .../routing/violations.txt: _0282_ and inst:u_part0 at 68.736 141.924 um, ...

Every one sat at the end of a top wire on a partition pin. The partition's own wire on the pin is an obstruction in the abstract, with no net, so it stood in the end-of-line keep-out of the top's wire. A band shape that touches a pin on its layer is now moved into the pin, cut to the band. Twenty-four markers were left where the partition's wire jogs beside the pin. Shapes now join through every jog, and the check passes with no marker.

The abstract was first written with a bloat of 1, which still merges shapes closer than their spacing. The top's first whole sign-off run on it found 89 shorts in LVS, among them the supplies and several north pins of each partition. At ``wr_slot[0]`` the merged shape held the pin's own wire and the M5 supply stripe beside it, so the stripe joined the pin and the top's router could land on it. The abstract now starts from the shapes unmerged (a bloat of 0), and LVS passes.

The joined shapes also moved the top's data pins. The top placed each one at the centre of the partition pin's bounding box, which a jog had widened, and 40 pins fell off the M5 tracks (RightWayOnGridOnly). The top now aligns each pin with the partition pin's first shape, the one on its edge.

Interface registers
-------------------

The tree stage trims the top's interface registers up to their partitions' leaf arrival on estimated wires. Five changes were needed before the extracted layout kept them within 15 ps of the partitions' own port registers at both corners.

1. The hold rounds on the routed database trim each group again on the extracted wires before they repair, because the partitions' leaves moved by up to 40 ps from the estimate while the short leaf nets of the interface registers barely moved.
2. Each trim buffer takes the cell of a list that brings its group closest to the aim. One fixed cell in front of a group of 18 registers stepped by about 40 ps.
3. The flow read its extraction from memory, which put the partition's mean clock arrival at 122.5 ps at SS. Written to SPEF and read back it is 161.1 ps, against 160.4 ps by sign-off's extraction. Every extraction in the views and in the top's last stages now goes through SPEF, with the platform's via resistance in the database.
4. The view's tree delay is that of the partition's latest register. The views now state how far the port registers arrive before it (16.9 ps at SS, 11.9 ps at FF), and the top aims at the port registers.
5. The top's tree was RVT and the partitions' SLVT. From SS to FF the top's leaves sped up about 13 ps more than the partitions', so no aim held both corners. The top's tree and trim buffers are now SLVT too, and each group aims at the mean of its SS and FF offsets.

.. list-table::
   :header-rows: 1

   * - Interface registers against their partitions' leaf arrival (the flow's final report)
     - SS
     - FF
   * - trim on estimated wires only
     - -41.9 to +2.7 ps
     - -26.5 to +6.9 ps
   * - 1, one buffer cell
     - -6.8 to +20.6 ps
     - -9.5 to +10.5 ps
   * - 1 and 2
     - -7.5 to +5.8 ps
     - -18.5 to +0.6 ps
   * - 1 to 3
     - -7.4 to +4.8 ps
     - -21.6 to -5.8 ps
   * - 1 to 3, aimed at the mean of both corners
     - +3.8 to +16.1 ps
     - -17.1 to -2.5 ps
   * - 1 to 5 (this run)
     - -6.3 to +8.0 ps
     - -10.8 to -1.0 ps

Flat timing, with the partition's SPEF from its sign-off run and the top's from its final stage, then held every interface within the budget. At SS the top's registers lie -9.1 to +3.4 ps (row input), -11.0 to -3.7 ps (sum output) and -11.6 to +2.7 ps (spine to command) from the partitions' mean port register arrival, on the layout before the abstract and the south strip changes below.

Feed points and the south strip
-------------------------------

The top's feed points sit on its M9 straps, nine columns for each supply at 43.2 um, VDD and VSS alternating. With rows of pads at 51 um the top dropped 2.78 % at VDD once each partition drew the 15.48 mW that its own sign-off measured. Rows at the same 43.2 um pitch as the columns gave 2.13 %.

The first whole sign-off run then read 3.27 % at VDD, 22.9 mV at a hold buffer at (361.1, 3.78) um. The drop along the south strip's top rail was 10 to 23 mV over its whole length, against 5 to 9 mV elsewhere. The strip's M5 stripes stopped 1.08 um below the partitions' data pins, at 3.24 um, so the rail at 4.05 um had no via to M5 and was fed only along its M1 and M2. The stripes now stop 0.216 um below the pins and cross the rail. The drop is then 1.33 % at VDD and 1.43 % at VSS, and routing and LVS stay clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-6
     - top-7
   * - die
     - 406.08 x 143.1 um (2.84:1)
     - 381.888 x 152.82 um (2.50:1)
   * - WNS setup, SS, the flow's extraction
     - +70.7 ps (in memory)
     - +60.0 ps (read back from SPEF)
   * - hold, FF, the flow's extraction
     - +11.3 ps (in memory)
     - +11.3 ps (read back from SPEF)
   * - top cells, fill and taps left out
     - 18,078
     - 17,680
   * - SLVT share of the top's cells
     - 2.8 %
     - 4.0 %
   * - interface trim buffers
     - 56
     - 118
   * - router violations
     - 0
     - 0
   * - overflow
     - 0
     - 0 (68 % of what detailed routing can fill at the tightest spot)
   * - routing check, sign-off
     - not finished
     - pass
   * - static drop with the partitions' power, sign-off
     - not computed
     - 1.33 % VDD, 1.43 % VSS

The whole sign-off runs of both levels on part-8 and top-7 are recorded in `signoff.rst <signoff.rst>`_.
