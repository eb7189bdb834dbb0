ECO repair of both modes in one session
=======================================

The ECO loop of run R19b repaired in two sessions a round: the functional session (slew, setup,
hold in ``func.sdc``) and the test session (hold in ``mbist.sdc`` with ``scan_en`` free, which
covers shift and memory BIST). The test session could not see functional setup, and its hold cells
on the scan inputs into the register port broke the functional ``set_max_delay`` of those inputs
(sign-off: ``scan_in[3]`` to ``u_reg_port.request_address[13]`` at -0.454 ns, through two delay
cells of 0.67 and 0.75 ns).

One session, four scenes
------------------------

OpenROAD's timer here keeps several modes as scenes. An ECO session now loads the functional mode
at the slow and fast corners and a test mode (``mbist.sdc``, ``scan_en`` free) at both, and runs
``repair_design``, setup repair and hold repair once over all four. On a three-cell case with 0.9 ns
of functional setup slack and 1.44 ns of test-mode hold to fix, hold repair inserted nothing
(RSZ-0064); with ``-allow_setup_violations`` it inserted six cells and functional setup went to
-2.743 ns, so the hold repair does weigh the other mode's setup. Three details of the tool shaped the
script:

- Constraints go to the mode of the command scene, and ``read_sdc -mode`` alone does not switch
  it. The session calls ``sta::set_cmd_scene`` before each mode's constraints; without it both
  files landed in one mode and the session stopped (ORD-2018).
- The port-budget helper that the constraints source keeps one list of ports with a referenced
  input delay for the whole session, and refused the second mode's. The list is cleared between
  the two modes.
- In the test mode, ``set_false_path -from scan_en`` is added for the repair only. The enable is
  constant in shift and in memory BIST, so no sign-off mode times its paths, and left free they
  failed setup by up to 1.2 ns into the clock gates' scan enables.

Two faults of the old session were found on the way and fixed:

- A net that ``repair_design`` changed lost its extraction, and without a source of estimates it
  had no wire at all (EST-0027). A buffer then looked able to drive eight loads of bank 5's
  ``A_DIN[43]`` at 0.148 ns, and routed to 1.41 ns; every rebuffering move failed (1,447 times
  RSZ-0075). The placement estimate now serves the changed nets, and the rest keep the extraction.
- The extraction is read before the constraints, since the port budgets take their reference
  register from the clock arrivals when the constraints are read. Read the other way round,
  functional setup of round 1's database came out at -0.826 ns against sign-off's -0.454 ns.

A hold cell that still has failing setup through it after the repair is removed again; none was
on this run. The loop (``flow/eco.sh``) now runs one session a round, and the macro clock trim
(record Early macro clocks trimmed on routed wires) runs at its start.

Result on run R19b's final database
-----------------------------------

One session of commit f3cbbae, 3 threads, 77 minutes: 884 nets rerouted, 0 router violations, 6
antenna nets. Before the route, on the input's extraction and estimates of the touched nets:

.. list-table:: Slack before the detailed route (ns)
   :header-rows: 1

   * - Scene
     - Start, setup and hold
     - After repair and legalization
   * - func slow
     - -0.459, -0.086
     - -0.421, 0.084
   * - func fast
     - 3.251, -0.149
     - 3.100, 0.050
   * - test slow
     - -0.460, -0.719
     - -0.421, -0.032
   * - test fast
     - 3.250, -0.348
     - 3.250, -0.074

Slew misses against the flow's 0.8 ns fell from 488 to 181. The routed result was timed by
sign-off (``--only slack,electrical,clocks``):

.. list-table:: Sign-off of the two ECO forms on run R19b's final database (ns, slow unless named)
   :header-rows: 1

   * - Item
     - Functional and test sessions (round 1)
     - One session of both modes
   * - func setup
     - -0.454 (13 endpoints, -3.06 in all)
     - -0.442 (2 endpoints)
   * - func hold, slow and fast
     - 0.088, 0.050
     - 0.092, 0.034
   * - shift setup and hold
     - 1.647, 0.087
     - 1.663, -0.112
   * - mbist setup and hold
     - -0.383, 0.088
     - -0.442, -0.112
   * - shift and mbist hold, fast
     - 0.050
     - -0.097
   * - macro pins over the slew limit
     - 5
     - 3

The test-mode hold misses are three scan inputs into the register port. With functional setup
there at +0.19 ns the hold cells no longer fit, since the port's test clock arrives 0.6 ns after
the registers' mean on this clock tree; the clock-tree fix of record Timing as signed off removes
that lateness for later runs. The setup misses are ``u_combiner.tag_read[0]`` to
``entry_data[9]`` (-0.442 ns, estimated -0.14 ns before the route) and ``slot_free_id[0]``
(-0.249 ns). The merged script, with the macro clock trim (commit 954fecc's ``flow/eco.tcl``), was run once
on the same database with 3 threads. It gave the same figures as commit f3cbbae before the route,
trimmed engine 0's path memory (one change), rerouted 898 nets to 0 router violations and left 3
antenna nets. Its own report on the routed extraction::

    slow  setup  -0.435 ns (tns    -0.689)   hold   0.092 ns
    fast  setup   3.121 ns (tns     0.000)   hold   0.034 ns
    routed slow setup -0.435 hold 0.092, fast setup 3.121 hold 0.034, test_slow setup -0.436
        hold -0.111, test_fast setup 3.245 hold -0.096, 288 slew and 704 capacitance violations

The project's clock-skew script passes on that database: 12 of 12 macros 0.537 to 0.676 ns early
at the slow corner, register skew 1.051 ns slow and 0.545 ns fast. Sign-off was not run on it. The
704 capacitance misses are the macro outputs, whose views in the platform carry a limit that no
load meets; sign-off reads the kit's views and passes them.

Choice of round
---------------

The loop took the last round's files even after a round that had gained nothing, so a worse
round could become the ECO's result. Each round is now scored by the sum of the negative figures
on its routed line (setup and hold of the four scenes; -1.078 ns for the session above), with
fewer antenna nets deciding between equal scores. The loop stops after a round that does not
beat the best by 5 ps, or that touched no net, and the best round becomes ``eco.*``. The choice was
run with a stand-in for the session that writes given report lines: of three rounds scored -1.078,
-0.610 and -1.010 ns it took the second, and a report without a routed line stopped the loop with
an error.
