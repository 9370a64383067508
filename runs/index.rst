Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, hold at
the fast corner with 8 ps. Hold before the clock tree is with ideal clocks.
The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - bank
     - synthesis
     - +5 (estimate)
     - 
     - 
     - 
     - 
     - 15,146
     - 6,742 with macros
   * - r01
     - bank
     - placement
     - +3.4
     - 0
     - -4.1
     - 
     - 
     - 16,837
     - 2,967
   * - r01
     - bank
     - clock tree
     - +8.2
     - 0
     - +9.7
     - 
     - 
     - 19,357
     - 3,208
   * - r01
     - bank
     - global route
     - +12.4
     - 0
     - +10.2
     - 1 edge
     - 
     - 20,053
     - 3,265
   * - r01
     - bank
     - detailed route and fill
     - +20.2
     - 0
     - +3.0
     - 
     - 0
     - 20,053
     - 3,265
   * - r02
     - bank
     - synthesis at queue depths 6 and 12
     - +4, +15 (estimate)
     - 
     - 
     - 
     - 
     - 13,779, 16,773
     - 6,493, 7,173 with macros
   * - r03
     - top
     - placement
     - -122.5
     - -5,657
     - -9.9
     - 39
     - 
     - 45,938
     - 7,099
   * - r04
     - top
     - placement, after the RTL changes
     - +9.6
     - 0
     - +20.4
     - 224
     - 
     - 47,371
     - 8,179
   * - r05
     - top
     - detailed route and final repair
     - +20.4
     - 0
     - +9.8
     - 450
     - 0
     - 61,728
     - 9,462
   * - r06
     - top
     - final, rebuilt with plain stage registers, closed boundary nets and the new tree
     - +7.5
     - 0
     - +13.4
     - 1,050
     - 0
     - 69,671
     - 10,064
   * - r07
     - bank
     - sign-off, whole
     - +54.3
     - 0
     - +13.4
     - 
     - 0
     - 20,563
     - 3,280
   * - r07
     - top
     - sign-off, whole
     - +11.3
     - 0
     - +10.3
     - 
     - 0
     - 69,671
     - 10,064
   * - r08
     - top
     - final, from the committed flow
     - +9.0
     - 0
     - +9.9
     - 1,004
     - 0
     - 60,587
     - 9,429
   * - r09
     - top
     - global route, final (trials of hold repair)
     - +2.8 (best kept)
     - 0
     - +9.0
     - 51
     - 0
     - 59,568
     - 9,275
   * - r10
     - top
     - global route (trials against overflow)
     - 
     - 
     - 
     - 1,004 to 11
     - 0
     - 
     -  
   * - r11
     - bank
     - final, rooted clock tree
     - +36.1
     - 0
     - +13.4
     - 0
     - 0
     - 20,457
     - 3,263
   * - r12
     - top
     - crossings check only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r13
     - bank
     - sign-off of the release build
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r13
     - top
     - global route
     - -31.6
     - -96.0
     - +5.1
     - 77
     - 
     - 58,158
     - 9,159
   * - r13
     - top
     - ECO and fill; sign-off of the release build
     - +13.5 (sign-off)
     - 0
     - +8.4
     - 77
     - 0
     - 61,798
     - 9,451
   * - r14
     - top
     - scan chains by clock gate; sign-off slack only
     - +5.1 (sign-off)
     - 0
     - +8.0
     - 23
     - 0
     - 49,746
     - 8,417
   * - r15
     - top
     - clock tree on r13's placement; sign-off slack and clocks only
     - +8.2 (sign-off)
     - 0
     - +9.1
     - 112
     - 0
     - 60,183
     - 9,248
   * - r16
     - top
     - spine grid, global route of the final build
     - -131.7
     - -13,643.7
     - +3.0
     - 24
     - 
     - 57,732
     - 8,993
   * - r17
     - bank
     - sign-off at d48413a
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r17
     - top
     - global route
     - -42.0
     - -47.4
     - +9.5
     - 26
     - 
     - 49,894
     - 8,531
   * - r17
     - top
     - ECO and fill; sign-off at d48413a
     - -20.6 (sign-off)
     - -20.6
     - +7.0
     - 26
     - 0
     - 49,921
     - 8,533

   * - r18
     - top
     - ECO and fill of trial l; sign-off of slack, electrical and clocks
     - +15.2 (sign-off)
     - 0
     - +6.8
     - 2
     - 0
     - 51,313
     - 8,492
   * - r19
     - top
     - ECO and fill; sign-off at baa8ebd (IR fails)
     - +15.2 (sign-off)
     - 0
     - +6.8
     - 2
     - 0
     - 51,313
     - 8,492
   * - r20
     - bank
     - sign-off, first release run for 1.1
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r20
     - top
     - global route
     - -48.9
     - -183.8
     - +9.4
     - 1
     - 
     - 49,777
     - 8,354
   * - r20
     - top
     - ECO and fill; sign-off, first release run for 1.1
     - +11.9 (sign-off)
     - 0
     - +8.2
     - 1
     - 0
     - 50,115
     - 8,382
   * - r21
     - bank
     - sign-off of release 1.1
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r21
     - top
     - global route
     - -51.5
     - -126.7
     - +9.4
     - 0
     - 
     - 49,777
     - 8,354
   * - r21
     - top
     - ECO and fill; sign-off of release 1.1
     - +16.4 (sign-off)
     - 0
     - +4.2
     - 0
     - 0
     - 50,114
     - 8,382
   * - r22
     - bank
     - sign-off of release 1.2
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r22
     - top
     - ECO and fill; sign-off of release 1.2
     - +17.2 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 50,113
     - 8,382
   * - r23
     - top
     - ECO and fill of trial A (hold repair keeps 30 ps of setup); sign-off of slack, electrical and clocks
     - +24.0 (sign-off)
     - 0
     - +8.6
     - 0
     - 0
     - 50,105
     - 8,381
   * - r23
     - top
     - ECO and fill of trial B (repair aims 30 ps over); sign-off of slack, electrical and clocks
     - +20.3 (sign-off)
     - 0
     - +8.6
     - 0
     - 0
     - 50,113
     - 8,382
   * - r24
     - bank
     - sign-off of release 1.3
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r24
     - top
     - ECO and fill; sign-off of release 1.3
     - +24.0 (sign-off)
     - 0
     - +8.6
     - 0
     - 0
     - 50,105
     - 8,381
   * - r25
     - top
     - release 1.4 ECO trials: cells placed in fill, no repair
     - -1.6
     - -1.6
     - +8.7
     - 2
     - 0
     - 50,147
     - 8,386
   * - r25
     - top
     - release 1.4 ECO: legalized, repair on the new nets, full global route
     - +25.9
     - 0
     - +8.7
     - 0
     - 0
     - 50,163
     - 8,387
   * - r26
     - bank
     - sign-off of release 1.4
     - +38.5 (sign-off)
     - 0
     - +12.8
     - 0
     - 0
     - 20,457
     - 3,263
   * - r26
     - top
     - release 1.3's top rebuilt; sign-off
     - +24.0 (sign-off)
     - 0
     - +8.6
     - 0
     - 0
     - 50,105
     - 8,381
   * - r26
     - top
     - ECO of release 1.4; sign-off
     - +21.4 (sign-off)
     - 0
     - +8.6
     - 0
     - 0
     - 50,163
     - 8,387
   * - r29
     - bank
     - trial b19, release 1.5's scripts: route and hold stages
     - +25.1 (flow)
     - 0
     - +9.2
     - 1
     - 0
     - 19,162
     - 3,205
   * - r29
     - top
     - trial t19 on b19; flat timing with the flow's parasitics (j13)
     - +28.8 (flat)
     - 0
     - +7.2
     - 0
     - 0
     - 50,090
     - 8,794
   * - r30
     - bank
     - sign-off of the release 1.5 candidate
     - +35.1 (sign-off)
     - 0
     - +9.0
     - 1
     - 0
     - 19,162
     - 3,205
   * - r30
     - top
     - sign-off of the release 1.5 candidate: IR fails
     - +37.8 (sign-off)
     - 0
     - +3.2
     - 0
     - 0
     - 50,090
     - 8,794
   * - r31
     - bank
     - sign-off of the second release 1.5 candidate
     - +33.0 (sign-off)
     - 0
     - +6.6
     - 0
     - 0
     - 19,905
     - 3,259
   * - r31
     - top
     - sign-off of the second candidate: IR passes, its stale pending row fails
     - +28.3 (sign-off)
     - 0
     - +7.3
     - 1, the first route's marker (r32)
     - 0
     - 50,892
     - 8,547
   * - r32
     - bank
     - trial b23: budgets over every measured top layout
     - +21.0 (final stage)
     - 0
     - +6.3
     - 0
     - 0
     - 19,998
     - 3,255
   * - r32
     - top
     - trial t23 on b23: ``fill_valid`` to the fill gates misses
     - -23.9 (final stage)
     - -32.2
     - 
     - 5
     - 0
     - 50,274
     - 8,375
   * - r32
     - top
     - trial t29: south handshake pins toward the die's middle
     - +37.0 (final stage)
     - 0
     - 
     - 1
     - 0
     - 50,281
     - 8,429
   * - r32
     - top
     - trial t31: and the second global route in a session of its own
     - +15.3 (final stage)
     - 0
     - 
     - 0
     - 0
     - 51,030
     - 8,504
   * - r33
     - bank
     - sign-off of release 1.5
     - +30.3 (sign-off)
     - 0
     - +6.1
     - 0
     - 0
     - 19,998
     - 3,255
   * - r33
     - top
     - sign-off of release 1.5: every check and own check passes
     - +15.1 (sign-off)
     - 0
     - +7.9
     - 0
     - 0
     - 51,030
     - 8,504
   * - r34
     - bank
     - trial b25: hold repairs without the router's padding of narrow endpoints
     - +11.7 (final stage)
     - 0
     - +5.1
     - 0
     - 0
     - 18,996
     - 3,176
   * - r34
     - top
     - trial t35 on b25: SLVT 26.6%, over the share
     - +26.7 (final stage)
     - 0
     - 
     - 0
     - 0
     - 50,950
     - 8,594
   * - r35
     - bank
     - trial b03: ``scan_en`` free in scan shift, minimum -85 ps
     - +5.5 (sign-off slack check)
     - 0
     - +3.1
     - 0
     - 0
     - 19,744
     - 3,224
   * - r35
     - top
     - trial t12 on b03: park queues, 1 GB compare one slot a cycle
     - +17.7 (final stage)
     - 0
     - +9.9
     - 1
     - 0
     - 59,928
     - 9,749
   * - r36
     - bank
     - sign-off of the release 1.6 candidate: SIGNOFF PASS
     - +5.5 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - 19,744
     - 3,224
   * - r36
     - top
     - sign-off of the release 1.6 candidate: ``ir`` and ``constrained`` fail,
       own checks ``route-overflow`` and ``ir-rails`` fail
     - +14.6 (sign-off)
     - 0
     - +8.6
     - 1
     - 0
     - 59,928
     - 9,749
   * - r38
     - top
     - trial s25: M9 in threes, spine stacks thinned before routing, end
       columns thinned too; sign-off ``ir`` fails ``VDD_AON`` 2.029%
     - +4.7
     - 0
     - +7.6
     - 0
     - 0
     - 59,440
     - 9,735
   * - r38
     - top
     - trial s26f: the end columns keep their stacks, the ECO gives 57
       registers a later clock
     - +8.2
     - 0
     - +8.3
     - 0
     - 0
     - 59,514
     - 9,744
   * - r39
     - bank
     - sign-off of release 1.6: SIGNOFF PASS
     - +5.5 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - 19,744
     - 3,224
   * - r39
     - top
     - sign-off of release 1.6: SIGNOFF PASS, every own check passed
     - +6.4 (sign-off)
     - 0
     - +7.5
     - 0
     - 0
     - 59,514
     - 9,744
   * - r40
     - top
     - trial t20: the per-slot result buffers at release 1.6's settings;
       flat insertion 630.0 ps and three fill inputs 131 ps short
     - -132.0
     - -249.9
     - +7.7
     - 2
     - 0
     - 71,130
     - 11,554
   * - r40
     - top
     - trial t28: density 0.75
     - +24.4
     - 0
     - +10.3
     - 59
     - 0
     - 68,702
     - 10,674
   * - r40
     - top
     - trial t40: density 0.64, strip cells of the result buffers moved back
       to the spine, 15% of M2 held back
     - +12.0
     - 0
     - +10.5
     - 0
     - 0
     - 69,280
     - 10,701
   * - r41
     - bank
     - sign-off of release 1.7: SIGNOFF PASS (release 1.6's partition)
     - +5.5 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - 19,744
     - 3,224
   * - r41
     - top
     - sign-off of release 1.7: SIGNOFF PASS, every own check passed
     - +14.5 (sign-off)
     - 0
     - +9.7
     - 0
     - 0
     - 69,280
     - 10,701

Records: :doc:`r01_bank_first_pass`, :doc:`r02_queue_depth`,
:doc:`r03_top_first_placement`, :doc:`r04_top_rtl_timing`,
:doc:`r05_top_first_route`, :doc:`r06_top_rebuild`, :doc:`r07_signoff`,
:doc:`r08_top_head_layout`, :doc:`r09_top_hold_buffers`,
:doc:`r10_top_congestion`, :doc:`r11_bank_clock_tree`, :doc:`r12_reset_crossing`,
:doc:`r13_release_signoff`, :doc:`r14_top_scan_by_gate`,
:doc:`r15_top_clock_balance`, :doc:`r16_spine_grid`,
:doc:`r17_release_candidate`, :doc:`r18_top_closure`,
:doc:`r19_signoff_density`, :doc:`r20_release_1_1`, :doc:`r21_release_1_1`,
:doc:`r22_release_1_2`, :doc:`r23_hold_setup_margin`, :doc:`r24_release_1_3`,
:doc:`r25_eco_stage`, :doc:`r26_release_1_4`, :doc:`r27_eco_mutants`,
:doc:`r28_hold_padding`, :doc:`r29_hold_recovery`,
:doc:`r30_release_1_5_candidate`, :doc:`r31_release_1_5_candidate`,
:doc:`r32_boundary_and_route`, :doc:`r33_release_1_5`,
:doc:`r34_partition_hold_padding`, :doc:`r35_result_path_and_scan_enable`,
:doc:`r36_release_1_6`, :doc:`r38_top_grid_and_route`,
:doc:`r39_release_1_6`, :doc:`r40_result_buffers`, :doc:`r41_release_1_7`.
Figures from the sign-off command are also in ``runs/signoff.csv``, which it
writes with ``--record``.
