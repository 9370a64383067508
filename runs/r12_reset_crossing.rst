r12: the reset crossing item of the top
=======================================

The top's sign-off failed ``crossings:reset/rst_n``, and the earlier record
said that it failed in ``banks_off`` only. It fails in ``func`` too. The check
prints only the first three faults after sorting, and faults of ``banks_off``
begin with "in mode banks_off", which sorts ahead of func's "rst_n to ...".
Runs with the crossing entry limited to one mode (folders kept outside the
repository):

.. list-table::
   :header-rows: 1

   * - run
     - reset/rst_n faults
   * - func only
     - 1,413
   * - banks_off only
     - 1,333
   * - both modes, as configured
     - 1,557 (1,413 and 144 that differ only in their reader counts)

Synthesis built the reset synchroniser's test bypass
(``rst_out_n = test_mode ? rst_in_n : stage2``) as one OA222 with the
consensus term: A1 = not test_mode, A2 = rst_n, B1 = test_mode, B2 = stage2,
C1 = rst_n, C2 = stage2. With ``test_mode`` at 0 the output is
stage2 and (rst_n or stage2), which is stage2, so the raw reset does not pass.
The check reduces each cell pin as an independent input, does not see that B2
and C2 carry one net, and so takes C1 as a path from ``rst_n`` to some 1,300
synchronously reset registers, each judged as the first stage of a reset
chain. After layout, presetn's bypass takes B2 and C2 from two buffered copies
of the second stage. It is not stage 2's clear-to-Q arc: the check gives a flop
no path from input to output.

Constants on the clock gates' ENA pins and the clamps' B pins in place of the
register outputs changed nothing (1,333 faults in ``banks_off``). No honest
constraint hides the path, and the RTL is frozen, so the item stays open as a
fault of the command (``signoff/pending``, a ``tool:`` row), and
``make reset-bypass`` stands in. On the top's final netlist it finds the two
synchronisers, shows each bypass equal to its second stage (or its complement
for presetn's, which an inverter follows) with ``test_mode`` at 0, and finds no
other load of either raw reset. It refuses the three cases in
``tests/cases/reset_bypass_bad``.
