part-7: scan chains, clock tree and routing
===========================================

This run took the partition of part-6 from placement to GDS. The netlist, outline and pins are those of part-6.

Scan chains
-----------

The 2,068 scan flops are stitched into three chains after global placement. The flops are cut into three bands from west to east, and each chain runs south through the west half of its band and back north through the east half, so both of its ends lie near the north pins. Each ``scan_in`` port and ``scan_en`` get a port buffer beside the pin. The last flop of each chain drives the buffer of its ``scan_out`` port, which the RTL had tied low. The floorplan check traces every chain from its ``scan_in`` to its own ``scan_out`` through buffers and inverters, on the placed and on the final DEF.

Every SDFH cell gives only QN, so each flop inverts. A word shifted in at ``scan_in[k]`` leaves ``scan_out[k]`` inverted when the chain has an odd length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Output against input
   * - 0
     - 689
     - inverted
   * - 1
     - 689
     - inverted
   * - 2
     - 690
     - not inverted

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0.

Clock tree
----------

The register files' four clock pins were taken off the clock net while the tree was built, then hung on the root buffer's output through a BUFx12f of their own beside their pins. By the flow's extraction they are clocked about 35 ps ahead of the registers' mean at SS and 25 ps at FF, which covers half of their 50 ps hold requirement without padding. Their inputs keep 816 ps of setup slack at SS and their read data 622 ps. Hung on a leaf of the register tree instead, as in a first session, their 100 fF of pin load made them the latest sinks (282 ps) and hold repair inserted 1,017 buffers.

.. code-block:: text

   [INFO CTS-0017] Max level of the clock tree: 5.
   [INFO CTS-0901] Latency 160.8 - 168.3 ps, skew 7.5 ps, largest slew at a register 36.0 ps, wire 2984 um
   cts: wns 36.5 tns 0.0 hold 15.0

After the tree the constraints were read again with the tree built, so the port budgets count from the mean leaf arrival. Setup repair at SS aimed for 25 ps and hold repair at FF for 15 ps, with ``scan_en`` freed from its case analysis so that the scan links and the enable were timed too. Hold repair inserted 353 buffers.

Two other trees were tried in scratch sessions and dropped. Copies of the wide clock gates, one for each 32 registers, removed the buffer level below the gates but the tree kept five levels above them (162.5 to 169.7 ps). A tree built by hand, a root at the pin with one branch buffer for each region of the core, reached 188 to 207 ps at its latest register, because the 128 um wire from the root to the southern branches costs more than a buffer.

Routing
-------

The global route (M2 to M6, a quarter of each layer held back) ended with no overflow and 17.6 % of the tracks used. Repair on its wires added 42 hold buffers. Detailed routing went from 1,369 violations to none in six passes, and the antenna check found nothing. Fill cells of all three thresholds take every free site. The final database is ``final/cmb_part.odb``, from which ``make part-views`` writes the top's LEF and Liberty views.

Sign-off
--------

The first whole run failed two checks, both on ``scan_en``:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   fail hold/shift/FF: -0.010777 ns (at least 0), scan_en to data_close_q$_SDFF_PP0_/SE; 3 of 6434 endpoints miss

The placement step buffers no input under case analysis, and setup repair had moved three scan enable pins onto the port net, where no repair saw their hold in shift mode. The port now gets its own buffer, kept through repair, and the repairs time ``scan_en`` at the scan ports' share of the period. The first run also lost its gate-level simulation when the machine ran out of memory. It was stopped, and the second run used two cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - port buffers
     - ``scan_en`` without
     - pass
   * - hold, shift mode, FF
     - -10.8 ps
     - +8.6 ps
   * - setup, functional mode, SS
     - +51.7 ps
     - +50.4 ps
   * - hold, functional mode, FF
     - +9.8 ps
     - +8.6 ps
   * - mean clock arrival, SS
     -
     - 151.3 ps
   * - clock skew
     -
     - 9.2 ps
   * - clock slew at a register, TT
     -
     - 28.1 ps (limit 60)
   * - port register spread, SS
     -
     - 4.2 ps (limit 58.8)

The second whole run (two cores, 98 minutes, most of it in compiling the gate-level simulations) passed placement, grid, macros, structure, design, crossings, equivalence with the synthesized netlist, parasitics, electrical, slack, corners, routing, LVS, exceptions, clocks, constraints, SDC, power and coverage. Four checks failed:

.. code-block:: text

   fail run/test=trace: BENCH FAIL, after: run trace seed 1: 330 sum beats, 1411 misses
   fail drop/VDD: 1.0367 % (at most 0.5), 7.26 mV at register_file_clock_buffer (31.536, 92.07)
   fail registers: 384 of 2036 registers' next states differ from the RTL: element_q[0][10], ...
   fail synth/test=workload: fails from ones: %Error: cmb_merge.sv:451: Assertion failed in cmb_tb.dut.u_merge

The trace run and the gate-level runs fail in the top's logic, which the partition's sign-off simulates around it. The drop is a single spot. The rest of the core drops 1.8 mV (0.26 %) at most, but the register files' clock buffer, which drives 100 fF at the full clock rate, stands at the edge of the register files' keep-out, and the drop is over 1.8 mV only within about 15 um of it. The rtl check numbers buses that do not start at bit 0 from 0, so ``element_q[k]``, declared as ``[31:8]``, pairs with the wrong bits and the error spreads to what it feeds. The routed netlist was proved equal to the RTL by the project's own equivalence check instead (``make part-equivalence-final``).

Result
------

.. code-block:: text

   final: wns 88.4 tns 0.0 hold 3.2
   utilization 52.3% (2793.6 of 5345.0 um2), 17407 cells, 2068 scan flops, 6.9% SLVT

The figures of the flow's own extraction are 38 ps earlier on the clock than sign-off's, so its setup slack reads higher and its hold slack lower than sign-off's.

Open
----

The mean clock arrival at SS is 151.3 ps by sign-off, 1.3 ps over the clock budget of 150 ps. The IR drop at the register files' clock buffer needs a strap there or the buffer a place under one. The register files' timing rests on their typical view, so their figures are estimates. No scan shift simulation was run.
