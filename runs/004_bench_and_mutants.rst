004 Testbench, gate-level start and mutants
===========================================

The nine testbench runs were brought up on the RTL, and the sign-off
command's function checks were run at the top (``signoff run
signoff/mre_top.toml --only lock,design,bench,mutants``) and on the
lane's netlists (``--only gatesim``).

Three faults were found and fixed in the RTL:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix (commit)
   * - reset run: each lane's COPY_CREDIT read one short after a core
       reset with copies in flight
     - the walker could send in the cycle in which the lane's reset
       register was already low; the copy register was cleared, but the
       credit counter, which has no reset, took the credit
     - the walker sends nothing while its reset is active (5038242)
   * - registers run: STATUS read 0 two cycles after TBL_WRITE was taken
     - STATUS showed only the core's busy flag, which follows the
       request across the clock boundary
     - STATUS also shows an operation that the AXI port holds (800053c)
   * - gate-level runs from all ones: the head's assertion 'table
       operation while another is pending' fired
     - registers that start at 1 are out of reset until the reset
       reaches them, and the assertions checked them then
     - assertions wait for a flag that the first reset sets (ca5988a)

The mutation step then stopped before drawing any mutant: with no mutant
on, the workload run failed on the RTL as the step reads it, with every
LAG pick after slot 0 carrying port 0. The RTL, the synthesized netlists
and the step's own Yosys reading agree. The difference arises where
Yosys prints the write ``next_port[6 * r4_slot +: 6] = pick_port`` as a
part-select with a negative base and Verilator reads that part-select as
0. The line was rewritten as a decode over the four fixed positions,
which means the same (commit a635647), and the nine runs pass again.

Mutants at the top after the fix::

  FAIL  mutants      2 of 3 items passed, 516 s
        fail pending/*: nothing fails under the pending row mre_top:mutants: remove the row
        note: all: 26 of 30 caught (4 survivors)
        note: control: 15 of 20 caught (5 survivors)

Both bars (85% and 70%) are met, and the pending row was removed. The
survivors are listed in the README's open items until the testbench
catches them: the reserved table ids answered by the top, the member
count rows of the lanes (written and read back only in part), the SLVERR
of a table read aborted by a core reset, and a counter clock-gate
enable during reset.
