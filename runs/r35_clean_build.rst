Run R26: the whole flow from a clean checkout
=============================================

Run R26 is one ``make signoff THREADS=15 SIGNOFF_FLAGS=--record`` in a clean clone of commit
dc97773, whose build folder was empty: every stage from synthesis to the ECO's GDS ran, then
sign-off and the project's checks side by side. It is the sign-off run that the requirements
define. The RTL is that of release 1.1; the flow differs from release 1.1's only in comments.

Stages
------

.. list-table:: Stages of run R26 (slow corner, functional mode; hold is the worse corner)
   :header-rows: 1

   * - Stage
     - Ended
     - Setup (ns)
     - Hold (ns)
     - Other
   * - synthesis
     - 13:16
     - -
     - -
     - 73,120 cells
   * - placement
     - 13:55
     - +0.322
     - -0.496
     - 99,496 cells; scan chains of 1,766 and 1,767 flip-flops
   * - clock tree
     - 14:05
     - +0.190
     - -0.040
     - engine 0's path memory 0.409 ns early
   * - global route
     - 15:12
     - -6.021 (TNS -7.492)
     - -1.108
     - overflow 11, 6 antenna nets
   * - detailed route
     - 16:18
     - -
     - -
     - 0 router violations, 4 antenna nets
   * - final
     - 16:21
     - -4.294 (TNS -6.056)
     - -0.840
     - 4 antenna nets
   * - ECO, round 3 of 3 kept
     - 18:24
     - -0.691 (TNS -0.691)
     - +0.022
     - 3 router violations (Metal5 shorts to VSS), 0 antenna nets

The run started at 13:15. Its placement, clock tree and stage reports are those of run R25 (which
ran those stages with 10 threads). The placements are not the same: of 99,508 instances, one
register, ``g_engine[1].u_engine.u_trellis.step_word[58]$_DFF_P_`` (``sg13g2_sdfrbpq_1`` at
2824320 412020), is turned R0 in run R25's and MY in run R26's, and after the clock tree 46
instances stand elsewhere and run R26 has one more. Both were read from the two databases with
OpenROAD.

Global route
------------

