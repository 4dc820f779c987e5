# Shaoxing-FLM

Shaoxing-FLM is the transmit flit mapper and lane distributor of one UALink port, that is, the transmit data
link layer. It takes 64-byte transaction flits on two 512-bit ports, packs nine of them with a header, a control
field and a CRC-32 into 640-byte link flits, keeps every flit in a 25-flit replay buffer of sixteen SRAM macros
until the far end acknowledges it, and sends each flit as the 514-symbol message of an RS(544,514) codeword over
one, two or four 240-bit PHY lanes. It is built flat as the block `flm` on ASAP7 at 1.0 GHz.

![routed layout of flm](runs/flm_routed.png)

The routed layout of run 10, the release run (389.7 x 79.9 um, M2 to M7, supply grid and fillers hidden). The
sixteen SRAMs stand in one row in eight pin-facing pairs, four each side of the shifter at the center; M6 (blue)
carries most long horizontal wiring. `runs/flm_place.png` is the placement density of run 5.

**Release 1.0 is commit c781f58, and it is not signed off.** Run 10 is its release run (record
`runs/10_release.rst`): `make signoff` started in a clean checkout of a3204a7 with an empty `build/`; the repair
stage failed there and was rewritten while the routed database stood, each fix was pulled into that checkout and
`make signoff` started again, so the stages up to detailed route are those of a clean run of c781f58, but no single
clean run of c781f58 has been made. Its whole `signoff run` ends in SIGNOFF FAIL: 23 checks pass; slack and
electrical fail on items that the pending list names, and ir and clocks fail only on pending rows that still named
run 8's misses, under which nothing fails any more (those rows are now removed). The same database judged again with the corrected pending list (commit 8c88d8c) gives SIGNOFF OPEN: 26 passed, slack and electrical open. Every figure below
comes from run 10 unless its row says otherwise.

