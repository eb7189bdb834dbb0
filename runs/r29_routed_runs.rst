Runs R22 and R23 on routed wires
================================

Run R22 is the first run to go through the whole flow with the functional mode timed as sign-off
times it, the port buffers, the held macro ties, the register port's own test clock and the
one-session ECO. Run R23 adds the chain removal at placement, the two RTL changes and the antenna
rounds (record Repair chains at placement and two RTL paths). Both ran with 8 threads.

Run R22
-------

Run R22 is a ``make signoff`` of commit cb8152d's flow through the final stage, resumed at commit
4021e7a from its clock-tree stamp, with commit 5ac7328's ECO loop. Global route repaired setup to
-0.241 ns with no overflow. The detailed route ended with no router violations, 127 antenna nets
before its one antenna round and 24 after it. The final stage read -0.149 ns (TNS -0.295 ns) on the
extracted wires, hold -0.103 ns at the fast corner, at scan data inputs.

.. list-table:: ECO rounds of run R22, routed extraction (ns)
   :header-rows: 1

   * - Round
     - Setup, func and test, slow
     - Hold, worst scene
     - Nets rerouted
     - Macro clock changes
     - Antenna nets
   * - 1
     - -0.010
     - 0.046
     - 792
     - 3
     - 15
   * - 2
     - 0.022
     - 0.048
     - 60
     - 1
     - 3
   * - 3
     - 0.005
     - 0.050
     - 26
     - 0
     - 1

Rounds 2 and 3 both score zero on slack, and round 3 was taken for its single antenna net
(``net23033``). The rounds took 36, 26 and 25 minutes.

Run R23
-------

Run R23 is a ``make signoff`` of commit b49c441 from a clean checkout, moved to commit f24080a
while global route ran, so that its route took the antenna rounds. No input of a stage before the
route differs between the two commits.

.. list-table:: Run R23 by stage (slow corner, ns)
   :header-rows: 1

   * - Stage
     - Setup
     - TNS
     - Hold, slow and fast
     - Other
   * - placement
     - 0.308
     - 0
     - estimates before the tree
     - scan chains 1,763 and 1,764
   * - clock tree
     - 0.260
     - 0
     - 0.090, 0.050
     - 12 of 12 macros 0.504 to 0.660 ns early; register port's test clock 4.022 ns against the
       registers' 4.059 ns
   * - global route
     - 0.019
     - 0
     - -0.028, -0.091
     - overflow 0, 1 antenna net
   * - detailed route
     - 0.019
     - 0
     - -0.028, -0.091
     - 0 router violations; antenna nets 119, 17, 3 and 0 over three rounds
   * - final, extracted
     - -0.052
     - -0.052
     - -0.041, -0.109
     - 0 antenna nets

The final stage's one setup endpoint is a clock gate's enable (``_113659_/GATE``). Its hold misses
are scan data inputs and the combiner's ``slot_word`` registers, which the ECO repairs on the
extracted wires. Neither the scheduler's nor the combiner's changed path is among the five worst
setup endpoints.

Mutants after the RTL change
----------------------------

Sign-off draws its mutants from the design, so the changed RTL drew a new set. CI of commit
b49c441 caught 25 of 30 (83.3%, at least 85%). Two bench changes followed. The workload and GMSK
runs now hold the ``MAX_CYCLES`` registers to the longest time seen at the ports from a burst's
last beat to its record, which catches a dispatch time that loses bit 18 (it read 65,535 cycles).
A memory BIST run with stuck bits planted in five macros (``+test=mbist_fault``) expects exactly
those five fail bits, which catches a bank whose compare never runs. The planted bits go through
the macro models that sign-off's simulations use, a wrapper that reads the kit's behavioural core
through a stuck bit and behaves as the kit's model when none is planted. On a clone of commit
6c42544 the mutant check caught 27 of 30 (90%). Gate simulation with these models passes 24 of
24 items on run R22's netlists.

Three mutants survive, and no test was written for them:

- ``u_combiner.group_entry[1]`` stuck at 0 in the compare for entry 1 differs only when
  ``group_entry`` is 3, and it is loaded only from the free entry, 0 to 2. A k-induction proof of
  ``group_entry != 3`` passed in a scratch copy, and the same proof of ``!= 2`` failed.
- Engine 0's path-memory read register enable stuck at 1 loads the macro output every cycle, and
  the output changes only on a read. A scratch check over the 12 bench runs counted 97,797 reads,
  97,767 writes and no cycle with both.
