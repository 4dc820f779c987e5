# Shaoxing-FLM

Shaoxing-FLM is the transmit flit mapper and lane distributor of one UALink port, that is, the transmit data
link layer. It takes 64-byte transaction flits on two 512-bit ports, packs nine of them with a header, a control
field and a CRC-32 into 640-byte link flits, keeps every flit in a 25-flit replay buffer of sixteen SRAM macros
until the far end acknowledges it, and sends each flit as the 514-symbol message of an RS(544,514) codeword over
one, two or four 240-bit PHY lanes. It is built flat as the block `flm` on ASAP7 at 1.0 GHz.

![routed layout of flm](runs/flm_routed.png)

The routed layout of run 15 (389.7 x 79.9 um, M2 to M7, supply grid and fillers hidden). The sixteen SRAMs stand
in one row in eight pin-facing pairs, four each side of the shifter at the center; M6 (blue) carries most long
horizontal wiring. `runs/flm_place.png` is the placement density of run 5.

**The design is not signed off.** The latest run to sign-off is run 15 (record `runs/15_release.rst`): a clean
checkout of e031882 with an empty `build/` and `make signoff`, moved during detailed routing to a55e93b, which
changes no flow script and synthesises to a byte-identical netlist, so its result is that of `make signoff` at
a55e93b. It lays out the replay read hold that ends when the mapper is idle and the counter snapshot that holds
through a core reset (cb1a508). Its detailed route cleared every marker in 33 passes (3 h 43 min on ten threads);
the route stage now fails when markers are left. Its whole `signoff run` ends in SIGNOFF FAIL: 25 checks pass,
electrical is open on its pending row, and slack fails on two misses that had no pending row; with rows for them
added (74bd8fb), `signoff run --only slack,electrical` on the same build gives both OPEN, so with the other 25
checks the run would be SIGNOFF OPEN.
What is missed: setup at SS by 4.0 ps on 10 input port paths, hold at FF by 12.4 ps in `func` and 45.0 ps in
`shift`, hold at TT in `shift` by 15.7 ps, `cfg_ack` output hold in `shift` by 17.9 ps at FF, 51 pins over the slew
limit at SS (worst 368.5 ps), clk_core insertion at SS (366.0 ps against 350), and lanes 0 and 1 under the trunk
plan (51.6 and 26.2 ps at SS against 25). Against run 14, skew now meets its target at every corner (72.6, 69.4
and 71.0 ps) and hold in `func` improved (-35.8 to -12.4 ps at FF), while setup at SS and the `cfg_ack` output
hold are new misses and hold in `shift` at FF is worse (-35.8 to -45.0 ps): in `shift` the clk_cfg tree stays 24 ps
ahead of the clk_core tree, and the replay controller's configuration flops, the tree's latest sinks, sit at the
east edge. Release 1.1 (run 11,
commit 0af3834) remains the last release; no release is made from run 15. Figures below come from run 15 (commit
a55e93b) where the row says so and from earlier runs where named; later commits change documents, the pending
list, run records and the flow of runs 16 to 19, none of which reached sign-off.

Runs 16 to 19 lay out the same RTL with the flow mended where run 15's sign-off found misses that the flow had
passed: the port budgets' reference register is chosen with parasitics in place at every stage, the clk_cfg root
delay in `shift` follows the hold slack of the paths out of the clk_cfg tree, the regions are padded toward the
trunk plan, slew is repaired again after the timing repairs at global route, and `make timing-final` reads the
routed design as sign-off does (on run 15's routed database it fails on the same setup and hold misses as
sign-off). None of them has reached a routed database, so none has been through sign-off. Run 16's router kept
one M2 short from its 20th pass to its 42nd (record `runs/16_release.rst`, with a probe of the database before
detailed routing: the input port paths of run 15's setup miss +68.8 ps at SS and the `cfg_ack` output hold in
`shift` +63.0 ps at FF, hold in `shift` at FF -17.9 ps, all on global-route parasitics). Runs 17 and 18 (records
`runs/17_release.rst`, `runs/18_release.rst`) stop the router after its 17th pass and reroute the nets at the
markers left, starting again with more nets taken out when the router stops on DRT-1231; both left four markers
after 17 passes, and run 18's clearing stage cleared three of them while an M3 spacing marker between `net9575`
and VSS came back in the same place. Its cause, read from the grid database: the M5 straps stood 3 nm (VSS) and
15 nm (VDD) east of the M3 track grid, so the 90 nm M3 patch of each strap's via stack down to the rails left the
next track's wire 3 nm (VSS) or 15 nm (VDD) short of the 18 nm spacing, and where the router found no other way
across a rail it left a wire on that track. 600ba42 centres both nets' straps on M3 tracks (offset 0.297 um,
spacing 0.096 um, pitch unchanged), and the floorplan check's item `grid_tracks` (ba743ff) fails on any supply
shape on M3 nearer than the spacing to a track's wire (on the old grid 92,162 of 92,241 shapes; now none). Run 19
(record `runs/19_release.rst`) lays out with that grid: global route with no overflow, setup +20.61 ps and hold
+4.05 ps on its parasitics, every region within 25 ps of the plan at the tree stage; its router's first two
passes left 54,925 and 17,694 markers (run 18: 56,980 and 18,641), and it was stopped after the second pass,
since this machine's router would need about five hours for 17 passes, for a trial of a larger M2 reserve in
the route stage's global route, which c9af47f adopts (times and trial figures in the open list below). Whether the via-stack marker is gone can be seen only at the end
of a route. The targets table and the pending list therefore keep run 15's figures.

