# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 73,000 standard cells (108,000 after the clock tree and repairs), implemented with the project's own Yosys and OpenROAD scripts.

![routed layout](runs/route.png)

The picture is the routed layout of release 1.0, run R23 at its final stage (commit b49c441's
flow), drawn by the final stage's script: engine 0, the hub
with its pin channels, and engines 1 and 2 from west to east, with the queue banks along the north
edge and the combining banks along the south edge. The current RTL's layout, run R25b at its final
stage, from which run R25e's ECO database comes, is [runs/r32_route.png](runs/r32_route.png). The specification is in
[doc/](doc/index.rst): the block and its plan, the interface, the engine and combining chapters,
the integration notes and the design review table. Run records are in [runs/](runs/index.rst).

## Status

**The current RTL is signed off.** Run R25e's `make signoff` at commit 256ec93 gave SIGNOFF
PASS: 30 checks passed (among them slack, clocks, electrical, routing, antenna, DRC, LVS, IR,
gate simulation, equivalence, mutants and record) and four were not applicable (frozen, rebuilt,
levels, faults). Every project check passed: the four-state reset check, the proofs, scan
shift, the skew script, flat timing of the three modes, the power ratio and the IR script. It is
release 1.1 (tag `v1.1`, commit 256ec93). Release 1.0 (tag `v1.0`, commit 567bd27) was signed
off on the RTL before the three changes below.

Since release 1.0 the RTL has changed in three places, each with bench cases that fail before the
change and pass after it:

- the combiner takes no burst or drop while `soft_out` holds a block record that it has not yet
  read out of its context, so the next event's clear or additions no longer land in the record
  (commit ceba2ce);
- each engine keeps its own late bit and counts its own run time, saturating at 65,535, so a burst
  held by a stalled output for more than 2^20 cycles is late and counted and MAX_CYCLES saturates
  after 2^21 (commit ceba2ce);
- the intake counts a burst's age from its header, so a burst whose sender paused more than 2^20
  cycles inside it is dropped instead of dispatched (commit ceba2ce).

The stage stamps cover the wire parasitics of `flow/wire_rc.tcl` (commit 50de82f), so a refit of
them reruns every stage from the floorplan on. No ECO script or metal patch was made for release
1.0's layout outside the flow, so none is kept for it: the current layout is a run of the flow.

The current layout is run R25b's final database (record Run R25: a clock wire round the path
memory row) taken through the ECO loop of commit adca06e in run R25e (record Run R25e: a macro's
own clock gate and the register port's early branch, in the ECO): setup +0.179 ns and hold
+0.042 ns at the worst mode and corner in sign-off, no overflow, 0 router violations and 0
antenna nets. Each ECO session makes two clock moves before the macro clock trim: a macro behind
a clock gate that leads the registers' mean by less than 0.5 ns gets a copy of its gate, clocked
from further up the tree (engine 0's path memory, 0.650 ns early on its copy), and a branch of the
register port's tree more than 0.15 ns before the port's mean gets a delay cell (the port's
ungated branch: its request, ready and acknowledge flags and its synchronizers). A round whose
clock trim changed nothing estimates the design again, a hold pin with too little setup slack for
the long delay cell gets a short one, and the loop never keeps a round whose route left
violations.

Figures of record: setup and hold from sign-off; the project's checks from the same run: scan
shift (8 chains of 1,766 and 1,767 flip-flops), 12 of 12 macros 0.583 to 0.692 ns early, power
ratio 1.34 (85.40 mW over 63.51 mW), IR drop 10.7 mV worst at 1.25 times each run's power (memory BIST, VSS; 8.1 mV in the power-virus
run, whose drop map is [runs/r34_power_virus_drop.png](runs/r34_power_virus_drop.png)), against 24 mV.

`signoff/pending` holds only the descriptor ordering of design review item S1, which no check
measures and whose remedy changes the architecture (see the integration notes, Known
limitations).

## Release 1.1

Tag `v1.1`, commit 256ec93: release 1.0's contents with the three RTL changes above, the ECO's
clock moves, and the specification's wording of the intake's ready rule and the mismatch rows.
Verdict: SIGNOFF PASS (run R25e's `make signoff` at commit 256ec93), every project check passing.
Open at the release: design review item S1, as in release 1.0. `signoff run --release` was not
run for it: its bars allow nothing open, and item S1 is a row of the pending list.

Run R25e is not a build from an empty folder: run R25's synthesis to placement (10 threads), run
R25b's clock tree to final stage (15 threads, commit 4a8a57f's flow) and run R25e's ECO (15
threads, commit adca06e), resumed on stamps that hash content. `make` rebuilds every stage from committed files,
but a build from an empty folder at one thread count has not been run, and its figures may differ
from run R25e's.

## Release 1.0

