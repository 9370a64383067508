r16: fewer M5 and M6 straps in the spine
=========================================

r13's last global route left 77 tracks of horizontal overflow, all in the
spine, and the route stage still ran with ``-allow_congestion``. The spine's
rows carried an M5 pair every 2.7 um, and each M5 strap stood on a V2 to V4
stack at every rail of its net. Each stack's M4 pad (0.104 by 0.024 um) sits on
the rail's track, so r13's spine held 27,900 stacks and 55,800 M4 pads, one
every 2.7 um along every rail. The spine's east-west wiring at the last global
route was 142 mm on M2, 215 mm on M4 and 148 mm on M6, against 575, 431 and
323 mm of tracks. The overflow sat in the north 10 um of the spine, next to the
north partitions' pin edge. The cells have their pins on M1, so only wires and
the grid use M4 and M6 there.

To see what takes the tracks, r13's own database was routed again in full with
parts taken out of the spine (a full global route of the same placement, so 37
tracks rather than the flow's incremental 77):

.. list-table::
   :header-rows: 1

   * - taken out of the spine
     - M4 capacity (gcell tracks)
     - overflow
   * - nothing
     - 981,684
     - 37 (M2 29, M4 8)
   * - the 27,900 V2 to V4 stacks
     - 1,015,007
     - 3
   * - the M5 straps with their stacks
     - 1,015,007
     - 0
   * - the 16 M6 straps
     - 981,684 (M6 +84,972)
     - 31
   * - the 10,730 hold buffers
     - 981,684
     - 6

The stacks, not the M6 straps, are what the router loses in the spine. The
VDD_AON drop there was 3.5 mV at worst (1.4 mV mean) against 12.5 mV in the
north strip, so the spine can spare most of them.

Change
------

``flow/top/pdn.tcl`` keeps every fourth M5 strap and every second M6 pair in
the spine (10.8 um apart) and removes the straps that lie wholly in the spine
after pdngen, with their stacks, M3 pads and V5 and V6 vias. The channels'
M5 straps run on to the strips and stay. Every shape outside the spine is
unchanged (27,614 shapes, compared one by one with r13's floorplan). In the
spine, M5 straps fell from 328 to 80, M6 straps from 16 to 8, stacks from
27,900 to 8,680 and grid vias from 88,255 to 27,795. A first version left the
stacks' M3 pads behind, and sign-off's grid check found VDD_AON and VSS in
several pieces (PSM-0069); the pads now go with their stack.

Trials, judged at global route
------------------------------

Each row is a whole build from r13's netlist. A small change of the grid moves
the placement, so each setting was built at several phases of its kept columns
(and r13's grid with its M5 pattern moved by one to three tracks) to see the
spread.

.. list-table::
   :header-rows: 1

   * - grid in the spine
     - builds
     - first global route
     - last global route
   * - r13: M5 2.7 um, M6 5.4 um
     - 4
     - 7, 11, 12, 59
     - 77, 77, 58, 104 (mean 79)
   * - M5 and M6 10.8 um
     - 4
     - 2, 26, 38, 18
     - 19, 30, 82, 50 (mean 45)
   * - the same, channel straps' stacks off the 10.8 um columns removed too
     - 4
     - 2, 10, 44, 22
     - 37, 24, 61, 53 (mean 44)
   * - M5 21.6 um
     - 1
     - 56
     - 63
   * - final (r16)
     - 1
     - 5
     - 24

With r13's placement held and only the grid exchanged, the last global route
fell from 77 to 41 tracks, and to 11 without the scan-shift hold pass, whose
buffers r14 removes. The estimate after the clock tree fell three to five times
in every build. No build reached zero. What is left lies along the north
partitions' pin edge, one track over in each place, on M2, M4 and M6. The incremental route after hold repair
stops after three passes, more congestion iterations did not change that, and
a full global route in its place left 4 to 27 tracks.

IR drop
-------

.. list-table::
   :header-rows: 1

   * - VDD_AON
     - r13
     - r16
   * - top's share at peak, worst point (north strip)
     - 1.789% (12.5 mV)
     - 1.820% (12.7 mV)
   * - in the spine, worst / mean
     - 3.5 / 1.4 mV
     - 7.0 / 2.4 mV
   * - through both levels at 1.25 times peak
     - 2.24%
     - 2.28%

The strips' grid is unchanged, and their worst point moved by 0.2 mV with the
placement. VDD_SW and VSS were left to the release run (r17), since this check
read the partitions' power as zero.

Open
----

The overflow is not zero, so ``-allow_congestion`` stays and ``make
route-overflow`` still fails. These builds kept r13's tree script, and their
route-stage slack spread from -102 to +41 ps with the placement, mostly on clock
gates enabled from inputs, which r15 deals with.