Run 14 (record `runs/14_release.rst`) was the release run before; runs 12 and 13 did not reach a routed database
(records `runs/12_interrupted.rst`, `runs/13_padding.rst`). The flow commits since release 1.1: b8f5174 holds the
tree's ungated stage buffers in place, 10e2215 repairs slew with a margin and the nets held constant by case
analysis at global route, cecb564 adds hold and slew swaps to the repair stage on the routed database, ff24cf7
keeps the tree's delay padding from raising the insertion, 693dfd3 ends global route with threshold swaps for
setup, 64aae95, 9861d98 and 187386b fix and tidy the repair stage, e031882 makes the route stage fail on
router markers (run 15 needed 33 passes; after the 24th, where the stage used to stop the router, six were
left), 349606c, bb20982 and 12cc8cd make the budget, root delay, padding and slew mends named above, cce9e3b splits the route stage as
run 17 ran it, 3d834c7 starts the clearing stage again on DRT-1231 and routes on fourteen threads, and
600ba42 centres the M5 straps on the M3 track grid.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link flits a cycle at x4, every ready high | at most 6.4 cycles a flit | 5.50 | bench `+test=workload` |
| Same at x2 | at most 12.8 | 10.71 | bench `+test=rate_x2` |
| Same at x1 | at most 25.6 | 21.42 | bench `+test=rate_x1` |
| NAK to first replayed symbol, NAK at a flit boundary | at most 12 cycles | 8 (each width) | bench `+test=nak` |
| NAK to first replayed symbol, worst phase | none (contention) | 29 (x1) | bench `+test=nak` |
| Setup at SS with OCV | no negative slack at sign-off | -4.0 ps on 10 input port paths (tl1_data into u_ingress1); -92.5 ps before the repair stage, +0.39 ps in the flow's own final report (run 14: +0.28 ps) | sign-off, run 15, open |
| Hold at SS, TT and FF | no negative slack | func: met, met, -12.4 ps (9 endpoints); shift: met, -15.7 ps (1), -45.0 ps (33); `cfg_ack` output hold in shift -4.2 ps at TT, -17.9 ps at FF (run 14: func met, -17.4, -35.8; shift met, -17.4, -35.8) | sign-off, run 15, open |
| Electrical (slew, capacitance) | within Liberty and 320 ps | 51 pins over at SS (19 at TT, 26 at FF), worst 368.5 ps; capacitance met (run 14: 32 pins, worst 432.8 ps; run 11: 352, worst 577 ps) | sign-off, run 15, open |
| clk_core insertion, port to every flop and SRAM clock pin | at most 350 ps | 366.0 ps SS, 297.5 ps TT, 263.1 ps FF; 354.2 ps at SS at the tree stage (run 14: 369.6, 300.2, 267.1) | `make clock-targets-final`, run 15, missed at SS |
| clk_core skew | at most 80 ps | 72.6 ps SS, 69.4 ps TT, 71.0 ps FF; 54.8 ps at SS at the tree stage (run 14: 88.3, 80.8, 78.9) | `make clock-targets-final`, run 15, met |
| Each region's latency against the trunk plan | within 25 ps | -51.6 to -2.3 ps at SS (lane 0 -51.6, lane 1 -26.2), -31.6 to +0.3 ps at FF (lane 0 -31.6) (run 14: -29.5 to -20.2 at SS) | `make clock-targets-final`, run 15, missed at SS and FF |
| Regional gate enables meet setup in `func` | all | all met at SS, TT and FF; local gates: none below zero, worst +14.8 ps at SS | `make clock-targets-final`, run 15 |
| clk_core flops behind a regional or local gate | at least 85% | 96.5% (13,463 of 13,945), 1,228 gates | `make clock-targets-final`, run 15 |
| SLVT share of instances | at most 32% | 2.2% (1,620 of 73,951 standard cells, the clock path and timing repair) | `make clock-targets-final`, run 15 |
| Clock pin slew at TT, port registers within 50 ps of their mean | 60 ps, 50 ps | 50.1 ps worst clock pin slew; every port register within 50 ps, clk_core within 33.2 ps at SS (run 14: 54.9 ps, 38.8 ps) | sign-off `clocks`, run 15, met |
| SRAM input hold at FF | no negative slack | +6.4 ps, none below 0 (extracted; run 14: +3.2 ps) | `make sram-hold-final`, run 15 |
| Global route overflow | none before detailed routing | 0 (M2 54%, M3 42%, M4 50%, M5 19%, M6 45%, M7 3.3%) | run 15 |
| Static IR drop per rail, 2.5 mW a SRAM | at most 2% | 1.30% VDD (9.1 mV), 1.20% VSS; run 8: 2.30%, 2.42% | sign-off, run 15 |
| Starting utilization | 52% | 52.6% at the floorplan | run 10 |
| Die area goal | at most 31,142 um2 | 31,141.9 um2 (389.664 x 79.920 um) | sign-off `goals` |
| Outline | about 5:1 | 389.7 x 79.9 um (4.88) | run 10 |
| Cell count | about 61,000 synthesised, about 68,800 placed before the tree | 60,728 synthesised, 73,951 standard cells placed and routed (55,790 by the size check, buffers and ties aside) | sign-off `size` and `make clock-targets-final`, run 15 |
| Signal layers | M1 to M7 | M2 to M7 for signals, trunk nets on M6 and M7, M8 and M9 for supplies only | run 10 |
| Scan chains | 16, chain 0 clk_cfg only | 59 + 15 chains of 929 or 930, all shift through on the routed netlist | `make chain-shift-final`, run 15 |
| Detailed routing | no marker | 0 after 33 passes (3 h 43 min on ten threads; run 14: 20 passes, 3 h 00 min) | run 15 |
| Routing, drc and lvs checks | pass | pass (drc deck on 63 of 312 windows) | sign-off, run 15 |
| Mutants caught | 85% of 30, 70% of 20 more in control logic | 100% and 100% (30 of 30, 20 of 20) | `signoff run --only mutants`, 27202cf |
| RTL lines and branches covered by the bench | 90% each | 100% and 99.26% (615 of 615 lines, 269 of 271 branches) | `signoff run --only coverage`, 27202cf |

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
| `bash .ci/run` | the test command: model self-test and cases, `signoff run signoff/flm.toml --only lock,design,bench,coverage,mutants`, the lane depth count, the marker-clearing driver's test (`tests/route_clean/run.sh`, with a stand-in for OpenROAD), the bench on broken copies of the RTL (`make bench-faults`), the four-state reset run, and `make ci-place`; its last line is `N passed, N failed` |
| `make` | the whole flow to GDS: synthesis, scan flop swap, floorplan, power grid, placement with scan stitching, timing repair, clock tree with the scan chains reordered by clock leaf, global route, detailed route to the router's 17th pass with the nets at the markers left routed again (`make route`; a try that stops on a pin without access point, DRT-1231, starts again with that pin's net taken out too, five tries at most), repair on extracted parasitics by threshold-flavour swaps that keep every routed wire (`make eco`), final database and GDS; each stage is saved under `build/flow/` and redone only when its inputs' content changes |
| `make signoff` | `make`, then the whole `signoff run` (its figures into `runs/signoff.csv`) beside every project check on the routed design, the hand-off views with their check, and the layout picture (hours; outside CI) |
| `make ci-place` | the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its self-test, and the chain shift with its broken copy |
| `make timing-final` | setup and hold of the routed design, output ports included, in one session for each corner and mode, with the flow's extraction read before the constraints as sign-off reads its own; any negative slack fails |
| `make clock-targets`, `make clock-targets-final` | insertion, skew, region latency against the trunk plan, gated share, SLVT share, the enable slack of every clock gate (full list beside each report) and clock slew, each corner and mode |
| `make trunk-compare` | each region's built latency, each gate's position and each stage's delay against the trunk plan and its stage budget, at SS and FF on the routed tree |
| `make views`, `make views-check` | the hand-off views under `build/flow/views/` (GDS, LEF abstract, netlist, SPEF, stand-alone SDC and a Liberty model for each corner), and each model's port timing against flat timing of the routed block |
| `make sram-hold`, `make sram-hold-final` | hold at FF on every SRAM input |
| `make chain-shift-final` | the shift through every chain on the routed netlist |
| `make four-state` | the four-state reset run on the RTL and on two broken copies |
| `make bench-faults` | the bench, built by Verilator, on the RTL and on each broken copy in `tests/cases/bench_*.patch`; each copy must fail the run that its patch names, and the RTL must pass it |
| `make congestion` | a trial global route with an overflow map |
| `make picture` | the layout picture above |
| `make model` | the two Murphi models of the replay protocol (about 13 minutes) |
| `make lane-depth` | the distributor and lane cycle count at buffer depths 1 to 3 |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |

