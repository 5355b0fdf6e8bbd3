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


Release 1.2: top-11 and part-9
------------------------------

The top of release 1.2 is top-11, with the spare cells, and its ECO revision top-eco-4 changes only its wiring. The draws below ran on top-11's GDS in a fresh clone of commit ``69a33b3``, whose top DEF is byte for byte the one of the signed-off run at ``9f90535``, each with its own folder (``build/drc_top_sN``). The partition is part-9 in both releases, so its draws of release 1.1 count again, with new seeds run the same way.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - top-11
     - default (whole run of ``make signoff``), seeds 8 to 25
     - 125 each
     - pass, 0 judged markers in each
     - 67,837 to 73,517
   * - part-9
     - default (two whole runs), seeds 1 to 26
     - 36 each
     - pass, 0 judged markers in each
     - 10,019 to 11,143 in seeds 4 to 26

The windows were placed on the die's grid as above, by the median centre of the local shapes of each window file's layers, leaving out layers that span more than 20 um. Over its 19 draws the deck ran on 524 of the top's 624 windows (84 %), and over 28 draws on 62 of the partition's 70 (89 %). No marker was found, so nothing was fixed.

.. code-block:: text

   windows of top-11 run by the 19 draws, north row first, west on the left (a digit counts the draws, '+' ten or more, '.' none)
   +++666555+27244345544236245686317425846
   +++++5745+964+89279775678479+258562+743
   +++72123122.244..215..1122213.111122.4.
   +++6.32.133.113..314.1221.2.3..123.135.
   +++643421.2..1211124.1122.313.12.417.4.
   +++62.122.6.44.31231.1.3..112.13221133.
   +++412.1111.1.2.2.31.12.11112.22.21313.
   +++951.1321.11122235.123.2222.4.323213.
   +++7.131512214112211.42.5121221.324243.
   +++72122.242..3131.25.1.3122113121.1311
   +++922142213221222131.3222212112312.114
   ++++116.11..42.121.222332234..611.14123
   +++.3113212243.32.1.12.5133354122321..2
   13+13.25121.4...11.422221231423221111..
   11+2.221111252121221.23322212.21.22...1
   457++862+++97+854++885++94++88+++95++9+

Unchecked windows
~~~~~~~~~~~~~~~~~

Of the top, 100 windows were reached by no draw. All of them lie over the partitions and the channels between them, one of them (x 29.4 to 39.2 um, y 28.7 to 38.2 um) across the west region's east edge, and none in the north band or the south strip. Inside them the partitions' own layout is checked by the partition's draws, and what stays unchecked there is the top's wiring over the partitions (M7 and the power straps) and the channels' fill.

Of the partition, 8 windows were reached by no draw: the six windows of the east column from y 68.8 um to 137.7 um, which lie over the two register files (their GDS is the kit's empty stand-in, so little but the top layers' straps is there to check), and two windows of the north row, at x 16.1 and 32.1 um.

Not run: the windows listed above, and the rules that stock blocks break too, which the check counts and does not judge. Further draws of the top (seeds 26 to 28) and of the partition (seeds 27 and 28) were stopped unfinished when the machine's disk filled, and are not counted. The ECO revision's DRC is the default draw of its own whole run.

Release 2.0: part-12 and top-14
-------------------------------

The draws above were made on the layouts of release 1.2, and none of them reads the layouts of release 2.0. On part-12 and top-14 the deck ran in the default draw of each whole sign-off run and in further draws with ``signoff run signoff/NAME.toml --only drc --seed N --out build/drc_LEVEL_sN``, seeds 1 to 3 of the partition and 1 and 2 of the top, in the clone of the release's sign-off. Every draw passed with no judged marker (9,830 to 10,568 stock markers in the partition's draws, 69,934 to 71,293 in the top's, not judged). ``scripts/drc_windows`` placed the windows of each draw on the die's grid by the centre of each clip's small shapes (both sides at most 12 um, since every clip keeps the die's outline), and stops on a folder without clips or a clip that it cannot read, as it was seen to do on an empty folder and on a file that is not GDS.

