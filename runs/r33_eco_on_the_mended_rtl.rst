Runs R25c and R25d: the ECO on the mended RTL
==============================================

Runs R25c and R25d take run R25b's final database (commit ceba2ce's RTL, commit 4a8a57f's flow
to the final stage; record Run R25: a clock wire round the path memory row) through the ECO loop
with 15 threads: run R25c with the ECO of commit 4c94f19, run R25d with that of commit 64865a5,
whose only change is how the loop chooses its result. Each starts from the final stage's
database, since the stage stamps cover the ECO's scripts.

Run R25b's second round
-----------------------

Run R25b's second ECO round did not stop with the session: it ended at its first repair with an
error::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 136 EST-0104

In both rounds the clock trim found engine 0's path memory outside its window (about 0.42 ns early,
with no stage left to remove), estimated the whole design and read the round's extraction back.
The first round then trimmed three other branches and estimated their nets over the extraction;
the second changed nothing and went straight to the repair, which stopped. The ECO now estimates
the whole design and reads its extraction again after a trim that changed nothing (commit
05f7e5d), and every later round's repair ran. Which edit the estimator counted was not traced.
The comment above that step in ``flow/eco.tcl`` first named the removal of the fillers, which
was not confirmed; it now says only what was seen.

Setup after the first round's route
-----------------------------------

The first round's -0.398 ns (run R25b) is engine 1's ``mod`` register to its traceback's
``reliability`` registers, 13 endpoints, 2.946 ns in all. The path runs through a buffer that the
round's repair added, ``fanout27560`` (``sg13g2_buf_2``), which legalization left at one corner
of its eight loads, spread over 370 by 310 um::

    fanout27560/X (sg13g2_buf_2)   8 loads   0.386 pF   slew 1.220 ns   0.981 ns
    _057034_/Y (sg13g2_inv_1)                           slew 0.493 ns   0.732 ns
    ...
    reliability[1]$_DFFE_PP_/D     arrival 11.719 ns, required 11.321 ns, slack -0.398 ns

The net was routed 973 um long. Timed on the placement estimate after legalization, the round
read +0.185 ns; the route's extraction gave the buffer 0.386 pF. The second round repairs such a
net on its extracted wires, which is what the loop is for.

Sign-off of the first round
---------------------------

``signoff run --only timing -D stage=eco_1`` on run R25b's first round, before any change above,
found, besides the setup paths::

    fail hold/shift/fast_1p32V_m40C: -0.004221 ns, scan_in[3] to u_reg_port.request_wdata[2]$_DFFE_PP_/SCD
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _095524_/A 3.127 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_xbar.g_bank[6].g_combining.u_port.capture_data[12]$_DFF_P_/Q 651.7 fF (at most 600)

The slew and capacitance pins are one net, bank 6's ``capture_data[12]``, whose driver lies 476
um from its inverter loads and which the router laid 1,596 um long; the second round's repair
buffers it. The hold miss is a register port scan data input. The hold repair left it, and the
round's last step, a delay cell in front of each pin that the repair left, gave one only where
the pin's setup slack was 1.0 ns or more; this pin has 0.77 ns in the functional mode, under the
crossing bound from ``clk_core`` to ``clk_reg``. Such a pin now gets ``sg13g2_dlygate4sd1_1``,
about 0.25 ns at the slow corner, where its setup slack is 0.5 ns or more (commit 4c94f19).

Run R25c
--------

.. list-table:: ECO rounds of run R25c (routed figures, functional and test scenes)
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, slow and fast (ns)
     - Test hold, slow and fast (ns)
     - Nets rerouted
     - Pins near slew limits
     - Router violations
   * - 1
     - -0.426 (TNS -3.350)
     - +0.070, +0.043
     - +0.070, +0.031
     - 1,326
     - 6
     - 0
   * - 2
     - +0.180
     - +0.071, +0.043
     - +0.071, +0.031
     - 109
     - 3
     - 0
   * - 3
     - +0.177
     - +0.071, +0.042
     - +0.071, +0.030
     - 19
     - 0
     - 1