Later commits change the flow, and none of them is in a routed run yet: the tree stage repairs the scan enable nets of
the local gate copies (954c0f1); the shift hold session times the registers behind clock gates and balances the
clk_cfg tree in `shift` (c02e33d); the trunk comparison classes a cloned stage buffer (124dfc2); synthesis leaves the
replay timer ungated (e5fae99); global route repairs setup with a 20 ps margin (0af3834); and the tree stage holds the
ungated stage buffers at their planned place (b8f5174, tried at the tree stage only). Run 11 is a clean
`make signoff` of 0af3834, meant as the release run of release 1.1; its detailed route was still running when this
was written, and its record `runs/11_release.rst` gives its figures up to global route. What passes: drc, lvs and the routing check on a router that cleared every marker,
the static IR drop at 1.30% on VDD and 1.20% on VSS against 2% (the grid derived in the specification, which
predicted 1.31% and 1.20%), the chain shift through all sixteen chains on the routed netlist, SRAM input hold at
FF, every regional gate enable at every corner, the gated share and the SLVT share, and every function check.
What fails, each with its cause in the closing list: clk_core insertion at SS (384 ps against 350) and skew at
every corner (98, 88 and 85 ps against 80); setup at SS by 23.8 ps on nine endpoints, the enables of the replay
controller's local gate and of lane 1's local gates; hold at FF by 8.6 ps on 42 scan links; hold in `shift` by
117 ps (the counter snapshot into the register read data, across the two trees); and 1,737 pins over the slew
limit, the scan enable pins of the local clock gate copies, which the clock tree stage joins to the scan enable
nets after placement has buffered them. Each miss stands in `signoff/pending` with its figure.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link flits a cycle at x4, every ready high | at most 6.4 cycles a flit | 5.50 | bench `+test=workload` |
| Same at x2 | at most 12.8 | 10.71 | bench `+test=rate_x2` |
| Same at x1 | at most 25.6 | 21.42 | bench `+test=rate_x1` |
| NAK to first replayed symbol, NAK at a flit boundary | at most 12 cycles | 8 (each width) | bench `+test=nak` |
| NAK to first replayed symbol, worst phase | none (contention) | 29 (x1) | bench `+test=nak` |
| Setup at SS with OCV | no negative slack at sign-off | -23.8 ps, 9 endpoints (local gate enables of the replay controller and lane 1); run 8: -179 ps | sign-off, open |
| Hold at SS, TT and FF | no negative slack | func: met, met, -8.6 ps (42 scan links); shift: -116.8, -79.7, -59.7 ps (counter snapshot into cfg_rdata) | sign-off, open |
| Electrical (slew, capacitance) | within Liberty and 320 ps | 1,737 pins over at SS, worst 5.16 ns on a local clock gate copy's SE pin | sign-off, open |
| clk_core insertion, port to every flop and SRAM clock pin | at most 350 ps | 384.3 ps SS, 311.4 ps TT, 276.0 ps FF (run 8: 404, -, 280) | `make clock-targets-final`, missed at SS |
| clk_core skew | at most 80 ps | 98.1 ps SS, 88.3 ps TT, 85.0 ps FF (run 8: 117, 96, 88); 65.6 and 60.1 ps at the tree stage | `make clock-targets-final`, missed |
| Each region's latency against the trunk plan | within 25 ps | -12.6 to +26.6 ps at SS (bank +26.6), -3.2 to +22.6 ps at FF | `make clock-targets-final`, bank missed at SS |
| Regional gate enables meet setup in `func` | all | all met at SS, TT and FF (worst 510.6 ps); local gates: 6 below zero at SS, worst -23.8 ps | `make clock-targets-final` |
| clk_core flops behind a regional or local gate | at least 85% | 96.7% (13,479 of 13,945), 1,186 gates | `make clock-targets-final` |
| SLVT share of instances | at most 32% | 2.3% (1,669 cells, the clock path and timing repair) | `make clock-targets-final` |
| Clock pin slew at TT, port registers within 50 ps of their mean | 60 ps, 50 ps | 52.8 ps worst clock pin slew; every port register within 50 ps (run 8: 64.1 ps, 80.2 ps) | sign-off `clocks`, met |
| SRAM input hold at FF | no negative slack | +7.0 ps, 0 of 1,280 pins below 0 (extracted) | `make sram-hold-final` |
| Global route overflow | none before detailed routing | 0 (M2 54%, M3 42%, M4 50%, M5 19%, M6 44%, M7 3.5%) | run 10 (as run 9) |
| Static IR drop per rail, 2.5 mW a SRAM | at most 2% | 1.30% VDD (9.1 mV), 1.20% VSS (8.4 mV); run 8: 2.30%, 2.42% | sign-off |
| Starting utilization | 52% | 52.6% at the floorplan | run 10 |
| Die area goal | at most 31,142 um2 | 31,141.9 um2 (389.664 x 79.920 um) | sign-off `goals` |
| Outline | about 5:1 | 389.7 x 79.9 um (4.88) | run 10 |
| Cell count | about 61,000 synthesised, about 68,800 placed before the tree | 60,706 synthesised, 73,944 placed and routed (utilization 57.7%, cell area 12,196 um2) | sign-off `size`, run 10 |
| Signal layers | M1 to M7 | M2 to M7 for signals, trunk nets on M6 and M7, M8 and M9 for supplies only | run 10 |
| Scan chains | 16, chain 0 clk_cfg only | 59 + 15 chains of 929 or 930, all shift through on the routed netlist | `make chain-shift-final` |
| Detailed routing | no marker | 0 after 13 passes (2 h 18 min on ten threads) | run 10 |
| Routing, drc and lvs checks | pass | pass (drc deck on 63 of 312 windows) | sign-off |
| Mutants caught | 85% of 30, 70% of 20 more in control logic | 100% and 100% | `signoff run --only mutants` |
| RTL lines and branches covered by the bench | 90% each | 100% and 99.3% (266 of 268) | `signoff run --only coverage` |

The NAK target holds "without contention", and it is judged on a NAK that finds the lanes at a flit boundary. A NAK that meets a flit already on the wire waits for it, up to one flit time, and that wait is the
contention the target excludes. Both figures are printed; the plan, section Rates and latency, gives the
measurement.

The planned size, corrected from the first plan's 50,000, is about 61,000 cells synthesised and about 68,800
instances placed before the tree (about 4,200 of them tap cells). The shifter alone is about 24,000 cells (its 8-stage
rotator, the window merge, and the registered, copied selects that 1.0 GHz needs) and the column CRC about 10,700.
`LANE_BUFFER_DEPTH` is set to 1, the least the lanes allow; depths 2 and 3 add about 300 and 600 cells a lane
with unchanged figures (`make lane-depth`). Nothing is added to reach a size and nothing is cut.

## Tools

