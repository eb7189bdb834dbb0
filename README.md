# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 72,000 standard cells (108,000 after the clock tree and repairs), implemented with the project's own Yosys and OpenROAD scripts.

![routed layout](runs/route.png)

The picture is the routed layout of run R10 at its final stage (commit 1385526): engine 0, the hub
with its pin channels, and engines 1 and 2 from west to east, with the queue banks along the north
edge and the combining banks along the south edge. The specification is in
[doc/](doc/index.rst): the block and its plan, the interface, the engine and combining chapters,
the integration notes and the design review table. Run records are in [runs/](runs/index.rst).

## Status

The block is not signed off. The RTL is frozen at commit 204a6f1, and the outline is fixed at
4,218.24 by 1,054.62 um (4.449 mm2).

Run R10 (commit 1385526, 12 threads) took the full design from a clean checkout (its synthesis taken
over from run R7 of the same RTL) through placement, the clock tree, global and detailed routing,
the final stage and GDS with `make signoff`, the detailed router limited to its first pass and
without antenna repair. Placement meets timing (+0.039 ns), and the clock tree leaves setup at
-0.607 ns. Routing is the open problem: the global route overflows by 3,329 after the clock tree and
by 12,716 after the repairs' incremental routes, so the detailed router's first pass ends with
236,408 violations, and the extracted final database misses setup by 6.67 ns and hold by 2.58 ns.
Sign-off of the final database, run by hand with `-D stage=final` while the ECO ran, passed lock,
design, size, structure, placement, grid, crossings, bench, equivalence, coverage, power, parasitics
and corners, and the netlist matches the RTL. It failed antenna (703 nets), LVS (3,219 shorts),
electrical and slack (setup -6.666 ns, hold -2.583 ns), all from the unfinished route. Its gate
simulation, mutants, routing, IR drop, DRC, clocks and constraint checks had not reported when this
was written. The ECO repaired hold and slew on the final database's parasitics but had not finished
routing, so the ECO's database and `make signoff`'s own sign-off of it do not exist yet (runs,
record Full pass of the frozen RTL).

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1 |
| bench, mutants, coverage | pass in sign-off (CI of 1385526) |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | floorplan and scan checks pass in CI; placement meets timing (+0.039 ns, run R10) |
| clock tree | 11 of 12 macros in their lead window in run R10; 12 of 12 with the script of commit 150892c on the same placement (run R11) |
| global routing | open: overflow 3,329 after the clock tree and 12,716 after repair (run R10) |
| detailed routing, final stage, GDS | run R10, first router pass only, no antenna repair: 236,408 router violations, 703 antenna violations, GDS streamed |
| ECO | run on the full design for the first time (run R10): hold repaired to +0.050 ns and setup to -4.051 ns on the final database's parasitics, 516 hold buffers; its detailed route had not finished when this was written |
| sign-off of the routed database | run R10's final database, judged by hand with `-D stage=final`: 13 checks pass; antenna, LVS, electrical and slack fail; gate simulation, mutants, routing, IR drop, DRC, clocks and the constraint checks had not reported |
| hand-off views | not run on the full design |

Open items are listed with their figures in `signoff/pending`.

## Targets and measured results

Figures of the bench, mutants and coverage come from `signoff run --only
lock,design,bench,mutants,coverage` in a CI run of commit 1385526 (`bash .ci/run` passed in 23
minutes on a clean checkout with `THREADS=3`). Layout figures come from the runs named in runs/
(table of runs).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | slow-corner setup +0.039 ns after placement, -0.607 ns after the clock tree, -2.237 ns at global route and -6.666 ns on the extracted final database (run R10) | runs |
| hold | met at slow and fast | +0.032 ns slow, +0.010 ns fast after the clock tree; -2.583 ns slow and -0.685 ns fast on the final database, before the ECO (run R10) | runs |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 72,082 synthesized (frozen RTL, registers kept), 107,878 on the final database (run R10) | synthesis, runs |
| utilization at the floorplan | 52% | 52.01% (CI, 1385526) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,763 flip-flops each (CI, 1385526); every chain shifts its pattern out on run R10's final netlist | floorplan check, scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.419 to 0.669 ns after the clock tree, 11 of 12 in range (run R10); 0.525 to 0.665 ns, 12 of 12 (run R11, commit 150892c); 0.626 to 0.931 ns, 2 of 12, on run R10's extracted final database | runs, skew script |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 80% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.36 (82.91 mW over 60.94 mW) on run R10's final database with extracted parasitics | power-ratio script |
| global route overflow | none | 494 at placement, 3,329 after the clock tree, 12,716 after repair (run R10) | runs |
| detailed route | no violations | 236,408 after the router's first pass (run R10) | runs |
| static IR drop at 1.25 times, each activity | 24 mV | 9.7 mV worst (memory BIST, 124.31 mW) on run R10's final database, from the ten taps | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL (bench); the gate simulation of run R10 had not reported | bench, sign-off |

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
| `make cts`, `route_global`, `route`, `final`, `gds`, `eco`, `views` | clock tree, global and detailed routing, GDS, ECO and hand-off views from the ECO's database |
| `make checks` | the project's own checks (four-state reset, read-latency proof, scan shift, skew, flat timing of the one level, power ratio, IR drop) |
| `make signoff` | the whole flow to the ECO's GDS, then `signoff run signoff/eqp.toml` and `make checks` |

The test command is `bash .ci/run`, which CI runs on every change: `make test`, the proof, the
checks' fault cases, `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement with its constraint checks, `signoff run --early` on the placed database, and the
floorplan check. `THREADS` sets the thread count of every stage (default 4, CI 8), and runs
repeat exactly at a fixed count. `DROUTE_ITERATIONS` and `ANTENNA_ROUNDS` lower the detailed router's passes and the
rounds of antenna repair for a trial route, and `SIGNOFF_FLAGS` passes flags such as `--record`
to sign-off. Results go to `build/`. Sign-off judges the ECO's database by default;
`-D stage=final` judges the routed one before it.
