Clock gates split by the taps' parts of the band
================================================

Three runs on a clean machine, each from an empty build:

- Run R15 takes commit b61f6c9 (the flow of run R14 with the ECO's unlocking of resized cells)
  through ``make final THREADS=12 DROUTE_ITERATIONS=20 ANTENNA_ROUNDS=0`` and then ``make signoff
  THREADS=8 DROUTE_ITERATIONS=16 ANTENNA_ROUNDS=0 SIGNOFF_FLAGS=--record``. It was stopped once
  its ECO had written its GDS, before sign-off, since run R16 had overtaken it.
- Run R16 takes commit dc6584b, which splits the clock gates, from run R15's placement (the same
  files through placement) through ``make final THREADS=7 DROUTE_ITERATIONS=20 ANTENNA_ROUNDS=0``
  (its clock tree on 3 threads) and ``make -j4 signoff THREADS=7 DROUTE_ITERATIONS=10
  ANTENNA_ROUNDS=0 SIGNOFF_FLAGS=--record``. It is the first run through ``make signoff`` with an
  ECO database.
- Run R16b takes run R16's final database through the ECO again with the router's default limit
  of 64 passes, on 4 threads.

Synthesis, floorplan and placement of run R15 are identical to run R14's (72,082 cells; placement
-0.082 ns, TNS -0.082 ns, 97,768 cells, 58.8%), as are its clock tree, global route, detailed
route (the same 20 pass counts, ending at 9 violations, in 33 minutes on 12 threads) and final
stage (setup -1.773 ns, hold -1.288 ns slow and -0.593 ns fast on extracted wires).

The cause
---------

Run R14's worst clock slew hung on a leaf whose four registers spread over 636 um of the path
memories' row. On run R15's clock tree, 795 of 5,725 clock nets span more than 200 um (half the
perimeter of the box round their pins and driver), up to 1,789 um for a leaf with four sinks. The
widest are the nets below the clock gates: of the 465 gates, 95 have registers spread over more
than 400 um in x, up to 2,644 um (84 registers), since the registers lie where their data takes
them. The tree builder clusters such a gate's few registers by distance from one root and strings
them on long leaves, and the balance step then adds delay to the whole tree to meet the late ones.

The change
----------

Each gate whose registers lie in more than one of the 16 taps' parts of the band, or on both sides
of the trunk, gets a copy for each further part, with the same clock, enable and test enable, at
the centre of that part's registers; the gate moves to the centre of the part that holds most of
them. 553 copies were made. A first try made the copies before the trunk was grown, when no tap
was known, and split only north from south (112 copies); a second left the path memories, which
sit behind the engines' gates, clocked from the original gate, 0.029 to 0.363 ns early. The macro
branch now starts on the part whose gate is nearest to the macro.

