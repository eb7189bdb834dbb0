Run R25: a clock wire round the path memory row
===============================================

Run R25 lays out the RTL of commit ceba2ce, in which the combiner waits for a block record to be
read out of its context and the scheduler and intake keep burst ages that cannot wrap, on the flow
of commit 50de82f, whose stage stamps cover the wire parasitics. It started from an empty build
folder on a new machine with 10 threads. Run R25b is run R25's placement taken on with the fix
below (commit 4a8a57f), with 15 threads from the clock tree on.

.. list-table:: Run R25 to global routing
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow and fast (ns)
     - Cells
     - Other
   * - Synthesis
     - -
     - -
     - 73,120
     - 888 more than run R24
   * - Placement
     - +0.322
     - -0.496, -0.216 (repaired at the clock tree)
     - 99,496
     - chains of 1,766 and 1,767 flip-flops
   * - Clock tree
     - +0.190
     - -0.026, -0.040
     - 107,292
     - engine 0's path memory 0.409 ns early (window 0.5 to 0.7 ns)
   * - Global route
     - -2.083 (TNS -3.653)
     - -1.340, -0.967
     - 107,897
     - overflow 39, 2 antenna nets

Cause
-----

The global route's worst paths all end at a few descriptor registers of the combiner, behind the
clock gate ``_115394__part3``, whose clock arrived at 6.115 ns against a register mean of about
4.0 ns::

    clkbuf_0_clk_core_trunk_west_west_east_west_net/X (sg13g2_buf_8)    0.636 pF  slew 0.317
    clk_core_balance316/A (sg13g2_dlygate4sd3_1)          wire 0.605 ns  slew 1.193
    clk_core_balance316/X                                  1.003 ns
    clkbuf_1_0__f_clk_core_trunk_west_west_east_west_net/X (sg13g2_buf_8)  0.677 pF
    clkbuf_leaf_1_clk_core_trunk_west_west_east_west_net_across/A   wire 0.685 ns  slew 1.334
    ...
    u_combiner.u_descriptors.fields[376]$_DFFE_PN0P_/CLK   6.115 ns   hold slack -1.340 ns

Engine 0's path memory lies across the engine at y 265 to 329 um, with the bank ports' rows below
it. The tree builder put the tap's first branch buffer above the memory at y 435 um, its
delay cell and second-level buffer below it at y 250 um, and the clock gate's leaf above it
again at y 352 um, a copy that the clock tree stage makes of a leaf whose sinks a macro separates
from it. Both wires cross the memory row, and the global route did not take them over it: their guides
reach from x 634 to 1,728 um, past the output buffer's macro, and from y 0 to 562 um, for 0.64
and 0.68 pF of wire. The clock tree's estimates, drawn straight across the memory, showed
none of it, and the gate's registers came out 2.1 ns late.

Fix
---

The leaf copy is now fed from the nearest net up its tree whose driver lies on its own side of
the macro, so that the clock crosses the memory row once (``flow/cts.tcl``).
The tree's balancing, which follows, takes up the earlier tap. In run R25b one of the stage's 86
copies and moves changed its feed.

Run R25b
--------

The clock tree's figures are those of run R25 to the picosecond (setup +0.190 ns, hold -0.026
and -0.040 ns, one cell more). Global routing now ends with no overflow, and its slack is met at
setup. The gate's registers are clocked at 4.436 ns, through a delay cell that the balancing put
ahead of the copy, and ``fields[376]`` meets hold by 0.485 ns. The first branch's wire to the
memory row's far side now goes round the memory's west end (guides x 252 to 706 um).

.. list-table:: Global route, runs R25 and R25b
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Overflow
     - Antenna nets
     - Cells
   * - R25
     - -2.083 (TNS -3.653)
     - -1.340
     - -0.967
     - 39
     - 2
     - 107,897
   * - R25b
     - +0.161
     - -0.232
     - -0.182
     - 0
     - 1
     - 107,771

The hold misses left at global routing are scan data inputs (bank 6's ``capture_data[2]/SCD`` at
-0.23 ns, descriptor fields at -0.16 to -0.18 ns), of the kind that the ECO repairs on the
extracted wires in run R24. The global route took 33 minutes with 15 threads, against about 69
minutes for run R25's with 10.

Not run
-------

Run R25b went on through detailed routing and the final stage (commit 4a8a57f's flow, 15
threads). The detailed router's passes ended at 0 violations in about 40 minutes, and its three
antenna rounds left 118, 28, 2 and 2 antenna nets. The final stage read setup +0.198 ns and hold
-0.219 ns slow and -0.162 ns fast on the extracted wires, again at scan data inputs (engine 0's
``stored_metric[14]/SCD`` the worst), with 2 nets over the antenna rules::

    final: slow  setup   0.198 ns (tns     0.000)   hold  -0.219 ns
    final: fast  setup   3.362 ns (tns     0.000)   hold  -0.162 ns
    final: CHECK 2 nets break the antenna rules

Picture ``runs/r32_route.png`` is run R25b's final stage.

The ECO loop started on the final database (15 threads). Its first round repaired hold before
the route, but setup fell to -0.398 ns once the changed nets were routed, so the loop went on to a
second round, which ended with an error at its first repair (record Runs R25c and R25d: the ECO
on the mended RTL)::

    eco_1: start slow setup 0.198 hold -0.219, ..., test_fast setup 3.369 hold -0.162, 846 slew and 708 capacitance violations
    eco_1: placed slow setup 0.185 hold 0.076, ..., test_fast setup 3.107 hold -0.003, 107 slew and 704 capacitance violations
    eco_1: routed slow setup -0.398 hold 0.071, fast setup 3.113 hold 0.036, test_slow setup -0.398 hold 0.071, test_fast setup 3.112 hold -0.005, 318 slew and 706 capacitance violations
    eco_1: far-end buffers 17, pins left for their setup slack 0
    eco_1: slew pins near the kit's limits 104 before and 5 after
    eco_1: router violations 1
    eco_1: antenna violations 0

The first round rerouted 1,324 nets and made 3 macro clock changes; its antenna rounds went from
40 to 4 to 0 nets. The paths behind the -0.398 ns (TNS -2.946 ns) are read in record Runs R25c
and R25d.

ECO and sign-off
----------------

The ECO and sign-off of this database are in record Runs R25c and R25d: the ECO on the mended RTL.