The project needs the installed `signoff` command (1.6d). It is the project's sign-off, and only its SIGNOFF PASS
signs the design off. The project also needs Yosys with read_slang, OpenROAD, Verilator, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (its KLayout merge script streams the GDS), KLayout,
Icarus Verilog, and the Debian package `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test and cases, `signoff run signoff/flm.toml --only lock,design,bench,coverage,mutants`, the lane depth count, the four-state reset run, and `make ci-place`; its last line is `N passed, N failed` |
| `make` | the whole flow to GDS: synthesis, scan flop swap, floorplan, power grid, placement with scan stitching, timing repair, clock tree with the scan chains reordered by clock leaf, global route, detailed route, repair on extracted parasitics by threshold-flavour swaps that keep every routed wire (`make eco`), final database and GDS; each stage is saved under `build/flow/` and redone only when its inputs' content changes |
| `make signoff` | `make`, then the whole `signoff run` (its figures into `runs/signoff.csv`) beside every project check on the routed design, the hand-off views with their check, and the layout picture (hours; outside CI) |
| `make ci-place` | the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its self-test, and the chain shift with its broken copy |
| `make clock-targets`, `make clock-targets-final` | insertion, skew, region latency against the trunk plan, gated share, SLVT share, the enable slack of every clock gate (full list beside each report) and clock slew, each corner and mode |
| `make trunk-compare` | each region's built latency, each gate's position and each stage's delay against the trunk plan and its stage budget, at SS and FF on the routed tree |
| `make views`, `make views-check` | the hand-off views under `build/flow/views/` (GDS, LEF abstract, netlist, SPEF, stand-alone SDC and a Liberty model for each corner), and each model's port timing against flat timing of the routed block |
| `make sram-hold`, `make sram-hold-final` | hold at FF on every SRAM input |
| `make chain-shift-final` | the shift through every chain on the routed netlist |
| `make four-state` | the four-state reset run on the RTL and on two broken copies |
| `make congestion` | a trial global route with an overflow map |
| `make picture` | the layout picture above |
| `make model` | the two Murphi models of the replay protocol (about seven minutes) |
| `make lane-depth` | the distributor and lane cycle count at buffer depths 1 to 3 |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |

`bash .ci/run` took about 25 minutes from a clean clone with an empty HOME (13 passed, 0 failed, commit 0af3834),
most of it synthesis and placement. `build/` is scratch and is never committed.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/fakeregfile_128x64.sv` is the SRAM's behavioural model for simulation only |
| `tb/flm_tb.sv` | the self-checking top-level bench, twelve runs |
| `model/` | the Python reference model, the case generator, and the Murphi models |
| `tests/cases/` | directed cases written by `model/gen_cases.py`, and the floorplan check's faults |
| `tests/lane_depth/`, `tests/four_state/`, `tests/chain_shift/`, `tests/clock_targets/`, `tests/trunk_compare/` | the lane depth count, the four-state reset run, and the broken inputs of the chain shift, clock target and trunk comparison checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow: setup, synthesis, scan flop swap and stitching, floorplan, power grid, placement, repair, clock tree with its trunk plan (`flow/clock_trunk.csv`), global and detailed route, final database, GDS |
| `scripts/` | the floorplan and scan check, the chain shift, the clock targets, the trunk comparison, the hand-off views and their check, the SRAM hold report, the layout picture |
| `signoff/` | the sign-off configuration, the locked limits, the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | the run table (`runs/index.rst`), run records and the layout picture |

## Closed and open

Closed: the specification and interface, the design review tables (R1 to R11, S1 to S5, T1 to T11), the reference
model and its cases, the Murphi models, the whole RTL at full size (frozen at 495e67f), the bench (all twelve runs
pass, every goal met, all mutants caught, coverage in CI), the constraints for both modes, sixteen scan chains that
shift through on the routed netlist, a clock tree in which every clk_core sink sits the same number of stages below
the root, the four-state reset run (in CI), a buffer at every port, SRAM input hold at FF, the supply grid derived
in the specification and met at sign-off (1.30% and 1.20% against 2%), global routing with no overflow, detailed
routing with no marker, a GDS that passes drc, lvs and the routing check, a repair stage on the routed database
that keeps every routed wire, the hand-off views (`make views`) with their check, and the release run from a clean
checkout (run 10). `runs/signoff.csv` holds that run's main figures, written by `signoff run --record`.

