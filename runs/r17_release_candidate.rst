r17: a release run of make signoff at d48413a
==============================================

This run was meant to release 1.1. Its top was not signed off, and the flow
was changed after it (run r18); release 1.1 is the commit of run r20.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit d48413a with an empty build folder. It built both levels from RTL to
GDS, the top's ECO included, ran the sign-off command on each level and then
the project's own checks and reports. An earlier build of the top at commit 8ced68d, whose
scripts are the same, gave the same final DEF byte for byte.

The release brings the reset synchronisers' test bypass as kept kit cells
(commit 3739d8b), the top's scan chains stitched by clock gate with lock-up
latches (r14), the top's clock tree built on estimates from the extraction
rules with shallow subtrees below the clock gates that inputs enable (r15 and
this run), and the thinner grid in the spine (r16). An earlier start of this
run, at commit 815060f, failed the partition's bench, coverage, mutants,
gatesim, power and IR items, because the partition's design file did not list
the reset bypass wrapper and its kit cells got no simulation model. Commit
d48413a lists it, and the run was started again.

Verdicts
--------

Verdicts (``runs/r17_signoff_atc_bank.txt``, ``runs/r17_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL lyndhurst_atc (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's crossings check passes (8 of 8 items), with the raw resets reaching
only the synchronisers' clear pins. Three items of ``clocks`` fail, one for
each mode at TT::

  fail slew/func/TT: 91.492 ps (at most 60), u_maint_seq.inv_entry[59]$_DFF_P_/CLK; 10 of 12588 pins over

The pin hangs on a leaf buffer that the clock stage added below the
invalidation gate (``u_inv_gate``). The stage grouped that gate's 81 registers
into leaves of up to 16 by x alone, and this leaf's 14 registers lie between
y = 1.9 um (the south strip) and 109.6 um (the spine), so its net crosses the
south row of partitions. A trial build that halved each group along its longer
side instead did no better: sign-off's ``clocks`` then found 133.2 ps on 19 pins
of the first fill gate's registers, and setup was 8 ps worse. The leaves must
keep the strips' registers apart from the spine's, which neither grouping does.
Port skew passes with 45.96 ps against 47.05 ps.

``slack`` is open on one endpoint in ``func`` and ``banks_off``, as listed in
``signoff/pending``::

  fail setup/func/SS: -0.020467 ns (at least 0), miss_ready to u_miss_arb.u_out_gate.u_icg/ENA; 1 of 28545 endpoints miss
  fail setup/banks_off/SS: -0.020636 ns (at least 0), miss_ready to u_miss_arb.u_out_gate.u_icg/ENA; 1 of 18841 endpoints miss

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
   * - r13, all
     - 48,348
     - 47,452
     - 58,158
     - 61,777
     - 61,798
   * - r17, all
     - 48,969
     - 47,740
     - 49,894
     - 49,894
     - 49,921
   * - r13, hold buffers on scan links
     - 
     - 19
     - 8,673
     - 11,697
     - 11,697
   * - r17, hold buffers on scan links
     - 
     - 0
     - 136
     - 136
     - 136
   * - r17, lock-up latches
     - 178
     - 178
     - 178
     - 178
     - 178

The other hold buffers at the final stage are 1,028 on functional endpoints
and 995 on endpoints in the strips (r13: 1,579 and 836, and 237 on the
partitions' boundary). The repair stage on extracted wires added none, since
hold met its margins after global routing and the one setup miss is a
clock-gating check that repair cannot mend. The ECO stage added 27 clock
buffers for port registers that came early.

Overflow
--------

The last global route left 26 tracks of overflow (r13: 77), one track over in
each of 25 places: four at the die's centre around the end of the clock trunk
and the tree's root, and the rest along the spine's north and south edges,
where the partitions' pins are. Detailed routing finished with no violation.
The item stays in ``signoff/pending`` and the route stage still allows
congestion.

Clock
-----

``make clock-tree`` from flat timing in ``func``:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r17
   * - all registers at SS (ps)
     - 486.4 to 585.4
     - 459.5 to 562.2
   * - skew at SS / FF (ps), limit 100
     - 99.0 / 75.5
     - 102.7 / 84.0 (fails at SS)
   * - partitions' registers at SS (ps)
     - 497.8 to 540.7
     - 489.4 to 528.2
   * - port skew (ps), limit 47.05
     - 39.6
     - 45.96

The top's tree came 23 ps earlier at its latest register, so insertion now
keeps 33 ps to its limit, but the skew grew. The earliest registers are the
invalidation gate's registers in the south strip
(``u_maint_seq.inv_entry[42]``), on the rebuilt leaf that also fails the slew
limit, and the latest are a slot table's (``g_port[3].u_slot_table.g_slot[4]``,
562.2 ps). Without that leaf the spread would be set by the slot tables' long
subtrees, as in r15.

The tightest paths
------------------

The tightest setup path of the top, flat over both levels, is the open item
above: ``miss_ready`` to the ENA pin of ``u_miss_arb.u_out_gate.u_icg``, -20.6 ps
in ``banks_off`` and -17.7 ps in ``func``. It has 11 stages: the port buffer,
three repeaters that carry it about 100 um across the south row of partitions
on M7 (62 ps), NOR2, OA21 and INV6 of the enable (57 ps), and two repeaters to
the gate (44 ps). The budget of 470 ps counts from the registers' mean arrival
(508.3 ps in ``banks_off``), while the gate takes its clock at 330.8 ps with
its derate, and its setup is 64.7 ps. ``banks_off`` is tighter than ``func``
for the reason that r13's record gives: with the partitions stopped, the mean
is taken over the top's registers alone.

The tightest hold path is a scan link inside one slot entry's gate,
``g_port[2].u_slot_table.g_slot[11].stored[60]`` to ``stored[38]``, +7.0 ps at
FF, with one hold buffer. The gate's own subtree spreads its registers by
70 ps at FF (277.6 against 347.8 ps), less 35.5 ps of common-path pessimism.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels, setup at SS (func / banks_off / scan_shift)
     - -17.7 / -20.6 / +622.8 ps, one endpoint missed in each of the first two
   * - flat timing, hold at FF (every mode)
     - +7.0 ps, none missed
   * - clock insertion and skew over both levels
     - 459.5 to 562.2 ps at SS, skew 102.7 ps: fails; 296.0 to 379.9 ps at FF,
       skew 84.0 ps
   * - SLVT share
     - 12.6% of the block (partition 9.0%, top 24.6%)
   * - starting utilization of the partition
     - 52.12% against 52%
   * - UPF against the final netlist
     - fails: the clamp controls of partitions 2, 3, 6 and 7 lie beyond the
       check's bound of 32 cells deep, because they read ``test_mode`` through
       a chain of 33 repair buffers
   * - global-route overflow
     - partition 0, top 26 tracks: fails
   * - IR drop through both levels at 1.25 times the workload's power
     - ``VDD_SW`` 2.10%, ``VDD_AON`` 2.04%, ``VSS`` 2.32% (limit 3%)
   * - scan shift through every chain of the final netlists
     - 36 chains at the top with the partitions, 4 in the partition alone,
       every lock-up latch on its launching gate's clock
   * - four-state reset check
     - passes (1,500 core, 142 APB and 453 bank cycles)
   * - four-state power cycle
     - passes: 5,800 cycles checked, the rail off twice for 1,549 cycles

Every check refused its bad input in ``tests/cases`` or its own planted fault,
the new refusals of the scan tracer (a latch on the wrong gate, a bypassed
latch) among them.

The top's SLVT share rose from 15.1% to 24.6%: the SLVT cells stayed, and most
of the RVT hold buffers went.

Not passed
----------

* ``lyndhurst_atc:clocks``, clock slew, as above. It is new in this release.
* ``lyndhurst_atc:slack`` on the miss arbiter's output gate, open in
  ``signoff/pending``, and the flat setup on the same path.
* Clock skew over both levels, 2.7 ps over its limit.
* The UPF check's depth bound on four partitions' clamp controls. The chain of
  buffers on ``test_mode`` is placement's repair of a net that reaches every
  clock gate's test enable and every clamp control; r13's passed the check.
* ``make route-overflow`` on the top's 26 tracks.
* ``make worst-paths``: the miss select family's worst path is the open
  item (-17.7 ps), so the check fails and writes no summary. The other
  families' worst setup paths at SS are request ready +94.0 ps (r13: +29.9),
  1 GB walk +72.4, response to the north edge +68.1, clamp and crossbar
  +54.7, partition boundary in +124.3 and out +54.7, and the scan stage
  registers +179.0 and +210.5 ps; hold at FF is +20.5 ps at worst among them.
* ``make handoff`` refuses to package views while flat timing fails, so
  this run made no hand-off set; r13's remained the last one.

The whole run took 80 minutes, against 134 for r13, with the flat timing and
worst-path sessions four at a time.
