r13: the release run of make signoff
====================================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean clone of
commit 23d8e81 with an empty build folder. It built both levels from RTL to
GDS, the top's ECO included, ran the sign-off command on each level (the
partition's while the top was built), and then the project's own checks and
reports. A second build of both levels at 8 threads, from the later commits
that only moved the router's options behind hooks, gave the same final DEFs and
netlists byte for byte, and so did a second build of the top at the same
commit, so the cell counts below repeat exactly.

An earlier run at commit 5cf35e2 failed the top's ``clocks`` check on port
skew: seven of 1,074 port registers (21 in ``banks_off``) had their clock up to
47.4 ps before the mean, against 47.05 ps. The ECO stage (``flow/top/eco.tcl``)
was written for that: it gave 21 port registers a clock buffer of their own,
and the check passes in r13 with 39.6 ps at most. The same run also showed that
the partition's route stage left no congestion report when nothing overflowed,
which the overflow check could not read; every route stage now leaves one.

Verdicts (``runs/r13_signoff_atc_bank.txt``, ``runs/r13_signoff_lyndhurst_atc.txt``)::

  SIGNOFF PASS atc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN lyndhurst_atc (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, rebuilt, faults, record

The top's only open item is ``crossings:reset/rst_n``, a fault of the command
(run r12). ``record`` is not applicable because the run wrote its figures to
``runs/signoff.csv``.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at SS, sign-off (ps)
     - +38.5
     - +13.5
   * - hold at FF, sign-off (ps)
     - +12.8
     - +8.4
   * - port skew at SS, limit 47.05 ps
     - 
     - 39.6 ps
   * - power at the workload, TT (mW)
     - 25.8
     - 221.2
   * - IR drop, worst net (share)
     - 0.257% (0.4%)
     - 1.789% ``VDD_AON`` (2%)
   * - cells as routed
     - 20,457
     - 61,798
   * - global-route overflow
     - 0
     - 77
   * - mutants caught
     - all
     - 30 of 30
   * - coverage, lines and branches
     - passes
     - 98.5% and 98.1%

Cells by stage
--------------

``make cell-usage-top`` on the release build (``build/top/cell_usage.rpt``):

.. list-table::
   :header-rows: 1

   * - cells inserted
     - place
     - clock tree
     - global route
     - repair
     - ECO
   * - clock tree
     - 
     - +2,333
     - 
     - 
     - +21
   * - placement, setup and slew repair (net)
     - +13,195
     - -3,061
     - 
     - 
     - 
   * - hold buffers: scan / functional / strips / boundary
     - 
     - +19 / +2 / +3 / 0
     - +8,654 / +1,280 / +746 / +26
     - +3,024 / +297 / +87 / +211
     - 
   * - total
     - 48,348
     - 47,452
     - 58,158
     - 61,777
     - 61,798

At commit 23d8e81 the report counted the ECO's 21 clock buffers as
unclassified (within its 0.5% bound); the rule for them came with the later
commit of the hooks.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels, setup at SS (func / banks_off / scan_shift)
     - +22.6 / +13.5 / +689.7 ps, none missed
   * - flat timing, hold at FF (every mode)
     - +8.4 ps, none missed
   * - clock insertion and skew over both levels
     - 486.4 to 585.4 ps at SS, skew 99.0 ps; 317.3 to 392.8 ps at FF, skew 75.5 ps
       (limits 595 and 100 ps)
   * - SLVT share
     - 10.7% of the block (partition 9.0%, top 15.1%)
   * - starting utilization of the partition
     - 52.12% against 52%
   * - UPF against the final netlist
     - passes: 472 partition output bits, each clamped by its own strategy's register
   * - reset synchronisers' bypass
     - passes: 2 synchronisers, 2 bypass cells, no other load of either raw reset
   * - IR drop through both levels at 1.25 times the workload's power
     - ``VDD_SW`` 2.10%, ``VDD_AON`` 2.24%, ``VSS`` 2.32% (limit 3%)
   * - global-route overflow
     - partition 0, top 77 tracks: fails
   * - scan shift through every chain of the final netlists
     - 36 chains at the top with the partitions, 4 in the partition alone
   * - four-state reset check
     - passes (1,500 core, 142 APB and 453 bank cycles)
   * - four-state power cycle
     - passes: 5,800 cycles checked, the rail off twice for 1,549 cycles

Every check refused its bad input in ``tests/cases`` or its own planted fault
(flat timing at 400 ps of setup uncertainty, a cut scan chain, a flop without
reset, a clamp held open, and the families of ``tests/cases/worst_paths_bad``).

The four-state power cycle (``make power-sim``) runs the top's final netlist
with the partition's final netlist in each of the eight places. After reset it
waits for the power controller's ON state, fills one generation of regions and
2 MB pages and checks their lookups. It then writes CTRL to power down, waits
for OFF and for the regulator to drop the rail, and for 600 cycles drives every
partition output, flop and macro word unknown while lookups, a fill and an
invalidation go on; no unknown may pass a clamp or reach a top output, lookups
must miss or hit the 1 GB entries, and the invalidation must be acknowledged.
After power-up it checks that the old generation misses, fills a new one and
checks it. Last, the rail is lost in mid-traffic for 600 cycles: each of 40
lookups gets one response, a miss or the right hit, and STATUS shows the rail
error afterwards. The same run with one clamp held open fails, as it must.

Worst paths of each family (``make worst-paths``, flat, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - family
     - setup at SS (ps, stages)
     - hold at FF (ps)
   * - miss select
     - +26.3, 16
     - +33.1
   * - request ready
     - +29.9, 11
     - +27.4
   * - scan stage registers to the partitions / back
     - +140.0 / +183.9
     - +117.3 / +62.0
   * - 1 GB walk
     - +25.9, 15
     - +41.2
   * - partition boundary in / out
     - +30.5 / +39.6
     - +44.2 / +38.4
   * - clamp and response crossbar, then the north edge
     - +39.6, 15 / +22.6, 19
     - +38.4 / +24.6

The tightest paths of the whole top are not in these families: the flat setup
of +13.5 ps in ``banks_off`` and the flat hold of +8.4 ps at FF. Both were read
later from this run's flat timing reports.

The setup path starts at the input ``req0_valid`` and ends at the D pin of
``g_port[0].u_req_port.req_ready``, a port register. It has 12 stages: the
port buffer and a repeater, the request port's accept logic (an AND2 with a
16 fF load and 107 ps of slew, a repeater, INV, AO221, OR5, INV, AO32), and two
hold buffers that the zero minimum input delay asked for (52 ps). The input
delay of 380 ps counts from the registers' mean clock arrival, and the capture
register's clock comes 79 ps before that reference at SS with its derate
(461.7 against 540.7 ps). The same path has +29.9 ps in ``func``. The only
difference is the reference: in ``banks_off`` the partitions' 41,960 registers
are stopped, so the mean is taken over the top's registers alone, whose tree
arrives later on average than the partitions' (540.7 against 524.3 ps), and the
input arrives 16.3 ps later against the same capture clock.

The hold path is a scan link from ``g_port[0].u_slot_table.g_slot[14].stored[31]``
(QN) straight to the SI pin of ``g_slot[10].stored[28]``, one stage with no
buffer. The two flops hang on different entries' clock gates, and the capture
clock comes 54.7 ps after the launch at FF (371.5 against 316.8 ps), less
32.9 ps of common-path pessimism. Hold repair left it with +8.4 ps. The same
check holds in every mode, since SI keeps its timing check with scan enable
low. It is the hold cost that run r14 removes with lock-up latches.

Not run or not passed
---------------------

* ``make route-overflow`` fails on the top's 77 tracks (run r10), and the
  route stage still allows congestion.
* The crossings item of the top is open as a fault of the command (run r12).
* Clock insertion (585.4 ps) and skew (99.0 ps) at SS are within 10 ps and 1 ps
  of their limits.
* The top's hold buffers on scan links are not recovered (run r09).
