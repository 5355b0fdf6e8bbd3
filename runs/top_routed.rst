top-6: the top from placement to GDS
====================================

This run took the top of top-5 through scan stitching, both clock trees, routing and GDS, around the routed partition of part-7 (its views written from ``build/cmb_part/final/cmb_part.odb``). The top's own flops form chains 24 to 27, the partitions' clock pins and the interface registers are brought to one arrival after the tree, hold is repaired on extracted wires and the design is routed with no marker.

Scan chains
-----------

The chains are stitched by location after global placement, in columns of 6 um from west to east, and each starts and ends on a port register. A synchronizer's second stage always follows its first. Each scan flop has only QN, so a chain of odd length inverts between its scan input and scan output.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverts
     - First flop
     - Last flop
   * - 24
     - clk
     - 1,020
     - no
     - ``u_input.token[8]``
     - ``u_input.expert[1]``
   * - 25
     - clk
     - 1,022
     - no
     - ``u_input.expert[2]``
     - ``u_input.beat_gate[3]``
   * - 26
     - clk
     - 1,020
     - no
     - ``u_credit.credit_return[6]``
     - ``u_merge.ready``
   * - 27
     - reg_clk
     - 77
     - yes
     - ``u_reg_port.request_wdata[10]``
     - ``u_reg_port.rdata[22]``

The order is written to ``build/cmb_top/scan_chains.tsv`` at every run. The flow lifts the case analysis on ``scan_en``, so the slew repair builds its tree: 145 buffers reach the 3,178 pins of the scan flops, clock gates and partitions, with at most 49 loads on a net.

Clock tree
----------

The tree builder balances the top's registers against the partitions' leaves by the tree delay in their views (113 to 143 ps at SS). It reaches the far partitions' pins late, so it pads every register up to about 500 ps at SS and leaves the partitions' pins 150 to 190 ps early.

.. code-block:: text

   [INFO CTS-0901]  Latency 237.2 - 518.9 ps, skew 281.7 ps, largest slew at a register 48.3 ps, wire 6240 um

Two mistakes in the first trims were found from the reports. Buffers in front of a partition's clock pin were placed at the partition's origin, 128 um from the pin, and their wires did not scale between corners, which left the partitions 80 ps late at FF and cost 3,349 hold buffers on the row data. The interface list also held the sideband's clock gate, so its trim delayed all sixteen sideband registers by 87 ps. Buffers now stand at their loads' pins and clock gates are left out.

A partition's leaf arrival is taken as its clock pin's arrival plus the view's largest tree delay at that pin's slew. Each partition's pin is delayed to the mean arrival of the 319 interface registers (spine, reset, row sideband and sum registers), and those registers are then trimmed up to their partitions' leaves. The routed clock reaches the partitions about 18 ps later than the placement estimate, so the registers aim that much past their leaves.

.. list-table::
   :header-rows: 1

   * - Interface registers against their partitions' leaves
     - SS
     - FF
   * - after the tree, placement estimate
     - -6.3 to +35.2 ps
     - -18.6 to +12.3 ps
   * - final, extracted
     - -28.9 to +15.7 ps
     - -31.0 to +0.8 ps
   * - partitions' leaf arrival, final
     - 448.1 to 461.0 ps
     - 251.5 to 266.7 ps

The register port tree has 3 buffers and 4.3 ps of skew.

Routing
-------

The first route left 35 markers. Sixteen were overlapping V6 arrays where the top's M6 stripes, which the grid had laid over the partitions, broke at the partitions' obstructions under an M7 strap. The M5 and M6 mesh is now kept off the partitions by blockages during grid generation. Sixteen more sat at two data pins of every partition, where an M5 stripe of the south strip ran up the pin's track and the router dropped onto the pin from M6. The stripes now end 1.08 um below the partitions' data pins.

The last sixteen markers and 272 end-of-line markers that sign-off's routing check found at the partitions' north pins came from the partition's abstract. Its default bloat merged the partition's wires beside the edge pins into one obstruction 0.06 um from the pin. With the abstract written at the shapes' own size, the router closes with no marker.

Global routing on M2 to M7 ends with no overflow, at 2.1 % of the tracks. The channels between partitions stay at 3.888 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-5 (placement)
     - top-6 (final)
   * - WNS setup, SS
     - +88.5 ps (ideal clock)
     - +70.7 ps (extracted, propagated)
   * - TNS setup, SS
     - 0
     - 0
   * - hold, FF
     - not run
     - +11.3 ps
   * - top cells without fill and taps
     - 14,710
     - 18,078 (3,139 flops, 261 clock buffers, 4,850 repair and hold buffers)
   * - router markers
     - not routed
     - 0
   * - overflow
     - 0
     - 0

The worst setup path is still the merge loop, from ``u_merge`` to ``u_pass.pending_pass[0]``. Hold repair added about 3,100 buffers in all, most of them on scan links between registers of different leaf nets and on the row data into the partitions.

Not checked
-----------

No whole sign-off run of the top was made, because the partition's whole run, which the levels check needs, had not ended. A partial run on this layout read setup +83.0 ps at SS and hold +11.4 ps at FF in functional mode, with no slew, capacitance or fanout report over its limit. Its routing check had not finished one tile after 35 minutes, likely because the abstract now carries every shape of the partition, and it was stopped. The run before, on the abstract with the default bloat, passed placement and grid and failed routing with the 272 markers above. Shift mode, the clock checks, power, drop, DRC and LVS were not reached.

The flat timing across both levels was not run, so the spread above rests on the partitions' views. Shift-mode hold is repaired in the flow with ``scan_en`` free but is only reported by sign-off. The scan shift simulation of the chains above is not written yet.
