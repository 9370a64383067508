r03: first placement of the top
===============================

The first synthesis of ``lyndhurst_atc`` gave 34,403 cells, 12,155 of them
registers, against a planned 17,000. The count confirms the review's finding
DR-12: the 64 slots of tag, context and address alone are 5,500 flops, the 1 GB
array with its four search ports about 7,300 cells, and the eight result buffers
about 5,600. The planned size of the top is corrected to 34,000 cells, which
is also the locked sign-off ceiling, and the block comes to about 195,000 cells
as placed (eight partitions of about 20,000 and the top).

Placed at the slow corner, the top missed the clock by 122.5 ps over 109
endpoints. The paths were in the RTL, not in the placement: floorplan variants
moved WNS between -76 and -175 ps with the same path families.

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - logic levels
   * - slot states to the miss port's address (64:1 selection)
     - -122
     - 27
   * - request valid to request ready, through the credit counts
     - -106
     - 12
   * - ``scan_in`` to the far partitions, and the clamp enable to ``scan_out``
     - -104
     - 11 and 19
   * - 1 GB walk to the sequencer's fill read
     - -86
     - 36

The strips were first 8.1 um high and the spine 35 um, and global routing
overflowed by 1,059 tracks in the spine. Strips of 4.32 um and a spine of
42.7 um brought it to 41. Placement regions for the strips acted as fences and
were dropped.