- Engine 1's path-memory BIST read enable stuck at 1 changes the output on BIST writes, whose data
  the controller never compares. The mutant passes both BIST runs.

Sign-off of run R22
-------------------

``make signoff`` went on to sign-off of round 3's database and to the project's checks. Sign-off
gave SIGNOFF FAIL with 25 checks passing. Slack and clocks failed only because the pending rows
for them matched nothing that failed: setup and hold pass in every mode at every corner, and so do
the port skews. Antenna (one net, ``net23033`` on Metal3 at a bank 6 scan enable, ratio 399.26),
electrical and record stayed open under their rows. DRC passed in 90 minutes, and LVS, routing,
gate simulation, equivalence and the mutants (26 of 30, the frozen RTL's draw) passed. Every
project check passed: four-state reset, scan shift (8 chains of 1,763), clock skew (12 of 12
macros 0.519 to 0.694 ns early, register skew 0.819 ns slow and 0.429 ns fast), flat timing of
the three modes, power ratio 1.35 (86.37 mW over 64.15 mW) and IR drop (worst 11.8 mV at 1.25
times each run's power).

The electrical misses were 71 pins at the slow corner in each mode, worst ``_113411_/SCE`` at
3.361 ns against 2.507 ns, and three macro data pins at the typical and fast corners
(``A_DIN[37]`` of bank 5, 0.505 ns against 0.476 ns typical). The slow pins sit on scan-enable
nets, each driven by an ``sg13g2_buf_2`` across 1.6 to 2.4 mm. ``repair_design`` works in the
command scene's mode only. The ECO's command scene is the functional mode, where ``scan_en`` is
held at 0 and those nets have no slew, so its four-scene repair never saw them. On round 3's
database a second ``repair_design`` with the test scene as command scene buffered 245 nets and
brought ``_113411_/SCE`` to 0.857 ns, and the count of pins over the flow's 0.8 ns limit fell from
790 to 286 (commit 5e45233). The typical and fast macro pins were not looked at.

Hand-off views of run R22
-------------------------

``make views`` and ``make views_readback`` ran on run R22's ECO database with 4 threads, as a
rehearsal of the hand-off on the current scripts. All 14 views were read back with no problem
(OpenROAD for the abstract and the Liberty models, OpenSTA for the netlists, parasitics and each
mode's constraints, KLayout for the GDS against the abstract). The Liberty models agree with the
block's own port timing without on-chip variation to within 2 ps at every corner, and each mode's
stand-alone constraints leave no endpoint unconstrained. The GDS has 232 labelled pin shapes, 10
of them supply taps, nothing on TopMetal2 and no metal fill. ``make integration_tables`` then
rewrote the tables of the integration notes from this database. These views are not the release's,
since run R22 is not signed off.

ECO of run R23
--------------

The first round of run R23's ECO (commit 1472f27, with the test-mode slew repair) rerouted 955
nets and read, on its own extraction::

    routed slow setup 0.135 hold 0.077, fast setup 3.070 hold 0.041, test_slow setup 0.157
        hold 0.077, test_fast setup 3.335 hold 0.041, 223 slew and 705 capacitance violations

with no router violation and antenna nets going 32, 3, 1 and 0 over its three antenna rounds.
Sign-off's antenna and electrical checks alone (``--only electrical,antenna -D stage=eco_1``)
pass antenna. Electrical leaves 13 slow-corner pins in each mode, the combining banks' data
inputs (bank 7 ``A_DIN[49]`` at 0.733 ns against the macro's 0.595 ns) and one clock gate's scan
enable at 2.633 ns against 2.507 ns, and 9 pins at the typical and fast corners. The scan-enable
misses fell from 71 pins to one. The data inputs were not traced further.

The loop's second round (+0.124 ns, no antenna net) scored the same and the first round became
the ECO's result. In the sign-off that followed, every check that had reported when this record
was written passed, electrical aside, among them slack (57 of 57 items), clocks, antenna, LVS,
gate simulation and mutants (the new bench's draw on the changed RTL). The project's checks all
passed: clock skew 12 of 12 macros 0.535 to 0.689 ns early, power ratio 1.35 (84.47 mW over
62.56 mW), IR drop 11.8 mV. DRC (88 minutes) and goals passed, and the verdict was SIGNOFF OPEN
with 28 checks passing, electrical and record open under their rows.

