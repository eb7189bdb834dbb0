# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 73,000 standard cells (108,000 after the clock tree and repairs), implemented with the project's own Yosys and OpenROAD scripts.

![routed layout](runs/route.png)

The picture is the routed layout of run R26 at its final stage (commit dc97773), drawn by the
final stage's script: engine 0, the hub with its pin channels, and engines 1 and 2 from west to
east, with the queue banks along the north edge and the combining banks along the south edge. The
specification is in [doc/](doc/index.rst): the block and its plan, the interface, the engine and
combining chapters, the integration notes and the design review table. Run records are in
[runs/](runs/index.rst).

## Status

**The design is not signed off.** The sign-off run of record is run R26: one `make signoff
THREADS=15 SIGNOFF_FLAGS=--record` in a clean checkout of commit dc97773, with an empty build
folder, which rebuilt every stage from synthesis to the ECO's GDS (record Run R26: the whole flow
from a clean checkout). Its ECO database misses setup by 0.691 ns at one endpoint (functional
mode, slow corner: bank 7's BIST compare register `u_xbar.g_bank[7].g_combining.u_port.u_compare.fail`)
and holds three Metal5 shorts to VSS that the router left. Both lie in the strip between the path
memories' row and the combining banks, where the global route's reroute against congestion
stopped with an overflow of 6, and 11 after the repairs; the detoured nets put the stage at
-6.021 ns, and the ECO's three rounds brought it to -0.691 ns. Sign-off, run in the same `make signoff`, fails
slack (that endpoint, in the functional and memory BIST modes), electrical (one clock pin,
`clk_core_balance129/X`, at 340.8 fF against 300 fF: its net to bank 6's capture clock gate was
detoured in the strip), routing and LVS (two of the shorts, to `net18687` and `net28089`), and ends `SIGNOFF FAIL eqp
(not signed off): 24 passed; failed: routing, lvs, slack, electrical`; DRC passed. The
project's flat timing fails in the same two modes; its other checks pass: the four-state check,
the proofs, scan shift, the skew script, the power ratio (1.34) and the IR script (14.8 mV).

Releases 1.0 and 1.1 were judged on builds resumed from kept stage stamps (see their notes), not
on a run that rebuilt every stage, and run R26 rebuilt release 1.1's RTL with the same flow
(changed only in comments) and did not pass.

The layout is a run of the flow: no ECO script or metal patch exists outside it. Each ECO session
makes two clock moves before the macro clock trim: a macro behind a clock gate that leads the
registers' mean by less than 0.5 ns gets a copy of its gate, clocked from further up the tree, and
a branch of the register port's tree more than 0.15 ns before the port's mean gets a delay cell.
A round whose clock trim changed nothing estimates the design again, a hold pin with too little
setup slack for the long delay cell gets a short one, and the loop never takes a round whose route
left violations over one whose route left none.

`signoff/pending` holds each of run R26's misses with its figure and cause (slack, electrical,
routing and LVS, and the project's flat timing), and the descriptor ordering of design review item
S1, which no check measures and whose remedy changes the architecture (see the integration notes,
Known limitations). `signoff run --only slack,electrical,routing,lvs` on run R26's build with
these rows gives each of the four groups as open, under its row.

## Since release 1.1

Commit 9d1fc4d changes the bench and the interface's memory BIST text, not the RTL or the flow.
The interface now gives a run's length (8,344 cycles of `clk_core`), the delays of its start and
done through their synchronizers, and that a run's result does not depend on what the macros held
before it. The bench holds done to that length, and the `mbist` run sends traffic through every
macro before the BIST run.

Commit dc97773 changes, since release 1.1, the specification's Data flow sentence on a burst
detected as GMSK against an 8PSK MCS (a mismatch only at a position not yet seen, as the interface
and combining chapters say), and the flow's comments, none of its commands. No release is made
from it, since its sign-off run, run R26, did not pass.

## Release 1.1

Tag `v1.1`, commit 256ec93: release 1.0's contents with three RTL changes, the ECO's clock moves,
and the specification's wording of the intake's ready rule and the mismatch rows. The RTL changes,
each with bench cases that fail before the change and pass after it (commit ceba2ce):

- the combiner takes no burst or drop while `soft_out` holds a block record that it has not yet
  read out of its context, so the next event's clear or additions no longer land in the record;
- each engine keeps its own late bit and counts its own run time, saturating at 65,535, so a burst
  held by a stalled output for more than 2^20 cycles is late and counted and MAX_CYCLES saturates
  after 2^21;
- the intake counts a burst's age from its header, so a burst whose sender paused more than 2^20
  cycles inside it is dropped instead of dispatched.

Its `make signoff` at commit 256ec93 (run R25e) gave SIGNOFF PASS with every project check
passing, but rebuilt no stage: every stage's stamp was kept, and the database that it judged joins
run R25's synthesis to placement (10 threads), run R25b's clock tree to final stage (15 threads,
commit 4a8a57f's flow) and run R25e's ECO (15 threads, commit adca06e). It is therefore not a
sign-off run as the requirements define it, which rebuilds every level from a clean checkout.
`signoff run --release` was not run for it: its bars allow nothing open, and item S1 is a row of
the pending list.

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
commits, so the stamps held for the inputs that they covered and for it. Like release 1.1's, it is
not a sign-off run as the requirements define it.

## Work items

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1; the scheduler's free-slot search and the combiner's response tag changed for setup (commits cd17fdc, c342867), each proved equal in function; block record order and burst ages mended (commit ceba2ce) |
| bench, mutants, coverage | pass on the current RTL and bench (`bash .ci/run` at commit 9d1fc4d): 27 of 30 and 17 of 20 control mutants caught, 99.5% of lines and 99.4% of branches |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | run R26: utilization 52.29%, placement +0.322 ns, chains of 1,766 and 1,767 flip-flops; floorplan and scan checks pass in CI |
| clock tree | run R26: setup +0.190 ns, hold -0.040 ns before global routing, engine 0's path memory 0.409 ns early, which the ECO's gate copy brings to 0.648 ns |
| global routing | run R26: -6.021 ns, hold -1.108 ns, overflow 11: open (see Status) |
| detailed routing, final stage, GDS, ECO | run R26: final stage -4.294 ns, hold -0.840 ns, 0 router violations, 4 antenna nets; ECO (round 3 of 3 kept) -0.691 ns, hold +0.022 ns, 3 router violations (Metal5 shorts to VSS), 0 antenna nets: open |
| sign-off of the routed database | run R26's `make signoff` (commit dc97773): SIGNOFF FAIL, 24 checks passing (DRC among them); slack, electrical, routing and LVS fail (see Status) |
| hand-off views | built from run R26's ECO database (commit dc97773) and read back, 14 views, 0 problems; the layout is not signed off |

## Targets and measured results

The figures are of run R26, the `make signoff` from a clean checkout of commit dc97773, from
sign-off and the project's checks that it ran, unless a row names another source. `bash .ci/run`
passed on a clean checkout of commit 9d1fc4d with the default `THREADS` (8) and an empty home
folder in 39 minutes; the later commits change only documents. Of the mutants, the three that
survive change nothing at the ports (record Runs R22 and R23 on routed wires).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | setup -0.691 ns, not met: one endpoint, bank 7's BIST compare register, in the functional and memory BIST modes at the slow corner; every other mode and corner met | sign-off |
| hold | met at slow and fast | worst +0.025 ns (shift and memory BIST, fast corner, scan_in[4] to the register port), every mode met | sign-off |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 73,120 synthesized (registers kept); 108,604 in the ECO database with fill left out | synthesis, ECO |
| utilization at the floorplan | 52% | 52.29% | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,766 and 1,767 flip-flops, every chain shifts its pattern out | scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.544 to 0.689 ns, 12 of 12; register skew 2.644 ns slow and 0.942 ns fast (latest register at 6.051 ns against a mean of 3.790 ns) | skew script |
| mutants caught | 85% of 30, 70% of 20 | 90% and 85% (3 survivors of each set) | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.34 (85.62 mW over 63.67 mW); an estimate, since the SRAMs have only a typical power model | power-ratio script |
| global route overflow | none | 11, not met | run R26 |
| detailed route | no violations | not met: 3 router violations (Metal5 shorts to VSS) in the ECO database; sign-off's routing check finds 2, and LVS the same 2 | runs, sign-off |
| static IR drop at 1.25 times, each activity | 24 mV from the taps | 14.8 mV worst (memory BIST, VSS; workload 6.7 mV, power virus 8.5 mV, whose drop map is [runs/r35_power_virus_drop.png](runs/r35_power_virus_drop.png)), from the ten taps; the chip's TopMetal2 drop adds to it; sign-off's own IR check passes | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL (bench at commit 9d1fc4d: a run after traffic has filled every macro, done read within the window that the 8,344-cycle run and its synchronizers allow, and stuck bits found in five macros) and on the synthesized netlist (sign-off's gate simulation at commit 9d1fc4d, 12 of 12 runs, each from three random starts and from all ones); on the ECO database's netlist it passed with the bench of commit dc97773 (run R26's sign-off, 24 of 24 items), and the current bench has not been run on it | bench, sign-off |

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

A stage runs again when the content of its inputs or its command changes, or an output is missing.
A stage's output is not fixed by what its stamp hashes: two placements of the same inputs have
differed in one register's orientation (record Run R26). A build resumed on kept stamps is therefore for working, and the
sign-off of record is one `make signoff` from a clean checkout, whose build folder is empty.
