# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 72,000 standard cells (108,000 after the clock tree and repairs), implemented with the project's own Yosys and OpenROAD scripts.

![routed layout](runs/route.png)

The picture is the routed layout of run R16 at its final stage (commit dc6584b): engine 0, the hub
with its pin channels, and engines 1 and 2 from west to east, with the queue banks along the north
edge and the combining banks along the south edge. The specification is in
[doc/](doc/index.rst): the block and its plan, the interface, the engine and combining chapters,
the integration notes and the design review table. Run records are in [runs/](runs/index.rst).

## Status

The block is not signed off. The RTL is frozen at commit 204a6f1, and the outline is fixed at
4,218.24 by 1,054.62 um (4.449 mm2).

Run R16 (commit dc6584b, with the Makefile of commit cfb6e8d for the project's checks) is the
first run through `make signoff` with an ECO database: `make final THREADS=7
DROUTE_ITERATIONS=20 ANTENNA_ROUNDS=0`, then `make -j4 signoff THREADS=7 DROUTE_ITERATIONS=10
ANTENNA_ROUNDS=0 SIGNOFF_FLAGS=--record`, from run R15's placement, which a clean checkout of the
same files made on this machine (record Clock gates split by the taps' parts of the band). Each
clock gate whose registers lie in more than one of the clock trunk's 16 parts of the band now has
a copy in each part. Against run R15 (the flow of run R14), the clock tree ends at -0.211 ns
instead of -0.643 ns, with the registers' latency spread over 0.51 ns instead of 1.28 ns and all
12 macros 0.537 to 0.669 ns early; the global route overflows by 54 instead of 83; the detailed
router reaches 0 violations in 8 passes instead of 9 after 21; and the final database misses setup
by 1.365 ns (TNS -107 ns) and hold by 0.262 ns, against 1.773 ns (TNS -272 ns) and 1.288 ns. The
ECO leaves 8 router violations after 11 passes, setup -1.050 ns (TNS -8.4 ns by the flow's own
constraints; the combiner's entry data behind one overloaded register) and hold -0.099 ns slow and -0.036 ns fast.

Sign-off of run R16's ECO database, in every mode and corner: SIGNOFF FAIL, 22 checks pass (among
them bench, gate simulation of every case, equivalence, crossings, power, IR drop, RTL, mutants,
coverage, constraints and macros). clocks fails only on its pending row, which no longer matches a
failing item, since no clock pin breaks the slew limit any more. Open: routing and lvs (3 Metal4
shorts to the supplies at engine 0's path memory, left by the ECO's route, and one TopMetal1
spacing), drc (2 of the kit's rules, TM1.a and TM1.b), antenna (462 nets, no antenna repair in
this run), slack (setup -1.050 ns in func and mbist; hold -0.099 ns in func and -0.432 ns on scan
inputs in shift and mbist) and electrical (28 slow-corner pins over the slew limit, worst a
combining bank's BIST enable at 5.33 ns; 5 over capacitance). Run R16b, the same final database
through the ECO with the router's default limit of 64 passes, reaches 0 router violations after 27
passes. Its sign-off (`make -j3 signoff THREADS=8 ANTENNA_ROUNDS=0 SIGNOFF_FLAGS=--record`, same
commit) found no short: lvs passes every item and fails only on the pending row written for run
R16, routing keeps 2 TopMetal1 spacing misses and drc 3 TopMetal1 misses (TM1.a once, TM1.b
twice); the other checks end as in run R16 (SIGNOFF FAIL, 22 pass). Its project checks had not
finished when these figures were written.

The project's checks on run R16's ECO database (`make checks`, as `make signoff` runs them): the
four-state reset simulation (no control output unknown), the read-latency proof, scan shift (8
chains of 1,763, each shifting its pattern out), power ratio (1.35) and IR drop (12.9 mV worst,
every activity) pass; clock skew (5 of 12 macros in their 0.5 to 0.7 ns window on extracted wires,
register skew 0.851 ns) and flat timing (every mode) fail.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1 |
| bench, mutants, coverage | pass in sign-off (run R16; CI of dc6584b) |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | floorplan and scan checks pass in CI; placement -0.082 ns, TNS -0.082 ns (runs R14, R15) |
| clock tree | 12 of 12 macros in their lead window, setup -0.211 ns, hold +0.076 ns slow and +0.042 ns fast, clk_core register latency 3.217 to 3.723 ns (run R16) |
| global routing | open: overflow 54 after repair (run R16; 83 in run R15) |
| detailed routing, final stage, GDS | routed with 0 router violations in 8 passes (run R16); 468 nets over the antenna rule, no antenna repair |
| ECO | run R16: 153 repair buffers, 142 hold buffers, 419 cells resized, 1,932 nets rerouted, 8 router violations left after 11 passes; run R16b, the same with up to 64 passes: 0 after 27 |
| sign-off of the routed database | run R16's ECO database through `make signoff`: SIGNOFF FAIL, 22 pass; clocks fails only on its stale pending row; routing, lvs, drc, antenna, slack and electrical open (see Status); the figures of `runs/signoff.csv` are run R16's |
| hand-off views | built from run R16b's ECO database and read back by OpenROAD, OpenSTA and KLayout; the Liberty models match the block's timing without on-chip variation to within 7 ps (runs, record Hand-off views of run R16b) |

Open items are listed with their figures in `signoff/pending`.

## Targets and measured results

Figures of the bench, mutants and coverage come from the sign-off of run R16 (commit dc6584b);
`bash .ci/run` passed on a clean checkout of that commit with `THREADS=4` in 29 minutes, beside
two flow runs on the same machine (16 minutes alone, for commit f678ab0). Layout figures come from
the runs named in runs/ (table of runs).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | slow-corner setup -0.082 ns after placement, -0.211 ns after the clock tree, -0.323 ns at global route, -1.365 ns on the extracted final database and -1.050 ns after the ECO, in sign-off (15 endpoints, -4.23 ns in all; run R16) | runs, sign-off |
| hold | met at slow and fast | after the ECO, in sign-off: -0.099 ns slow and -0.056 ns fast in func (one scan data input); -0.432 ns slow and -0.234 ns fast in shift and mbist (scan inputs from the scan_in ports, 59 to 85 endpoints) (run R16) | sign-off |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 72,082 synthesized (frozen RTL, registers kept), 106,871 on run R16's ECO database | synthesis, runs |
| utilization at the floorplan | 52% | 52.01% (CI, 3e6b789) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,763 flip-flops each (CI, dc6584b); every chain shifts its pattern out on run R16's ECO netlist | floorplan check, scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.537 to 0.669 ns after the clock tree, 12 of 12; 0.510 to 0.795 ns, 5 of 12, on run R16's extracted ECO database, where register skew is 0.851 ns slow | runs, skew script |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 80% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.35 (85.78 mW over 63.73 mW) on run R16's ECO database with extracted parasitics | power-ratio script |
| global route overflow | none | 54 after repair (run R16); 83 (run R15, the flow of run R14) | runs |
| detailed route | no violations | 0 after 8 passes (run R16's route); after the ECO 8 in 11 passes (run R16) and 0 in 27 (run R16b); sign-off finds 3 shorts and 1 spacing miss on run R16 | runs, sign-off |
| static IR drop at 1.25 times, each activity | 24 mV | 12.9 mV worst on run R16's ECO database, from the ten taps | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL (bench) and on run R16's ECO netlist (gate simulation in sign-off) | bench, sign-off |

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
| `make views_readback` | each hand-off view read once by the tool that consumes it, the timing models compared with the block's own timing |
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
