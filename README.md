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

The block is not signed off. The RTL is frozen at commit 204a6f1, and the outline is fixed at
4,218.24 by 1,054.62 um (4.449 mm2). No release is tagged, since no `make signoff` from a clean
checkout has yet given SIGNOFF PASS or reached the end of a flow with the changes below.

The last complete `make signoff` is run R16's (commit dc6584b): SIGNOFF FAIL with 22 checks
passing, the figures of `runs/signoff.csv`. Since then the flow has changed at each cause that its
sign-off showed (records ECO as a loop on its own extraction, Calibrated estimates, antennas and
overflow at global route, Wire parasitics calibrated on the routed extraction, TopMetal1 spacing
misses):

- The ECO is a loop of functional and test-mode sessions, each on its input's own extraction, so
  that it repairs the nets that its own route lengthens and the hold of the shift and memory BIST
  modes. The fast corner's parasitics of every stage were 0.786 of nominal instead of 0.88; both
  corners are now scaled from one extraction.
- Every estimate uses wire parasitics fitted to the routed extraction. Global route read run R16 at
  -0.323 ns where its extraction gave -1.365 ns; with the fitted values it reads -1.343 ns. Setup
  margins of 0.3 ns at placement and the clock tree and 0.2 ns at global route follow from the gap
  that remains.
- Antenna diodes go in on the global route (500 nets to none in a minute), and one round follows
  the detailed route: 21 nets left on run R18 against 468 without repair.
- The repaired layout is routed again globally with the critical nets kept first: overflow 0 on run
  R19b, where run R16 carried 54 into the detailed route.
- TopMetal1 wires are held to their tracks, and each TopMetal1 strap covers the vias that it holds
  (the causes of the TM1.b and TM1.a misses of runs R16 and R16b).

Run R17 took run R16's final database through the first functional session of the ECO loop:
setup -1.365 to -0.732 ns, hold -0.262 to +0.037 ns slow, antenna nets 462 to 68. `signoff run`
and the project's checks then ran on that database by hand (record ECO as a loop on its own
extraction); `signoff/pending` carries its figures. That sign-off ended SIGNOFF FAIL with 23 checks passing, record failing
only because `runs/signoff.csv` holds run R16's figures, and antenna, electrical, slack, lvs,
routing and drc open (68 antenna nets; the bank 6 BIST enable at 5.54 ns
behind a net that the session's route lengthened; setup -0.732 ns; test-mode hold -0.477 ns, which
the unfinished test session repairs; one Metal5 short; TM1.a at a strap's end), and among the
project's checks clock skew and flat timing fail while the four-state reset, the proof, scan
shift, power ratio (1.35) and IR drop (12.9 mV) pass. Run R19b, the first run with all the changes,
reached global route at setup -1.120 ns on the calibrated estimate, hold -0.087 ns and overflow 0,
and its final database, extracted, at setup -0.751 ns (TNS -67.5 ns), hold -0.086 ns slow and
-0.149 ns fast, 0 router violations after 15 passes and 25 antenna nets, where run R16's final
database missed setup by 1.365 ns with 468 antenna nets. Its ECO loop and sign-off had not finished
when these figures were written.

The remaining setup misses sit on a few paths that margin does not reach: the scheduler's
free-slot register, the combiner's entry data and request registers behind `xbar_req_valid`, and
engine 1's link counter.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1 |
| bench, mutants, coverage | pass in sign-off (runs R16, R17) |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | floorplan and scan checks pass in CI; placement -0.519 ns on calibrated estimates (run R19) |
| clock tree | setup -0.966 ns, hold +0.121 ns slow and +0.032 ns fast, 11 of 12 macros in their lead window (run R19, calibrated) |
| global routing | overflow 0 after repair, setup -1.120 ns, 1 antenna net (run R19b) |
| detailed routing, final stage, GDS | run R19b: 0 router violations in 15 passes, 25 antenna nets after one round, final setup -0.751 ns and hold -0.149 ns fast on extracted wires (run R18: 0 in 9 passes, 21 antenna nets) |
| ECO | loop of functional and test sessions; run R17's first functional session reached 1 router violation (a Metal5 short at engine 0's path memory) and 68 antenna nets |
| sign-off of the routed database | run R17's first ECO session, by hand: see `signoff/pending` |
| hand-off views | built from run R16b's ECO database and read back by OpenROAD, OpenSTA and KLayout; the Liberty models match the block's timing without on-chip variation to within 7 ps (record Hand-off views of run R16b) |

