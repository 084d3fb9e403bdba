Stuck-column regression
=======================

``tests/run_stuck.sh`` builds ``tb/sa_stuck_tb.sv`` on the RTL with Verilator and
runs the 30 cases of ``tests/cases/stuck_fault.hex``, each from its own power-on
reset. It writes one row per case to ``runs/stuck_column.txt`` and fails when a
case fails or when a physical column has no required case.

What it forces
--------------

Cases 0 to 26 hold one bit of an element register (``act_q``, ``wgt_q`` or
``acc_q``) at 0 or 1 from power-on to the end of the case, three cases in every
physical column, in rows of both tile rows. The self-test must retire exactly
that column, and two passes under the map it leaves (K = 256 and K = 64) must
match the bench's own product bit for bit. The first ``acc_q`` case of each
column is one of the nine cases, one per physical column, that the requirements
name, and the table marks it "required".

Cases 27 to 29 cover the activation pins between tiles and repeated self-tests.
Case 27 holds an ``act_in`` pin of column 0, which also feeds the bypass of
column 1, and must end unrepairable with the map kept. Case 28 holds an
``act_out`` pin of column 2, so the activation rule marks column 3 and the
retried check run settles on column 2. Case 29 runs three self-tests: a fault
in column 2, the same array healthy again with the map kept, and then a second
column, which is unrepairable.

What it does not force
----------------------

A fault is a forced register bit or tile pin held for the whole case. The
regression has no transient fault and no fault that appears between a
self-test and the passes after it. It forces nothing in the feeders, the
buffers, the drain columns, the output engine or the self-test logic itself,
and no fault on the weight, flag or sum chains between tiles. Faults inside an
element's multiplier are seen only through the registers they feed. It runs on
the RTL alone, since the forces name RTL registers that a netlist does not keep.

For the same reason signoff cannot run this bench for its mutants, whose
netlist is flattened. The fault bench ``tb/sa_fault_tb.sv`` stands in there: it
holds a column's clock gate off through the kit cell, which keeps its path in
the flattened netlist, so the self-test sees a frozen column (columns 4 and 8,
and column 6 beside a prior map of 2).

Result
------

All 30 cases pass, and each of the nine physical columns has its required
case (``runs/stuck_column.txt``).
