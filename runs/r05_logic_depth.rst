Logic depth against wire delay
==============================

The placement of commit 7a50a60 ended at -3.50 ns after setup repair (record Trial placement). To
separate logic depth from wire delay, the synthesized netlist was timed at the slow corner with zero
wire resistance and capacitance, unplaced, after ``repair_design`` had buffered the high-fanout
nets, in the functional mode with ideal clocks. Its endpoints were grouped by register.

At commit 04bd7f7 no clk_core endpoint failed at zero wire, so the placed misses were wire delay on
top of logic that left too little of the period. The tightest groups were::

    endpoint groups below the slack limit (worst slack ns, endpoints, register)
       0.398     4 u_combiner.event_seen[*]
       0.443     4 u_combiner.event_context0[*]
       0.444    21 u_scheduler.scan_deadline[*]
       0.730     1 u_combiner.rewritten
       1.006    36 g_engine[*].u_engine.u_datapath.operand_b0[*]
       1.191    20 g_engine[*].u_engine.u_datapath.error[*]
       1.278    45 g_engine[*].u_engine.u_trellis.pair_min[*][*]
       1.344   256 u_xbar.g_bank[*].g_queue.u_port.capture_data[*]

At placement the same paths lost 2 to 4 ns more. A trellis path from ``metric`` to ``candidate``
had about 6 ns of logic in 30 levels, and its first two stages drove 0.14 pF and 0.09 pF of wire
from a 1x flip-flop and a 1x inverter, at 0.88 ns each.

The combiner now matches a burst one cycle before it reads the matched descriptor. The scheduler
reads its burst table through a one-hot select decoded a cycle ahead, which makes one search pass
39 cycles instead of 38. The engine registers its operand selects, adds the product pair and
accumulates in separate stages, decides the post stage's shift a cycle ahead, gives the trellis's
squared distance a stage of its own and builds the diagonal table over two cycles. The control
signals that fanned out to 40 to 130 gates come from registers. An 8PSK burst takes 4,327 cycles
instead of 4,260, against 5,400. The bench passes on every run, and the mutants and coverage checks
pass at commit 1225091.

At commit 9186be7 (synthesis of the record First full pass, 72,139 cells) the groups under 3 ns
are::

    endpoint groups below the slack limit (worst slack ns, endpoints, register)
       1.344   256 u_xbar.g_bank[*].g_queue.u_port.capture_data[*]
       1.344   256 u_xbar.g_bank[*].g_combining.u_port.capture_data[*]
       2.319     2 u_combiner.xbar_req_addr[*]
       2.675   192 g_engine[*].u_engine.u_trellis.u_path_memory.rdata[*]
       2.679    64 u_combiner.xbar_req_wdata[*]
       2.703    32 u_soft_out.read_register[*]
       2.955     1 u_regs.bursts_done[*]

The capture registers and the path memory's read register hold the macros' access time (6.56 ns
and 5.41 ns at the slow corner) with no logic in front, and are given the early macro clock.

The timing script is not part of the flow, since it exists only to make this comparison.
