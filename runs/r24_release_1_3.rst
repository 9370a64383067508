r24: the release run of make signoff for release 1.3
=====================================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit a0e20a6 with an empty build folder and an empty home folder. It built
both levels from RTL to GDS, the top's ECO included, ran the sign-off command
on each level and then the project's own checks and reports. It took 85.1
minutes, and ended with ``make signoff: every step passed``.

One change of the flow since run r22 (release 1.2, commit ead9fc2): the top's
route stage (``flow/top/route.tcl``) runs its functional hold repair with
``-setup_margin 30``, so that no hold buffer takes a path below 30 ps of setup
in the flow's own timing (trial A of run r23, ``runs/r23_hold_setup_margin.rst``).
The partition's final layout is that of r22, and the top's is that of trial A,
byte for byte. Every top stage up to the clock tree reported what it had
reported in r22.

Verdicts
--------

Verdicts (``runs/r24_signoff_atc_bank.txt``, ``runs/r24_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +24.0 ps (``banks_off``, SS; ``func`` +25.7 ps),
hold +8.6 ps (FF, every mode), clock slew 31.8 ps at TT against 60, port skew
26.1 ps against 47.05, skew over the top's registers 68.0 ps, power 220.7 mW
at the peak workload, IR drop ``VDD_AON`` 1.80%, ``VDD_SW`` 1.42% and ``VSS``
1.60% against 2% (``runs/r24_ir.txt``), DRC and LVS clean. The partition's are
those of r17 to r22 (setup +38.5 ps, hold +12.8 ps).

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
     - -50.9
     - +9.4
     - 0
     - 49,780
   * - route
     - -45.2
     - +8.7
     - 0
     - 49,780
   * - repair
     - +15.4
     - +8.7
     - 0
     - 50,086
   * - final (ECO and fill)
     - +25.9
     - +8.7
     - 0
     - 50,105

The stage lines time the top alone in the mode with both test controls free;
sign-off's figures above are the ones that count. The overflow of the stages
from global route on is that of the route stage's last global route, ahead of
detailed routing (``build/top/route.congestion.rpt``, empty in this run). As
in r22, the repair stage's own incremental reroutes on the routed layout
start from global routes that overflow their gcell edges by 2 tracks in all,
and the detailed routing of the final stage finishes with no violation.

Cells by stage
--------------

``make cell-usage-top`` (``build/top/cell_usage.rpt``):

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - clock tree
     - global route
     - repair
     - final
   * - r24, all
     - 48,798
     - 47,810
     - 49,780
     - 50,086
     - 50,105
   * - r22, all
     - 48,798
     - 47,810
     - 49,777
     - 50,097
     - 50,113
   * - r24, hold buffers on functional / boundary / scan endpoints
     - 0 / 0 / 0
     - 1 / 0 / 0
     - 561 / 66 / 58
     - 745 / 72 / 59
     - 744 / 72 / 59
   * - r22, hold buffers on functional / boundary / scan endpoints
     - 0 / 0 / 0
     - 1 / 0 / 0
     - 561 / 66 / 58
     - 758 / 72 / 60
     - 757 / 72 / 60
   * - r24, hold buffers on endpoints in the strips
     - 0
     - 2
     - 1,288
     - 1,403
     - 1,397
   * - r24, lock-up latches
     - 180
     - 180
     - 180
     - 180
     - 180

The ECO took 8 hold buffers off paths short of setup, as in r22, and put 26
buffers in front of early port registers' clock pins (r22: 24).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels, setup at SS (func / banks_off / scan_shift)
     - +7.24 / +23.99 / +683.23 ps, none missed (r22: +1.74 / +17.19 /
       +683.07)
   * - flat timing, hold at FF (every mode)
     - +8.59 ps, none missed
   * - clock insertion and skew over both levels
     - 463.5 to 529.9 ps at SS, skew 66.4 ps; 296.5 to 347.5 ps at FF, skew
       51.0 ps: passes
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
     - every family positive; setup at SS from +7.2 ps (miss select, the
       output gate's check) to +230.3 ps, hold at FF from +27.1 to +80.6 ps
   * - hand-off views (``make handoff``)
     - 49 files in ``build/handoff``, on the released layout of both levels

Every check refused its bad input in ``tests/cases`` or its own planted fault
in this run.

Tightest paths
--------------

* Setup at SS: the clock-gating check from the input ``miss_ready`` to
  ``u_miss_arb.u_out_gate.u_icg``, the miss arbiter's output gate, in every
  view: +24.0 ps in the top's sign-off (``banks_off``; +25.7 ps in ``func``),
  +7.24 ps flat in ``func`` and +23.99 ps flat in ``banks_off``. Eight stages
  of port buffer, repeaters and enable logic take 200 ps, and the gate takes
  its clock 174 ps (flat, ``func``) ahead of the mean clock arrival from which
  the 470 ps input budget counts, since its subtree lies below it. The reference comes at
  508.6 ps flat in ``func`` against 491.8 ps flat in ``banks_off``, where the
  partitions' clocks stop. r22 had this check at +17.59 ps flat in ``func``;
  its cells are unchanged, and the reroute took 10 ps off it (see r23).
  Next comes ``fill_va[24]`` to ``u_maint_seq.g_fill[0].stored[0]``, a bank
  hash bit, at +8.58 ps flat in ``func``.
* Hold at FF, flat and in the top's sign-off: the scan link from
  ``g_result[4].u_result_buf.count[0]`` to ``write_ptr[0]``, +8.59 ps in every
  mode, the path of r22.

Weaknesses
----------

* Flat setup in ``func`` keeps 7.2 ps, which the routing variation between
  two layouts (10 ps on the output gate's check from r22 to this run) could
  use up.
* The flow's own sessions count the input budgets from the top's registers,
  as the top's sign-off does, which reads the output gate's check 18.5 ps
  above flat timing in ``func``. The flow's margins cover that difference
  only in part (r23).
