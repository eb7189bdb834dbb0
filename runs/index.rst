Runs
====

Each row is one run of the flow at the commit named, with the thread count pinned, from a clean
build unless the row names an earlier run's database or build, or more than one commit: such a run
resumed on the stage stamps. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, in
the functional mode, with ideal clocks before the clock tree. TNS is the endpoints' total, and hold
is the worse of the two corners. Slack at global route is read on the router's estimated wires. From run R20 on, the flow times the
functional mode with ``scan_en`` held at 0, as sign-off does; earlier rows left it free.
Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Trial placement
     - 9e4fb7f
     - placement
     - -7.483
     - -12,852
     - -0.596
     -
     -
     - 1,588,186
   * - Setup repair on that placement
     - 9e4fb7f
     - placement
     - -3.48
     - -1,334
     -
     -
     -
     -
   * - Placement with setup repair in the flow
     - 7a50a60
     - placement
     - -3.498
     - -934
     - -0.600
     -
     -
     - 1,616,302
   * - Global route of the repaired placement
     - 9e4fb7f
     - global route
     -
     -
     -
     - 37,828
     -
     - 
   * - Global route with less of Metal2 and Metal3 held back
     - 9e4fb7f placement, 04bd7f7 settings
     - global route
     -
     -
     -
     - 1,432
     -
     -
   * - Run A, clock tree
     - 111775f
     - clock tree
     - -2.316
     - -1,924
     - 0.035
     -
     -
     - 1,796,630
   * - Run A, route stage
     - 111775f
     - global route, stopped in antenna repair
     - -2.099
     -
     -
     - 1,874
     -
     -
   * - Run B, placement
     - 9186be7
     - placement
     - -1.817
     - -528
     - -0.601
     -
     -
     - 1,650,182
   * - Run B, clock tree
     - 9186be7
     - clock tree
     - -1.560
     - -831
     - 0.026
     -
     -
     - 1,805,110
   * - Run B, route stage, second start
     - 9186be7, route script 5216251
     - global route, stopped in antenna repair
     - -1.544
     - -110
     -
     - 1,755
     -
     -
   * - Clock tree with four-stage macro branches on run B's placement
     - a5e99f4
     - clock tree
     - -1.547
     - -714
     - 0.036
     -
     -
     - 1,805,932
   * - CI placement of the frozen RTL, eight threads
     - da40f3a
     - placement
     - -1.492
     - -177
     - -0.590
     -
     -
     - 1,646,679
   * - Repair of run B's placement again without sg13g2_buf_1
     - 9186be7 placement, 14c0413 setting
     - placement
     - -2.09
     - -106
     -
     -
     -
     -
   * - CI placement of the frozen RTL without sg13g2_buf_1, eight threads
     - 14c0413
     - placement
     - -1.409
     - -69
     - -0.590
     -
     -
     - 1,690,667
   * - Run C, placement (stage report, stale parasitics)
     - 0524f44
     - placement
     - -1.409
     - -69
     - -0.590
     -
     -
     - 1,690,667
   * - Run C, same database read afresh
     - 0524f44
     - placement
     - -1.821
     - -137
     -
     -
     -
     -
   * - Run C, clock tree
     - 0524f44
     - clock tree
     - -2.702
     - -267
     - 0.011
     -
     -
     - 1,844,120
   * - Run C, global route and repair
     - 0524f44
     - global route
     - -2.475
     - -264
     - -0.575
     - 2,596
     -
     - 1,856,852
   * - Run D, placement with the flow slew limit from the first repair
     - e5826b5
     - placement, stopped
     - -2.298
     - -81
     - -0.534
     -
     -
     - 1,899,171
   * - Run D's global placement, repaired in two phases (script)
     - e5826b5 placement, a403272 repair
     - placement
     - -0.128
     - -0.1
     -
     -
     -
     -
   * - Run D3, placement
     - 64b9384
     - placement
     - -0.475
     - -8.6
     - -0.558
     -
     -
     - 1,802,398
   * - Run D3, clock tree
     - 64b9384
     - clock tree
     - -0.440
     - -38
     - 0.006
     -
     -
     - 1,951,456
   * - Run D3, global route and repair
     - 64b9384
     - global route, stopped
     - -2.289
     - -99
     - -0.695
     - 16,387
     -
     - 1,974,521
   * - Run C, detailed route, first pass
     - 0524f44
     - detailed route, restarted with two passes
     -
     -
     -
     - 2,596
     - 144,622
     -
   * - CI placement with the final repair on the legal placement, eight threads
     - d70f71b
     - placement
     - 0.047
     - 0
     - -0.558
     -
     -
     - 1,802,474
   * - Run C, route with two passes, final stage and GDS
     - 0524f44
     - GDS
     - -7.366
     - -3,070
     - -0.523
     - 2,596
     - 70,659
     - 1,856,852
   * - Global route of the CI placement of ac2a388
     - ac2a388
     - global route at placement
     - -0.866
     - -40
     - -0.516
     - 3,776
     -
     - 1,802,474
   * - Run R1, path memories on the port strip
     - 3a03788
     - global route at placement
     - -3.168
     - -131
     - -0.533
     - 20,112
     -
     - 1,805,230
   * - Run R3, placement blockage under each path memory
     - 12d2fcc
     - global placement, diverged
     -
     -
     -
     -
     -
     -
   * - Run R4, engine regions of three boxes, port groups kept
     - 271269d
     - global route at placement
     - -4.977
     - -687
     - -0.542
     - 67,647
     -
     - 1,808,008
   * - Earlier floorplan with the port groups kept
     - efeb6b9 flow, ac2a388 floorplan
     - global route at placement
     - -3.054
     - -343
     - -0.515
     - 20,885
     -
     - 1,804,606
   * - Run R6, engine regions of three boxes, output buffer in the pin channel
     - efeb6b9
     - global route at placement
     - -6.806
     - -923
     - -0.520
     - 56,985
     -
     - 1,803,296
   * - Run R5, placement (floorplan of d7f4168, macro clock target measured again)
     - 50605b9
     - global route at placement
     - -0.866
     - -40
     - -0.516
     - 3,776
     -
     - 1,802,474
   * - Run R7, placement (same as run R5, 12 threads)
     - cfa203b
     - placement
     - +0.047
     - 0
     - -0.558
     -
     -
     - 1,802,474
   * - Run R7, clock tree, first start
     - cfa203b
     - clock tree
     - -0.586
     - -46.7
     - +0.006
     -
     -
     - 1,951,160
   * - Run R7, clock tree with the stage sizing of 1f42d13
     - 1f42d13
     - clock tree
     - -0.440
     - -38.9
     - +0.006
     -
     -
     - 1,950,451
   * - Run R9, path memories under the queue ports' strip
     - 1f42d13, floorplan changed in a scratch copy
     - global route at placement
     - -0.898
     - -5.7
     - -0.465
     - 13,250
     -
     - 1,787,362
   * - Run R9, engine regions starting above the path memories
     - 1385526
     - global route at placement
     - -0.973
     - -8.7
     - -0.488
     - 494
     -
     - 1,783,787
   * - Run R10, placement
     - 1385526
     - placement
     - +0.039
     - 0
     - -0.499
     -
     -
     - 1,783,787
   * - Run R10, clock tree
     - 1385526
     - clock tree
     - -0.607
     - -40.8
     - +0.010
     -
     -
     - 1,924,913
   * - Run R10, global route and repair
     - 1385526
     - global route
     - -2.237
     - -69.7
     - -0.996
     - 12,716
     -
     - 1,955,364
   * - Run R10, detailed route, first pass, and final stage
     - 1385526
     - final, GDS
     - -6.666
     - -1,052
     - -2.583
     - 12,716
     - 236,408
     - 1,955,364
   * - Run R11, clock tree with the branches held in place
     - 150892c (3 threads)
     - clock tree
     - -0.607
     - -38.9
     - +0.020
     -
     -
     - 1,924,739
   * - Run R11, global route, every net routed again after repair
     - 150892c, route script changed in a scratch copy
     - global route
     - -4.227
     - -124.1
     - -2.787
     - 16,695
     -
     - 1,960,258
   * - Run E2, band shared by usable height, 70 um corridor under the memory row
     - a59ef69, floorplan of e23ab77 with a 70 um corridor in a scratch copy (4 threads)
     - clock tree, first global route
     - -0.571
     - -38.9
     - +0.041
     - 384
     -
     - 1,929,010
   * - Run E1, band shared by usable height, 30 um corridor under the memory row
     - a59ef69, floorplan of e23ab77 with a 30 um corridor in a scratch copy (4 threads)
     - clock tree, first global route
     - -0.653
     - -49.9
     - +0.012
     - 205
     -
     - 1,928,807
   * - Run E3, band shared by usable height, 10 um corridor under the memory row
     - a59ef69, floorplan of e23ab77 with a 10 um corridor in a scratch copy (4 threads)
     - clock tree, first global route
     - -0.341
     - -25.5
     - +0.016
     - 151
     -
     - 1,931,490
   * - Run E3, global route and repair
     - a59ef69, floorplan of e23ab77 with a 10 um corridor in a scratch copy (4 threads)
     - global route
     - -0.500
     - -37.9
     - -0.362
     - 180
     -
     - 1,944,681
   * - Run R12, placement
     - e23ab77 (12 threads)
     - placement
     - -0.115
     - -0.229
     - -0.536
     -
     -
     - 1,784,364
   * - Run R12, clock tree
     - e23ab77
     - clock tree
     - -0.349
     - -20.9
     - +0.033
     -
     -
     - 1,931,142
   * - Run R12, global route and repair
     - e23ab77
     - global route
     - -0.522
     - -31.0
     - -0.425
     - 207
     -
     - 1,944,786
   * - Run R12, detailed route, stopped in pass 14
     - e23ab77
     - detailed route
     -
     -
     -
     - 207
     - 841 (after pass 13)
     -
   * - Run R12b, eight router passes, final stage and GDS
     - e23ab77, run R12's global route (10 threads, ``DROUTE_ITERATIONS=8 ANTENNA_ROUNDS=0``)
     - final, GDS
     - -3.035
     - -469.8
     - -0.150
     - 207
     - 2,609
     - 1,944,786
   * - Run E5, read registers moved to their macro pins
     - 992b908, place script of the next commit in a scratch copy (6 threads)
     - global route
     - -0.695
     - -31.2
     - -0.381
     - 172
     -
     - 1,943,473
   * - Run E6, sinks across a macro get their own leaf buffer
     - 75dd6b9 with the clock tree script of 23e4848 (run E5's placement, 5 threads)
     - global route
     - -0.970
     - -36.8
     - -0.351
     - 160
     -
     - 1,949,558
   * - Run E7, layer adjustments 0.65, 0.5 and 0.15
     - 75dd6b9, adjustments in a scratch copy (run E5's clock tree, 4 threads)
     - global route
     - -0.293
     - -22.5
     - -0.189
     - 9,788
     -
     - 1,936,232
   * - Run E8, engine widths for one density
     - 75dd6b9, floorplan script in a scratch copy (4 threads)
     - global route
     - -0.628
     - -55.5
     - -0.731
     - 2,355
     -
     - 1,995,297
   * - Run E9, layer adjustments 0.5 and 0.35
     - 23e4848, adjustments in a scratch copy (run E6's clock tree, 5 threads)
     - global route
     - -0.495
     - -25.1
     - -0.275
     - 1,114
     -
     - 1,945,859
   * - Run E10, bank ports cast no vote
     - 23e4848 with the floorplan script of b14098b (4 threads)
     - global route
     - -0.477
     - -31.0
     - -1.098
     - 83
     -
     - 1,886,905
   * - Run R13, detailed route of run E5's global route
     - 3e6b789 (6 threads)
     - detailed route, 10 passes (stopped in its antenna round)
     -
     -
     -
     - 172
     - 2,683 router violations
     -
   * - Run R14, bank ports cast no vote, no antenna repair
     - b14098b (9 threads)
     - final (extracted); its ECO failed its placement check
     - -1.773
     - -272
     - -1.288
     - 83
     - 9 router violations, 414 antenna nets
     - 1,886,905 (global route)
   * - Run R15, the flow of run R14 on a clean machine, with its ECO
     - b61f6c9 (12 threads; ECO on 8)
     - ECO (stopped before sign-off)
     - -0.663
     - -50.6
     - -0.142
     - 83
     - 61 router violations, 397 antenna nets
     - 1,898,748
   * - Run R16, clock gates split by the taps' parts of the band
     - dc6584b (7 threads; clock tree on 3)
     - ECO and make signoff (SIGNOFF FAIL)
     - -1.050
     - -8.4 (sign-off, without the scan enable paths: -4.23)
     - -0.099
     - 54
     - route 0; ECO 8 router violations; sign-off 2 rule violations, 3 shorts, 462 antenna nets
     - 1,914,078
   * - Run R16b, run R16's final database through the ECO with up to 64 router passes
     - dc6584b (4 threads)
     - ECO and sign-off (SIGNOFF FAIL; project checks not complete in this record)
     - -1.050
     - -8.4
     - -0.099
     - 54
     - 0 router violations; sign-off 3 TopMetal1 rule violations, no short, 462 antenna nets
     - 1,914,078
   * - Run R17, run R16's final database through the ECO loop, first functional session
     - e556764 (8 threads)
     - ECO, one functional and part of one test session; sign-off of the functional session's database
     - -0.732
     - -7.07
     - -0.042
     - 54
     - 1 router violation, 68 antenna nets
     - 1,914,078
   * - Run R18, antenna repair at global route, from run R16's clock tree
     - 3d401f2 (7 threads)
     - final (extracted)
     - -1.188
     - -126.5
     - -0.262
     - 54
     - 0 router violations, 21 antenna nets
     - 1,907,920 (global route)
   * - Run R19, calibrated estimates, full reroute at global route
     - 430ec59 (8 threads)
     - global route (stopped in the detailed route)
     - -3.173
     - -76.0
     - -0.535
     - 0
     - 2 antenna nets at global route
     - 1,927,472
   * - Run R19b, critical nets kept in the reroute, from run R19's clock tree
     - 903e597 (8 threads)
     - final (extracted); ECO loop running (its first session: -1.555 ns by the flow's constraints with scan_en free, hold +0.047 ns)
     - -0.751
     - -67.5
     - -0.149
     - 0
     - 0 router violations, 25 antenna nets
     - 1,936,199
   * - Run R19b's first ECO round (functional and test sessions), sign-off's slack, electrical, clocks and layout checks by hand
     - 903e597 (8 threads)
     - ECO round 1; sign-off in part
     - -0.454
     - -3.06
     - 0.050
     - -
     - 0 router violations, 1 antenna net, DRC and LVS clean
     - 1,941,992
   * - Run R20, functional timing as signed off, port buffers, macro ties held, register port's test clock
     - 03a36f6 to placement, 20950fb from the clock tree (8 threads)
     - global route, stopped in its antenna repair (``scan_en`` left on one net of 15,119 loads); figures of the clock tree
     - -0.073
     - -0.073
     - 0.029
     - -
     - -
     - 1,879,566
   * - Run R21, run R20's flow with the free-slot search changed in the RTL
     - 7b6b4ba (8 threads)
     - placement (stopped)
     - -4.530
     - -790.9
     - -0.463
     - -
     - -
     - 1,733,031
   * - Run R22, run R20's flow with the scan enable buffered at placement
     - cb8152d, 5ac7328 from the ECO (8 threads)
     - sign-off of ECO round 3: SIGNOFF FAIL, 25 checks passing (slack and clocks on stale pending rows only; antenna 1 net, 71 slew pins open)
     - 0.005
     - 0
     - 0.050
     - 0
     - 0 router violations, DRC and LVS clean
     - 1,932,445
   * - Run R23, repair chains removed at placement, scheduler and combiner paths changed in the RTL
     - b49c441, f24080a from the route, 1472f27 from the ECO (8 threads)
     - sign-off of ECO round 1: SIGNOFF OPEN, 28 checks passing, electrical (13 slow slew pins at macro data inputs and a scan enable) and record open; placement +0.308 ns, clock tree +0.260 ns, global route +0.019 ns, final -0.052 ns
     - 0.121
     - 0
     - 0.041
     - 0
     - 0 router violations, 0 antenna nets, DRC and LVS clean
     - 1,924,882
   * - Run R24, far-end buffers in the ECO, run of record
     - run R23's build to the final stage, 679ea11 from the ECO, 567bd27 for sign-off (8 threads)
     - sign-off of ECO round 2: SIGNOFF PASS, 30 checks passing, every project check passing
     - 0.121
     - 0
     - 0.051
     - 0
     - 0 router violations, 0 antenna nets, DRC and LVS clean
     - 1,925,833
   * - Run R25, block record order and burst ages in the RTL, stamps over the wire parasitics
     - ceba2ce's RTL on 50de82f's flow, from an empty folder (10 threads)
     - global route, stopped before detailed routing; placement +0.322 ns, clock tree +0.190 ns
     - -2.083
     - -3.653
     - -1.340
     - 39
     - -
     - 1,921,729
   * - Run R25b, a clock buffer taken across a macro fed from its own side
     - run R25's placement, 4a8a57f's flow from the clock tree (15 threads)
     - final stage, then ECO round 1 (routed -0.398 ns, hold +0.036 ns, 1 router violation, 0 antenna nets; round 2 stopped); global route +0.161 ns, hold -0.232 ns, overflow 0
     - 0.198
     - 0
     - -0.219
     - 0
     - 0 router violations, 2 antenna nets
     - 1,917,394
   * - Run R25c, the ECO on the mended RTL, with a short delay cell for hold
     - run R25b's final database, 4c94f19's ECO (15 threads)
     - ECO, three rounds: -0.426 ns, then +0.180 ns, then +0.177 ns with 1 router violation (a short to VSS), which the loop kept
     - 0.177
     - 0
     - 0.030
     - 0
     - 1 router violation
     - 1,927,858
   * - Run R25d, the ECO loop keeps a round whose route is clean
     - run R25b's final database, 64865a5's ECO (15 threads)
     - ECO (round 2 of 3 kept); make signoff at 5a8ad36: SIGNOFF OPEN, 29 checks passing, clocks open; skew script fails
     - 0.180
     - 0
     - 0.031
     - 0
     - 0 router violations, 0 antenna nets
     - 1,927,653
   * - Run R25e, a macro's own clock gate and the register port's early branch, in the ECO
     - run R25b's final database, adca06e's ECO (15 threads)
     - ECO (round 3 of 3 kept); make signoff at 256ec93: SIGNOFF PASS, every project check passing
     - 0.180
     - 0
     - 0.043
     - 0
     - 0 router violations, 0 antenna nets
     - 1,927,553
   * - Run R26, the whole flow from a clean checkout
     - dc97773, from an empty folder (15 threads)
     - ECO (round 3 of 3 kept), make signoff: SIGNOFF FAIL, 24 checks passing (slack, electrical, routing and LVS fail); placement +0.322 ns, clock tree +0.190 ns, global route -6.021 ns with overflow 11, final -4.294 ns
     - -0.691
     - -0.691
     - 0.022
     - 11
     - 3 router violations (Metal5 shorts to VSS), 0 antenna nets
     - 1,933,339


.. toctree::
   :maxdepth: 1

   r01_trial_synthesis
   r02_trial_placement
   r03_trial_global_route
   r04_routing_resources
   r05_logic_depth
   r06_clock_tree
   r07_first_full_pass
   r08_repair_buffers
   r09_slew_and_arbiter
   r10_routability
   r11_first_routed_pass
   r12_path_memory_placement
   r13_full_pass
   r14_band_share
   r15_routed_band
   r16_port_strips
   r17_routed_strips
   r18_clock_gate_copies
   r19_wire_calibration
   r20_handoff_views
   r21_topmetal1_spacing
   r22_top_level_power
   r23_eco_loop
   r24_calibrated_flow
   r25_timing_as_signed_off
   r26_macro_clock_trim
   r27_eco_both_modes
   r28_repair_chains
   r29_routed_runs
   r30_far_end_slews
   r31_release_database
   r32_clock_round_the_path_memory
   r33_eco_on_the_mended_rtl
   r34_eco_clock_moves
   r35_clean_build