Open, each with its figure from run 10 and its cause:

* Setup at SS, -23.8 ps on 9 endpoints: the enable of the replay controller's local gate `u_replay_ctrl.cell_3008`,
  which gates the replay timer and is about 880 ps of logic from the acknowledgement flops, and the enables of lane
  1's local gates, which come from `phy1_ready` (input budget 500 ps). The repair stage swaps threshold flavours only.
  Synthesis now leaves the replay timer ungated, so that its enable becomes a D-input mux that gains the gate's clock
  lead and setup time (about 110 ps), and global route repairs setup with a 20 ps margin for the 90.7 ps that run 10
  lost from global route to extraction. At run 11's tree stage no gate enable is below zero.
* Hold at FF in `func`, -8.6 ps on 42 scan links between flops of different regions; the repair stage's RVT
  launch flops took it from -13.6 ps. Buffers need a route of their own, which the repair stage cannot do yet: its
  first form, which inserted 58 hold buffers and routed them, drove the router to about three million markers (run
  10 record). Two larger hold margins were tried in run 11's stopped starts: 20 ps at global route did not finish in
  50 minutes, and 20 ps at the tree stage gave up at 113 delay cells with hold below zero (run 11 record).
* Hold in `shift`, -116.8 ps at SS: the counter snapshot flops (clk_core tree) into `u_regs.cfg_rdata` (clk_cfg
  tree). Cause found: the flow's shift session held scan_en at the port, and an ICG whose SE is held at 1 passes no
  clock edge in OpenSTA, so the registers behind every gate went untimed there while sign-off times them; and the
  clk_cfg root's delay buffers, chosen on func timing, put the clk_cfg registers 128 ps after clk_core's in `shift`.
  The session now holds scan_en at the scan flops' SE pins and chooses those buffers on shift timing (c02e33d); in
  run 11 it found -59.7 ps at the tree stage and mended it with 57 delay cells.
* Slew, 1,737 pins over 320 ps, worst 5.16 ns: the scan enable pins of the 1,183 local clock gate copies, which the
  clock tree stage joined unbuffered to the scan enable nets that placement had buffered. The tree stage now buffers
  those nets with the case lifted (954c0f1). In run 11 no local gate copy's pin is over at global route, but 75
  pins are: 50 scan flops' SE pins at up to 353 ps and the inverted test_mode net into the clk_cfg mux at 410 ps,
  nets that case analysis holds during global route's repair, which therefore leaves them alone.
* clk_core insertion at SS, 384 ps against 350 (tree stage 371 ps), and skew 98, 88 and 85 ps against 80 (tree
  stage 65.6 and 60.1 ps); the bank region is 26.6 ps late at SS. Run 10's tree and routed tree, compared sink by
  sink, drift apart by 12 ps (one standard deviation) with the mean unchanged; 80% of that lies in the wires of
  non-leaf clock nets, the root net alone 37%, because the tree builder had moved the ungated stage buffers 85 um
  and cloned one to the west edge. Holding them in place (b8f5174) took run 11's tree stage from 390.3 to 369.4 ps
  of insertion and from 84.9 to 83.8 ps of skew; run 11 itself has 84.9 ps of skew at its tree stage. Padding on
  a global route's estimate, which followed the routed arrivals within 7.4 ps, is not tried. Three tries at
  insertion are recorded before this one (run 8's tree, run 9's structure, a BUFx24 tree).
* The SS Liberty model differs from flat timing by 32.2 ps on the hold of `scan_in[0]`, over the check's 30 ps
  (`make views-check`); TT and FF agree within 31.8 and 23.9 ps. The model carries no OCV derate.
* Hold delay cells: 5,799 at run 10's tree stage (run 8: 11,017), above the fifth asked for; 499 at run 11's tree
  stage, with the scan enable repair.
* The trunk comparison (`make trunk-compare`) classed 10 sinks of run 10 under no stage, those of the tree builder's
  clone of a stage buffer, and failed; it now classes the clone as its stage and passes on run 10's database (124dfc2).
  Its budget column holds run 8's measured stage delays.
* The clock-root tracing of `flow/scan_reorder.tcl` repeats that of `flow/scan_stitch.tcl`, and `flow/cts.tcl`
  computes a group's centroid in three places; both are left for the next change to those stages.
* The 2D fold of the shifter window (design review R9) is not built; the layout routes without it.