`bash .ci/run` took 2,745 s from a clean clone with an empty HOME (15 passed, 0 failed, commit c9af47f,
02:08:52 to 02:54:37 UTC, with nothing else running; at ba743ff, beside run 19's placement, tree and global route,
2,931 s). At 27202cf, by its log files' times, the flow through placement took about 31 minutes of it and
`make bench-faults`, which builds the bench twice, about 9.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/fakeregfile_128x64.sv` is the SRAM's behavioural model for simulation only |
| `tb/flm_tb.sv` | the self-checking top-level bench, twelve runs |
| `model/` | the Python reference model, the case generator, and the Murphi models |
| `tests/cases/` | directed cases written by `model/gen_cases.py`, the floorplan check's faults, and the broken copies of the RTL for the four-state run and the bench |
| `tests/lane_depth/`, `tests/four_state/`, `tests/bench_faults/`, `tests/chain_shift/`, `tests/clock_targets/`, `tests/trunk_compare/` | the lane depth count, the four-state reset run, the bench on broken RTL (with a latch model of the kit's clock gate cell), and the broken inputs of the chain shift, clock target and trunk comparison checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | the Tcl flow: setup, synthesis, scan flop swap and stitching, floorplan, power grid, placement, repair, clock tree with its trunk plan (`flow/clock_trunk.csv`), global and detailed route, final database, GDS |
| `scripts/` | the floorplan and scan check, the chain shift, the clock targets, the final timing check, the trunk comparison, the hand-off views and their check, the SRAM hold report, the layout picture |
| `signoff/` | the sign-off configuration, the locked limits, the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `runs/` | the run table (`runs/index.rst`), run records, the layout pictures, the final timing check's reports on run 15's routed database (`runs/15_timing_check/`), the timing probe of run 16's database before detailed routing with its excerpts (`runs/16_grt_probe/`, outside `make` and CI, run with the flow of 039e8b5), run 17's router report after its 17th pass (`runs/17_route_drc.rpt`; run 18's was the same), the grep excerpt of run 18's marker-clearing logs (`runs/18_clean_excerpt.txt`), the marker-clearing trial on run 17's
routed database (`runs/17_clean_trial/`: a patch to `flow/route_clean.tcl` at cce9e3b and the trial's log excerpt,
outside `make` and CI), the scripts of run 15's insertion trial (`runs/15_insertion_trial/`, outside `make` and CI; they ran with the flow of commit a55e93b on a copy of run 15's routed database and are kept as they ran), the M2 reserve trial on run 19's database (`runs/19_reserve_trial/`, outside `make` and CI, kept as it ran with the flow of ba743ff), and the router's pass tables of run 19 and that trial (`runs/19_router_excerpt.txt`) |

## Closed and open

Closed: the specification and interface, the design review tables (R1 to R11, S1 to S5, T1 to T11), the reference
model and its cases, the Murphi models, the whole RTL at full size (frozen at 495e67f, then changed only by the
replay read hold and counter snapshot repairs of cb1a508 and the snapshot assertion of a55e93b), the bench (all
twelve runs pass, every goal met, all mutants caught, coverage in CI), the constraints for both modes, sixteen scan
chains that shift through on the routed netlist, a clock tree in which every clk_core sink sits the same number of
stages below the root, the four-state reset run (in CI), a buffer at every port, SRAM input hold at FF, the supply
grid derived in the specification and met at sign-off, global routing with no overflow, detailed routing with no
marker and a route stage that fails on any, a GDS that passes drc, lvs and the routing check, a repair stage on the
routed database that keeps every routed wire, the hand-off views (`make views`) with their check, clk_core skew at
every corner, every clock gate enable met at every corner, and hold at SS in both modes (run 15).
`runs/signoff.csv` holds run 15's main figures, written by `signoff run --record`.

The replay link no longer hangs after an ack of the newest flit during the replay of the oldest with the window
full (bench `+test=replay`, at each width, in the first replay pass and a later one; the pipeline model finds the
hang with the old hold), and the counter snapshot holds through a core reset (bench `+test=reset_core` and
`+test=reset_both`, and the assertion in `flm_counters`). The bench may not reach inside the design, so the
snapshot assertion stands in the RTL; the bench's port-level check alone catches the old fault only from a reset
12 cycles into a read, the assertion from about 7.

Acks and NAKs of flits that are built and not yet started match no window flit (specification, section Replay
controller, rule 6). Bench `+test=replay` holds every lane stalled at x4 for 200 cycles, so that the read side
stops, reads the count of started flits from TX_FLITS, and sends a NAK and an ack for each of the next two flits. ACKS and NAKS must
not move, IGNORED must rise by 4, and both flits must follow the stall in order. A copy of `flm_replay_ctrl` that
marks every slot but the one being first sent as sent, so that such flits join the window, passes the bench's
other eleven runs and the steps of `+test=replay` before this one; this step fails it (ACKS +2, NAKS +2, IGNORED
+0), and `make bench-faults` keeps it as a broken copy.

Open, each with its figure from run 15 and its cause (the pending list, `signoff/pending`, holds each with its
reason):

* Setup at SS, -4.0 ps on 10 paths from `tl1_data` into `u_ingress1.head_data`: the input budget counts from the
  clk_core reference register (a mapper flop at 324.6 ps) while the ingress branch captures at 283.9 ps, and four
  HB4 hold cells stand on each path for the input hold budget. The flow's own final report reads +0.39 ps, so the
  repair stage does not see it. Met in run 14 (+0.28 ps). Mend, not yet through sign-off: every stage after the
  tree reads the constraints with parasitics in place, and `make timing-final` reads the routed design as sign-off
  does; run 16's probe reads these paths at +68.8 ps before detailed routing.
* Hold at FF, -12.4 ps in `func` (9 endpoints, inside the mapper) and -45.0 ps in `shift` (33), and at TT -15.7 ps
  in `shift` (1): the `shift` misses run from `u_regs.timeout` on the clk_cfg tree into `u_replay_ctrl.timeout`,
  whose local gate and flops sit at the east edge at the end of the ungated gates' branch. The `cfg_ack` output
  hold in `shift` (-17.9 ps at FF, -4.2 at TT) has the same cause: in `shift` the clk_cfg tree stays 24.3 ps ahead
  of the clk_core tree at SS, under the shift session's 30 ps threshold for a root delay buffer. Mend, not yet
  through sign-off: the shift sessions add root buffers while the hold slack of the paths out of the clk_cfg tree
  is under 10 ps (run 16: six at the tree stage and one after global route; its probe reads the `cfg_ack` output
  hold at +63.0 ps at FF). The repair stage on the routed database slowed 306 cells and cannot add a delay cell. Tries: launch flops to RVT (run 10), an
  insertion repair after routing (run 10: about three million router markers), larger hold margins (run 11's
  stopped starts), a second insertion repair on run 11's routed database (stopped by DRT-1231, run 12 record),
  cell-by-cell flavour swaps (cecb564), and a third insertion repair on a copy of run 15's routed database (14
  delay cells took the flow's `func` estimate from -12.4 to +3.0 ps, but the router stopped twice on DRT-1231 at SE
  pins it had not been given; run 15 record).
* Slew, 51 pins over 320 ps at SS (19 at TT, 26 at FF), worst 368.5 ps at `place9365/A`, then the SE pins of the
  mapper's local gate copies (run 14: 32 pins, worst 432.8 ps). Tries: scan_en buffering at placement, the local gate
  copies' SE repair (954c0f1), slew repair with a 20% margin and the constant nets at global route (10e2215; one
  pin over at the end of global route in run 15), and faster flavours for the drivers in the repair stage (cecb564;
  all 26 made faster in run 15). The repair stage adds no buffer. Global route now repairs slew once more after its
  timing repairs, and the constant nets to 40% under the limit (run 16: no pin over at its end); not yet through
  sign-off.
* clk_core insertion at SS, 366.0 ps against 350 (TT 297.5, FF 263.1; run 14: 369.6), at `u_replay_ctrl.timeout`,
  and lanes 0 and 1 under the trunk plan at SS (51.6 and 26.2 ps against 25; lane 0 31.6 ps at FF). At the tree
  stage insertion was 354.2 ps and lane 0 already 38.0 ps under the plan: padding balances every sink, and the
  plan sets lane 0 20 ps after the other lanes. The routed region means moved by -21.9 to +2.9 ps from the tree
  stage. Tries at insertion: run 8's tree, run 9's structure, a BUFx24 tree, the held stage buffers (b8f5174), and
  the padding bound (ff24cf7). Mend for the regions, not yet through sign-off: the tree stage pads each region
  toward the plan (run 16 at the tree stage: every region within 25 ps at SS and FF, lane 0 -0.3 ps at SS; its
  insertion there is 367.6 ps at SS, the bank's pad 13.4 ps over run 15's tree stage).
* Setup before the repair stage: -92.5 ps at SS on run 15's routed design against +20.2 ps at global route with a
  20 ps margin there (run 14: -131.1 against +20.4); 66 threshold swaps met it in the flow's own report.
* Detailed routing is the longest stage and keeps a whole run from fitting a working session. It took 33 passes
  and 3 h 43 min in run 15 on ten threads (run 14: 20 passes, 3 h 00 min); run 18's 17 passes took 3 h 14 min on
  fourteen threads, and on the machine of run 19 its first two passes took 1.6 and 1.9 times as long as run 18's
  (39 and 56 min), so 17 passes would take about five hours there. The later passes are bound by a few windows
  (cpu time about equal to elapsed time from run 17's 11th pass on). The route stage stops the router after its
  17th pass, and the clearing stage (`make route`) reroutes the nets at the markers left and starts again when
  the router stops on DRT-1231 (runs 17 and 18: at SE pins of untouched nets); each of its rounds restarts the
  router's opening passes, which visit every window (run 18: 57 min for one round), and it keeps nothing
  between tries. After the first pass most markers lie on M2 (29,657 of 54,925 in run 19, end-of-line keep-out
  and shorts the most), where the global route's reserve was 0.15. With 0.35 on M2 in the route stage's global
  route, a trial on run 19's database left 12% and 23% fewer markers after the first two passes (48,347 and
  13,639), in about the same time (89.9 min against 94.7), and c9af47f makes that the route stage's setting
  (`runs/19_reserve_trial/`, outside `make` and CI, kept as it ran at ba743ff); the later passes and the time
  of a whole route with it were not seen.
* `flow/eco.tcl` and `flow/final.tcl` each extract the routed design, and the second extraction repeats the
  first on the same wires, since the swaps between them keep every wire; it is left for the next change to
  those stages.
* The shift sessions repair hold on placement estimates, since on global-route parasitics the resizer stopped on
  EST-0104 after the clk_cfg root buffers. In run 16 the session after global route read hold in `shift` +9.78 ps
  there, and the probe on global-route parasitics -17.9 ps at FF (`u_regs.width[1]` into `u_replay_ctrl.width[1]`).
* The bench's lane buffer depth constant is 2 while the design's `LANE_BUFFER_DEPTH` is 1, which leaves the bench's
  lane skew check looser than it could be. After a late ack at x4 the lanes are idle about 17 cycles while flit 25
  is built; the interface allows valid to fall between words, and the bench does not treat it as a failure.
* The pipeline model keeps only whether the count of started flits is odd, so with its three slots the hang
  appears in a later replay pass, not the first; its liveness checks carry no time bound.
* The bench's step for acks and NAKs of unstarted flits runs at x4 only. The ports cannot show that the packer
  has begun both flits after the newest started one; when only one is begun, the second NAK and ack match nothing
  in either design and test nothing. `make bench-faults` builds the bench with its own latch model of the clock
  gate cell, not with the sign-off command's model, and builds the unbroken bench once more beside the sign-off
  function step's build, only to show that its own build passes (about 9 minutes of CI for the two builds).
* The 2D fold of the shifter window (design review R9) is not built; the layout routes without it.
