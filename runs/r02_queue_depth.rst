r02: bank queue depth
=====================

The queue depth is the parameter that moves the partition's size most, and the
credit loop allows 6 to 12. We synthesized the partition at depths 6 and 12
beside the depth 8 of r01.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - registers
   * - 6
     - 13,779
     - 4,262
   * - 8
     - 15,146
     - 4,857
   * - 12
     - 16,773
     - 6,074

Scan, the clock tree and hold repair add about a third to the synthesized count
(r01: 15,146 to 20,053 at depth 8). Depth 8 therefore ends nearest the
estimate of 20,000 cells a partition as placed, and it stays. Depth 6 would end
near 18,200 and depth 12 near 22,100.
