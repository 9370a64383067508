r33: release 1.5, make signoff at 3291667
=========================================

One ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 3291667 with an empty build folder and an empty HOME. It took 87.5
minutes and ended with "make signoff: every step passed". Its partition equals
trial b23 (the same final DEF digest) and its top equals trial t31 (the same
stage figures), whose flat timing on the flow's parasitics is in run r32.

* ``atc_bank``: SIGNOFF PASS (28 checks).
* ``lyndhurst_atc``: SIGNOFF PASS (29 checks).
* Every own check passed: flat timing in all three modes at SS and FF, clock
  insertion and skew, SLVT share, starting utilization, the UPF check,
  global-route overflow at both levels (none), the IR sums of each rail and the
  port budgets of every partition input, and each refused its bad case.
* Scan shift through all 36 chains, the four-state reset check and the
  four-state power cycle passed on the final netlists. ``make handoff`` built
  49 files. ``runs/layout.png`` and the drop maps ``runs/ir_*.png`` are drawn
  from this run.

Apart from the run, ``make bench-four-state`` passed all twelve runs of the
locked bench on the same RTL in four-state simulation; the two-state runs,
mutants and coverage are the sign-off's ``bench``, ``mutants`` and
``coverage`` checks at both levels.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r26)
     - release 1.5 (r33)
     - target
   * - partition hold-repair cells, per copy
     - 3,291
     - 2,718
     - at most 1,000: missed
   * - partition hold-repair cell area, per copy
     - 259.6 um2
     - 221.4 um2
     - at most 86.5 um2: missed
   * - top hold-repair cells, all / into the partitions
     - 2,272 / 1
     - 2,190 / 0
     - no more than release 1.4's, each: met
   * - earliest partition input against its minimum, every copy, ``func`` and
       ``scan_shift``, FF and SS
     - (no check)
     - +11.79 ps (``u_bank4/op_pa[11]`` at FF)
     - at least 0: met
   * - setup at SS: partition / top / flat, worst mode
     - +38.5 / +21.4 / +8.4 ps
     - +30.3 / +15.1 / +18.34 ps (flat ``func``; ``banks_off`` +25.54)
     - at least 0: met; the partition and the top are thinner than in r26,
       flat is thicker
   * - hold at FF: partition / top / flat, worst mode
     - +12.8 / +8.6 / +8.6 ps
     - +6.1 / +7.9 / +6.13 ps
     - at least 0: met
   * - power at the peak workload (TT): block / the eight partitions
     - 220.7 / 206.5 mW
     - 220.75 / 206.4 mW
     - reported
   * - leakage: block (top + 8 x partition)
     - 3.54 mW (0.17 + 8 x 0.42)
     - 3.50 mW (0.20 + 8 x 0.41)
     - reported
   * - clock insertion / skew over both levels, SS (FF skew)
     - 529.9 / 66.4 ps (51.0)
     - 565.7 / 89.8 ps (71.7)
     - within 595 / 100 ps, memories included: met
   * - SLVT share: block (partition / top)
     - 10.8% (9.0% / 16.8%)
     - 8.6% (5.8% / 17.6%)
     - 25% each: met
   * - top drop on ``VDD_AON`` (share 2.0%)
     - 1.804%
     - 1.896%
     - met
   * - cells as routed: block (partition / top)
     - 213,819 (20,457 / 50,163)
     - 211,014 (19,998 / 51,030)
     -

The figures of the sign-off command are in ``runs/signoff.csv``, written by
``--record``. Partition setup and hold are its ``setup_slack_ns`` and
``hold_slack_ns``; flat timing, clock and SLVT come from the own checks.

Hold cells by class
-------------------

Partition, per copy, at the final stage:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4 (r26)
     - release 1.5 (r33)
   * - memory pins
     - 500 / 40.85 um2
     - 744 / 61.27 um2
   * - scan links
     - 1,559 / 114.35 um2
     - 723 / 53.32 um2
   * - input ports (``lk_*``, ``op_*``, the rest)
     - 1,225 / 103.85 um2 (799, 415, 11)
     - 1,231 / 105.33 um2 (871, 349, 11)
   * - register to register
     - 7 / 0.51 um2
     - 20 / 1.52 um2
   * - all
     - 3,291 / 259.57 um2
     - 2,718 / 221.43 um2

Top, at the final stage: input ports 1,659, output ports 242, register to
register 238, scan links 51, into the partitions 0; 2,190 cells and 177.4 um2,
against release 1.4's 2,272 and 187.5 um2.

