Early macro clocks trimmed on routed wires
==========================================

The clock tree stage sizes each macro's early branch (up to four delay stages and a buffer at the
pins) on placement estimates. The routed wires then move the macros against the registers, and
the project's skew script, which wants every ``A_CLK`` 0.5 to 0.7 ns ahead of the registers' mean
arrival at the slow corner, failed on run R17's ECO database (4 of 12 inside, 0.507 to 0.793 ns)
and on run R19b's final database, where engine 0's path memory was 0.730 ns early:

.. code-block:: text

   slow: 14018 registers, insertion delay mean 3.766 ns (3.392 to 4.423), skew 1.031 ns
   FAIL clock_skew: 11 of 12 macros clocked 0.5 to 0.7 ns early at the slow corner, slow skew 1.031 ns, ...

The change
----------

``flow/macro_clocks.tcl`` trims the branches at the start of each functional ECO session, after
the session has read its input's own extraction and before any repair. It reads each macro's clock
arrival and the registers' mean as the skew script does. A macro inside the window is left alone,
and when every macro is inside, the session runs exactly as before. A macro outside it gets, one
step at a time, the resize of one stage among ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1``, ``2_1``
and ``3_1`` whose timed result is nearest 0.6 ns, or else a stage added or removed at the pin end,
or else its source moved to a later or earlier buffer of its own tree. A resize is taken only where
the wider cell fits its own stretch of row, and a resize of the first stage only when no later
stage reaches the window, since the first stage sits on the source net. Each step is timed on the
old extraction with placement estimates of the nets whose pins changed. The changed cells are then
legalized with all other cells locked, their nets estimated again, and the ECO's own reroute takes
every net whose pins changed.

The estimator estimates a single net only after it has estimated the whole design, and from then
on it counts each edit as a net to estimate again, so that the next ``repair_design`` stopped with
``[ERROR EST-0104] inconsistent parasitics state``. When it changes anything, the trim therefore
estimates the whole design and reads the input's extraction again, both before its first step and
after its last. The repairs of that session then start with the estimator active, so the nets
that they change are estimated instead of carrying no wire.

Run R19b's final database
-------------------------

Two functional ECO sessions (3 threads) started from run R19b's final database, each followed by
the skew script on its output and that output's own extraction. The first ran an earlier state
of the trim that left the resized cell to legalization. It took engine 0's second stage from
``sg13g2_buf_2`` to ``sg13g2_dlygate4sd1_1``, which the legalizer moved 10.6 um, and predicted
0.553 ns. The second ran the trim as committed. It took the first stage from
``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd2_1`` in place and predicted 0.646 ns. Its reroute
took the clock gate's net to that stage as well.

.. list-table:: Macro clock ahead of the registers' mean at the slow corner (ns), extracted
   :header-rows: 1

   * - Macro
     - Final database
     - First session
     - Second session
   * - engine 0 path memory
     - 0.730
     - 0.565
     - 0.651
   * - engine 1 path memory
     - 0.641
     - 0.639
     - 0.639
   * - engine 2 path memory
     - 0.651
     - 0.651
     - 0.651
   * - output buffer
     - 0.642
     - 0.646
     - 0.646
   * - queue bank 0
     - 0.657
     - 0.660
     - 0.660
   * - queue bank 1
     - 0.565
     - 0.570
     - 0.570
   * - queue bank 2
     - 0.658
     - 0.665
     - 0.665
   * - queue bank 3
     - 0.675
     - 0.675
     - 0.675
   * - combining bank 4
     - 0.592
     - 0.595
     - 0.591
   * - combining bank 5
     - 0.575
     - 0.578
     - 0.577
   * - combining bank 6
     - 0.582
     - 0.584
     - 0.583
   * - combining bank 7
     - 0.533
     - 0.537
     - 0.536
   * - macros inside 0.5 to 0.7 ns
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - register skew slow, fast
     - 1.031, 0.528
     - 1.051, 0.545
     - 1.046, 0.542

Engine 0's clock arrived 12 ps earlier than predicted in the first session and 5 ps earlier in
the second. The untouched macros moved by up to 7 ps, and the registers' spread by 0.015 to
0.020 ns, with the sessions' own repairs and reroutes. The second session's skew script ended:

.. code-block:: text

   PASS clock_skew: 12 of 12 macros clocked 0.5 to 0.7 ns early at the slow corner, slow skew 1.046 ns, ...

.. list-table:: The two sessions, by their own reports
   :header-rows: 1

   * - Figure
     - First session
     - Second session
   * - slow setup, TNS
     - -0.435 ns, -0.707 ns
     - -0.428 ns, -0.746 ns
   * - hold slow, fast
     - +0.061 ns, +0.034 ns
     - +0.060 ns, +0.033 ns
   * - nets rerouted, router violations, antenna nets
     - 746, 0, 6
     - 734, 0, 4

On both sessions' outputs, where all 12 macros are inside, the trim measured the same 12 figures
as the skew script, made no change and left every net's pins as they were. Sign-off's clock group
on the first session's output passed 26 of 27 items. The one failure is the port registers'
spread in the memory BIST mode at the slow corner (0.602 ns against 0.5 ns, at
``u_reg_port.reg_rdata[15]``), which the macro branches do not feed.

Register skew
-------------

The trim reaches the registers' spread only through the macro branches' loads on their source
nets, a few picoseconds. On the final database the 12 earliest registers (3.392 to
3.404 ns) hang on three leaf buffers of engine 1's clock gate, the next come at 3.460 ns, and the
latest (4.41 to 4.42 ns) are combiner registers behind inferred clock gates, with 587 registers
more than 0.3 ns after the mean and 21 more than 0.3 ns before it. A delay cell ahead of those
three leaf buffers would take about 0.07 ns off the spread. The rest comes from the gated branches
that arrive late, which the tree's balancing can only follow, not pull in.

Not checked
-----------

Only sign-off's clock group was run, on the first session's output. Neither session was followed
by a test session. On a routed result the trim has only resized a stage. Stage removal ran only in
a trial on the final database with the window moved to 0.85 to 0.95 ns, before the row fit was
added, and adding a stage or moving a source has not been taken on any database.
