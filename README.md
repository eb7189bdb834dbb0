# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 72,000 standard cells (108,000 after the clock tree and repairs), implemented with the project's own Yosys and OpenROAD scripts.

![routed layout](runs/route.png)

The picture is the routed layout of run R23 at its final stage (commit b49c441's flow), drawn by the
final stage's script: engine 0, the hub
with its pin channels, and engines 1 and 2 from west to east, with the queue banks along the north
edge and the combining banks along the south edge. The specification is in
[doc/](doc/index.rst): the block and its plan, the interface, the engine and combining chapters,
the integration notes and the design review table. Run records are in [runs/](runs/index.rst).

## Status

**The block is signed off.** Run R24's `make signoff` at commit 567bd27 gave SIGNOFF PASS: 30
checks passed, none open, and frozen, rebuilt, levels and faults were not applicable. Every
project check passed beside it: four-state reset, the read-latency and RTL-change proofs, scan
shift, clock skew, flat timing of the three modes, power ratio and IR drop. Release 1.0 is the
annotated tag `v1.0` on commit 567bd27.

Run R24 is not a build from an empty folder. It is run R23's build (clean checkout of commit
b49c441, moved to commit 1472f27 before its ECO) taken to commit 679ea11 and then 567bd27. Every
stage keeps a stamp of the content of its inputs and its command, and every stage before the ECO
kept its stamp, so its results are those that commit 567bd27 builds from an empty folder with 8
threads; the ECO, sign-off and the project's checks ran again on that commit. Synthesis run again
at commit 1472f27 gave the same netlist byte for byte.

The last class to close was electrical (record Far-end slews at the macro inputs). The ECO's
`repair_design` judges a net by its placement estimate, which does not show a router's detour, and
run R23's sign-off found 13 slow-corner pins over the kit's slew limit (worst bank 7 `A_DIN[49]`,
0.733 ns against 0.595 ns, at the end of 0.336 pF of detoured wire). The ECO now puts a buffer
beside each pin near the kit's own limits after its repairs: beside the driver where the driver
is too weak for its wire, beside the far pins otherwise (commits 84a51b9, 55dc75c, 679ea11). Run
R24's ECO ran two rounds, placed 29 such buffers and stopped with every figure met and nothing
open. `runs/signoff.csv` was written from run R24's ECO database by `signoff run --only
bench,size,placement,routing,power,timing --record` before the whole run (commit 567bd27).

`signoff/pending` holds one row, which no check measures: the descriptor ordering of design review
item S1, whose remedy changes the architecture (see the integration notes, Known limitations).

## Release 1.0

Tag `v1.0`, commit 567bd27. It contains the RTL, bench, reference model and proofs, the flow from
synthesis to the ECO's GDS, the hand-off views' scripts (`make views`), the integration notes and
the run records. Verdict: SIGNOFF PASS (run R24), every project check passing. Open: design review
item S1 (the descriptor must name the puncturing scheme and block before the RLC/MAC header that
carries them is decoded), listed in `signoff/pending`. Later commits add records and documents
only.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1, then the scheduler's free-slot search and the combiner's response tag changed for setup (commits cd17fdc, c342867), each proved equal in function |
| bench, mutants, coverage | pass in run R24's sign-off: 27 of 30 and 17 of 20 control mutants caught, 99.5% of lines and 99.4% of branches |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | floorplan and scan checks pass in CI; placement +0.308 ns on calibrated estimates (run R23) |
| clock tree | setup +0.260 ns, hold +0.090 ns slow and +0.050 ns fast, 12 of 12 macros 0.504 to 0.660 ns early, the register port's test clock 0.037 ns ahead of the registers' mean (run R23) |
| global routing | overflow 0 after repair, setup +0.019 ns, 1 antenna net (run R23) |
| detailed routing, final stage, GDS | run R23: 0 router violations, antenna nets 119, 17, 3 and 0 over three rounds, final setup -0.052 ns (one endpoint) and hold -0.109 ns fast on extracted wires; run R22: 24 antenna nets after one round, final -0.149 ns |
| ECO | run R24 (commit 679ea11's loop on run R23's final database): two rounds, +0.135 and +0.122 ns, hold +0.039 and +0.051 ns, 23 and 6 buffers at pins near the kit's slew limits, 12 and then 0 such pins left, 0 antenna nets, round 2 taken; run R23's first round: +0.135 ns, 13 slow slew pins left at the combining banks' data inputs |
| sign-off of the routed database | run R24's `make signoff` (commit 567bd27): SIGNOFF PASS, 30 checks passing, DRC in 102 minutes; run R23's: SIGNOFF OPEN, electrical and record open |
| hand-off views | built from run R24's ECO database and read back by OpenROAD, OpenSTA and KLayout with no problem; each Liberty model matches the block's timing without on-chip variation at its own corner to within 2 ps; the integration notes' tables come from the same database (record Release database: views, power and IR drop) |

The one open item is listed in `signoff/pending`.

## Targets and measured results

Figures come from run R24's `make signoff` at commit 567bd27 and the project's checks that it
ran, unless a row names another run. `bash .ci/run` passed on a clean
checkout of commit 55dc75c with `THREADS=2` and an empty home folder in 27 minutes, beside a flow
run on the same machine (the later commits change the ECO, which CI does not run, and records).
The RTL change drew a new set of mutants, and CI of commit b49c441 failed them at 83.3% (at least
85%). The bench changes of commits a0d766b and 6c42544 catch two of the five survivors, and the
three left change nothing at the ports (record Runs R22 and R23 on routed wires). Layout figures come from the runs named in runs/ (table of runs).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | setup +0.121 ns, every mode and corner met | sign-off |
| hold | met at slow and fast | worst +0.051 ns, every mode met | sign-off |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 72,232 synthesized (registers kept), 108,206 placed in the signed-off database with fill and diodes left out | synthesis, sign-off |
| utilization at the floorplan | 52% | 52.01% (CI, 3e6b789) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,763 and 1,764 flip-flops, every chain shifts its pattern out | scan-shift script, placement |
| macro clock lead | 0.5 to 0.7 ns | 0.542 to 0.690 ns, 12 of 12; register skew 0.797 ns slow and 0.418 ns fast | skew script |
| mutants caught | 85% of 30, 70% of 20 | 90% and 85% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.35 (84.47 mW over 62.56 mW); an estimate, since the SRAMs have only a typical power model | power-ratio script |
| global route overflow | none | 0 (runs R22, R23 and R24) | runs |
| detailed route | no violations | 0 router violations; routing, antenna, DRC and LVS clean in sign-off | runs, sign-off |
| static IR drop at 1.25 times, each activity | 24 mV from the taps | 11.8 mV worst (memory BIST, VSS), from the ten taps; the chip's TopMetal2 drop adds to it | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL (bench, with stuck bits found in five macros) and on the signed-off netlists (gate simulation in sign-off) | bench, sign-off |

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
