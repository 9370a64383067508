r10: the top's global-route overflow
====================================

r08's last global route left 1,004 tracks of overflow, and the route stage ran
with ``-allow_congestion``. Almost all of it was horizontal (990 tracks): 624 in
the middle of the spine and 357 in the north strip's top row between x = 300
and 350 um. The north strip's entries listed the ``rsp2_pa`` nets, and their
port buffers stood up to 26 um from their pins (``output805`` at x = 348.9 um for
the pin of ``rsp2_pa[12]`` at 322.3 um), so each of those wires ran along the
strip's top row. Vertical layers were 12 to 25% used and M2, M4 and M6 37 to 50%.
Over the partitions the top has only M7, which runs north to south, so every
east-west wire of the top lies in the spine or the strips.

.. list-table:: Trials, judged at global routing
   :header-rows: 1

   * - trial
     - overflow after repair
     - where
   * - r08
     - 1,004
     - spine 624, north strip 366, 14 vertical
   * - port buffers fixed at their pins
     - 530
     - spine 521, vertical 8
   * - and adjustments M2 0.3, M3 and M5 0.15, M4, M6, M7 0.1
     - 11
     - 7 vertical at the north partitions' outer edge, 4 in the spine
   * - and 150 congestion rounds
     - 11
     - the same
   * - and the top's M7 in the partitions' pattern
     - 44 to 76
     - all in the spine; none vertical
   * - and M2 at 0.25
     - 51
     - spine
   * - placement density 0.5, 0.45 (from 0.6)
     - 54, 38
     - spine; setup worse at 0.45
   * - routability-driven placement
     - unchanged
     - the placer's option had no effect

The vertical entries were nets from the spine to the north strip that climbed
over a partition on M7 and met one of the strip's VDD_AON straps just past the
partition's edge, where the cell pin that they reached stood under the strap.
The top's M7 straps stood 7.1 um off the partitions' M7 pattern, so a track that
was free over a partition was taken in the strip. The top's M7 now takes the
partitions' pattern, and no vertical overflow has been seen since.

The layer adjustments follow each layer's use: M2 carries the cells' pins, M3
and M5 the vias to M2 and M4, and M4, M6 and M7 hold no pins. Detailed routing
cleared r08 and every trial with no violation.

With the M7 change the placement changed too, and the spine's overflow rose
from 4 to between 44 and 76 tracks in the trials. The spine's east-west wires
are about 450 mm of bounding box in 830 mm of tracks; 205 mm of it are the
repeaters that placement and setup repair put on the long nets across the
spine (the partitions' lookup broadcast and result buses). This overflow is
open: the route stage still runs with ``-allow_congestion``, and
``make route-overflow`` fails on it. The next steps are fewer M5 and M6 straps in the
spine, whose via stacks take M4 tracks and where the VDD_AON drop is under
3 mV, and fewer hold buffers (r09).
