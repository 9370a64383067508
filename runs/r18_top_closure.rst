r18: the top's last setup miss, clock slew, port skew and test_mode
======================================================================

Run r17 left the top with four items: the clock-gating check from
``miss_ready`` to the miss arbiter's output gate (-20.5 ps in ``func``, -20.6 ps
in ``banks_off``), the clock slew of one leaf below the invalidation gate
(91.5 ps at TT against 60), clock skew over both levels (102.7 ps against 100),
and the UPF check's depth bound on ``test_mode`` (a chain of 33 buffers). This
record gives the trial builds that led to the flow of runs r19 and r20 (release
1.1, with the placement density of trial f; see r19). Each trial
was a copy of the checkout with its own build folder, built from the top's
synthesis of r17 and the partition of r17, at 8 threads unless said; its
sign-off figures come from ``signoff run --only`` on its final layout. Flow
figures are the stages' own report lines (``run_record.txt``).

Causes
------

* The miss arbiter's output registers drive the miss outputs, whose pins lie
  on the south edge, across the south row of partitions from the spine, and
  their clock gate is enabled by ``miss_ready`` in the same cycle. The placer
  spread the 64 registers along the spine over 190 um (x 51.9 to 274.5 um in
  r17), so both the enable and the outputs crossed the partitions' row.
* The clock stage rebuilt each input-enabled gate's subtree as leaves grouped
  by x alone, so one leaf below the invalidation gate took registers of the
  south strip and of the spine (y 1.9 to 109.6 um).
* Grouped by band instead (trial a), the strip's leaves hung on the end of the
  gate root's net of some 70 fF, which crossed the partitions' row, and their
  registers came 60 ps early at SS and 60 ps late at FF against the mean: the
  wire's delay is the same at both corners, the cells' is not. Inputs into
  the strip then took up to 12 hold buffers (340 ps at SS) and missed setup.
