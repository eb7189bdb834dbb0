Run R25e: a macro's own clock gate and the register port's early branch, in the ECO
===================================================================================

Run R25e takes run R25b's final database (commit ceba2ce's RTL, commit 4a8a57f's flow to the
final stage; record Run R25: a clock wire round the path memory row) through the ECO loop of
commit adca06e with 15 threads. Every stage to the final one was unchanged, so ``make eco
THREADS=15`` ran the loop alone. It answers the two items that run R25d left open (record Runs
R25c and R25d: the ECO on the mended RTL): sign-off's clocks check, where the register port's
request register was clocked 0.526 ns before the core mean in memory BIST, and the project's
skew script, where engine 0's path memory led the registers' mean by 0.416 ns.

The clock moves
---------------

``flow/eco_clocks.tcl`` runs at the start of each ECO session, before the macro clock trim,
and measures the design as loaded.

Engine 0's path memory hangs its branch on its clock gate's output, ``u_gate_part4``, which
also drives the gate's own leaf buffers. With its last delay stage removed by the trim, the
gate's loaded output was the earliest source the trim could reach. A macro behind a gate that
leads by less than the window now gets a copy of the gate, on the same enable nets, driving its
branch alone. The copy is first clocked from the gate's own clock net; it is then moved to the
buffer net up the tree that brings the macro nearest to 0.6 ns, among those within 200 um of the
gate with fewer than 8 loads. On run R25b's final database (stage by stage, on estimates of the
changed nets over the extraction)::

    macro gate copy: ...u_gate_part4_macro for ...u_path_memory.u_sram.u_macro, 0.319 ns early on its gate,
        0.355 ns on its own gate on clknet_leaf_0_clk_core_trunk_west_west_east_west_net,
        0.557 ns on clknet_1_1__leaf_clk_core_trunk_west_west_east_west_net

The lighter load alone gained 0.036 ns there, before legalization (0.067 ns in a trial whose
copy stayed on the gate's clock net, measured after legalization; the comment in
``flow/eco_clocks.tcl`` gives that figure); one buffer level up gained 0.2 ns more.

The register port's tree has one branch that no clock gate drives: the request, ready and
acknowledge flags, the link flag and the port's synchronizers, 12 registers. The branches behind
the port's two clock gates carry the other 74, a gate and a buffer level later. A first-level
branch more than 0.15 ns before the port's mean on ``clk_reg`` at the slow corner gets a delay
cell in front of its buffer, the size that brings it nearest to the mean, tried on each of
``sg13g2_buf_2`` and the three delay cells::

    register port clock: branch clkbuf_regs_3_, 12 registers at 0.669 ns against the port's 1.016 ns
    register port clock: branch clkbuf_0_reg_clk, 74 registers at 1.073 ns against the port's 1.016 ns
    register port clock: eco_1_port_clock0 (sg13g2_dlygate4sd2_1) before clkbuf_regs_3_, 0.933 ns predicted

The moved nets are estimated over the extraction. The trim reads the extraction again whenever it
works, and a first trial, before the moved nets were estimated again at each such read, had the
trim take engine 0's path memory for 0.617 ns early where the estimates gave 0.386 ns; each
read now estimates the moved nets again.

ECO rounds
----------

.. list-table:: ECO rounds of run R25e (routed figures, functional and test scenes)
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, slow and fast (ns)
     - Test hold, slow and fast (ns)
     - Nets rerouted
     - Pins near slew limits
     - Router violations
   * - 1
     - -0.565 (TNS -6.161)
     - +0.075, +0.035
     - +0.075, +0.035
     - 1,311
     - 3
     - 0
   * - 2
     - +0.178
     - +0.076, +0.051
     - +0.076, +0.043
     - 103
     - 1
     - 0
   * - 3
     - +0.180
     - +0.075, +0.051
     - +0.075, +0.043
     - 18
     - 0
     - 0

