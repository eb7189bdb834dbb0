Calibrated estimates, antennas and overflow at global route
===========================================================

Three changes to the stages before the detailed route, each judged at the earliest stage that
shows it, on run R16's databases and then in full runs:

- The estimates of every stage use the wire parasitics fitted to run R16's extraction (record
  Wire parasitics calibrated on the routed extraction), with setup margins of 0.3 ns at placement
  and the clock tree and 0.2 ns at global route, where they were none, 0.1 and 0.05 ns.
- Antenna diodes go in on the global route (``repair_antennas -iterations 3 -ratio_margin 30
  -allow_congestion``), and one round follows the detailed route.
- The repaired layout is routed again globally with up to 100 rounds against congestion.

The runs
--------

- Run R18 takes run R16's clock tree through ``make final`` with commit 3d401f2 (antenna repair at
  global route) on 7 threads.
- Run R19 is ``make signoff`` of commit 430ec59 from an empty build, on 8 threads, with all three
  changes. It was stopped in its detailed route once its global route had been read.
- Run R19b takes run R19's clock tree (the same files through the clock tree) on with commit
  903e597, in which the critical nets keep priority in the full reroute and repair follows it, and
  the router holds TopMetal1 to its tracks (record TopMetal1 spacing misses).

Antennas
--------

On run R16's global route, ``check_antennas`` found 500 nets and the repair left none after three
rounds in 58 seconds (404 diodes). Without ``-allow_congestion``, a repair at global route on an
earlier layout had spent over 45 minutes in congestion passes. In run R18 the detailed router
reached 0 violations in 9 passes (67,568 in the first), as run R16's did in 8. The routed wires
then broke the rule on 115 nets, against 468 without repair, and the round after the route (236
diodes) rerouted to 0 violations in 6 passes and left 21. Run R16's antenna round after an
unrepaired route, in run R17's ECO, needed all 64 passes and left 68.

.. list-table:: Antenna nets
   :header-rows: 1

   * - Run
     - Global route
     - After the detailed route
     - After its antenna round
   * - R16 (no repair)
     - 500
     - 468
     - no round
   * - R18
     - 0
     - 115
     - 21
   * - R19b
     - 1
     - 147
     - 25

Overflow
--------

The repairs' incremental routes left an overflow of 54 on run R16's global route. A full route of
that repaired layout with 100 rounds reached 0 in seven minutes (37 with 10 rounds). In run R19 the
same full route reached 0 too, but it detoured timing-critical nets: one queue bank's data input
went to -3.173 ns and the rest from -1.094 ns after setup repair to -1.97 ns, with hold at -0.535 ns
slow. With the worst 30% of nets by slack given priority (``-critical_nets_percentage 30``) and slew,
capacitance and setup repaired on the new route, run R19b ended its global route at overflow 0,
setup -1.120 ns and hold -0.087 ns slow.

Calibrated estimates
--------------------

.. list-table:: Stage figures, slow corner (run R16 on the platform's wire values, run R19 and R19b on the fitted ones)
   :header-rows: 1

   * - Stage
     - Figure
     - Run R16
     - Run R19 / R19b
   * - placement
     - setup, TNS
     - -0.082 ns, -0.082 ns
     - -0.519 ns, -0.519 ns
   * - placement
     - cells, utilization
     - 97,768, 58.8%
     - 98,243, 59.2%
   * - clock tree
     - setup, TNS
     - -0.211 ns, -6.8 ns
     - -0.966 ns, -92.6 ns
   * - clock tree
     - hold slow, fast
     - +0.076 ns, +0.042 ns
     - +0.121 ns, +0.032 ns
   * - clock tree
     - clk_core register latency
     - 3.217 to 3.723 ns
     - 3.680 to 4.284 ns
   * - clock tree
     - macro clock lead
     - 0.537 to 0.669 ns, 12 of 12
     - 0.536 to 0.725 ns, 11 of 12
   * - global route
     - setup, TNS
     - -0.323 ns, -1.1 ns
     - -1.120 ns, -56.2 ns (R19b)
   * - global route
     - hold slow, fast
     - -0.129 ns, -0.183 ns
     - -0.087 ns, -0.145 ns (R19b)
   * - global route
     - overflow, antenna nets
     - 54, 500
     - 0, 1 (R19b)
   * - global route
     - cells, utilization
     - 106,576, 65.2%
     - 107,505, 66.1% (R19b)

The fitted values read run R16's global route at -1.343 ns against -1.365 ns extracted, so run
R19b's -1.120 ns at global route is close to what its extraction should show, where run R16's
-0.323 ns was 1 ns too kind. Placement took 29 minutes instead of 12, since repair now sees the
real wires. The setup repair at placement and at global route stops near -1.1 ns on the same
paths: the scheduler's free-slot register, the combiner's entry data and request registers behind
``xbar_req_valid``, and engine 1's link counter. These paths need changes to their drivers or to
their placement, not margin. Engine 1's path memory led by 0.725 ns after the tree, with all four
of its delay stages removed; the branch's source had moved earlier once the tree's registers were
repaired.

TopMetal1 width at the straps' ends
-----------------------------------

The kit's deck found TM1.a at (795.26, 1031.60) um on runs R16 and R16b: a TopVia1 where a Metal5
strap ends under the north end of a TopMetal1 strap overhung that end by 0.03 um. Each TopMetal1
strap is now drawn over the vias that it holds (commit 52e1e05); on the floorplan of run R16 all 64
straps of the core grid grew by 0.03 um at each end. No sign-off has yet run on a layout with it.

Routed and extracted
--------------------

Run R19b's detailed router reached 0 violations in 15 passes (75,097 in the first), and its antenna
round (147 nets, 360 diodes) routed to 0 again and left 25 nets. The extracted final database:

.. list-table:: Final databases on extracted wires, slow corner unless named
   :header-rows: 1

   * - Figure
     - Run R16
     - Run R19b
   * - setup, TNS
     - -1.365 ns, -106.7 ns
     - -0.751 ns, -67.5 ns
   * - hold slow, fast
     - -0.262 ns, -0.090 ns
     - -0.086 ns, -0.149 ns
   * - router violations, antenna nets
     - 0, 468
     - 0, 25
   * - cells, utilization
     - 106,576, 65.2%
     - 107,505, 66.1%

The extraction read 0.37 ns better than the calibrated global route (-1.120 ns), where run R16's
read 1.04 ns worse than its uncalibrated one. The fit on run R16 had predicted the global route
within 0.03 ns; on run R19b's layout, with more repair buffers and the critical nets routed first,
the estimate is on the pessimistic side.

The first functional session of run R19b's ECO loop rerouted 797 nets, reached 0 router
violations, left 5 antenna nets and brought hold to +0.067 ns slow and +0.047 ns fast. By the
flow's own constraints, which leave ``scan_en`` free, setup went from -0.751 ns to -1.555 ns (TNS
-96.9 ns); the worst endpoints that its report lists are clock gates' scan enable inputs, which
sign-off's functional mode holds at 0. Which part of the loss sign-off would see was not separated.
The loop's later sessions and the sign-off were running when this record was written.
