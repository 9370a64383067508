r20: the first release run of make signoff for release 1.1
===========================================================

Release 1.1 was made again from commit e7658e2 in run r21
(``runs/r21_release_1_1.rst``), whose top routes with no overflow; this run
left the overflow below open.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 40d911c with an empty build folder. It built both levels from RTL to
GDS, the top's ECO included, ran the sign-off command on each level and then
the project's own checks and reports. The top's layout is that of run r19's
trial m (``runs/r19_signoff_density.rst``): the same stage reports, line for
line. The flow changes since r17 are in ``runs/r18_top_closure.rst``.

Verdicts
--------

Verdicts (``runs/r20_signoff_atc_bank.txt``, ``runs/r20_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS lyndhurst_atc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +11.9 ps (``banks_off``, SS; ``func`` +14.9 ps), hold
+8.2 ps (FF), clock slew 30.4 ps at TT against 60, port skew 27.3 ps against
47.05, skew over the top's registers 70.3 ps, power 220.7 mW at the peak
workload, IR drop ``VDD_AON`` 1.80%, ``VDD_SW`` 1.42% and ``VSS`` 1.60%
against 2% (``runs/r20_ir.txt``), DRC and LVS clean. The partition's are those
of r17 (setup +38.5 ps, hold +12.8 ps), since its inputs did not change.

Top stages
----------

From the stages' report lines (``build/top/run_record.txt``):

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
     - -48.9
     - +9.4
     - 1
     - 49,777
   * - route
     - -42.1
     - +8.4
     - 1
     - 49,777
   * - repair
     - +17.2
     - +8.4
     - 1
     - 50,106
   * - final (ECO and fill)
     - +19.7
     - +8.4
     - 1
     - 50,115

The stage lines time the top alone in the mode with both test controls free;
sign-off's figures above are the ones that count.

Cells by stage
--------------

``make cell-usage-top`` (``build/top/cell_usage.rpt``), against r17:

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - clock tree
     - global route
     - repair
     - final
   * - r17, all
     - 48,969
     - 47,740
     - 49,894
     - 49,894
     - 49,921
   * - r20, all
     - 48,798
     - 47,810
     - 49,777
     - 50,106
     - 50,115
   * - r20, hold buffers on functional / boundary / scan endpoints
     - 0 / 0 / 0
     - 1 / 0 / 0
     - 561 / 66 / 58
     - 757 / 75 / 59
     - 756 / 75 / 59
   * - r20, hold buffers on endpoints in the strips
     - 0
     - 2
     - 1,285
     - 1,408
     - 1,402
   * - r20, lock-up latches
     - 180
     - 180
     - 180
     - 180
     - 180

r17 had 1,028 hold buffers on functional endpoints, 136 on scan endpoints and
995 in the strips at the final stage. The repair stage now runs in
``banks_off`` as well and added 329 cells; the ECO took 7 hold buffers off
paths short of setup and put 16 buffers in front of early port registers'
clock pins.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels, setup at SS (func / banks_off / scan_shift)
     - +2.0 / +11.9 / +683.1 ps, none missed
   * - flat timing, hold at FF (every mode)
     - +8.2 ps, none missed
   * - clock insertion and skew over both levels
     - 465.5 to 532.2 ps at SS, skew 66.7 ps; 299.0 to 349.2 ps at FF, skew
       50.1 ps: passes
   * - SLVT share
     - 10.8% of the block (partition 9.0%, top 16.8%)
   * - starting utilization of the partition
     - 52.12% against 52%
   * - UPF against the final netlist
     - passes; 48 cells in the clamp controls, the ``test_mode`` line included
   * - global-route overflow
     - partition 0, top 1 track: fails
   * - IR drop through both levels at 1.25 times the workload's power
     - ``VDD_SW`` 2.10%, ``VDD_AON`` 2.25%, ``VSS`` 2.32% (limit 3%)
   * - scan shift through every chain of the final netlists
     - 36 chains at the top with the partitions, 4 in the partition alone
   * - four-state reset check
     - passes (1,500 core, 142 APB and 453 bank cycles)
   * - four-state power cycle
     - passes: 5,800 cycles checked, the rail off twice for 1,549 cycles
   * - worst paths of each family (``make worst-paths``)
     - every family positive; setup at SS from +14.9 ps (miss select, the
       output gate's check) to +216.9 ps, hold at FF from +27.0 to +74.4 ps
   * - hand-off views (``make handoff``)
     - 49 files in ``build/handoff``, on the released layout of both levels

Every check refused its bad input in ``tests/cases`` or its own planted fault.

The flat setup in ``func`` keeps 2.0 ps where the top alone keeps 14.9 ps:
the input ``fill_va[21]`` to ``u_maint_seq.g_fill[1].stored[0]``, a fill
entry register, +1.96 ps. The mean clock arrival from which an input's budget
counts is taken over the registers of the timing session, and flat timing
holds the partitions' 38,928 registers too, so its inputs launch later than
in the top's own sign-off: the reference register's clock arrives at 507.3 ps
there against 494.3 ps.

Tightest paths
--------------

* Setup at SS: the input ``fill_va[21]`` to ``u_maint_seq.g_fill[1].stored[0]``
  in every view: +11.9 ps in the top's sign-off (``banks_off``), +1.96 ps flat
  in ``func`` and +11.9 ps flat in ``banks_off``. Eight stages: two hold
  buffers ahead of the port buffer and one after it, which the ECO left in
  place (its log names no removal on this path), a repeater, the XNOR
  and full adder of the fill entry's hash, and a repeater to the register. Its
  budget of 470 ps counts from the mean clock arrival, whose reference
  register's clock comes at 494.3 ps in the top's ``func``, 497.3 ps in its
  ``banks_off``, 507.3 ps flat in ``func`` and 497.3 ps flat in ``banks_off``.
  At the top alone, ``banks_off`` is the tighter mode: with the partitions'
  clocks stopped, its mean is 3 ps later than ``func``'s, whose mean also takes
  in the partitions' clock pins as the views give them. Flat, ``func`` is the
  tighter, since its mean takes in the partitions' 38,928 registers,
  which come later than the top's mean. ``banks_off`` stops the partitions'
  clocks, so flat ``banks_off`` equals the top's.
* Hold at FF, flat: the scan link from
  ``g_port[1].u_slot_table.g_slot[14].stored[52]`` to ``stored[45]``, +8.19 ps
  in every mode, a flop's QN straight into its neighbour's SI within one slot
  entry's gate, whose subtree clocks the capturing flop 26.8 ps after the
  launching one (296.0 against 269.2 ps).

Not passed
----------

* ``make route-overflow``: the top's last global route leaves 1 track of
  overflow, in a gcell with free tracks in a column of the spine's M5 straps
  (r18). Detailed routing finished with no violation. The row
  ``route_overflow`` stays in ``signoff/pending``.

The whole run took 79 minutes.
