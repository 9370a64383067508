r30: release 1.5 candidate, make signoff at 171573f
====================================================

One ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 171573f with an empty build folder and an empty HOME. It took 96 minutes
and ended with ``make signoff: failed: lyndhurst_atc slvt-share route-overflow
ir-rails``. Its layouts equal trial b19 and its top t19 of run r29 in every DEF
and netlist. ``make handoff`` built 49 files from it, and ``runs/layout.png``
and the drop maps ``runs/ir_*.png`` are drawn from it.

* ``atc_bank``: SIGNOFF PASS (28 checks).
* ``lyndhurst_atc``: SIGNOFF FAIL, 28 checks passed and ``ir`` failed: the top
  drops 2.053% on ``VDD_AON`` against its share of 2.0%, 14.4 mV at
  ``clkbuf_leaf_129_clock_trunk19138`` (288.8, 247.6), where release 1.4 dropped
  1.804% at a clock buffer 6 um away (``runs/r30_ir.txt``).
* Own checks that failed: ``slvt-share`` (the top is 27.2% SLVT against 25%,
  the block 10.2%), ``route-overflow`` (the partition's last global route
  leaves 1 track of vertical overflow) and ``ir-rails`` (the same top
  ``VDD_AON`` share). Flat timing in every mode and corner, clock insertion and
  skew, starting utilization, the UPF check and the new port check passed.

Release 1.5 is therefore not signed off, and release 1.4 (9ba32fc, run r26)
stays the signed-off release.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r26)
     - r30
     - target
   * - partition hold-repair cells, per copy
     - 3,291
     - 1,860
     - at most 1,000: missed
   * - partition hold-repair cell area, per copy
     - 259.6 um2
     - 159.7 um2
     - at most 86.5 um2: missed
   * - top hold-repair cells, all / into the partitions
     - 2,272 / 1
     - 2,471 / 0
     - no more than release 1.4's: all missed, into the partitions met
   * - boundary padding over both levels (8 x partition inputs + top into
       partitions)
     - 8 x 1,225 + 1 = 9,801
     - 8 x 1,128 + 0 = 9,024
     -
   * - earliest partition input against its minimum, every copy, ``func`` and
       ``scan_shift``, FF and SS
     - (none)
     - at least +5.15 ps (``u_bank7/rst_n`` at FF)
     - at least 0: met
   * - setup at SS: partition / top / flat, worst mode
     - +38.5 / +21.4 / +8.4 ps
     - +35.1 / +37.8 / +37.8 ps (flat ``banks_off``; ``func`` +40.6)
     - at least 0: met
   * - hold at FF: partition / top / flat, worst mode
     - +12.8 / +8.6 / +8.6 ps
     - +9.0 / +3.2 / +6.1 ps
     - at least 0: met
   * - power at the peak workload (TT): block / the eight partitions
     - 220.7 / 206.5 mW
     - 221.4 / 206.4 mW
     - reported
   * - leakage: block (top + 8 x partition)
     - 3.54 mW (0.17 + 8 x 0.42)
     - 3.57 mW (0.29 + 8 x 0.41)
     - reported
   * - clock insertion / skew over both levels, SS (FF skew)
     - 529.9 / 66.4 ps (51.0)
     - 558.5 / 81.8 ps (60.6)
     - within 595 / 100 ps: met
   * - SLVT share: block (partition / top)
     - 10.8% (9.0% / 16.8%)
     - 10.2% (4.6% / 27.2%)
     - 25% each: the top missed

Hold cells by class
-------------------

Partition, per copy (``hold_classes.rpt``), release 1.4 and r30:

.. list-table::
   :header-rows: 1

   * - class
     - r26 cells / um2
     - r30 cells / um2
   * - memory pins (write data and enables)
     - 500 / 40.85
     - 672 / 58.20
   * - scan links
     - 1,559 / 114.35
     - 35 / 2.58
   * - input ports: ``lk_*``
     - 799 / 65.51
     - 833 / 72.16
   * - input ports: ``op_*``
     - 415 / 37.34
     - 285 / 23.90
   * - input ports: ``res_credit``, ``rst_n``, test and scan
     - 11 / 1.00
     - 10 / 0.87
   * - register to register
     - 7 / 0.51
     - 25 / 2.00
   * - all
     - 3,291 / 259.57
     - 1,860 / 159.71