Round 1 made both clock moves (8 nets), trimmed two bank branches, placed 17 far-end buffers and
one hold delay cell, and routed to 0 router violations and 0 antenna nets after two antenna
rounds. Its setup miss is the same path as in runs R25b and R25c: engine 1's ``mod`` register to its
traceback's ``reliability`` registers, through the repair's buffer ``fanout27560``
(``sg13g2_buf_2``, 8 loads, 0.417 pF, slew 1.320 ns on the round's extraction); the second
round repairs it on the extracted wires. Rounds 2 and 3 made no clock move: on round 1's routed
extraction the port's ungated branch read 1.033 ns against the port's 1.054 ns, and engine 0's
path memory led by 0.650 ns. The loop kept round 3::

    eco: round 3 met every figure with nothing open
    eco: results of eco_3, score 0.000 ns

The loop took about 1 hour 15 minutes (round 1 about 34 minutes, round 2 19, round 3 22).

Sign-off and the project's checks
---------------------------------

``signoff run --only timing -D stage=eco_2`` on round 2, while round 3 ran, passed electrical (28
of 28 items), parasitics, corners, slack (57 of 57), constrained, exceptions and sdc; clocks
passed 27 of 28 items, and the one that failed was its pending row, which names nothing that
fails any more::

    fail pending/*: nothing fails under the pending row eqp:clocks: remove the row

The row is removed, and so is the skew script's row: ``make clock_skew`` on the ECO database
passes, 12 of 12 macros 0.583 to 0.692 ns early at the slow corner (engine 0's path memory
0.650 ns), slow skew 1.182 ns, insertion delay 3.762 ns.

``signoff run --only bench,size,placement,routing,power,timing --record -j 12`` on the ECO
database (its DEF is round 3's, MD5 cc4b4647053a172ead55375675d23ca4) passed every group, clocks
27 of 27 items among them, and wrote ``runs/signoff.csv``: setup +0.179 ns, hold +0.042 ns,
88.68 mW, 1,932,460 um2 of cells, 8.08 m of wire.

``make signoff THREADS=12`` at commit 256ec93 ended::

    SIGNOFF PASS eqp: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC passed with 0 violations (98 minutes); LVS, IR, gate simulation, equivalence, mutants (with
the three port-invisible survivors of earlier runs) and record (20 of 20) passed. Sign-off's
worst setup is +0.179 ns (functional, slow: ``scan_in[2]`` to the register port's
``request_address[4]`` under the crossing bound) and its worst hold +0.042 ns (shift and memory
BIST, fast: ``scan_in[4]`` to ``request_wdata[6]/SCD``). Every project check passed::

    PASS xcheck: 0 of 8 control outputs unknown over 668 core cycles after reset
    PASS scan_shift: lengths 1767 1767 1766 1766 1766 1766 1766 1766, spread 0.1%
    PASS clock_skew: 12 of 12 macros clocked 0.5 to 0.7 ns early at the slow corner, slow skew 1.182 ns, ...
    PASS flat_timing: func, 35283 endpoints, eco.odb     (and shift, mbist)
    PASS power_ratio: 1.34 (power virus 85.40 mW over workload 63.51 mW, at least 1.3), eco.odb
    PASS ir_drop: worst 10.7 mV at 1.25 times each run's power, 24 mV a rail allowed (eco.odb)

The proofs passed (both SymbiYosys tasks of the read latency, the combiner's response tag, and the
scheduler's equivalence). The IR drop is 6.3 mV in the workload run, 8.1 mV in the power-virus run
and 10.7 mV in memory BIST (VSS); ``runs/r34_power_virus_drop.png`` is the power-virus run's drop
map at 1.25 times, drawn by the IR script. ``make views views_readback THREADS=4`` on the ECO
database wrote 14 views and read them back with 0 problems, and ``make integration_tables``
regenerated the integration notes' tables from them.

Not run
-------

The block was not built from an empty folder at one thread count: its synthesis to placement are
run R25's (10 threads), its clock tree to final stage run R25b's (15 threads) and its ECO this
run's (15 threads). The gate copy and the port's delay cell are made by the ECO, not the clock
tree: a clock tree run would build the same early branches again, and each ECO session corrects
them. The six lines of ``flow/eco_clocks.tcl`` that insert the port's delay cell in front of its
buffer repeat the shape of ``add_stage`` in ``flow/macro_clocks.tcl``, which names its cell after
the buffer; the run was made with the code as it stands, so they were not folded together.
