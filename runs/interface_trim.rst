top-10 and top-eco-3: interface trim held at both corners
=========================================================

``make signoff`` on part-9 and top-9 passed the sign-off command at every level, and the project's flat-timing check failed at FF in both modes and both revisions:

.. code-block:: text

   FAIL  func FF  spine to command, u_part6: 34 top and 132 partition registers, spread 18.4 ps, top -15.2 to -6.2 ps from the partitions' mean (budget 15), all within 12.8 ps of the mean (window 58.8)
   ok    func SS  spine to command, u_part6: 34 top and 132 partition registers, spread 11.8 ps, top -2.6 to +9.1 ps from the partitions' mean (budget 15), all within 8.8 ps of the mean (window 58.8)

Cause
-----

The top's interface registers sit on short leaf nets behind trim buffers, which the tree stage adds and the routed stage sets again on the extracted wires. Each leaf net's registers lie within about 1 ps of each other, so the spread of one interface comes from the nets. Two things set each net's place. Every trimmed net lies 10 to 16 ps earlier against the partitions' registers at FF than at SS, since the trim buffers and the top's leaves speed up more from SS to FF than the partitions' trees do. And the routed stage aimed each net at the mean of its SS and FF offsets, and took no action within 7 ps of that aim, the smallest step that one more buffer can make. A net could therefore stand 7 ps early on the mean and lie 13 ps early at FF. Three nets of ``u_part6``'s spine sat at -5.8, -4.2 and +2.2 ps on that mean, which spread the group over 9 ps at FF and put its earliest register 15.2 ps before the partition's command registers.

Fix
---

The routed stage now trims each leaf net of the interface as one group, with each register held against its own partitions' registers. The aim is the middle of the group's earliest and latest offset over both corners, which leaves a net as far inside the budget at FF as at SS. The trim buffer that already drives the net is resized first among the six buffer sizes, which steps the offset by a few ps in either direction. A new buffer is added only where resizing leaves the net more than 2 ps from the aim. In the first round this resized 13 trim buffers and added 11, and the second round resized one more. Nothing else in the flow changed, and the partition (part-9) was rebuilt unchanged.

The ECO revision's connection table was generated again on the new routed top and came out unchanged, so the same 62-cell patch applies (top-eco-3).

Results
-------

Flat timing of ``make signoff`` in a fresh clone, on sign-off's extracted parasitics of both levels. Every interface of the table is judged, the spine of each partition against its own command registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-9 with top-9
     - part-9 with top-10
   * - top registers against their partitions' registers, SS
     - -5.8 to +9.1 ps
     - -5.5 to +7.2 ps
   * - top registers against their partitions' registers, FF
     - -15.2 to -2.8 ps (fails)
     - -10.2 to -3.8 ps
   * - worst group at FF
     - spine of ``u_part6``, -15.2 to -6.2 ps
     - spine of ``u_part7``, -10.2 to -8.3 ps
   * - setup across the boundary, SS
     - +125.2 ps
     - +122.9 ps
   * - hold across the boundary, FF
     - +34.9 ps
     - +37.6 ps
   * - setup and hold, sign-off
     - +64.3 ps, +11.4 ps
     - +64.3 ps, +11.4 ps
   * - top cells, fill and taps left out
     - 17,588
     - 17,580

The ECO revision top-eco-3 gives the same interface figures within 0.1 ps, with setup +123.0 ps and hold +37.6 ps across the boundary. The worst paths of sign-off's slack check are untouched by the trim, so its setup and hold figures are the same as those of top-9 and top-eco-2.

The stage's own spread report, which takes the partitions' registers from their timing views, gives -0.7 to +10.0 ps at SS and -9.2 to -2.6 ps at FF for top-10. Flat timing on the flow's own extraction of the top put the FF edge at -13.1 ps, so the margin depends on the extraction by about 3 ps. Only sign-off's extraction is taken as the figure.
