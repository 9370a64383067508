Integration notes
=================

Lyndhurst-ATC is delivered as one hard block, ``lyndhurst_atc``, of 487.3 x
250 um in ASAP7. It holds eight copies of the hardened bank partition
``atc_bank`` on the switched supply ``VDD_SW``, and the rest of the block is on
the always-on ``VDD_AON``. Signals use M1 to M7, and M8 and M9 carry only the
supply straps on which the bumps land, so the chip routes no wire over the
block. The behaviour at the ports is in :doc:`interface`, and the floorplan,
power grid and clock tree in :doc:`plan`.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff`` (the variable
``HANDOFF``). It takes the layout of both levels from the release folders
(``TOP`` and ``BANK``), and the reports from the whole sign-off runs of both
levels (``TOP_SIGNOFF_OUT`` and ``BANK_SIGNOFF_OUT``) and from the flat timing
check (``OWN_CHECKS``). It rebuilds no layout. A view that is missing or empty
fails the target, and so does a sign-off run whose report names another DEF
than the released one. With ``HANDOFF_ALLOW_OTHER_LAYOUT=1`` the target goes on
in that case, and the manifest names the run as one of another layout.
``MANIFEST.txt`` in the folder lists each file with its use and source, the
sign-off runs with their verdicts, and the flat timing slacks. ``SHA256SUMS``
holds the digest of each file.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - use
   * - ``gds/lyndhurst_atc.gds``
     - layout of the block with the eight partitions merged in
   * - ``gds/atc_bank.gds``
     - layout of the partition alone
   * - ``lef/lyndhurst_atc.lef``
     - abstract for the chip floorplan: signal pins on the edges, the supply
       straps on M9 as pins, and every layer up to M7 blocked
   * - ``lef/atc_bank.lef``
     - abstract of the partition, needed to read the top's database or DEF
   * - ``lib/lyndhurst_atc_{slow,typical,fast}.lib``
     - timing model of the block at each corner
   * - ``lib/atc_bank_{slow,typical,fast}.lib``
     - timing model of the partition, for timing the top's netlist alone
   * - ``verilog/lyndhurst_atc.v``, ``verilog/atc_bank.v``
     - final netlists; the top instantiates ``u_bank0`` to ``u_bank7``
   * - ``spef/lyndhurst_atc_{corner}.spef``, ``spef/atc_bank_{corner}.spef``
     - extracted parasitics of the top and of one partition
   * - ``sdc/lyndhurst_atc_{func,banks_off,scan_shift}.sdc``
     - constraints of the block in each mode as plain SDC (ps and fF)
   * - ``sdc/atc_bank_{func,scan_shift}.sdc``
     - constraints of the partition in its two modes, with each input group's
       minimum input delay from the top's measured arrivals (:doc:`plan`,
       Boundary timing)
   * - ``upf/lyndhurst_atc.upf``
     - power intent: the two domains, their states and the clamps
   * - ``db/*.odb``, ``db/*.def``
     - final databases of both levels, and the same layouts as DEF for tools
       that cannot read the databases
   * - ``reports/timing/*_setup_ss.rpt``, ``*_hold_ff.rpt``
     - setup at SS and hold at FF in every mode on extracted parasitics: each
       level from its sign-off run (the top with the partitions as timing
       models), and ``flat_*`` with both levels timed together
   * - ``reports/ir/*.rpt``
     - static IR drop of each supply net of each level from its sign-off run

The SDC files are written from the final database by a layout session for
each mode, which reads the project's constraints with ``SIGNOFF_MODE`` set
(``flow/top/write_sdc.tcl``, ``flow/bank/write_sdc.tcl``). They hold no Tcl
and no path. Every port budget is an explicit ``set_input_delay`` or
``set_output_delay`` against a ``-reference_pin`` (see Clocks below). The
session counts the clocks, exceptions, budgets and case analysis that the
source sets in its mode, and fails when the written file differs. On the r08
layout we also read each file back in a new session, and it gave the same
worst setup and hold slack at all three corners as the source did.

The kit has no layout for its memories, so the 24 memories are empty cells in
both GDS files, and their timing and power rest on typical views only. Figures that involve them are estimates. ASAP7 has one set of
extraction rules, so the three SPEF files of a level differ only by rounding.

For flat timing of both levels, read the kit's Liberty of the corner with the
memory views, then both netlists, the top's SPEF and the partition's SPEF once
under each copy, and last the top's SDC of the mode:

.. code-block:: tcl

   read_verilog verilog/atc_bank.v
   read_verilog verilog/lyndhurst_atc.v
   link_design lyndhurst_atc
   read_spef spef/lyndhurst_atc_slow.spef
   foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
     read_spef -path $bank spef/atc_bank_slow.spef
   }
   read_sdc sdc/lyndhurst_atc_func.sdc

Two settings of our flat check (``flow/signoff/flat_timing.tcl``) must be
repeated. The memories take 0.90 and 1.10 cell derates, which the partition's
SDC sets and the top's does not. The kit's clock gate cells carry a condition
on their clock arc, so OpenSTA passes no rising edge through a gate whose
enable or test input is held at 1 by case analysis. We read copies of the
sequential libraries without that condition.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - domain
     - serves
   * - ``VDD_AON``
     - ``PD_TOP``
     - the top, the clamps and the bank clock gates; always on
   * - ``VDD_SW``
     - ``PD_BANKS``
     - the eight partitions; switched by the board regulator
   * - ``VSS``
     - both
     - one net in metal

Both supplies are 0.7 V nominal. The block has no power switch. Its 50 bumps
sit on a 50 um grid, in five rows and ten columns, and alternate supply and
ground along each row and each column. Positions are the bump centres from
the block's lower left corner, and each pad is 16 um wide.

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - over
     - columns at x = 18.6, 118.6, 218.6, 318.6, 418.6 um
     - columns at x = 68.6, 168.6, 268.6, 368.6, 468.6 um
   * - 225.0
     - north partitions
     - ``VDD_SW``
     - ``VSS``
   * - 175.0
     - north partitions
     - ``VSS``
     - ``VDD_SW``
   * - 125.0
     - spine
     - ``VDD_AON``
     - ``VSS``
   * - 75.0
     - south partitions
     - ``VSS``
     - ``VDD_SW``
   * - 25.0
     - south partitions
     - ``VDD_SW``
     - ``VSS``

That gives 5 ``VDD_AON``, 20 ``VDD_SW`` and 25 ``VSS`` bumps. Sign-off feeds
each rail at points on the M9 straps under every pad
(``signoff/lyndhurst_atc.sources.toml``), so the drops below hold only when
the package connects every bump. The IR limit of 3% per rail at 1.25 times peak power is shared between
the levels, 2.0% for the top and 0.4% for the partition at peak, as
:doc:`plan` (Power) derives it. The release's sign-off run (r41,
``runs/r41_release_1_7.rst``) drew 223.99 mW at the peak workload, of which
the eight partitions take 206.5 mW from ``VDD_SW`` (25.8 mW each, from the
partition's own run), about 15 mA for each ``VDD_SW`` bump, and gave these
drops. ``make ir-rails`` adds the partition's drop to the top's for each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - top
     - partition
     - through both levels
     - at 1.25 times peak (limit 3%)
   * - ``VDD_SW``
     - 1.57%
     - 0.26%
     - 1.83%
     - 2.29%
   * - ``VDD_AON``
     - 1.86%
     - 
     - 1.86%
     - 2.32%
   * - ``VSS``
     - 1.49%
     - 0.26%
     - 1.75%
     - 2.19%

The chip's regulator switches ``VDD_SW`` and must follow the four-phase
handshake on ``pwr_off_req`` and ``pwr_good``, with its timing on
``pwr_good``, as :doc:`interface` (Power) gives it. The block isolates its
partitions itself. Every partition output passes an always-on clamp in the
top, so the chip needs no isolation cells at the block's ports.

Pins
----

Every signal pin is on M5 along the north and south edges, except the test
ports, which are on M4 on the west edge beside the spine. The east edge has no
pin. Within an interface's stretch the single-bit pins (valid, ready and the
like) stand together: at the west end on the north edge, and on the south edge
at the end nearer the die's middle, so ``fill_valid`` and ``fill_ready`` at
x = 151.3 and 152.7 um and ``miss_valid`` and ``miss_ready`` at 235.1 and
236.5 um. Release 1.5 moved these four from the west ends of their stretches.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, west to east or south to north
     - extent
   * - north
     - ``req0``, ``rsp0``, ``req1``, ``rsp1``, ``req2``, ``rsp2``, ``req3``,
       ``rsp3``, then ``clk``
     - x = 10 to 471 um, ``clk`` at x = 484.3 um
   * - south
     - ``fill``, ``miss``, ``inv``, APB with ``pclk`` and ``presetn``,
       ``pwr_off_req`` and ``pwr_good``, ``rst_n``
     - x = 11 to 477 um
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - y = 105 to 145 um

Clocks
------

``clk`` enters on the north edge 3 um from the north-east corner, where the
clock generator should sit. A trunk runs down the east margin to the spine and
along it to the eight partition clock gates and the top's registers. The flat
timing check of the release run (r41, ``make flat-timing clock-tree``) measured
the late arrival from the ``clk`` pin at every register and memory of both
levels. The limits are 595 ps of insertion and 100 ps of skew. Insertion keeps
15.9 ps and skew 22.6 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, all registers
     - partition registers
     - skew
   * - SS
     - 502 to 579 ps
     - 513 to 545 ps
     - 77 ps
   * - FF
     - 326 to 386 ps
     - 340 to 362 ps
     - 61 ps

The chip's clock tree should take the ``clk`` pin as a sink with this
insertion. The port budgets count from the mean clock arrival at the block's
registers, about 498 ps after ``clk`` at SS in sign-off's timing of run r41,
and not from the ``clk`` pin. For example, the input budget of 380 ps on
``req0_va`` lets the data reach the pin up to 380 ps after the clock edge
reaches the reference register, which is about 880 ps after the edge at
``clk`` at SS. The SDC names the reference
register of each budget with ``-reference_pin``, and the timing models include
the insertion.

``pclk`` (100 MHz) enters on the south edge with the APB port and is
asynchronous to ``clk``. It needs no balance against ``clk``.

Resets and power
----------------

Both resets are asserted asynchronously and released through synchronisers
inside the block, so the chip may assert and release them at any time,
provided ``pclk`` runs while ``presetn`` is asserted. Each
must be held for its minimum length, and the effect of each alone is defined,
in :doc:`interface` (Resets). A change of the banks' power is requested through
``CTRL.BANKS_ON`` and carried out by the block with the regulator, in the
sequences of :doc:`interface` (Power).

The translation agent must keep the two rules for fills and invalidations in
:doc:`interface` (Ordering rules). Without the first, a fill held at the port
could be ordered after a later invalidation and bring back the translation
that it removed.

Test
----

``test_mode`` holds the clamps open, lets the bank clock gates pass the clock
and holds ``pwr_off_req`` low, so the rail stays on during test. It is held by
case analysis in every mode, so it must change only while the tester sets up,
before the first shift. The chains shift in the ``scan_shift`` mode as
:doc:`interface` (Test) gives. ``scan_en`` is timed there, at the 100 MHz shift
period, to every scan flop's SE pin and every clock gate's test enable of both
levels on ``clk``, from a budget of 40% of the period. The 60 scan flops of the
``pclk`` chain keep their scan enable held in that mode, as ``test_mode`` is,
so the tester must set ``scan_en`` for that chain before its first shift. In
flat timing of run r41 ``scan_en`` meets setup by 3.67 ns at SS, so it must
settle at the pin 2.33 ns before the shift or capture edge that it steers, and
hold is met from a change at the edge itself. The scan
flops (``SDFHx1``) have only an inverted output, so the data inverts at each
link of a chain, and the pattern generator must use the chain order written by
the flow. The top's chains pass lock-up latches (``scan_lockup_N``) where they
leave one clock gate's subtree for another. A latch is transparent while its
clock is low and adds no shift cycle.

Open items
----------

Release 1.7 is the signed-off release (SIGNOFF PASS on the partition and on
the top in run r41, at commit 974d158), and every one of the project's own
checks passes on it. The figures in this page are release 1.7's. Its margins
that chip integration should know:

* Flat setup over both levels keeps 13.6 ps in ``func`` at SS, inside each
  partition (``u_maint.page_fields[19]`` to ``page_mask[17]``). The top's own
  sign-off reads 14.5 ps, from the fill inputs into the sequencer's fill
  entries, so a chip that delivers ``fill_*`` later than their 470 ps budget
  would use it up.
* Flat hold keeps 5.7 ps at FF, on a scan link inside each partition
  (``runs/r41_release_1_7.rst``). A clock skew that the chip adds between the
  ``clk`` pin and the block's tree does not reach it, since both registers
  hang on the block's own tree.

Two items stay open in ``signoff/pending``. The scan enables of the ``pclk``
chain are held in scan shift rather than timed (see Test), and each partition
copy keeps 2,684 hold buffers against a target of 1,000.
