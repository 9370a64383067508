r06: top rebuilt with the fixes of r05
======================================

The scan swap now takes the database's names and checks that it keeps the 64
stage registers. The nets from the partitions' outputs to the clamps are closed
to repair at every stage. The clock tree hangs both taps of each half on equal
wires from a branch buffer midway between the columns, keeps the non-default
rule on the roots only, and asks the builder for cells within 50 um of each
other. The trunk and branch nets are routed first, so they keep their rule.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - r05
     - r06
   * - insertion over both levels (ps)
     - 599.9
     - 558.3
   * - skew over both levels (ps)
     - 136.4
     - 70.9
   * - flat func setup (ps)
     - +31.3
     - +18.3
   * - flat hold at FF, every mode (ps)
     - +1.55
     - +10.28
   * - scan chains traced and shifted
     - 4 of 36
     - 36 of 36

The final stage's repair on extracted wires added about 8,000 hold buffers
(61,459 to 69,671 cells). That is the largest open cost of the top.