.. list-table:: Run R15 (commit b61f6c9) against run R16 (commit dc6584b)
   :header-rows: 1

   * - Stage
     - Figure
     - Run R15
     - Run R16
   * - clock tree
     - slow setup, TNS
     - -0.643 ns, -48.1 ns
     - -0.211 ns, -6.8 ns
   * - clock tree
     - hold slow, fast
     - -0.017 ns, +0.009 ns
     - +0.076 ns, +0.042 ns
   * - clock tree
     - clk_core register latency, slow
     - 3.791 to 5.075 ns (mean 4.126)
     - 3.217 to 3.723 ns (mean 3.424)
   * - clock tree
     - macros 0.5 to 0.7 ns early
     - 12 of 12 (0.529 to 0.670 ns)
     - 12 of 12 (0.537 to 0.669 ns)
   * - clock tree
     - cells, cell area
     - 105,395, 1,877,877 um2
     - 105,884, 1,892,791 um2
   * - global route
     - overflow
     - 83
     - 54
   * - global route
     - slow setup, TNS; hold slow, fast
     - -0.477 ns, -31.0 ns; -1.098 ns, -0.811 ns
     - -0.323 ns, -1.1 ns; -0.129 ns, -0.183 ns
   * - detailed route
     - violations after each pass
     - 67,729 26,995 25,051 1,254 389 304 201 169 145 137 115 107 107 103 98 44 28 67 11 9 9
     - 66,796 27,317 24,979 1,319 124 40 2 0
   * - detailed route
     - time, threads
     - 33 minutes, 12
     - 47 minutes, 7 (beside run R15's ECO on 8)
   * - final (extracted)
     - slow setup, TNS; hold slow, fast
     - -1.773 ns, -272 ns; -1.288 ns, -0.593 ns
     - -1.365 ns, -107 ns; -0.262 ns, -0.090 ns
   * - final
     - antenna nets
     - 414
     - 468
   * - ECO
     - repairs
     - 152 buffers and 257 resized for slew; 146 resized for setup; 505 hold buffers
     - 153 buffers and 284 resized for slew; 135 resized for setup; 142 hold buffers
   * - ECO
     - router passes and violations
     - 24,498 4,963 4,308 1,970 1,704 1,528 1,392 1,342 1,225 822 588 376 257 257 214 100 61
     - 14,707 2,159 1,791 153 90 42 26 26 11 9 8
   * - ECO (extracted)
     - slow setup, TNS; hold slow, fast
     - -0.663 ns, -50.6 ns; -0.038 ns, -0.142 ns
     - -1.050 ns, -8.4 ns; -0.099 ns, -0.036 ns
   * - ECO
     - cells, cell area, antenna nets
     - 106,368, 1,898,748 um2, 397
     - 106,871, 1,914,078 um2, 462

The ECO of run R15 took 112 minutes, most of it in 17 router passes of 3 to 5 minutes; run R16's
took 20. The router counts its passes from 0, so that ``DROUTE_ITERATIONS=N`` runs N + 1 of them
unless the violations reach 0 first (the record of run R14 called its 21 passes 20).

Sign-off of run R16
-------------------

``make -j4 signoff`` judged run R16's ECO database and GDS in every mode (func, shift, mbist) and
corner. Its verdict, as the tool printed it::

    SIGNOFF FAIL eqp (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc,
    lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

clocks fails only on its pending row, since no clock item fails any more (run R14's final
database: 866 ps of typical clock slew at 130 pins)::

    FAIL  clocks       27 of 28 items passed, 645 s
            fail pending/*: nothing fails under the pending row eqp:clocks: remove the row

The open checks, in the tool's words, cut short::

    OPEN  drc          3 of 5 items passed, 6186 s
            fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (795.26, 1031.60) in eqp
            fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (999.25, 292.95) in eqp
    OPEN  lvs          11 of 12 items passed, 1075 s
            fail shorts: 2 shorts: VDD [...] with g_engine[0].u_engine.u_trellis.memory_rdata[52] [...],
            VSS [...] with net27740 [...] with g_engine[0].u_engine.u_trellis.u_path_memory.dout[47] [...]
    OPEN  routing      4 of 7 items passed, 1078 s
            fail rules/Metal_Spacing/TopMetal1: 1 [...]: VDD and net25308 at 999.250 292.950 um
            fail rules/Short/Metal4: 9 [...]: VDD and g_engine[0].u_engine.u_trellis.memory_rdata[52] at 821.280 267.613 um, [...]
            fail shorts: 3 shorts: [...] on Metal4 at 821.280 267.590 um, [...] at 837.600 275.150 um, [...] on Via4 at 848.640 266.400 um
    OPEN  antenna      0 of 1 items passed, 120 s
            fail nets: 462 nets break an antenna rule: [...] _001627_ on Metal3 at _113345_/GATE (ratio 295.59, at most 200.00) [...]
    OPEN  slack        46 of 57 items passed, 329 s
            fail setup/func/slow_1p08V_125C: -1.0495 ns (at least 0), u_combiner.entry_data[137]$_DFFE_PP_/Q to
            u_combiner.entry_data[10]$_DFFE_PP_/D; 15 of 31004 endpoints miss, by 4.234 ns in all
            fail hold/func/slow_1p08V_125C: -0.099223 ns (at least 0), u_xbar.mst_rsp_data[379]$_DFF_P_/Q to
            u_combiner.g_link[2].u_link.word_data[35]$_SDFFCE_PN0P_/SCD; 1 of 30837 endpoints miss
            fail hold/shift/slow_1p08V_125C: -0.43155 ns (at least 0), scan_in[2] to
            u_reg_port.request_address[4]$_DFFE_PP_/SCD; 59 of 30998 endpoints miss, by 10.89 ns in all
    OPEN  electrical   9 of 28 items passed, 322 s
            fail slew/func/slow_1p08V_125C: 28 pins over; worst u_xbar.g_bank[6].g_combining.u_port.u_sram.u_macro/A_BIST_EN 5.329 ns (at most 1)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_combiner.entry_data[137]$_DFFE_PP_/Q 659.9 fF (at most 300)

Every other check passed: lock, design, size, bench, structure, placement, grid, crossings,
parasitics, corners, coverage (lines 99.5%, branches 99.4%), exceptions, constrained, sdc, power,
macros, gate simulation (22 of 22), IR drop, equivalence, RTL, mutants (86.7% of 30, 80% of 20)
and goals. Run R12b's final database had 469 violations of the kit's rules and 159 shorts; run
R16's ECO database has 2 and 3.

What the open items point to:

- The shorts and the Metal4 rule violations are the ECO's: run R16's route had none, and the ECO's
  router stopped after its 11 passes with 8 left, where the path memory's pins sit between the
  macro's Metal4 supply pins. Run R16b lets the same ECO run up to 64 passes; it reached 0 after
  27 (14,707 2,159 1,791 153 90 42 26 26 11 9 8 8 8 7 7 12 12 12 12 8 7 4 4 4 3 1 1 0, the first
  eleven equal to run R16's on 4 threads instead of 7).
- The TopMetal1 misses come from signal wires on TopMetal1 beside the supply straps; the routing
  layers end at TopMetal1.
- u_combiner.entry_data[137] drives 660 fF at the slow corner, against 300 fF, after the ECO's
  route; its path to entry_data[10] is the worst setup path. The ECO repairs on the final stage's
  parasitics, before its own route, so what its route lengthens is not repaired again.
- The shift-mode hold misses start at the scan_in ports, whose shift-mode budgets the flow's
  constraints do not hold; the ECO's hold repair leaves ports alone.
- No antenna repair ran. With the router now converging in 8 passes, one round after the route is
  the next thing to try.

The ECO reads sign-off's extraction where a run has left one in build/signoff, but that extraction
is of the ECO database that sign-off judged, while the ECO starts from the final database; on a
build where sign-off has already run, the ECO would read parasitics of another layout. Runs R15,
R16 and R16b each ran their ECO before any sign-off in their build and read the final stage's own
extraction.

The project's checks on run R16
-------------------------------

The checks ran twice on run R16's ECO database: by hand while sign-off's rule check ran (``make
-k -j4 checks`` with a folder of their own, then ``make ir_drop power_ratio`` once commit cfb6e8d
had given the activity simulation a target of its own), and within ``make signoff``. Under
``-j4`` the two power checks had each started the activity simulation in one folder, and the
second one's Verilator build failed::

    FAIL activity: verilator failed with exit code 2, log in build/eqp/checks_hand/activity/verilate.log

Their lines::

    PASS xcheck: 0 of 8 control outputs unknown over 668 core cycles after reset
    FAIL clock_skew: 5 of 12 macros clocked 0.5 to 0.7 ns early at the slow corner, slow skew 0.851 ns,
         insertion 3.674 ns, slow macro lead 0.510 to 0.795 ns, fast skew 0.318 ns, insertion 1.467 ns,
         fast macro lead 0.174 to 0.315 ns (eco.odb, parasitics extracted (eco_slow.spef, eco_fast.spef))
    FAIL flat_timing: func: negative slack in eco.odb: slow setup -1.049 ns, slow hold -0.099 ns, fast hold -0.036 ns
    FAIL flat_timing: shift: negative slack in eco.odb: slow hold -0.448 ns, fast hold -0.240 ns
    FAIL flat_timing: mbist: negative slack in eco.odb: slow setup -1.049 ns, slow hold -0.448 ns, fast hold -0.240 ns
    PASS scan_shift: lengths 1763 1763 1763 1763 1763 1763 1763 1763, spread 0.0%
    PASS activity: 3 runs of eco.odb counted
    workload: 63.73 mW, at 1.25 times VDD 9.2 mV, VSS 6.3 mV
    power_virus: 85.78 mW, at 1.25 times VDD 10.2 mV, VSS 7.9 mV
    mbist: 129.82 mW, at 1.25 times VDD 12.9 mV, VSS 10.5 mV
    PASS ir_drop: worst 12.9 mV at 1.25 times each run's power, 24 mV a rail allowed (eco.odb)
    PASS power_ratio: 1.35 (power virus 85.78 mW over workload 63.73 mW, at least 1.3), eco.odb

The read-latency proof passed in both. The macros' lead after the tree (0.537 to 0.669 ns) was
measured on placement parasitics; on the extracted ECO database the other seven lead by more
than 0.7 ns (up to 0.795 ns), so the branch delays are to be set again on routed parasitics.

Sign-off of run R16b
--------------------

``make -j3 signoff THREADS=8 ANTENNA_ROUNDS=0 SIGNOFF_FLAGS=--record`` on run R16b's ECO database
(0 router violations), in every mode and corner::

    SIGNOFF FAIL eqp (not signed off): 22 passed; failed: lvs, clocks; open: routing, antenna, drc,
    slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  lvs          12 of 13 items passed, 1231 s
            fail pending/*: nothing fails under the pending row eqp:lvs: remove the row
    OPEN  routing      5 of 6 items passed, 1367 s
            fail rules/Metal_Spacing/TopMetal1: 2 in build/signoff/eqp/routing/violations.txt: VDD and net25308
            at 999.250 292.950 um, desc_rdata[333] and u_xbar.g_bank[1].g_queue.u_port.u_sram.din[5] at 887.080 290.430 um
    OPEN  drc          3 of 5 items passed, 5576 s
            fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (795.26, 1031.60) in eqp
            fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (887.08, 290.43) in eqp, (999.25, 292.95) in eqp

lvs and clocks fail only on pending rows that match nothing. Antenna (462 nets), slack and
electrical are open with run R16's figures. The layout is clean of shorts, and what is left of
routing and drc is TopMetal1 alone. The project's checks of ``make signoff`` were still running
when this record was written.