Open items are listed with their figures in `signoff/pending`.

## Targets and measured results

Figures of the bench, mutants and coverage come from the sign-off of run R17 (commit e556764);
`bash .ci/run` passed on a clean checkout of commit 6bcdbc4 with `THREADS=4` and an empty home
folder in 45 minutes, beside two flow runs and a sign-off on the same machine. Placement, which CI
runs, takes 29 minutes instead of 12 since its repair works on the calibrated estimates. Layout
figures come from the runs named in runs/ (table of runs).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | slow-corner setup in sign-off -1.050 ns after run R16's ECO (dc6584b) and -0.732 ns after run R17's first ECO session (e556764, 19 endpoints, -3.55 ns in all); on calibrated estimates -0.519 ns after placement, -0.966 ns after the clock tree (run R19, 430ec59) -1.120 ns at global route and -0.751 ns on the extracted final database (run R19b, 903e597) | runs, sign-off |
| hold | met at slow and fast | in sign-off after run R17's first ECO session: func met at slow, -0.055 ns fast (4 endpoints); shift and mbist -0.477 ns slow and -0.247 ns fast (scan inputs into the register port, 58 to 105 endpoints), which the ECO's test session repairs (130 endpoints, 112 buffers in run R17, not finished) | sign-off |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 72,082 synthesized (frozen RTL, registers kept), 107,505 at global route (run R19b, without fill and diodes) | synthesis, runs |
| utilization at the floorplan | 52% | 52.01% (CI, 3e6b789) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,763 flip-flops each (CI, dc6584b); every chain shifts its pattern out on run R16's ECO netlist | floorplan check, scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.536 to 0.725 ns after the clock tree, 11 of 12 (run R19, calibrated); 0.507 to 0.793 ns, 4 of 12, on the extracted database of run R17's first ECO session, where register skew is 0.790 ns slow | runs, skew script |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 80% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.35 (85.59 mW over 63.57 mW) on the extracted database of run R17's first ECO session; an estimate, since the SRAMs have only a typical power model | power-ratio script |
| global route overflow | none | 0 (run R19b, 903e597); 54 after repair in run R16 | runs |
| detailed route | no violations | 0 after 9 passes with diodes from the global route, 0 again after its antenna round (run R18, 3d401f2); after run R17's first ECO session 1 left, a Metal5 short, which sign-off finds too | runs, sign-off |
| static IR drop at 1.25 times, each activity | 24 mV from the taps | 12.9 mV worst (memory BIST) on run R17's first ECO session, from the ten taps; the chip's TopMetal2 drop adds to it (record Power and IR drop for the top level) | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL (bench) and on run R17's ECO netlist (gate simulation in sign-off) | bench, sign-off |

## Building

The project needs the installed tools of its machine: Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make test` | lint of the RTL, and the reference model regenerates every committed vector unchanged |
| `make formal` | the proof that a bank read without contention returns in three cycles |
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
router's 64 passes, one antenna round after each route, and up to three ECO rounds
(`ECO_ROUNDS`). `DROUTE_ITERATIONS`, `ANTENNA_ROUNDS` and `ECO_ROUNDS` can lower them for a trial,
whose results are then not of record, and `SIGNOFF_FLAGS` passes flags such as `--record` to
sign-off. `make signoff` runs sign-off and the project's checks side by side, with their logs in
`build/eqp/logs`. Results go to `build/`. Sign-off judges the ECO's database by default;
`-D stage=final` judges the routed one before it.
