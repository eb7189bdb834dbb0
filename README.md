# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 72,000 standard cells (108,000 after the clock tree and repairs), implemented with the project's own Yosys and OpenROAD scripts.

![routed layout](runs/route.png)

The picture is the routed layout of run R19b at its final stage (commit 903e597): engine 0, the hub
with its pin channels, and engines 1 and 2 from west to east, with the queue banks along the north
edge and the combining banks along the south edge. The specification is in
[doc/](doc/index.rst): the block and its plan, the interface, the engine and combining chapters,
the integration notes and the design review table. Run records are in [runs/](runs/index.rst).

## Status

The block is not signed off. The RTL was frozen at commit 204a6f1. Two units have changed since,
each at a setup path that sign-off reported and each with a proof in `make formal`: the
scheduler's free-slot search (commit cd17fdc) and the combiner's response tag (commit c342867),
record Repair chains at placement and two RTL paths. The outline is fixed at 4,218.24 by
1,054.62 um (4.449 mm2). No release is tagged, since no `make signoff`
from a clean checkout has yet reached the end of the flow with the current scripts.

The last complete `make signoff` is run R16's (commit dc6584b): SIGNOFF FAIL with 22 checks
passing, the figures of `runs/signoff.csv`. The latest sign-off is of run R19b's first ECO round
(commit 903e597), by hand, with sign-off's slack, electrical, clocks and layout checks: routing,
LVS and DRC clean, placement, grid, parasitics, corners, constraints and exceptions passing, one
antenna net, functional setup -0.454 ns and mbist setup -0.383 ns, every hold item met, five slew
pins at two macros, 22 ports without a buffer, and the register port's test clock 0.608 ns late
(record Timing as signed off). `signoff/pending` carries these figures.

The scripts have changed at each cause that this sign-off showed:

- The flow times the functional mode as sign-off does, with `scan_en` at 0. With it free, 126 of
  134 failing endpoints of run R19b's final database were enable paths that no mode signs off,
  and they took the repairs' passes.
- Placement buffers every switching port, and holds the tie cells of macro inputs at their pins.
- The register port's test clock leaves the balanced leaf of its tap for a delay chain of its own,
  sized with `test_mode` set.
- Each ECO session repairs the functional and test modes in one timer, so that a test-mode hold
  cell cannot break functional setup, and estimates the nets that its repair changes (record ECO
  repair of both modes in one session). It first trims each macro's early clock on the routed
  extraction (12 of 12 macros inside 0.5 to 0.7 ns after one session on run R19b, record Early
  macro clocks trimmed on routed wires).

Run R20 was the first run with these scripts (commit 20950fb): placement -0.523 ns with one
failing endpoint, the clock tree -0.073 ns with one failing endpoint, hold +0.107 ns slow and
+0.029 ns fast, all 12 macros 0.547 to 0.654 ns early, and global route -0.155 ns on three
endpoints after its repairs. It was stopped in global route's antenna repair, which ran for over
50 minutes on the scan enable: held at 0 by the constraints, that net had no slew for
`repair_design`, and all 15,119 loads stayed on it. Placement now buffers it with the enable free
(commit cb8152d). Run R22, a `make signoff` of that commit in a clone whose synthesis,
floorplan and power grid stamps matched, reached placement at -0.519 ns and the clock tree at
-0.110 ns, one failing endpoint each, hold +0.103 ns slow and +0.041 ns fast, all 12 macros 0.543
to 0.660 ns early, and the register port's test clock 0.14 ns ahead of the registers' mean. Its
global route ended at -0.241 ns with no overflow, its detailed route with no violations after its antenna round and 24 antenna nets left, and its final stage at -0.149 ns (TNS -0.295 ns) on extracted wires,
hold -0.103 ns at the fast corner. Its ECO was running when these figures were written.

The remaining setup path of runs R20 and R22 was the scheduler's free-slot register behind a
ripple chain of 32 gates (`u_scheduler.slot_free_id[0]`), and on routed wires the combiner's
entry data behind `tag_read` joined it. A first change to the search (run R21) placed 4 ns worse.
The cause was the placement's setup repair, which strung chains of buffers on paths it could not
close, and placement now removes them. Both paths are changed in the RTL, and run R23, a
`make signoff` of commit b49c441 from a clean checkout, carries all of it.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1, then the scheduler's free-slot search and the combiner's response tag changed for setup (commits cd17fdc, c342867), each proved equal in function |
| bench, mutants, coverage | pass in sign-off (runs R16, R17) and in CI |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | floorplan and scan checks pass in CI; placement -0.519 ns, one failing endpoint, on calibrated estimates with `scan_en` at 0 and its net buffered (run R22) |
| clock tree | setup -0.110 ns (one endpoint), hold +0.103 ns slow and +0.041 ns fast, 12 of 12 macros 0.543 to 0.660 ns early, the register port's test clock 0.14 ns ahead of the registers' mean (run R22) |
| global routing | overflow 0 after repair, setup -0.241 ns (TNS -0.470 ns), 2 antenna nets (run R22) |
| detailed routing, final stage, GDS | run R22: 0 router violations, 24 antenna nets after one antenna round, final setup -0.149 ns (TNS -0.295 ns) and hold -0.103 ns fast on extracted wires; run R19b: 0 router violations in 15 passes, 25 antenna nets after one round, final setup -0.460 ns (8 endpoints) in sign-off's functional view and -0.751 ns with `scan_en` free, hold -0.149 ns fast, on extracted wires (run R18: 0 in 9 passes, 21 antenna nets) |
| ECO | loop of sessions that each trim the macro clocks and repair both modes in one timer; one session of commit 954fecc on run R19b's final database: func setup -0.435 ns (TNS -0.69 ns), func hold met, test-mode hold -0.111 ns at scan inputs into the register port, 0 router violations, 3 antenna nets (record ECO repair of both modes in one session) |
| sign-off of the routed database | run R19b's first ECO round, by hand, in part: routing, LVS and DRC clean; see `signoff/pending` |
| hand-off views | built from run R16b's ECO database and read back by OpenROAD, OpenSTA and KLayout; the Liberty models match the block's timing without on-chip variation to within 7 ps (record Hand-off views of run R16b) |

