r21: the release run of make signoff for release 1.1
=====================================================

Release 1.2 (run r22, ``runs/r22_release_1_2.rst``) took up the hold margin and
the partition's route stage that this record lists among its weaknesses.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit e7658e2 with an empty build folder. It built both levels from RTL to
GDS, the top's ECO included, ran the sign-off command on each level and then
the project's own checks and reports. It took 85.5 minutes, and ended with
``make signoff: every step passed``.

The one change of the flow since run r20 (commit 40d911c) is in the top's
route stage (``flow/top/route.tcl``). After hold repair and detailed placement
the stage routed globally again, until r20 as an incremental update, which
reroutes only the changed nets and the nets around the overflow that they make,
in up to three passes. In r20 that update left one track of overflow in a gcell
with free tracks, where the stage's first full global route had left none. The
stage now routes globally in full a second time, which negotiates every net
again, and took 1.6 seconds. The rest of the flow is unchanged, and every
stage up to the clock tree reported what it had reported in r20, line for line.

Verdicts
--------

Verdicts (``runs/r21_signoff_atc_bank.txt``, ``runs/r21_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +16.4 ps (``banks_off``, SS; ``func`` +21.5 ps), hold
+4.2 ps (FF, every mode), clock slew 32.4 ps at TT against 60, port skew
26.2 ps against 47.05, skew over the top's registers 69.0 ps, power 220.7 mW at
the peak workload, IR drop ``VDD_AON`` 1.81%, ``VDD_SW`` 1.42% and ``VSS``
1.60% against 2% (``runs/r21_ir.txt``), DRC and LVS clean. The partition's are
those of r17 and r20 (setup +38.5 ps, hold +12.8 ps), since its inputs did not
change; its sign-off report lists the same items and results as r20's.

Top stages
----------

From the stages' report lines (``build/top/*.log``):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow
     - cells
   * - place
     - -21.4
     - +6.0
     - 1,804 (trial route)
     - 48,798
   * - clock tree
     - +15.3
     - -86.7
     - 5,855 (trial route)
     - 47,810
   * - global route
     - -51.5
     - +9.4
     - 0
     - 49,777
   * - route
     - -41.5
     - +8.6
     - 0
     - 49,777
   * - repair
     - +14.8
     - +8.6
     - 0
     - 50,097
   * - final (ECO and fill)
     - +20.9
     - +4.1
     - 0
     - 50,114

The stage lines time the top alone in the mode with both test controls free;
sign-off's figures above are the ones that count. The overflow of the stages
from global route on is that of the route stage's last global route, ahead of
detailed routing (``build/top/route.congestion.rpt``, empty in this run).

The repair stage's own incremental reroutes on the routed layout, in ``func``
and in ``banks_off``, each counted 2 gcell edges over by one track, all with
free tracks, and the detailed routing that follows them finished with no
violation, as did the ECO stage's. ``make route-overflow`` judges the route stage's report only.

Cells by stage
--------------

``make cell-usage-top`` (``build/top/cell_usage.rpt``), against r20:

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - clock tree
     - global route
     - repair
     - final
   * - r20, all
     - 48,798
     - 47,810
     - 49,777
     - 50,106
     - 50,115
   * - r21, all
     - 48,798
     - 47,810
     - 49,777
     - 50,097
     - 50,114
   * - r21, hold buffers on functional / boundary / scan endpoints
     - 0 / 0 / 0
     - 1 / 0 / 0
     - 561 / 66 / 58
     - 758 / 72 / 60
     - 757 / 72 / 60
   * - r21, hold buffers on endpoints in the strips
     - 0
     - 2
     - 1,285
     - 1,400
     - 1,393
   * - r21, lock-up latches
     - 180
     - 180
     - 180
     - 180
     - 180

Up to global route the cells are those of r20. The repair stage, now starting
from other global routes, added 320 cells (r20: 329), and the ECO took 8 hold
buffers off paths short of setup and put 25 buffers in front of early port
registers' clock pins.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels, setup at SS (func / banks_off / scan_shift)
     - +2.21 / +16.42 / +683.07 ps, none missed
   * - flat timing, hold at FF (every mode)
     - +4.20 ps, none missed
   * - clock insertion and skew over both levels
     - 464.7 to 535.7 ps at SS, skew 71.0 ps; 297.5 to 352.2 ps at FF, skew
       54.7 ps: passes
   * - SLVT share
     - 10.8% of the block (partition 9.0%, top 16.8%)
   * - starting utilization of the partition
     - 52.12% against 52%, as in r20
   * - UPF against the final netlist
     - passes; 48 cells in the clamp controls, the ``test_mode`` line included
   * - global-route overflow
     - partition 0, top 0: passes
   * - IR drop through both levels at 1.25 times the workload's power
     - ``VDD_SW`` 2.10%, ``VDD_AON`` 2.26%, ``VSS`` 2.32% (limit 3%)
   * - scan shift through every chain of the final netlists
     - 36 chains at the top with the partitions, 4 in the partition alone
   * - four-state reset check
     - passes (1,500 core, 142 APB and 453 bank cycles)
   * - four-state power cycle
     - passes: 5,800 cycles checked, the rail off twice for 1,549 cycles
   * - worst paths of each family (``make worst-paths``)
     - every family positive; setup at SS from +18.1 ps (miss select, the
       output gate's check) to +236.4 ps, hold at FF from +23.0 to +78.7 ps
   * - hand-off views (``make handoff``)
     - 49 files in ``build/handoff``, on the released layout of both levels

Every check refused its bad input in ``tests/cases`` or its own planted fault
in this run.

Tightest paths
--------------

* Setup at SS: the input ``fill_va[21]`` to ``u_maint_seq.g_fill[0].stored[0]``,
  a fill entry register, in every view: +16.4 ps in the top's sign-off
  (``banks_off``; +21.5 ps in ``func``), +2.21 ps flat in ``func`` and
  +16.42 ps flat in ``banks_off``. Eight stages: two hold buffers ahead of the
  port buffer and one after it, a repeater, the XNOR and full adder of the fill
  entry's hash, and a repeater to the register. The ECO found this path 9.8 ps short of
  its 25 ps aim, took 36.2 ps of hold buffers off it and kept the three that
  stand here, under its rule of keeping 10 ps of hold at FF in every mode. The input's budget of 470 ps counts
  from the mean clock arrival, whose reference register's clock comes at
  490.1 ps in the top's ``func``, 495.1 ps in its ``banks_off``, 509.3 ps flat
  in ``func`` and 495.1 ps flat in ``banks_off``. At the top alone,
  ``banks_off`` is the tighter mode: with the partitions' clocks stopped, its
  mean is taken over the top's registers alone and comes 5 ps later than
  ``func``'s, which also takes in the partitions' clock pins as the views give
  them. Flat, ``func`` is the tighter, since its mean takes in the partitions'
  38,928 registers, which come later than the top's mean.
* Hold at FF, flat and in the top's sign-off: the scan link from
  ``g_port[2].u_req_port.lookup_ctx[9]`` to ``lookup_va[37]``, +4.20 ps in
  every mode, a flop's QN straight into its neighbour's SI within the request
  port's data gate. The capturing flop is a port register that the ECO found
  early against the port registers' mean and gave a BUFx2 ahead of its clock
  pin (``port_clock40706``), which delays its clock by 15.7 ps at FF. The ECO
  takes such a buffer only where the register's inputs keep 17 ps of hold,
  counting 12 ps for a buffer; this buffer took 15.7 ps. The kit's scan flop
  keeps its hold check on SI whatever the scan enable, so the link counts in
  ``func`` and ``banks_off`` as well.

Weaknesses
----------

* Flat setup in ``func`` keeps 2.2 ps, as in r20 (2.0 ps).
* Hold keeps 4.2 ps where r20 kept 8.2 ps: the ECO's estimate of 12 ps for a
  clock buffer of a port register is short of the 15.7 ps that one took on a
  scan link at FF (above).
* The partition's route stage still accepts congestion in its global routes
  (``flow/bank/route.tcl``); its last global route leaves none, which
  ``make route-overflow`` checks.
