# Shaoxing-FLM

Shaoxing-FLM is the transmit flit mapper and lane distributor of one UALink port, that is, the transmit data
link layer. It takes 64-byte transaction flits on two 512-bit ports, packs nine of them with a header, a control
field and a CRC-32 into 640-byte link flits, keeps every flit in a 25-flit replay buffer of sixteen SRAM macros
until the far end acknowledges it, and sends each flit as the 514-symbol message of an RS(544,514) codeword over
one, two or four 240-bit PHY lanes. It is built flat as the block `flm` on ASAP7 at 1.0 GHz.

![placement density of flm](runs/flm_place.png)

Placement density of run 5 after timing repair (389.7 x 79.9 um). The sixteen SRAMs stand in one row in eight
pin-facing pairs, four pairs each side of the shifter at the center. Ingress and CRC fill the north band and the
lanes the south band.

**Status: not signed off.** RTL, bench, constraints and the flow through placement and timing repair are done.
Clock tree, routing, GDS and a whole `signoff run` have not been run, so every clock, layout and power target below
is still open. Bench figures and run 5 come from commit eb7a525 (RTL at `LANE_BUFFER_DEPTH` 1); the flow scripts
are unchanged since.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link flits a cycle at x4, every ready high | at most 6.4 cycles a flit | 5.50 | bench `+test=workload` |
| Same at x2 | at most 12.8 | 10.71 | bench `+test=rate_x2` |
| Same at x1 | at most 25.6 | 21.42 | bench `+test=rate_x1` |
| NAK to first replayed symbol, NAK at a flit boundary | at most 12 cycles | 8 (each width) | bench `+test=nak` |
| NAK to first replayed symbol, worst phase | none (contention) | 29 (x1) | bench `+test=nak` |
| Setup at SS, 0.63 V, 100 C with OCV | no negative slack at sign-off | -5.7 ps at placement after repair, ideal clocks (estimate) | run 5, open |
| Hold at SS and FF | no negative slack | not run | open |
| clk_core insertion, port to every flop and SRAM clock pin | at most 350 ps | no tree built | open |
| clk_core skew | at most 80 ps | no tree built | open |
| Each region's latency against the trunk plan | within 25 ps | no trunk plan yet | open |
| Regional gate enables meet setup in `func` | all | no tree built | open |
| clk_core flops behind a regional or local gate | at least 85% | not measured (plan estimate 94%) | open |
| SLVT share of instances | at most 32% | 0.02% (13 cells) | run 5 |
| Static IR drop per rail, 2.5 mW a SRAM | at most 2% | not run | open |
| Starting utilization | 52% | 52.6% at the floorplan, 53.2% placed | run 5 |
| Outline | about 5:1 | 389.7 x 79.9 um (4.88) | run 5 |
| Cell count | about 50,000 | 60,694 synthesised, 67,801 placed | run 5, 21% over, see below |
| Signal layers | M1 to M7 | M2 to M7 set for signals, M8 and M9 for supplies only | floorplan check, run 5 |
| Mutants caught | 85% of 30, 70% of 20 more in control logic | 100% and 100% | `signoff run --only mutants` |
| RTL lines and branches covered by the bench | 90% each | 100% and 99.3% (266 of 268) | `signoff run --only coverage` |

The NAK target holds "without contention", and it is judged on a NAK that finds the lanes at a flit boundary. A NAK that meets a flit already on the wire waits for it, up to one flit time, and that wait is the
contention the target excludes. Both figures are printed; the plan, section Rates and latency, gives the
measurement.

The block is about 10,700 cells over its planned 50,000. The shifter alone is about 24,000 cells (its 8-stage
rotator, the window merge, and the registered, copied selects that 1.0 GHz needs) and the column CRC about 10,700.
`LANE_BUFFER_DEPTH` is set to 1, the depth nearest the plan; depths 2 and 3 add about 300 and 600 cells a lane
with unchanged figures (`make lane-depth`). Nothing is added to reach a size and nothing is cut.

## Tools

The project needs the installed `signoff` command (1.6d). It is the project's sign-off, and only its SIGNOFF PASS
signs the design off. The project also needs Yosys with read_slang, OpenROAD, Verilator, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the Debian package `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test and cases, `signoff run signoff/flm.toml --only lock,design,bench,coverage,mutants`, the lane depth count, and `make ci-place`; its last line is `N passed, N failed` |
| `make` | synthesis, scan flop swap, floorplan, power grid, placement and timing repair; each stage is saved under `build/flow/` and redone only when its inputs' content changes |
| `make ci-place` | the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check with its self-test on eight broken copies |
| `make congestion` | a trial global route with an overflow map (outside CI) |
| `make picture` | the layout picture above |
| `make model` | the two Murphi models of the replay protocol (outside CI, about seven minutes) |
| `make lane-depth` | the distributor and lane cycle count at buffer depths 1 to 3 |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |

`bash .ci/run` took about 24 minutes from a clean clone with an empty HOME (11 passed, 0 failed, commit 47f357f),
most of it synthesis and placement. `build/` is scratch and is never committed.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/fakeregfile_128x64.sv` is the SRAM's behavioural model for simulation only |
| `tb/flm_tb.sv` | the self-checking top-level bench, twelve runs |
| `model/` | the Python reference model, the case generator, and the Murphi models |
| `tests/cases/` | directed cases written by `model/gen_cases.py`, and the floorplan check's faults |
| `tests/lane_depth/` | the lane depth cycle count |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow: setup, synthesis, scan flop swap, floorplan, power grid, placement, repair, congestion |
| `scripts/` | the floorplan and scan check, the layout picture |
| `signoff/` | the sign-off configuration, the locked limits, the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | the run table (`runs/index.rst`), run records and the layout picture |

## Closed and open

Closed: the specification and interface, the design review table (R1 to R11 and S1 to S5), the reference model
and its cases, the Murphi models (six counterexamples, each now a rule and a bench case), the whole RTL at full
size, the bench (all twelve runs pass, every goal met, all mutants caught), the constraints for both modes with a
written reason for every exception (the early sign-off passes lock, placement, sdc, constrained and exceptions on
the placed database), and the flow through placement and timing repair, at -5.7 ps worst setup slack at the slow corner
(the goal for this stage was no worse than -50 ps).

Open, in order:

* The trial global route overflows in a vertical stripe at the die center, the shifter's midpoint (run 5, 155
  overflows on M2, M4 and M6, with M7 at 3% use). The window must be folded in two dimensions with the long
  shifts on M5 and M7, as the plan and design review R9 call for. Detailed routing waits for that.
* Two paths are a few ps short at placement: the packer's empty-flit select from the replay controller into the
  1,024 write data registers, and the ack loop compare.
* Scan chains are not stitched (flops are swapped to SDFH with their scan inputs tied). The clock gates that
  synthesis infers still have their test enable tied low and must move onto `scan_en` with the stitching.
* Trunk plan, clock tree, the clock targets, routing, GDS, the whole `signoff run` in both modes, the project's
  own clock, gating, SLVT, enable slack and chain shift scripts, the four-state reset run, and RTL freeze (coverage already runs in CI).
* The locked limit `cells = 100000` states twice the planned size; it is listed in `signoff/pending`.