Boundary padding over both levels, eight times the partition's input class
plus the top's class into the partitions: 8 x 1,225 + 1 = 9,801 cells in
release 1.4, and 8 x 1,231 + 0 = 9,848 cells (842.6 um2 against 830.8) in
release 1.5. The boundary padding did not fall. Release 1.4 counted every
input from 0 ps with 10, 10 and 12 ps of margin; release 1.5 counts each group
from its measured earliest arrival with 0, 0 and 1 ps. Several groups
(``lk_va``, ``lk_valid``, ``lk_set*``, ``op_valid``) reach some copy ahead of
its mean register arrival, since the top launches them from registers clocked
13 to 44 ps ahead of it through one inverter, so their budgets are negative.
With the budgets of r31 the class had fallen to 1,168; the lower budgets of
``lk_ctx``, ``op_kind``, ``op_pages`` and ``rst_n``, which r31's and the trials'
tops forced (run r32), brought it back to 1,231. The saving over release 1.4 is
in the scan links (1,559 to 723) and in the top (2,272 to 2,190).

Worst hold path of each class, from ``make worst-hold-classes`` on this run's
netlists and parasitics (flat timing at FF; the scan links in ``scan_shift``,
the others in ``func``):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - path
   * - partition: memory data
     - +22.9
     - ``u_bank0/u_maint.page_fields[235]`` to ``u_bank0/u_page2m.u_macro``, 3 stages
   * - partition: memory control
     - +27.7
     - ``u_bank4/u_maint.state[0]`` to ``u_bank4/u_region_way1.u_macro``, 1 stage
   * - partition: scan links
     - +6.1
     - ``u_bank0/u_lookup.res_pa[33]`` to ``res_pa[31]``, no cell between
   * - partition: register to register
     - +27.5
     - ``u_bank0/u_lookup.compared_slot[3]`` to ``res_slot[3]``, 1 stage
   * - partition inputs (boundary in)
     - +44.1
     - ``u_maint_seq.op_pa[27]`` to ``u_bank4/u_maint.u_fifo.g_entry[0].data[36]``, 4 stages
   * - partition outputs (boundary out)
     - +56.5
     - ``u_bank7/u_lookup.res_pa[29]`` to ``g_result[7].u_result_buf.g_entry[6].data[33]``, 3 stages
   * - top: scan links
     - +7.9
     - ``g_port[1].u_slot_table.g_slot[10].stored[6]`` to ``stored[4]``, no cell between
   * - top: inputs
     - +13.6
     - ``fill_va[17]`` to ``u_maint_seq.g_fill[0].stored[46]``, 2 stages
   * - top: outputs
     - +61.3
     - ``u_miss_arb.miss_valid`` to ``miss_valid``, 4 stages
   * - top: register to register
     - +20.9
     - ``g_port[3].u_slot_table.g_slot[4].stored[78]`` to ``scan_lockup_74``

The memory data's worst path keeps 22.9 ps of hold slack behind its padding,
against the 8 ps uncertainty already in it, as r30 found (15.7 ps or more).
``make worst-hold-classes`` ran after the run on its build folder, in 13
minutes.

What changed since r31
----------------------

* The partition's input budgets come from every top layout measured so far,
  less 10 ps (commit 0d52840).
* Each route stage clears the old global-route markers, the top's second full
  global route runs in a session of its own, and M4, M6 and M7 keep no reserve
  (commit 61238b5). r31's one track of overflow was the first route's marker,
  which the second route's report carried.
* The south edge's handshake pins stand at the end of their stretch nearer the
  die's middle, beside the fill and miss clock gates that they enable (commit
  3291667). The paths from ``fill_valid`` to the fill gates, which missed by up
  to 28 ps in trials, are not among the top's ten worst at its final stage,
  whose worst is +15.3 ps from ``u_bank0``'s outputs to the result buffers.

Run r32 gives the trials behind each change.

Tightest paths
--------------

* Flat setup at SS in ``func``, +18.34 ps: from
  ``g_result[6].u_result_buf.read_ptr[0]`` to
  ``g_result[5].u_result_buf.count[3]``; next, +18.96 ps, from
  ``u_bank0/u_lookup.res_port[0]`` to ``g_result[6].u_result_buf.read_ptr[0]``.
  In ``banks_off``, +25.54 ps on the same start.
* Flat hold at FF, +6.13 ps in ``func`` and ``scan_shift``: inside each
  partition, ``u_lookup.res_pa[33]`` to ``u_lookup.res_pa[31]``, a scan link.
* The top's sign-off setup, +15.1 ps, and the flow's own final stage, +15.3 ps:
  ``u_bank0``'s result outputs into the result buffers' count registers and
  entry clock gates.

Checks
------

Excerpts: ``runs/r33_signoff_atc_bank.txt``, ``runs/r33_signoff_lyndhurst_atc.txt``,
``runs/r33_ir.txt``. The record commit after the run removes the rows
``port_budgets``, ``route_overflow`` and ``hold_cells_top`` from
``signoff/pending``, since this run meets them, and brings
``hold_cells_partition`` to this run's figures; none of them is an item of the
sign-off command, which read the file at 3291667 with all four rows.

Not run
-------

No CI run ran at 3291667 itself. ``.ci/run`` on a clean clone of the record
commit 83b10e9, with an empty HOME and an otherwise empty environment, passed:
10 passed, 0 failed, in 12.6 minutes.