The first round gave the register port's pin its short delay cell (``hold delay cells 1``) and
met hold everywhere; its setup is the same engine 1 path as run R25b's. The second round met every
figure with 0 router violations. The third round cleared the last three pins near the slew
limits, the loop's tie-break, and the loop took it as met with nothing open, but its route left a
short::

    violation type: Short
        srcs: net:VSS net:net25821
        bbox = (2671.1000, 267.0000) - (2671.3000, 268.2000) on Layer Metal5

``signoff run --only timing -D stage=eco_2`` on the second round passed electrical (28 of 28
items), parasitics, corners and slack (57 of 57 items).

The loop now reads each round's router violations: a round whose route is clean is taken over one
with violations, whatever the score, and a round counts as met with nothing open only with none
(commit 64865a5). Run on run R25c's three round reports, it keeps round 2::

    eco: round 3 gained nothing (score 0.000 ns and 1 router violations against 0.000 ns and 0)
    eco: results of eco_2, score 0.000 ns

Run R25d
--------

``make eco THREADS=15`` at commit 64865a5 found every stage to the final one unchanged and ran
the loop again from the final database. Its three rounds repeated run R25c's figure for figure,
and the loop kept round 2::

    eco: round 3 gained nothing (score 0.000 ns and 1 router violations against 0.000 ns and 0)
    eco: results of eco_2, score 0.000 ns

The ECO's DEF is byte for byte run R25c's second round (MD5 6458efdbe7a5b784514ae04a209cb227).
The loop took 1 hour 43 minutes: about an hour for the first round, 25 minutes for the second and
14 for the third.

``signoff run --only bench,size,placement,routing,power,timing --record`` on run R25c's second
round (a copy of its database, taken before run R25d overwrote it) wrote ``runs/signoff.csv``:
setup +0.178 ns, hold +0.031 ns, 88.67 mW, 1,932,730 um2 of cells, 8.09 m of wire. Every group
passed but clocks::

    fail port_skew/mbist/slow_1p08V_125C/clk_core: 0.52588 ns (at most 0.5), u_reg_port.request$_DFFE_PN0P_/CLK at 3.058, mean 3.584; 3 of 295 port registers over

In the memory BIST mode the register port is clocked from ``clk_core`` through the test clock
multiplexer, and the clock tree's delay chain at the multiplexer sets the port's mean near the
core registers' mean (at the clock tree, 3.830 ns against 3.953 ns on estimated wires). The port's
own tree clocks its request register early: in the functional mode it is 0.335 ns before the
port's mean on ``clk_reg`` (0.634 ns against 0.969 ns), and in the memory BIST mode 0.526 ns before
the core mean, where the limit is 0.5 ns. The shift mode allows 1.2 ns. A later test clock for the
port would cost hold at its scan inputs, which are timed from the core clock's arrival:
``scan_in[4]`` to ``request_wdata[6]/SCD`` holds by +0.031 ns at the fast corner, the block's
worst.

``make signoff THREADS=12`` at commit 5a8ad36, on run R25d's ECO database, ended::

    SIGNOFF OPEN eqp (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults

DRC passed with 0 violations (97 minutes), and LVS, IR, gate simulation, equivalence, mutants
(90% and 85%) and record passed; clocks failed on the item above only, which its pending row
names. Sign-off's worst setup is +0.178 ns (functional, slow) and its worst hold +0.031 ns (shift
and memory BIST, fast). Of the project's checks, the skew script fails, so the target fails::

    slow: macro clock lead 0.416 ns, outside 0.5 to 0.7 ns at g_engine[0].u_engine.u_trellis.u_path_memory.u_sram.u_macro/A_CLK

Engine 0's path memory branch hangs on its clock gate's output with no stage that the ECO's trim
could remove (0.409 ns at the clock tree, about 0.42 ns in each ECO round). The power ratio is
1.34 (85.39 mW over 63.50 mW), scan shift, flat timing and the four-state check pass, and the IR
script passes: 10.7 mV worst at 1.25 times each run's power (memory BIST, VSS), 8.1 mV in the
power-virus run, against 24 mV. Picture ``runs/r33_power_virus_drop.png`` is the power-virus run's
drop map at 1.25 times, drawn by the IR script.

Not run
-------

The router's short in run R25c's third round was not traced to its cause; run R25d does not keep
that round.