Open items are listed with their figures in `signoff/pending`.

## Targets and measured results

Figures of the bench, mutants and coverage come from the sign-off of run R17 (commit e556764);
the bench, mutants and coverage pass again in CI. `bash .ci/run` passed on a clean checkout of
commit 1e0ad4b with `THREADS=4` and an empty home folder in 47 minutes, beside a flow run and an
ECO session on the same machine; later commits change only the ECO's scripts, records and
documents, which CI does not run. Layout figures come from the runs named in runs/ (table of
runs).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | slow-corner setup in sign-off -0.454 ns func and -0.383 ns mbist after run R19b's first ECO round (903e597, by hand, 13 and 10 endpoints); -0.442 ns (2 endpoints) after one session of both modes on the same database (f3cbbae); on calibrated estimates with `scan_en` at 0, -0.519 ns after placement and -0.110 ns after the clock tree, one endpoint each, and -0.149 ns (TNS -0.295 ns) at the final stage on extracted wires (run R22, cb8152d) | runs, sign-off |
| hold | met at slow and fast | every hold item of every mode met in sign-off after run R19b's first ECO round (worst 0.050 ns, fast); the one-session ECO on the same database left -0.112 ns at three scan inputs into the register port, whose late test clock the clock tree of commit 20950fb removes | sign-off |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 72,082 synthesized (frozen RTL, registers kept), 106,570 after the clock tree (run R22, without fill and diodes) | synthesis, runs |
| utilization at the floorplan | 52% | 52.01% (CI, 3e6b789) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,763 flip-flops each (CI, dc6584b); every chain shifts its pattern out on run R16's ECO netlist | floorplan check, scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.543 to 0.660 ns, 12 of 12, after the clock tree (run R22); the clock-skew script passes on one ECO session of commit 954fecc on run R19b's final database (0.537 to 0.676 ns, 12 of 12), where register skew is 1.051 ns slow and 0.545 ns fast | runs, skew script |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 80% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.35 (85.59 mW over 63.57 mW) on the extracted database of run R17's first ECO session; an estimate, since the SRAMs have only a typical power model | power-ratio script |
| global route overflow | none | 0 (run R19b, 903e597); 54 after repair in run R16 | runs |
| detailed route | no violations | 0 on run R19b (15 passes) and after its first ECO round, where sign-off finds routing, LVS and DRC clean | runs, sign-off |
| static IR drop at 1.25 times, each activity | 24 mV from the taps | 12.9 mV worst (memory BIST) on run R17's first ECO session, from the ten taps; the chip's TopMetal2 drop adds to it (record Power and IR drop for the top level) | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL (bench) and on run R17's ECO netlist (gate simulation in sign-off) | bench, sign-off |

## Building

The project needs the installed tools of its machine: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make test` | lint of the RTL, and the reference model regenerates every committed vector unchanged |
| `make formal` | the proof that a bank read without contention returns in three cycles, the combiner's response tag register proved equal to the decoded head of its tag queue, and the scheduler proved equal to its frozen form |
| `make check_faults` | each of the project's own checks run on its bad input, where it must fail |
| `make synth`, `floorplan`, `pdn`, `place`, `groute` | the flow through placement and one global route |
| `make cts`, `route_global`, `route`, `final`, `gds`, `eco`, `views` | clock tree, global and detailed routing, GDS, the ECO loop and hand-off views from the ECO's database |
| `make views_readback` | each hand-off view read once by the tool that consumes it, the timing models compared with the block's own timing |
| `make checks` | the project's own checks (four-state reset, read-latency proof, scan shift, skew, flat timing of the one level, power ratio, IR drop) |
| `make signoff` | the whole flow to the ECO's GDS, then `signoff run signoff/eqp.toml` and `make checks` side by side |
| `make integration_tables` | the generated tables of the integration notes, from the views, their read-back and the IR check |

The test command is `bash .ci/run`, which CI runs on every change: `make test`, the proof, the
checks' fault cases, `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement with its constraint checks, `signoff run --early` on the placed database, and the
floorplan check. `THREADS` sets the thread count of every stage (default 8), and runs repeat
exactly at a fixed count. The flow's defaults are the settings of a release run: the detailed
router's 64 passes, up to three antenna rounds after each route (they stop at a round that does not
reduce the count), and up to three ECO rounds
(`ECO_ROUNDS`). `DROUTE_ITERATIONS`, `ANTENNA_ROUNDS` and `ECO_ROUNDS` can lower them for a trial,
whose results are then not of record, and `SIGNOFF_FLAGS` passes flags such as `--record` to
sign-off. `make signoff` runs sign-off and the project's checks side by side, with their logs in
`build/eqp/logs`. Results go to `build/`. Sign-off judges the ECO's database by default;
`-D stage=final` judges the routed one before it.
