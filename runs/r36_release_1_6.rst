r36: release 1.6 candidate, make signoff at e3b4640
===================================================

One ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit e3b4640 with an empty build folder and an empty HOME. Its partition and
top have the same final DEF digests as trials b03 and t12 of run r35.

* ``atc_bank``: SIGNOFF PASS (28 checks).
* ``lyndhurst_atc``: SIGNOFF FAIL, 27 checks passed, ``ir`` and ``constrained``
  failed.
* Own checks: flat timing in all three modes at SS and FF, clock insertion and
  skew, SLVT share, starting utilization, the UPF check and the port budgets
  passed, and each refused its bad case; ``route-overflow`` failed at the top
  and ``ir-rails`` on ``VDD_AON``.

Release 1.6 is therefore not signed off, and release 1.5 (r33) stays the
signed-off release.

The two failures of the top
---------------------------

``ir`` (excerpt in ``r36_signoff_lyndhurst_atc.txt``)::

  FAIL  ir           2 of 3 items passed, 1250 s
          fail drop/VDD_AON: 2.5504 % (at most 2), 17.9 mV at clkbuf_leaf_252_clock_trunk24079 (285.525, 248.67)

The worst point is a clock leaf buffer in the north strip, the part of the top
farthest from the ``VDD_AON`` bumps (run r19 found the same strip). Release
1.6's top has 59,928 cells against 51,030 (the park queues, the per-port 1 GB
compare and their clock gates, and the buffers that placement adds to them),
and its power rose from 220.75 to 223.08 mW. Through both levels the rail drops
2.550% at the workload, 3.19% at 1.25 times peak against 3%
(``r36_ir.txt``); ``VDD_SW`` (2.10%) and ``VSS`` (2.32%) meet it. None of the
trials ran the IR check, so the rise was found here.

``constrained``::

  FAIL  constrained  25 of 26 items passed, 2192 s
          fail crossings/scan_shift: clk to pclk: no bound on the paths to u_apb_regs.apb_prdata[0]$_DFFE_PP_/SE, ... and 58 more; pclk to clk: no bound on the paths to g_port[0].u_dispatch.credit[0][0]$_SDFF_PP0_/SE, ... and 13360 more

The SDC gave ``scan_en`` a ``pclk`` budget beside its ``clk`` one in scan
shift and set false paths between the two clocks through it. The check wants
every crossing bounded by a maximum delay of one core period, which a 40%
budget of the shift period cannot meet. The commit after the run holds the 60
scan enables of the ``pclk`` chain by case analysis in scan shift instead and
gives ``scan_en`` the ``clk`` budget alone (run r37).

The own check's overflow::

  FAIL global routing left an overflow of 1 tracks (horizontal 1) in build/top/route.congestion.rpt

It is the gcell edge of trial t12 (run r35): one track over the adjusted
capacity at x = 120 um in the spine, with free tracks, and detailed routing
ends with no violation.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r33)
     - candidate (r36)
   * - setup at SS: partition / top / flat ``func`` (``banks_off``)
     - +30.3 / +15.1 / +18.34 ps (+25.54)
     - +5.5 / +14.6 / +13.60 ps (+14.61)
   * - hold at FF: partition / top / flat
     - +6.1 / +7.9 / +6.13 ps
     - +3.1 / +8.6 / +5.74 ps
   * - ``scan_en`` setup in ``scan_shift``, flat at SS
     - not timed
     - +3.60 ns
   * - earliest partition input against its minimum
     - +11.79 ps
     - +21.51 ps (``u_bank7/rst_n``)
   * - clock insertion / skew, SS (FF skew)
     - 565.7 / 89.8 ps (71.7)
     - 579.9 / 80.7 ps (72.8)
   * - SLVT share: block (partition / top)
     - 8.6% (5.8% / 17.6%)
     - 12.9% (8.8% / 23.8%)
   * - top drop on ``VDD_AON`` (share 2.0%)
     - 1.896%
     - 2.550%: misses
   * - power at the peak workload / partitions / leakage
     - 220.75 / 206.4 / 3.50 mW
     - 223.08 / 206.5 / 3.65 mW
   * - cells as routed: block (partition / top)
     - 211,014 (19,998 / 51,030)
     - 217,880 (19,744 / 59,928)
   * - hold buffers per partition copy / in the top
     - 2,718 / 2,190 (hold-repair cells)
     - 2,684 / 2,953 (cells named by hold repair)
   * - global-route overflow, partition / top
     - 0 / 0
     - 0 / 1

The partition's setup fell to +5.5 ps because its flow times ``scan_en`` at
the core period in the mode that leaves both test controls free, and with the
-85 ps minimum the hold padding on ``scan_en``'s tree made that mode read
-110 ps, which its setup repair then worked on (run r35, trial b04). Sign-off
times only ``func`` and ``scan_shift``, where the partition meets setup.

The bench
---------

The sign-off's ``bench`` passed 16 of 16 items, ``coverage`` 3 of 3 and
``mutants`` 3 of 3. Its figures include
``bench_one_port_mix_bank_responses_per_cycle=0.997`` and
``bench_half_mix_bank_responses_per_cycle=0.999``. The mutant draw left one
survivor: ``rtl/atc_slot_table.sv`` line 167, the slot select of the 1 GB
compare stuck at 1 as the condition of ``giga_fill_page[s] <= scan_match``.
After the run a directed case in ``test=fills`` sends an entry from a page
that a port's lookups hit to another page while the port's slots hold the
new one, in 16 changes by invalidation and 96 by replacement. The whole
select stuck at 1 already failed ``test=fills``, and of 80 single-slot
variants of the mutant the bench caught 7 before the case and all 80 after it.
At that commit (85b3e23) sign-off's function checks (``--only
lock,design,bench,mutants,coverage``) passed every item, and the mutant draw
left no survivor.

The rest of the run
-------------------

The run took about two hours, with the trials' checks of run r35 sharing the
machine for part of it, and ended with "make signoff: failed: lyndhurst_atc
route-overflow ir-rails". Scan shift through the chains, the four-state reset
check and the four-state power cycle passed, every refuse case refused, and
``make handoff`` built 49 files. ``runs/layout.png`` and ``runs/ir_*.png`` are
drawn from this run.

Run r37: the SDC of ec0d34e on this layout
------------------------------------------

``signoff run signoff/lyndhurst_atc.toml --only
constrained,slack,sdc,exceptions`` on this run's layout with the SDC of commit
ec0d34e passed ``slack`` (63 of 63 items), ``exceptions`` (3 of 3),
``constrained`` (26 of 26) and ``sdc`` (33 of 33), with setup +14.6 ps and hold
+8.6 ps as in r36 (``r37_signoff_lyndhurst_atc.txt``). CI at ec0d34e also
passed ``constrained`` on the synthesized top in sign-off's early
configuration.

What was not run
----------------

The IR check ran only in this run; no trial ran it. The hold classes of
``make worst-hold-classes`` were not run. No whole sign-off ran at the commits
after e3b4640.