From the clock tree on the two runs part. The whole-design reroute against congestion, which took
run R25b's layout from an overflow of 35 to none in 11 minutes, stopped here after 86 of its 100
rounds with an overflow of 6 and 27 minutes::

    [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number
    of times the total overflow can be increased.

and the incremental route after the repairs ended with an overflow of 11 (Metal5 and TopMetal1),
in the strip between the path memories' row and the combining banks, around x = 1,040 to
2,920 um and y = 195 to 290 um. The detours cost the stage its timing: the worst setup path runs
from bank 7's capture register ``capture_data[20]`` into its BIST compare's ``fail`` register
through ``_114568_`` (``sg13g2_nor4_2``), whose net carried 0.630 pF and switched in 8.1 ns
(-6.021 ns), and the clock branch of bank 6's capture registers came in about 2 ns late, so that
bank 6's ``capture_data[0]`` missed hold by 1.108 ns.

ECO rounds
----------

.. list-table:: ECO rounds of run R26 (routed figures, functional and test scenes)
   :header-rows: 1

   * - Round
     - Setup, slow (ns)
     - Hold, slow and fast (ns)
     - Test hold, slow and fast (ns)
     - Nets rerouted
     - Pins near slew limits
     - Router violations
   * - 1
     - -2.462
     - +0.056, +0.044
     - +0.056, +0.023
     - 1,252
     - 15
     - 5
   * - 2
     - -1.016
     - +0.053, +0.048
     - +0.053, +0.025
     - 219
     - 4
     - 3
   * - 3
     - -0.691
     - +0.055, +0.050
     - +0.055, +0.022
     - 41
     - 1
     - 3

Round 1 made both clock moves (engine 0's path memory on a copy of its gate, and a delay cell,
``eco_1_port_clock0``, in front of the register port's ungated branch), and rounds 2 and 3 made
none. Each round's repairs gained on the compare path, but its net stays long, and the loop kept
round 3, the best score (-1.382 ns) among rounds that all left router violations::

    eco: results of eco_3, score -1.382 ns

Its one failing endpoint is ``u_xbar.g_bank[7].g_combining.u_port.u_compare.fail$_DFFE_PN0P_/D``,
-0.691 ns. Its three router violations are shorts to VSS on Metal5, at y = 267.0 to 268.2 um and
x = 2,742.6, 2,753.5 and 2,806.9 um, in the same strip, on ``u_xbar.capture_data[428]``,
``net18687`` and ``net28089``. The loop took 2 hours 3 minutes.

Sign-off and the project's checks
---------------------------------

Sign-off ran in the same ``make signoff`` from 18:25, beside the project's checks, and ended at
20:02 (DRC took 84 minutes)::

    SIGNOFF FAIL eqp (not signed off): 24 passed; failed: routing, lvs, slack, electrical;
        not applicable: lock, frozen, rebuilt, levels, faults, record

The make target ended with status 2; the whole run took 6 hours 33 minutes. DRC, LVS's other 11
items, gate simulation, equivalence, IR, mutants (90% and 85%), coverage (99.5% of lines, 99.4% of
branches), clocks, power (88.91 mW) and goals passed; record was not applicable, since the run
wrote its 18 figures to ``runs/signoff.csv`` (setup -0.691 ns, hold +0.025 ns, 1,939,210 um2 of
cells, 8.29 m of wire). The failed groups::

    FAIL  electrical   22 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clk_core_balance129/X 340.8 fF (at most 300)
        (the same pin in shift and memory BIST, and at the typical corner at 305.2 fF)
    FAIL  slack        55 of 57 items passed
        fail setup/func/slow_1p08V_125C: -0.69068 ns (at least 0), u_xbar.g_bank[7].g_combining.u_port.capture_data[60]$_DFF_P_/Q
            to u_xbar.g_bank[7].g_combining.u_port.u_compare.fail$_DFFE_PN0P_/D; 1 of 30979 endpoints miss
        (the same path in memory BIST)
    FAIL  routing      4 of 6 items passed
        fail shorts: 2 shorts: VSS to net18687 on Metal5 at 2742.720 267.600 um, VSS to net28089 on Metal5 at 2753.600 267.600 um
    FAIL  lvs          11 of 12 items passed
        fail shorts: 1 shorts: VSS [_056855_/VSS (1515.36, 512.19)] with net18687 [_069848_/B (2667.36, 810.81)]
            with net28089 [_106749_/B (2780.64, 232.47)]

``clk_core_balance129`` (``sg13g2_buf_1``, the last stage of a balance chain) stands at
(2572.8, 223.0) um and drives only bank 6's capture clock gate ``u_gate_part3``, 62 um away; its
net carries 340.8 fF, the wire of a detour. The worst hold in sign-off is +0.025 ns (shift and
memory BIST, fast corner, ``scan_in[4]`` to the register port's ``request_wdata[6]``).

Of the project's checks, the four-state check, the proofs, scan shift, the skew script (12 of 12
macros 0.544 to 0.689 ns early; slow skew 2.644 ns, the latest register at 6.051 ns against a mean
of 3.790 ns; which register that is was not read out) and flat timing of the shift mode passed; flat timing of the functional and
memory BIST modes failed at -0.691 ns. The power ratio passed at 1.34 (power virus 85.62 mW over
workload 63.67 mW), and the IR script at 14.8 mV worst at 1.25 times each run's power (memory
BIST, VSS; workload 6.7 mV, power virus 8.5 mV). ``runs/r35_power_virus_drop.png`` is the
power-virus run's drop map, drawn by the IR script. ``make views views_readback THREADS=4`` on the
ECO database, beside sign-off, wrote 14 views and read them back with 0 problems, and ``make
integration_tables`` wrote the integration notes' tables from them.

``signoff run --only slack,electrical,routing,lvs --out`` (a folder of its own) on this build,
with the misses entered as rows of ``signoff/pending``, gave each of the four groups as open under
its row::

    SIGNOFF PARTIAL eqp (not signed off): 0 passed; open: routing, lvs, slack, electrical; ...
