DRC beyond the default draw: part-9 and top-9
=============================================

The sign-off DRC check runs the flow's KLayout deck on a draw of 10 um windows, 36 of the partition's 70 and 125 of the top's 624. The whole runs of part-9 and top-9 used the default draw. Further draws were run on the same GDS files with ``signoff run signoff/NAME.toml --only drc --seed N --out build/drc_LEVEL_sN``, each with its own folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - partition
     - default (whole run), seeds 1, 2, 3
     - 36 each
     - pass, 0 judged markers in each
     - 10,910, 10,289, 10,763, 10,869
   * - top
     - default (whole run), seeds 1 to 7
     - 125 each (124 in seeds 2 and 7 after overlap)
     - pass, 0 judged markers in each
     - 68,166 to 71,576

The windows that each draw ran were read back from the window files that the check leaves in its folder, and each was placed on the die's grid of windows (5 x 14 for the partition, 39 x 16 for the top) by the centre of its local shapes. Over all draws the partition's deck ran on 56 of its 70 windows (80 %) and the top's on 368 of its 624 (59 %).

The top's draw is not uniform. Every draw took most windows of the west region, the north band and the south strip, where the top's own cells and wiring lie, and fewer of the windows over the partitions, which hold the partition's own layout (checked in the partition's own draws) and the top's wires that cross it on M7. Of the 256 top windows that no draw reached, 251 lie over the partitions and the channels between them, four in the north row and one in the south row. Every window of the west region was run.

.. code-block:: text

   windows of the top run by the eight draws, north row first, west on the left (a digit counts the draws, '.' none)
   7882132344123.32.61332333342131133.333.
   8885414323425635213341133.362133431112.
   88821.11..3..111..12.1.2.1111......1.2.
   888.211.111.121.1....1.11.1.3..21..1.2.
   8883...32......2.......1.111.........1.
   88821..1.12........2.1..1..21..2.111...
   8883.1.2..2..1...11..2.21..22.231.3....
   8885.112..2...11.131.1.211221....11..2.
   8883....1..11......11...11.1.13....1.21
   88852..2.1222.1..312111.2.2.11.2121...1
   88811113...112121.2..1.22.12.12..1....1
   68821..1....111.2.121.1.3..111..1.11...
   487.2..11....112..12.11212...11..12.1..
   345121.222........1.1..1.....11...1.1..
   1171121......2.13...1.1....1.13..111.1.
   2146854188424754446344566.4743456447442

No marker was found, so nothing was fixed. The ECO revision's DRC is the default draw of its own whole run.

Not run: the windows left out above, and the rules that stock blocks break too, which the check counts and does not judge.

top-10
------

The routed stage's interface trim changed the top after these draws (`interface_trim.rst <interface_trim.rst>`_), so the same seeds were run again on the GDS of top-10 in the fresh clone of its ``make signoff``, each with its own folder (``build/drc_top_sN``). The partition is part-9 again, whose DEF is byte for byte the one drawn above.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - top-10
     - default (whole run), seeds 1 to 7
     - 125 each (124 in seeds 2, 4, 5 and 7 after overlap)
     - pass, 0 judged markers in each
     - 68,164 to 71,574

Over the eight draws the deck ran on 366 of the top's 624 windows (59 %), placed on the grid as above. Every window of the west region was run again, and no marker was found.