.. code-block:: text

   partition, 4 draws, 53 of 70 windows reached; north row first, '#' reached, '.' unchecked
   row 13 ..#..    row 6 #####
   row 12 ####.    row 5 ####.
   row 11 .###.    row 4 #####
   row 10 ####.    row 3 ####.
   row  9 ####.    row 2 #####
   row  8 ####.    row 1 ####.
   row  7 .#.#.    row 0 .####

   top, 3 draws, 226 of 624 windows reached
   row 15 #.######.#.#..##.#.##.#####..#..##.###.
   row 14 #####.######.########..##.###.###...##.
   row 13 #####..#..#..###....##.#..#.#..........
   row 12 .##.....#....#............#....#.......
   row 11 ###..#.#......#...........#..........#.
   row 10 ####...#.##.............#..#...#.......
   row  9 ####...............#.#.....#####..#....
   row  8 ####...#......#..##.......###........#.
   row  7 .###....#..##......##....#.#..........#
   row  6 .####..#..........#.##..#.#.#..#.#....#
   row  5 .####..#...#####..#..####..#..#.......#
   row  4 ####...#.....##....#....#..#.......#...
   row  3 .##..............##..#.###.#.#...#.....
   row  2 ###....#.#.............#.....#.........
   row  1 .##..........#.##.#.#.#.#....##..##...#
   row  0 ..####..###.###..##..###..##..###..###.

The windows are 10.0 um columns of the partition's 40.176 um and 9.79 um of the top's 381.888 um, in rows of 9.84 um and 9.55 um. The partition's 17 unchecked windows are (column, row) (0,0) (4,1) (4,3) (4,5) (0,7) (2,7) (4,7) (4,8) (4,9) (4,10) (0,11) (4,11) (4,12) (0,13) (1,13) (3,13) (4,13), most of them in the east column over the register files. The top's 398 unchecked windows lie over the partitions, whose own layout the partition's draws check, and in the channels between them. Every column of the west region (columns 0 to 3) holds only a few unchecked windows, mostly in column 0 at the die's edge. The ECO revision's GDS differs from the base in M2 to M7 and V1 to V6 alone, and its default draws in both ECO runs passed; no further draw was made on it.

Release 2.1
-----------

On part-13 and top-15 the same draws were made again in the clone of the release's sign-off: the default draw of each whole run, seeds 1 to 3 of the partition and 1 and 2 of the top. Every draw passed with no judged marker (10,203 to 10,735 stock markers in the partition's draws, 68,893 to 71,361 in the top's, not judged). ``scripts/drc_windows`` places them on 50 of the partition's 70 windows and 226 of the top's 624. The partition's unchecked windows are again mostly in the east column over the register files and in the south and north rows: (0,0) (1,0) (2,0) (3,0) (4,0) (0,2) (0,7) (4,7) (4,8) (4,9) (0,10) (4,10) (4,11) (0,12) (4,12) (0,13) (1,13) (2,13) (3,13) (4,13). The ECO revision's GDS differs from the base only in M2 to M7 and V1 to V6, and its default draw passed in both of its whole runs.

Release 2.2
-----------

The partition is part-13 again, rebuilt with a DEF equal to release 2.1's, so its draws of release 2.1 stand. On top-16 the deck ran in the default draw of each whole run of ``make signoff`` from a fresh clone at ``0f416dd`` and, on the same GDS in that clone, in seeds 1 to 5 of ``signoff run signoff/cmb_top.toml --only drc --seed N --out build/drc_top16_sN``. Every draw passed with no judged marker (68,079 to 71,092 stock markers, not judged). ``scripts/drc_windows`` places the six draws on 313 of the top's 624 windows:

.. code-block:: text

   top-16, 6 draws, 313 of 624 windows reached; north row first, '#' reached, '.' unchecked
   row 15 #.#....###.##.##.#.########.##..##.###.
   row 14 .#################################..##.
   row 13 #####..#..##.###..###.##..###......#..#
   row 12 ###.##..##..###.#....#..#.#.##.##..#...
   row 11 .###..###......#.......#..#..........#.
   row 10 #####..#.##.........##..#..#...#.##....
   row  9 ####.#.#.....#.....#.#.#...######.#....
   row  8 ####.#.#..#...##.##...########....#...#
   row  7 ####....#..##......##....#.#..#....#.#.
   row  6 #####..#.###..#..########.#.##.#.#....#
   row  5 .#######...######.#..#.##.###.#......#.
   row  4 ####...#.....##.#..##.#.#..#....#.##...
   row  3 ###.#..#.....###.###.#.###...##..##.#..
   row  2 #####..#.#........#....#.....##........
   row  1 #.#..##....#.#.##.#.#.#.#....##..##...#
   row  0 #.####..###.###..###.###..###.###..###.

Of the 311 unchecked windows, 10 lie in the west region's columns 0 to 3: (1,0) (1,1) (3,1) (3,3) (0,5) (0,11) (3,12) (0,14) (1,15) (3,15). The rest lie over the partitions, in the channels between them, in the north rows (18 in rows 14 and 15) and in the south row (13). The ECO revision top-eco-8 differs from the base only in M2 to M7 and V1 to V6, and its default draw passed in both of its whole runs; no further draw was made on it.
