Trial synthesis and the choice of PHI0_BINS
===========================================

The partition was synthesized at the slow corner (ss_100C_1v60, 8.91 ns, 0.27 ns uncertainty, 5% derate) for four values of ``PHI0_BINS``, with the package copied into a scratch folder for each value. The slack is the synthesis tool's estimate, with ideal clocks and wires estimated from fanout.

.. list-table::
   :header-rows: 1

   * - PHI0_BINS
     - Cells
     - Registers
     - Worst slack (ns)
   * - 8
     - 11,981
     - 1,928
     - +0.15
   * - 12
     - 16,103
     - 2,537
     - -0.19
   * - 16
     - 20,323
     - 3,145
     - +0.12
   * - 20
     - 27,192
     - 3,754
     - -0.69

The value 16 gives the count nearest the estimate of 20,000 cells per partition, so the planned value stays.

Two long paths of the first trial were shortened in the RTL before this table was taken. The vote decode now adds the offset only to the low three bits of the column base, and the carry selects the column group, which removes a 10-bit adder. The count of kept roads ("more than five") now adds thermometer codes, which needs no carry chain. At P = 16 that took the worst slack from -0.55 ns (TNS -321 ns, 20,694 cells) to +0.12 ns (TNS 0, 20,323 cells).

The top level, synthesized with the partition as a hardened block, gave 25,139 cells and 6,482 registers in the first run of the project's synthesis script (``make synth-top``).