Top (``hold_classes.rpt``): input ports 1,986 to 1,780, output ports 71 to
421, register to register 171 to 199, scan links 43 to 71, into the
partitions 1 to 0. The top's repair stage added 348 cells on output ports
(``rsp2_*``, ``rsp3_*``, ``miss_*``) after routing.

Worst hold path of each class
-----------------------------

Flat timing at FF on r30's sign-off parasitics (``make worst-hold-classes``,
run separately on r30's outputs after the run, with the families of
``flow/signoff/hold_families.tcl``):

.. code-block:: text

   bank_memory_data    func        15.7 ps  u_bank2/u_maint.region_mask[17] -> u_bank2/u_region_way1.u_macro, 2 stages
   bank_memory_control func        21.2 ps  u_bank2/u_maint.decision_write[1] -> u_bank2/u_region_way1.u_macro, 2 stages
   bank_scan_links     scan_shift   9.0 ps  u_bank0/u_lookup.res_pa[6] -> u_bank0/u_lookup.region_base[14], 0 stages
   boundary_in         func        44.4 ps  u_pwr_ctrl.bank_rst_n -> u_bank7/reset_n, 3 stages
   bank_registers      func        28.0 ps  u_bank0/u_maint.region_occupancy[16] -> u_bank0/u_maint.u_walk.copy[16], 1 stages
   top_scan_links      scan_shift   6.1 ps  g_port[0].u_slot_table.g_slot[8].stored[41] -> ...stored[45], 0 stages
   top_inputs          func         8.6 ps  fill_pa[42] -> u_maint_seq.g_fill[0].stored[35], 3 stages
   top_outputs         func        67.8 ps  g_port[1].u_slot_table.rsp_pa[24] -> rsp1_pa[24], 4 stages
   top_registers       func        19.1 ps  g_port[0].u_slot_table.g_slot[14].stored[53] -> scan_lockup_66, 0 stages

The memories' write data keeps 15.7 ps of hold slack and more behind its
padding, so the repair buys more delay there than the routed paths need.

What limits release 1.5
-----------------------

The top's setup repair at the clock tree stage started from -158.9 ps on 568
endpoints, against -148.8 ps on 336 in release 1.4, and swapped about 5,200 more
cells to SLVT (13,631 SLVT cells in the routed top against 8,433). The new
partition views give some outputs a later clock to output at SS, up to 105 ps
later for ``init_done`` and 95 ps for ``lk_pop[1]`` at the largest load, and the
top's first violators were the result buffers and the fill entries' clock gates.
The added SLVT cells draw more current near the spine's clock trunk, where the
``VDD_AON`` drop was already the highest in release 1.4.

The later outputs come from the chain order by clock leaf. An output register's
QN also drives the next flop's scan input, and taking each leaf's flops together
lengthens some links: the partition's scan-input nets grew from 23,470 to
33,725 um in all (half-perimeter), and the net of ``lk_pop[1]``'s register from
10.4 to 38.9 um (``init_done``'s from 1.1 to 6.0 um). The reorder should keep
the link from each output register short, or order the leaves by distance as
well as by the chain's path; this was found after the run and is not in
release 1.5's candidate.

The partition's route stage repairs hold in two modes and then updates its
global routes incrementally, and that update left one track over (the router's
own warning in the repair that follows reads "the global routes already in
memory overflow their gcell edges by 1 tracks"), as the top's did in run r20
before its route stage routed in full a second time. Detailed routing finishes
with no violation.

After the run
-------------

Two changes were tried on the partition alone, and neither is in the candidate:

* Clearing the first global route's markers ahead of the last one left the
  report as it was (trial b21, same layout), since the overflow is that of the
  incremental update itself.
* Taking each leaf's flops nearest first (trial b20) brought ``lk_pop[1]``'s
  register net back to 8.0 um and the scan nets to 29,344 um, but ``init_done``'s
  net grew to 11.6 um, the memories' write data took 934 hold cells (2,214 in
  all), and the incremental update left overflow in two gcells. It needs the
  full trial on both levels before it can be judged.

The hold targets stay in ``signoff/pending`` with the reasons from run r29.

Checks
------

Excerpts: ``runs/r30_signoff_atc_bank.txt``, ``runs/r30_signoff_lyndhurst_atc.txt``,
``runs/r30_ir.txt``. ``runs/signoff.csv`` at commit c85c374 holds r30's figures of
both configurations, written by ``--record``.
