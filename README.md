# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 72,000 standard cells, implemented with the project's own Yosys and OpenROAD scripts.

![placed layout](runs/place.png)

The specification is in [doc/](doc/index.rst): the block and its plan, the interface, the engine
and combining chapters, the integration notes and the design review table. Run records are in
[runs/](runs/index.rst).

## Status

The block is not signed off. The RTL is frozen at commit 204a6f1, and the outline is fixed at
4,218.24 by 1,054.62 um (4.449 mm2). The first full pass has been placed and given its clock tree
on the full design, and sign-off has judged its clock-tree database for every check that needs no
routing. Detailed routing, the final stage, GDS, the ECO and the timing, power, IR, DRC and LVS
checks of sign-off have not yet been run to the end on the full design.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1 |
| bench, mutants, coverage | pass in sign-off |
| read-latency proof of the crossbar | passes (k-induction) |
| floorplan, power grid, placement, scan stitching | run on the full design; floorplan and scan checks pass |
| clock tree | run on the full design; the project's skew check passes with the current flow |
| gate simulation, equivalence, macros, placement, size, structure, crossings | pass in sign-off on the clock-tree database of run B (structure and crossings after their configuration was corrected) |
| netlist against the RTL | open: fails on the clock-tree database of run B, 106 registers of engine 0 differ and 956 have no partner; cause not found |
| slack | open: -1.41 ns after placement, -1.55 ns after the clock tree, against -0.43 ns |
| detailed routing, GDS, ECO, hand-off views, timing, power, IR, DRC, LVS | not run to the end on the full design |

Open items are listed with their figures in `signoff/pending`.

## Targets and measured results

Figures of the bench, mutants and coverage come from `signoff run --only
lock,design,bench,mutants,coverage` in the CI run of commit 14c0413 (frozen RTL). The layout
figures come from the runs named in runs/ (table of runs): run B of the first full pass at commit
9186be7 on six threads, the clock-tree stage of commit a5e99f4 on run B's placement, and the CI
placement of commit 14c0413 on eight threads (`bash .ci/run` passed in 39 minutes).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | slow-corner setup -1.409 ns (TNS -69 ns) after placement (CI, 14c0413); -1.547 ns after the clock tree and repair (a5e99f4, before the buffer change) | runs |
| hold | met at slow and fast | +0.051 ns slow, +0.036 ns fast after the clock tree (a5e99f4) | runs |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 71,781 synthesized (frozen RTL), 104,442 after the clock tree (run B) | synthesis, runs |
| utilization at the floorplan | 52% | 51.84% (frozen RTL, CI of 14c0413) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,757 to 1,758 flip-flops; every chain shifts its pattern out (run B, clock-tree database) | scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.538 to 0.641 ns at the slow corner, all 12 macros (a5e99f4) | skew script |
| register clock skew | | 0.882 ns slow, 0.407 ns fast, insertion 4.30 ns slow (a5e99f4) | skew script |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 80% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.37 (clock-tree database of commit 111775f, typical corner, measured enable levels) | power-ratio script |
| global route overflow | none | 1,755 after setup repair (run B) | runs |
| static IR drop at 1.25 times, each activity | 24 mV | 14.0 mV worst (memory BIST) on the unrouted clock-tree database of commit 111775f; not measured on a routed database | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL and on the clock-tree netlist (gate simulation) | bench, sign-off |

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
| `make cts`, `route`, `final`, `gds`, `eco`, `views` | clock tree, routing, GDS, ECO and hand-off views |
| `make checks` | the project's own checks (four-state reset, read-latency proof, scan shift, skew, power ratio, IR drop) |
| `make signoff` | the whole flow to the ECO's GDS, then `signoff run signoff/eqp.toml` and `make checks` |

The test command is `bash .ci/run`, which CI runs on every change: `make test`, the proof, the
checks' fault cases, `signoff run --only lock,design,bench,mutants,coverage`, the flow through
placement with its constraint checks, `signoff run --early` on the placed database, and the
floorplan check. `THREADS` sets the thread count of every stage (default 4, CI 8), and runs
repeat exactly at a fixed count. `DROUTE_ITERATIONS` lowers the detailed router's passes for a
trial route. Results go to `build/`. Sign-off judges the ECO's database by default;
`-D stage=final` judges the routed one before it.
