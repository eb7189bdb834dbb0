# Mankato-EQP

Mankato-EQP is the GSM/EDGE equalizer pool of a base-station channel card. It takes bursts of
I/Q samples from the down-converter over a 64-bit AXI4-Stream, equalizes them in three engines
(five-tap least-squares channel estimate, blind GMSK/8PSK detection, whitened matched prefilter,
soft-output decision-feedback trellis), combines retransmitted EGPRS RLC blocks into 16 contexts
(incremental redundancy), and streams 4-bit soft values to the channel decoder over a 32-bit
AXI4-Stream. It is one flat block, `eqp`, in IHP SG13G2 at 117 MHz, with 12 SRAM macros and
about 72,000 standard cells, implemented with the project's own Yosys and OpenROAD scripts.

![placement density](runs/place.png)

The picture is the placement density of the CI run of commit d70f71b (red is dense). The specification is in [doc/](doc/index.rst): the block and its plan, the interface, the engine
and combining chapters, the integration notes and the design review table. Run records are in
[runs/](runs/index.rst).

## Status

The block is not signed off. The RTL is frozen at commit 204a6f1, and the outline is fixed at
4,218.24 by 1,054.62 um (4.449 mm2). Placement now meets timing: the CI run of commit d70f71b
placed the frozen RTL at +0.047 ns of slow-corner setup with no failing endpoint. Routing is the
open problem. The current flow overflows global routing by 9,586 (run D3), almost all of it in the
south part of the band over engines 0 and 1, where the combining banks' buses pass the path
memories. A run of the earlier flow (run C, commit 0524f44) was routed with two detailed-routing
passes to reach the final stage and GDS ([routed picture](runs/route.png)); it carries 70,659
router violations and 786 antenna violations. Sign-off was started on that final database: lock, design, size, bench,
structure, placement, grid, crossings, coverage, equivalence, parasitics, corners, exceptions,
constrained, sdc, macros, gate simulation (22 of 22 runs on the final netlist) and power passed, and antenna (786 nets), electrical, clocks and slack (setup
-7.37 ns, hold -0.21 ns fast) failed; its other
checks had not reported when this was written (runs, record First routed pass). The ECO, the
hand-off views and `make signoff` on the ECO's database have not been run on the full design.

| item | state |
|---|---|
| specification, interface, engine and combining chapters, integration notes, design review | written |
| reference model and generated vectors | bit-exact with the RTL on every bench run |
| RTL, all units at full size, 3 engines, 12 macros | frozen at commit 204a6f1 |
| bench, mutants, coverage | pass in sign-off (CI of d70f71b) |
| read-latency proof of the crossbar | passes (k-induction) |
| synthesis | keeps every RTL register as a flip-flop of its own name (commit 1e58ede) |
| netlist against the RTL | passes in sign-off on a placement of that synthesis; the routed run C still has the earlier synthesis and is listed |
| floorplan, power grid, placement, scan stitching | floorplan and scan checks pass in CI; placement meets timing (+0.047 ns, CI of d70f71b) |
| clock tree | run on the full design; 5 of 12 macros lead by 0.445 to 0.484 ns in run D3, and 4 of 12 with the tree script of d70f71b on the same placement, against 0.5 to 0.7 ns |
| global routing | open: overflow 9,586 in run D3 (current flow), 2,596 in run C (earlier flow) |
| detailed routing, GDS | run C only (earlier flow), two router passes, no antenna repair: 70,659 router violations, slow setup -7.37 ns on the unfinished route |
| sign-off of a routed database | run C's final database: 18 checks pass, antenna, electrical, clocks and slack fail, the rest were running |
| ECO, hand-off views, `make signoff` | not run on the full design |

Open items are listed with their figures in `signoff/pending`.

## Targets and measured results

Figures of the bench, mutants and coverage come from `signoff run --only
lock,design,bench,mutants,coverage` in the CI run of commit d70f71b (`bash .ci/run` passed in 39
minutes on a clean checkout). Layout figures come from the runs named in runs/ (table of runs).

| target | specification | measured | source |
|---|---|---|---|
| clock | 117 MHz (8.547 ns) | slow-corner setup +0.047 ns after placement (CI, d70f71b); -0.440 ns after the clock tree and -2.289 ns on the congested global route (run D3, 64b9384) | runs |
| hold | met at slow and fast | +0.049 ns slow, +0.006 ns fast after the clock tree (run D3) | runs |
| cycles per 8PSK burst | at most 5,400 | 4,327 | bench, workload |
| bursts of the measured frame finished in time | at least 256 | 256 | bench, workload |
| missed deadlines | 0 | 0 | bench, workload |
| read latency without contention | at most 5 cycles | 3 cycles, proved | formal proof |
| cells | about 32,000 planned | 72,082 synthesized (frozen RTL, registers kept), 108,189 after the clock tree (run D3) | synthesis, runs |
| utilization at the floorplan | 52% | 52.01% (CI, d70f71b) | floorplan check |
| outline | 4:1 strip | 4,218.24 x 1,054.62 um, fixed | floorplan check |
| scan chains | 8 within 5% | 1,763 flip-flops each (CI, d70f71b); every chain shifts its pattern out on run C's routed netlist (1,757 to 1,758) | floorplan check, scan-shift script |
| macro clock lead | 0.5 to 0.7 ns | 0.445 to 0.571 ns at the slow corner, 8 of 12 in range (tree script of d70f71b on run D3's placement) | runs |
| mutants caught | 85% of 30, 70% of 20 | 86.7%, 80% | sign-off |
| coverage | 90% lines and branches | 99.5%, 99.4% | sign-off |
| power virus over workload | at least 1.3 | 1.37 (clock-tree database of commit 111775f, typical corner, measured enable levels) | power-ratio script |
| global route overflow | none | 9,586 after the router's iterations, 16,387 after repair (run D3) | runs |
| static IR drop at 1.25 times, each activity | 24 mV | 14.0 mV worst (memory BIST) on the unrouted clock-tree database of commit 111775f; not measured on a routed database | IR script |
| memory BIST on all 12 macros | pass | pass on the RTL and on run C's routed final netlist (gate simulation) | bench, sign-off |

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
