ECO as a loop on its own extraction
===================================

Run R16's ECO repaired on the final stage's parasitics and then rerouted 1,932 nets, so the nets
that its own route lengthened were never looked at again. Sign-off of that database found the
combiner's ``entry_data[137]`` register driving 660 fF against 300 fF and a combining bank's BIST
enable at a slew of 5.33 ns, neither of which the final database had. The ECO also read sign-off's
extraction where one was present, which belongs to the ECO's own earlier database and not to the
final one that it starts from. Hold in the shift and memory BIST modes was never repaired, since the
flow's constraints are the functional ones with ``scan_en`` left free, and the scan inputs' paths
into the register port exist only with ``test_mode`` set.

The change
----------

``flow/eco.tcl`` is now one session of a loop that ``flow/eco.sh`` drives. Each session reads a
routed database with that database's own extraction and nothing else, repairs, routes the nets
that the repair touched, repairs antennas once if the route broke any, fills, and extracts. The
functional session repairs slew, capacitance, setup and hold. The test session reads the memory
BIST constraints with ``scan_en`` left free, which covers the hold paths of both test modes, and
repairs hold only. The two cannot share a session, because sign-off's constraint procedures refuse
a second input delay on a port that already has one with a reference pin. A round is a functional
and a test session; the loop runs up to three rounds and stops after a round that touched no net
or gained less than 5 ps of slow setup and hold. The last session's files become ``eco.*``.

The same change fixed the fast corner's parasitics of every stage. ``adjust_rc`` scales against
the extraction that it last scaled, so the fast SPEF, written after a second extraction, held
0.786 of nominal capacitance instead of 0.88 (20,000 nets of run R16's final database). Both
corners are now scaled from one extraction: 1.120 and 0.880 of nominal on the same nets.

Run R17
-------

Run R17 takes run R16's final database (commit dc6584b's flow through the final stage) through the
loop of commit e556764 on 8 threads. Its first functional session:

.. list-table:: Run R16's final database and the first functional session of run R17
   :header-rows: 1

   * - Figure
     - Final database (extracted)
     - After the session (its own extraction)
   * - slow setup, TNS
     - -1.365 ns, -106.7 ns
     - -0.732 ns, -7.07 ns
   * - hold slow, fast
     - -0.262 ns, -0.090 ns
     - +0.037 ns, -0.042 ns
   * - pins over the flow's slew limit (0.8 ns) and the kit's
     - 1,645
     - 354
   * - antenna nets
     - 462
     - 68
   * - router violations
     - 0
     - 1

The repair added 153 buffers, resized 419 cells and added 142 hold buffers, as run R16's ECO did,
and the route of the 1,932 touched nets reached 0 violations in 28 passes. The antenna round then
put in 1,190 diodes for 462 nets and reran the router from 37,231 violations; it took the full 64
passes to reach 1 and left 68 antenna nets. That round took most of the session's 1 h 36 min of
routing. The capacitance count (704, then 706) is almost all macro data outputs, whose views give a
limit of 6.4e-14 pF that sign-off lists as a macro pin exception.

The test session found 130 endpoints missing hold in the test modes (worst -0.479 ns slow and
-0.250 ns fast, the scan inputs into the register port) and put in 112 hold buffers. Its route
reached 1 violation and held it to the 64th pass; its antenna round (72 nets, 116 diodes) was
stopped after 12 passes at 54 violations, for time. The loop did not reach its second round.

Sign-off of the first functional session's database
----------------------------------------------------

The first functional session's files were copied to ``eco.*`` and streamed to GDS, and ``signoff
run signoff/eqp.toml -j 6`` and the project's checks ran on them by hand, since the loop had not
written its stage stamp. The TopMetal1 track setting and the strap fix came later and are not in
this layout.

.. list-table:: Sign-off of run R16's ECO and of run R17's first ECO session
   :header-rows: 1

   * - Check
     - Run R16
     - Run R17
   * - slack, setup (func and mbist, slow)
     - -1.050 ns, 15 endpoints
     - -0.732 ns, 19 endpoints, -3.55 ns in all
   * - slack, hold func
     - -0.099 ns slow, -0.056 ns fast
     - met at slow, -0.055 ns fast (4 endpoints)
   * - slack, hold shift and mbist
     - -0.432 ns slow
     - -0.477 ns slow, -0.247 ns fast (not yet repaired)
   * - electrical, slow corner
     - 28 slew and 5 capacitance pins
     - 18 slew and 2 capacitance pins
   * - antenna
     - 462 nets
     - 68 nets
   * - routing and lvs
     - 3 shorts, 1 TopMetal1 spacing
     - 1 Metal5 short, no spacing miss
   * - drc
     - TM1.a and TM1.b
     - TM1.a at the strap's end
   * - project checks
     - power ratio 1.35, IR drop 12.9 mV; clock skew and flat timing fail
     - power ratio 1.35, IR drop 12.9 mV; clock skew (4 of 12 macros, skew 0.790 ns) and flat timing fail

Bench, gate simulation, equivalence, mutants, coverage, crossings, clocks, constraints, power, IR
drop, grid and macros pass, as on run R16. The worst slew pin is still combining bank 6's BIST
enable (5.54 ns), on the net of the bank's ``run_q`` register, which drives 664 fF. The register
sits 220 um north of the macro's pin on the south edge, and the net was under its limits in the
final database, so the session's own route made it long; the route itself was not inspected.
Repairing it is the next round's work, which run R17 did not reach. The one short is the router violation
that the session's route left after 64 passes.

What is not settled
-------------------

An antenna round after a route costs the router most of a session and leaves some nets, so the
antenna repair now also runs on the global route (record Calibrated estimates, antennas and
overflow at global route), which leaves the ECO only the few nets that the detailed route breaks.
The router's single stuck violation in both sessions was not traced. The loop's stop rule was not
exercised, since the run did not reach a second round.
