First full pass
===============

The first pass of the full design past the clock tree was made in two runs. Each started from a
clean build at its commit, with the thread count pinned.

Run A: commit 111775f
---------------------

Commit 111775f with the routing resources of commit 04bd7f7 and the final stage of commit 9186be7,
on eight threads. Synthesis, floorplan, power grid and placement matched the record Trial placement
(-3.498 ns). The clock tree with the flow of that commit gave -2.316 ns of setup after repair
(TNS -1,924 ns), hold +0.067 ns slow and +0.035 ns fast, and register latencies from 1.835 to
4.686 ns.

The route stage then took 12.5 minutes for pin access and routed globally with an overflow of
1,874 after ten extra iterations. Setup repair on the global route took the slack from -3.770 to
-2.099 ns in 30 minutes. Hold repair on the global route then ran for 40 minutes on 1,810
endpoints, mostly scan inputs, and its buffers raised the overflow of the incremental route to
7,484. Antenna repair stopped the stage::

    [INFO GRT-0012] Found 362 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_soft_out.buffer_dout\[17\]

Placement marks the macros' output nets dont_touch, because their Liberty max capacitance stops
repair. The mark is now cleared around each antenna repair (commit ec605ea), and hold is no longer
repaired on the global route, since the ECO repairs it on extracted wires (commit 5216251).

Run B: commit 9186be7
---------------------

Commit 9186be7 holds the pipelined RTL (record Logic depth against wire delay) and the balanced
clock tree (record Clock tree of the first full pass). It ran on six threads to the clock tree.
Synthesis gave 72,139 cells, and the floorplan sized the outline that is now fixed::

    die 4218.24 x 1054.62 um, core 4195.20 x 1031.94 um (273 rows)
    cells 1520768 um2 after scan replacement, macros 1401775 um2
    utilization 51.95% of 2927420 um2 not covered by macros

From the stage reports::

    place: slow  setup  -1.817 ns (tns  -528.004)   hold  -0.601 ns
    place: cells 96875, cell area 1650182 um2, utilization 56.4%
    place: scan chains of 1758 1758 1758 1758 1757 1757 1757 1757 flip-flops
    cts: slow  setup  -1.560 ns (tns  -830.785)   hold   0.068 ns
    cts: fast  setup   0.946 ns (tns     0.000)   hold   0.026 ns
    cts: cells 104442, cell area 1805110 um2, utilization 61.7%

The worst placed paths are the crossbar's read data across the strip (``u_xbar.mst_rsp_data``) and
the trellis, with about 2 ns lost to wires. The repair leaves fanout trees of ``sg13g2_buf_1`` of
three levels, up to 0.9 ns a level, and 1x gates driving 0.1 to 0.2 pF of wire.

The route stage was started four times from the clock-tree database. The first two starts, on
six threads, were stopped within two minutes to change the script and the thread count. With the
script of commit 5216251, on ten threads, global routing
ended at an overflow of 1,381, and setup repair on the global route took the slack from -4.076 to
-1.544 ns (TNS -110 ns, 354 endpoints), with an overflow of 1,755 after the incremental route.
Antenna repair on the global route then found 968 violations, inserted 1,001 jumpers and 490
diodes, and spent 47 minutes in congestion passes of the incremental route of 4,893 nets without
ending its first iteration. The stage was stopped, and commit ca228bf moves antenna repair after
detailed routing. The fourth start, with that script, on twelve threads and with at most 30
detailed-routing passes, is the route of this pass. Its report after the global route and setup
repair reads, with hold left to the ECO::

    route_global: slow  setup  -3.037 ns (tns  -139.215)   hold  -0.496 ns
    route_global: fast  setup   2.301 ns (tns     0.000)   hold  -0.612 ns
    route_global: cells 104931, cell area 1816075 um2, utilization 62.0%
    route_global: global route overflow 1755

The repair itself ended at -1.544 ns before the incremental route of the nets it changed, so that
route cost about 1.5 ns on the worst path, which is not yet explained. Detailed routing started
after that and was in its first pass when this record was written::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:01, memory = 7229.35 (MB).

Sign-off on the clock-tree database
-----------------------------------

Sign-off was run on run B's clock-tree database (``-D stage=cts``) for the checks that need no
routing::

    ERROR sdc          0 of 1 items passed, 9 s
    ERROR exceptions   0 of 1 items passed, 9 s
    ERROR constrained  0 of 1 items passed, 9 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  size         2 of 2 items passed, 26 s
    FAIL  structure    5 of 6 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  macros       15 of 15 items passed, 168 s
    FAIL  crossings    12 of 14 items passed, 170 s
    PASS  gatesim      22 of 22 items passed, 557 s

The three timing checks need extracted routing and could not run. The structure check found seven
unread inputs, the register port's unused address and data bits, now listed with their reason
(commit 8e213ec). The crossing check found chains 2 to 4 ending in the register port, so that
``scan_out`` is driven from ``clk_reg`` in the functional mode, and an entry for ``test_mode`` that
matched nothing, since ``test_mode`` is held by case analysis in every mode. The scan outputs now
have an entry of their own, ahead of the register port's entries, and the ``test_mode`` entry is
gone. Judged again on the same database with the corrected configuration::

    PASS  structure    7 of 7 items passed, 43 s
    PASS  crossings    14 of 14 items passed, 208 s

The check of the netlist against the RTL ran for 46 minutes and failed::

    FAIL  rtl          4 of 6 items passed, 2748 s
            fail registers: 1062 of 13554 registers' next states differ from the RTL: g_engine[0].u_engine.beat[0], ...
            fail macros: 39 of 3260 macro inputs differ from the RTL: u_soft_out.u_buffer.u_macro/A_ADDR[0], ...

Of the 1,062 registers, 106 are proved or simulated to differ, all in engine 0 (the sample fetch,
the sequencer's counters and the datapath's operand registers), and 956 have no partner in the
RTL. Engines 1 and 2, of the same RTL, show no difference. Gate simulation passed all 22 runs on
this netlist, and the equivalence check proved it equal to the synthesized netlist, so the
difference lies between synthesis and the RTL as sign-off reads it, or in the check's matching.
The cause is not yet found, and the item stands in the open list.

Project checks on the clock-tree database
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS: lengths 1758 1758 1758 1758 1757 1757 1757 1757, spread 0.1%, every chain shifts its
       pattern out
   * - Clock skew and macro lead
     - FAIL: 7 of 12 macros 0.5 to 0.7 ns early at the slow corner (0.418 to 1.047 ns), register
       skew 0.878 ns, insertion 4.283 ns
   * - Same, with the four-stage macro branches of commit a5e99f4 on run B's placement
     - PASS: 12 of 12 macros 0.538 to 0.641 ns early, register skew 0.882 ns, insertion 4.302 ns

Not run on this pass: detailed routing, the final stage, GDS, the ECO, the hand-off views, the
timing, power, IR, DRC and LVS checks of sign-off, and the project's power-ratio and IR scripts on
a routed database.
