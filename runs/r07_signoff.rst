r07: whole sign-off runs of both levels
=======================================

The partition ran whole on its final layout of r01 (the layout is unchanged
since). The top ran whole on the layout of r06. The top's figures:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 30 unread inputs not listed: apb_pwdata[10] ...
   FAIL  crossings    4 of 7 items passed
   FAIL  levels       0 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.011342 hold_slack_ns=0.010284 power_mw=220.42
            ir_drop_pct=1.71 clock_latency_ns=0.485 clock_skew_ns=0.068
            synth_cells=34285 utilisation_pct=81.5
   SIGNOFF FAIL lyndhurst_atc (not signed off)

Two of the failures were settings. Only CTRL reads ``apb_pwdata``, and bits 31:2
are now listed as unread with that reason. The STATUS levels cross from
``clk`` into ``pclk`` through a synchroniser and are now listed. A run of
``--only structure,crossings`` after that passed structure and the STATUS
crossing.

One failure stays open: in mode ``banks_off`` alone, the crossing check takes
the registers whose synchronous reset comes from the core reset synchroniser as
first stages of a reset chain, while ``func`` passes on the same structure. It
stands in ``signoff/pending``.

``levels`` failed because the top read the partition's report of a run that
failed only on a ``[[mutants.keep]]`` entry naming a module that the partition
does not have. The entry was removed and the partition was run again, whole and with
``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.054334 hold_slack_ns=0.013434 power_mw=25.765
            synth_cells=14905 cell_area_um2=3279.7
   SIGNOFF PASS atc_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

The project's own checks on the same layouts, from ``make flat-timing
clock-tree slvt-share start-utilization`` with the sign-off runs' netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat setup, func, SS
     - +18.34 ps
     - 0
   * - flat hold, every mode, FF
     - +10.28 ps
     - 0
   * - flat setup, banks_off and scan_shift, SS
     - +11.34 ps, +667.22 ps
     - 0
   * - clock insertion over both levels, SS
     - 558.3 ps
     - 595 ps
   * - clock skew over both levels, SS and FF
     - 70.9 ps, 60.4 ps
     - 100 ps
   * - SLVT share of the block
     - 6.7%
     - 25%
   * - partition starting utilization
     - 52.12%
     - 52%
   * - scan chains shifted
     - 36 of 36
     - all
   * - four-state control outputs after reset, RTL and netlists
     - none unknown
     - none
   * - power-down and power-up of the final netlists with unknown partition
       outputs
     - 5,800 cycles, no unknown past a clamp, lookups correct
     - 
