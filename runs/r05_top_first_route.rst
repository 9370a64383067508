r05: first route of the top
===========================

The top went through its scan chains, clock tree, routing, fill and GDS. Three
chains on ``clk`` and one on ``pclk`` were stitched by location. The trunk runs
from the north-east corner down the east margin on M7 and along the spine on M6,
because M7 runs north to south only.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
   * - placement
     - +9.6
     - +20.4
     - 47,371
   * - clock tree
     - -15.6
     - +7.2
     - 51,520
   * - global route
     - -33.2
     - +1.5
     - 61,583
   * - final
     - +20.4
     - +9.8
     - 61,728

Layout sign-off passed with 1.71% IR drop. Three faults were found after this
run:

* Flat timing over both levels read 599.9 ps of insertion and 136.4 ps of skew
  at SS, against 595 and 100. The outer partition columns arrived 29 to 57 ps
  late once routed, a gated subtree of one slot table had its gate 100 um from
  its registers (83 ps of wire), and the router had dropped the non-default rule
  from about 515 crowded clock nets.
* The scan swap compared the timer's escaped names with the database's, so the
  64 chain stage registers were swapped and stitched into the top's own chains
  and no partition chain could be reached. The scan shift simulation showed it.
* Hold repair put 14 always-on buffers between partition outputs and their
  clamps, whose inputs float while ``VDD_SW`` is off. The power simulation
  listed them.