Tag `v1.0`, commit 567bd27. It contains the RTL, bench, reference model and proofs, the flow from
synthesis to the ECO's GDS, the hand-off views' scripts (`make views`), the integration notes and
the run records. Verdict: SIGNOFF PASS (run R24's `make signoff` at commit 567bd27), every project
check passing. Open at the release: design review item S1 (the descriptor must name the puncturing
scheme and block before the RLC/MAC header that carries them is decoded). The block record and
burst age faults described above are present in release 1.0; release 1.1 mends them.

Run R24 is not a build from an empty folder. It is run R23's build (clean checkout of commit
b49c441, moved to commit 1472f27 before its ECO) taken to commit 679ea11 and then 567bd27, resumed
on stamps that did not yet cover `flow/wire_rc.tcl`; that file did not change between those
commits, so the stamps held for the inputs that they covered and for it.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1; the scheduler's free-slot search and the combiner's response tag changed for setup (commits cd17fdc, c342867), each proved equal in function; block record order and burst ages mended (commit ceba2ce), laid out through the ECO (run R25e) and signed off (release 1.1) |
| bench, mutants, coverage | pass on the current RTL (commit fc3d39f): 27 of 30 and 17 of 20 control mutants caught, 99.5% of lines and 99.4% of branches |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | current RTL, run R25: placement +0.322 ns, chains of 1,766 and 1,767 flip-flops; floorplan and scan checks pass in CI |
| clock tree | current RTL, run R25: setup +0.190 ns, hold -0.026 ns slow and -0.040 ns fast before global routing, engine 0's path memory 0.409 ns early, which the ECO's gate copy brings to 0.650 ns (run R25e); release 1.0 (run R23): 12 of 12 macros 0.504 to 0.660 ns early |
| global routing | current RTL: run R25 -2.083 ns, hold -1.340 ns, overflow 39; run R25b (commit 4a8a57f's clock tree) +0.161 ns, hold -0.232 ns, overflow 0 |
| detailed routing, final stage, GDS, ECO | current RTL: run R25b's final stage +0.198 ns, hold -0.219 ns slow and -0.162 ns fast, 0 router violations, 2 antenna nets; run R25e's ECO (round 3 of 3 kept) +0.180 ns, hold +0.043 ns, 0 router violations, 0 antenna nets; release 1.0: run R24, two ECO rounds, +0.122 ns, hold +0.051 ns, 0 antenna nets |
| sign-off of the routed database | current RTL: run R25e's `make signoff` (commit 256ec93), SIGNOFF PASS, 30 checks passing; release 1.0: run R24's `make signoff` (commit 567bd27), SIGNOFF PASS, 30 checks passing |
| hand-off views | current RTL: built from run R25e's ECO database (commit 256ec93) and read back, 14 views, 0 problems; the integration notes' tables come from it |

## Targets and measured results

The figures are of the current RTL and its layout, run R25e's ECO database, from its `make
signoff` at commit 256ec93 and the project's checks that it ran, unless a row names another run;
release 1.0's figures (run R24, commit 567bd27) stand beside them where they differ. `bash
.ci/run` passed on a clean checkout of commit 595c41f with `THREADS=8` and an empty home folder in
34 minutes; the later commits change only the README. Of the mutants, the three that survive change
nothing at the ports (record Runs R22 and R23 on routed wires).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | setup +0.179 ns, every mode and corner met (release 1.0: +0.121 ns) | sign-off |
| hold | met at slow and fast | worst +0.042 ns (shift and memory BIST, fast corner, scan_in[4] to the register port), every mode met (release 1.0: +0.051 ns) | sign-off |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 73,120 synthesized (registers kept); 108,459 in the ECO database of run R25e with fill left out | synthesis, ECO |
| utilization at the floorplan | 52% | 52.01% (CI, 3e6b789) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,766 and 1,767 flip-flops, every chain shifts its pattern out | scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.583 to 0.692 ns, 12 of 12; register skew 1.182 ns slow and 0.552 ns fast (release 1.0: 0.542 to 0.690 ns, 12 of 12) | skew script |
| mutants caught | 85% of 30, 70% of 20 | 90% and 85% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off (fc3d39f) |
| power virus over workload | at least 1.3 | 1.34 (85.40 mW over 63.51 mW; release 1.0: 1.35); an estimate, since the SRAMs have only a typical power model | power-ratio script |
| global route overflow | none | 0 (run R25b); run R25 had 39 before the clock tree's fix | runs |
| detailed route | no violations | 0 router violations; routing, antenna, DRC and LVS clean in sign-off | runs, sign-off |
| static IR drop at 1.25 times, each activity | 24 mV from the taps | 10.7 mV worst (memory BIST, VSS), from the ten taps; the chip's TopMetal2 drop adds to it (release 1.0: 11.8 mV) | IR script |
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