* Placement's repair buffered ``test_mode`` from the west edge as one chain
  through its sinks.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - the miss output stage fixed in the south strip (``flow/top/port_stage.tcl``);
       leaves grouped by band
     - the output gate left the worst paths; flow setup -8.8 ps on inputs into
       the strip's fill registers behind 12 hold buffers; 1,200 more hold buffers
   * - b
     - as a, with a strong buffer for each far band of a gate; a repeater line
       for ``test_mode`` that still missed synthesis's buffers
     - sign-off setup -1.7 ps (func) and -6.0 ps (banks_off) on
       ``req1_va[41]`` to ``lookup_set64[5]`` through five hold buffers, with
       30.8 ps of hold slack at FF; hold +7.5 ps; clock slew passes; port skew
       fails (47.4 ps in func, 51.5 ps in banks_off against 47.05, at
       ``inv_entry[59]``); the UPF check passes
   * - b, ECO
     - the ECO takes hold buffers off paths short of setup while hold keeps
       10 ps at FF in every mode
     - sign-off setup +3.8 ps, hold +2.8 ps; a first version counted a buffer
       against hold once for each mode and printed a wrong mean, since a
       variable of the new step shadowed the port registers' list
   * - c
     - M4, M6 and M7 keep a twentieth of their tracks in global routing,
       without ``-allow_congestion``
     - overflow 1 at the first global route and 3 after repair, all in gcells
       with free tracks, so routing went on; sign-off ``banks_off`` -4.5 ps on
       ``fill_valid`` to ``fills_ahead[1]``
   * - e
     - repair on extracted wires also in ``banks_off``, aiming 10 ps over; the
       ECO aims 25 ps over
     - sign-off setup +7.9 ps, hold +6.8 ps; ``electrical`` failed: the
       repeater line left the reset bypass cells (kept cells) on the port
       buffer's net, 1.2 ns of slew at their ``test_mode`` pins
   * - f
     - the bypass cells join the repeater line; the ECO takes the port
       registers' mean in func and banks_off and brings them 20 ps inside the
       port skew limit, where their inputs keep the hold that the buffer takes
     - sign-off: setup +8.6 ps, hold +8.8 ps; ``electrical`` and ``clocks``
       pass (slew, port skew); overflow 1
   * - g
     - the delay saved below a gate set by the gate's own band, and the far
       band's buffer delayed by what it lacks
     - far bands up to 73 ps late; flow setup -175.8 ps at global route
   * - h
     - the delay set by the band that saved least
     - the near band stayed up to 50 ps early (the invalidation gate's strip)
   * - i
     - as f, with the placer's target density 0.5 for the spine's 30% of cell
       area
     - flow setup after the ECO +29.7 ps against +14.3 ps; overflow at the
       first trial route after placement 635 tracks against 1,804; 4 tracks
       after repair
   * - j
     - each band of a gate with more than one band gets its own buffer, which
       takes what its band lacks after the common delay ahead of the gate
     - every band within 19 ps of the builder's arrival
   * - k
     - f, i and j together, with M2 keeping a fifth of its tracks
     - sign-off setup +16.3 ps, hold +7.1 ps; clock slew 60.6 ps at TT on 3
       pins of one leaf below the invalidation gate whose 16 registers spanned
       155 um of the south strip (x 122 to 277 um); overflow 2
   * - l
     - k, with a leaf ending where its registers would span more than 40 um
     - the flow of run r19: see below

Overflow
--------

Every gcell that overflowed in trials b to k, and in r17, lies in a column of
the spine's M5 straps: their x positions differ by multiples of 10.8 um
(130.5, 163.0, 259.9, 292.4 and 324.9 um among them). Each strap stands on a
V2 to V4 stack at every rail of its net, and each stack's M4 pad takes an
east-west track (r16). Where the spine's east-west wiring is densest, those
columns end one track short, and the gcells beside them have free tracks. The
overflow moved between 0 and 9 tracks from one placement to the next. Global
routes of the clock stage's databases of trials b, f, g, h and i with other
reserves (M4 at 0 or 5%, M6 and M7 at 0 or 5%, M2 at 20% or 25%) still left 1
to 5 tracks on some of them, and the reserves of trial k (M2 20%, M4, M6 and M7
5%) are those of the flow. Fewer stacks would free the columns, but the
spine's rails are then fed every 21.6 um, and r16 found the VDD_AON drop in
the spine already doubled by its last thinning; the top's share of VDD_AON
drop was 1.63% of 2% in r17, so that was not tried without an IR run.

Trial l
-------

Trial l is the flow of commit cef840e, built at 8 threads from r17's
synthesis and partition. Its stages' report lines:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - overflow
     - cells
   * - place
     - -11.2
     - -1.9
     - 635 (trial route)
     - 49,119
   * - clock tree
     - +20.7
     - -84.1
     - 3,554 (trial route)
     - 48,308
   * - global route
     - -18.3
     - +11.0
     - 2
     - 50,852
   * - repair
     - +12.5
     - +5.2
     - 2
     - 51,256
   * - final
     - +16.2
     - +5.9
     - 2
     - 51,313

``signoff run --only slack,electrical,clocks`` on its final layout: setup
+15.2 ps (``banks_off``, SS; ``func`` +16.1 ps), hold +6.8 ps (``func``, FF),
electrical passes, clocks passes with 43.0 ps of clock slew at TT, 38.9 ps of
port skew against 47.05 ps and 86.9 ps of skew over the top's registers. The
only failures were the pending rows of ``slack`` and ``clocks``, which nothing
failed under any more; they are removed.

Weaknesses
----------

* The ECO's check before taking a hold buffer off counts the buffers already
  taken on the same path, and for paths through a shared buffer relies on that
  buffer's own worst hold slack over all its paths; two buffers taken on
  different paths that later meet are not counted against each other. Only
  sign-off's hold check on the result covers that case.
* The flow's own sessions read setup up to 12 ps above sign-off's and the
  strips' port registers up to 14 ps later against the mean; the repair and
  ECO aims (10, 20 and 25 ps) allow for that by margin, not by the same
  extraction.
* The top's sessions at 8 threads repeat exactly, but a small change of
  placement moves the overflow between 0 and 9 tracks and setup at global
  route by tens of picoseconds.
