r22: the release run of make signoff for release 1.2
=====================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit ead9fc2 with an empty build folder. It built both levels from RTL to
GDS, the top's ECO included, ran the sign-off command on each level and then
the project's own checks and reports. It took 83.6 minutes, and ended with
``make signoff: every step passed``.

Two changes of the flow since run r21 (release 1.1, commit e7658e2):

* The top's ECO (``flow/top/eco.tcl``) delays a port register whose clock
  comes early only where its inputs keep 5 ps of hold beyond 16 ps for each
  clock buffer, where it counted 12 ps. In r21 one BUFx2 on a port register's
  clock pin took 15.7 ps at FF, and the scan link into that register kept
  4.2 ps of hold, the top's tightest. The register,
  ``g_port[2].u_req_port.lookup_va[37]``, now keeps its clock, 27.1 ps ahead
  of the port registers' mean in the ECO's own timing, inside sign-off's
  bound of 47.05 ps.
* The partition's route stage (``flow/bank/route.tcl``) no longer accepts
  congestion in its global routes, so the flow stops on overflow at both
  levels. The partition's routed and final layouts are those of r21, byte for
  byte.

Every stage of the top up to the ECO reported what it had reported in r21,
line for line.

Verdicts
--------

Verdicts (``runs/r22_signoff_atc_bank.txt``, ``runs/r22_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +17.2 ps (``banks_off``, SS; ``func`` +21.5 ps), hold
+8.5 ps (FF, every mode), clock slew 32.4 ps at TT against 60, port skew
26.2 ps against 47.05, skew over the top's registers 69.0 ps, power 220.7 mW at
the peak workload, IR drop ``VDD_AON`` 1.81%, ``VDD_SW`` 1.42% and ``VSS``
1.60% against 2% (``runs/r22_ir.txt``), DRC and LVS clean. The partition's are
those of r17 to r21 (setup +38.5 ps, hold +12.8 ps).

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
     - +8.6
     - 0
     - 50,113

The stage lines time the top alone in the mode with both test controls free;
sign-off's figures above are the ones that count. The overflow of the stages
from global route on is that of the route stage's last global route, ahead of
detailed routing (``build/top/route.congestion.rpt``, empty in this run). The
repair stage's own incremental reroutes on the routed layout count 2 gcell
edges over by one track, all with free tracks, in ``func`` and in
``banks_off``, as in r21, and the detailed routing that follows finishes with
no violation.

Cells by stage
--------------

``make cell-usage-top`` (``build/top/cell_usage.rpt``). Every stage up to
repair counts the cells of r21; the final stage counts one cell fewer, the
clock buffer that the ECO no longer puts on ``lookup_va[37]``.

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - clock tree
     - global route
     - repair
     - final
   * - r22, all
     - 48,798
     - 47,810
     - 49,777
     - 50,097
     - 50,113
   * - r22, hold buffers on functional / boundary / scan endpoints
     - 0 / 0 / 0
     - 1 / 0 / 0
     - 561 / 66 / 58
     - 758 / 72 / 60
     - 757 / 72 / 60
   * - r22, hold buffers on endpoints in the strips
     - 0
     - 2
     - 1,285
     - 1,400
     - 1,393
   * - r22, lock-up latches
     - 180
     - 180
     - 180
     - 180
     - 180

The ECO took 8 hold buffers off paths short of setup, as in r21, and put 24
buffers in front of early port registers' clock pins (r21: 25).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels, setup at SS (func / banks_off / scan_shift)
     - +1.74 / +17.19 / +683.07 ps, none missed
   * - flat timing, hold at FF (every mode)
     - +8.53 ps, none missed
   * - clock insertion and skew over both levels
     - 464.7 to 535.7 ps at SS, skew 71.0 ps; 297.5 to 352.2 ps at FF, skew
       54.7 ps: passes, as in r21
   * - SLVT share
     - 10.8% of the block (partition 9.0%, top 16.8%)
   * - starting utilization of the partition
     - 52.12% against 52%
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
     - every family positive; setup at SS from +17.6 ps (miss select, the
       output gate's check) to +236.4 ps, hold at FF from +23.0 to +78.7 ps
   * - hand-off views (``make handoff``)
     - 49 files in ``build/handoff``, on the released layout of both levels

Every check refused its bad input in ``tests/cases`` or its own planted fault
in this run.

Tightest paths
--------------

* Setup at SS: the input ``fill_va[21]`` to ``u_maint_seq.g_fill[0].stored[0]``,
  a fill entry register, in every view: +17.2 ps in the top's sign-off
  (``banks_off``; +21.5 ps in ``func``), +1.74 ps flat in ``func`` and
  +17.19 ps flat in ``banks_off``. The path and its cause are those of r21
  (``runs/r21_release_1_1.rst``): eight stages, three of them hold buffers
  that the ECO keeps for 10 ps of hold at FF, and a budget of 470 ps that
  counts from the mean clock arrival, whose reference comes at 509.8 ps flat
  in ``func`` against 494.4 ps flat in ``banks_off``, where the partitions'
  clocks stop. Flat ``func`` lost 0.47 ps against r21 because that reference came
  0.47 ps later (509.33 ps in r21); the path's own cells and wires are
  unchanged.
* Hold at FF, flat and in the top's sign-off: the scan link from
  ``g_result[4].u_result_buf.count[0]`` to ``write_ptr[0]``, +8.53 ps in every
  mode, a flop's QN straight into its neighbour's SI on one leaf of the
  result buffer's tree: the capturing flop's clock comes 0.8 ps after the
  launching one's once the common path's pessimism is removed, and the link's
  slack is the flop's clock-to-QN (24.5 ps) less its hold time (7.2 ps) and
  the 8 ps uncertainty. The link needs no hold buffer.

Weaknesses
----------

* Flat setup in ``func`` keeps 1.7 ps.
