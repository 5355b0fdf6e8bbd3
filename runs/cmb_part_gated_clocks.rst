part-13: the register files' clock gates on their own branch
============================================================

Run part-13 is the partition's whole flow on the RTL of commit ``5772d60``, whose wrapper gates each register file's write clock with ``wr_en`` and its read clock with ``rd_en`` (specification, section Register-file clock gating). The outline, the placement window, the SLVT share, the tree settings and the port budgets are those of part-12. The flow changed only in the tree stage, which hangs the four gates on the register files' branch in place of the register files' clock pins (commit ``ce6b79f``), and in two checks that stop the tree and route stages if repair touches a register-file input.

.. code-block:: text

   make part-final part-views THREADS=6
   make register-file-timing

First run: gates of size 1
--------------------------

The first tree stage kept the gates that synthesis gave, ``ICGx1``, moved to SLVT like every other clock gate, and hung them on the branch. The branch buffer then drove four gate pins of 2.2 fF in place of four register-file pins of 25 fF, and reached them at about 60 ps at SS, but each gate took about 140 ps to drive its register file's pin. The register files were clocked after the registers, not before:

.. code-block:: text

   Clock clk (SS, placement wires)
      139.2         network latency u_segment.pair[9]$_SDFF_PP0_/CLK
              203.9 network latency u_sram1.u_mem/rclk

   register file input repaired: u_sram0.u_mem/waddr_in[0] _15935_, now u_sram0.u_mem/waddr_in[0] hold3120
   ...
   register file input repaired: u_sram1.u_mem/ren_in _15927_, now u_sram1.u_mem/ren_in hold3117
   Error: part_cts.tcl, 118 repair changed the drivers of 11 register file inputs

Hold repair padded 11 register-file inputs on the addresses and enables, and the new check stopped the stage. A gate of size 1 driving 25 fF takes 60 ps in the kit's table at SS before the wire, so the gate is set to ``ICGx8DC``, which takes about 25 ps at that load (``register_file_gate`` in the flow settings). Its clock pin is 5.9 fF, so the branch buffer still sees a light load.

Second run: part-13
-------------------

With the large gates the tree stage and the route stage left every register-file input on its own driver, and the register files stay ahead of the registers at both corners. The gates sit beside each register file's clock pins, so ``u_sram1``, 33 um north of the branch buffer, is no longer clocked 36 ps after ``u_sram0`` as in part-12, where one buffer drove all four pins over that distance.

.. code-block:: text

   register file inputs kept their drivers: 288
   cts: wns 6.8 tns 0.0 hold 15.0
   global_repaired: wns 4.2 tns 0.0 hold 8.9
   final: wns 15.8 tns 0.0 hold 3.0
   utilization 53.0% (2833.5 of 5341.3 um2), 17701 cells, 2068 scan flops, 13.2% SLVT

``make register-file-timing`` times the register files on sign-off's parasitics, one corner a session. The same script on part-12 fails, as it must, because part-12 has no gates and 9 of its register-file inputs are driven through buffers:

.. list-table::
   :header-rows: 1

   * - Register files, on sign-off's parasitics
     - part-12
     - part-13
   * - clock arrival at SS, ``u_sram0`` and ``u_sram1`` (late)
     - 95.1 and 133.3 ps
     - 100.3 and 111.1 ps
   * - registers' mean arrival at SS (late)
     - 155.6 ps
     - 161.6 ps
   * - clock arrival at FF, ``u_sram0`` and ``u_sram1`` (late)
     - 58.6 and 94.6 ps
     - 60.9 and 72.6 ps
   * - registers' mean arrival at FF (late)
     - 100.8 ps
     - 104.3 ps
   * - input hold at FF, worst
     - +24.6 ps, ``product_q[3][12]`` to ``u_sram1`` ``wdata_in[44]``
     - +19.7 ps, ``product_q[3][23]`` to ``u_sram1`` ``wdata_in[55]``
   * - inputs behind a buffer, of 144 driven
     - 9
     - 0
   * - enable setup at the gates at SS, 1.000 ns
     - no gates
     - +612.1 ps, ``read_valid_q`` to ``u_sram0.u_read_gate``

Sign-off
--------

Both configurations of the partition gave SIGNOFF PASS on part-13 in ``make signoff`` from a fresh clone (sign-off record, section Sign-off of release 2.1). The worst setup and hold paths of both layouts are the ``row_data`` inputs into ``row_q``, which their port budgets set, and neither moved by more than 4 ps. The tree's mean arrival rose by 5.3 ps, within the 150 ps of the clock budget, and the gates and the branch removed 110 placed cells of hold repair.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - part-12
     - part-13
   * - setup at SS, 1.000 ns (``cmb_part_1000``)
     - +16.8 ps
     - +16.1 ps
   * - setup at SS, 1.176 ns (``cmb_part``)
     - +192.8 ps
     - +192.1 ps
   * - hold at FF
     - +7.1 ps
     - +3.25 ps
   * - mean clock arrival at the registers, SS
     - 142.0 ps
     - 147.3 ps
   * - placed cells, utilization
     - 16,543, 53.3 %
     - 16,433, 53.0 %
   * - power, whole workload, 1.176 ns and 1.000 ns
     - 15.60 and 17.76 mW
     - 12.92 and 14.40 mW
   * - static drop, 1.176 ns and 1.000 ns
     - 0.274 % and 0.322 %
     - 0.199 % and 0.219 %
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20

The new mutant survivor of the partition's draw holds the write gate's test enable of ``u_sram0`` at 1, which leaves that port's clock free-running as in release 2.0. No port of the partition can show it, since the gated and plain wrappers are equal at every output (section Register-file clock gating of the specification). It is caught by the count of the register files' clock edges against their enables in the workload (tests README, section Known weaknesses).
