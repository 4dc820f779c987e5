# Shaoxing-FLM

Shaoxing-FLM is the transmit flit mapper and lane distributor of one UALink port, that is, the transmit data
link layer. It takes 64-byte transaction flits on two 512-bit ports, packs nine of them with a header, a control
field and a CRC-32 into 640-byte link flits, keeps every flit in a 25-flit replay buffer of sixteen SRAM macros
until the far end acknowledges it, and sends each flit as the 514-symbol message of an RS(544,514) codeword over
one, two or four 240-bit PHY lanes. It is built flat as the block `flm` on ASAP7 at 1.0 GHz.

![routed layout of flm](runs/flm_routed.png)

The routed layout of run 14 (389.7 x 79.9 um, M2 to M7, supply grid and fillers hidden). The sixteen SRAMs stand
in one row in eight pin-facing pairs, four each side of the shifter at the center; M6 (blue) carries most long
horizontal wiring. `runs/flm_place.png` is the placement density of run 5.

**The design is not signed off.** The latest run to sign-off is run 14 (record `runs/14_release.rst`): a clean
checkout with an empty `build/`, `make grt` at commit ff24cf7 and then `make signoff` at 693dfd3, which changes
only global route; its repair stage on the routed database stopped twice on script faults and was rerun from the
same routed database after each fix, so its result is that of the flow of commit 9861d98. Its detailed route
cleared every marker in twenty passes (3 h 00 min on ten threads). Its whole `signoff run` ends in SIGNOFF FAIL:
25 checks pass, electrical is open on its pending row, and slack fails on hold at TT (-17.4 ps, 13 endpoints in
`func`, 18 in `shift`), which had no pending row since run 11 met it; the row is added since, and
`signoff run --only slack,electrical` on the same build with the new list gives both OPEN, so with the other 25
checks the run would be SIGNOFF OPEN. What is missed:
hold at FF by 35.8 ps (57 endpoints in `func`, 71 in `shift`) and at TT, 32 pins over the slew limit at SS (worst
432.8 ps), clk_core insertion at SS (369.6 ps against 350), skew at SS and TT (88.3 and 80.8 ps against 80), and
lanes 0 and 3 at SS 25.7 and 29.5 ps under the trunk plan (tolerance 25). Against run 11 (release 1.1, commit
0af3834, the earlier release run) setup stays met (+0.28 ps), slew falls from 352 to 32 pins and insertion from
389.6 to 369.6 ps, while hold at FF and TT and skew at TT and FF are worse: the routed tree drifts 15 ps of skew
from its tree-stage estimate (run 11: 3 ps). Release 1.1 remains the last release; no release is made from run
14. Figures below come from run 14 where the row says so and from earlier runs where named; commits after
9861d98 change documents and, in 187386b, the repair stage's script without changing its choice (rerun on run
14's routed database: the same 574 swaps).

Runs 12 and 13, clean runs of 10e2215 and 851937b, did not reach a routed database: a machine stop cut off run 12,
and run 13 was stopped in detailed routing to give the machine to run 14 (records `runs/12_interrupted.rst`,
`runs/13_padding.rst`). The flow commits since release 1.1: b8f5174 holds the tree's ungated stage buffers in
place, 10e2215 repairs slew with a margin and the nets held constant by case analysis at global route, cecb564
adds hold and slew swaps to the repair stage on the routed database, ff24cf7 keeps the tree's delay padding from
raising the insertion, 693dfd3 ends global route with threshold swaps for setup, and 64aae95 and 9861d98 fix two
faults of the repair stage that run 14 met.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Link flits a cycle at x4, every ready high | at most 6.4 cycles a flit | 5.50 | bench `+test=workload` |
| Same at x2 | at most 12.8 | 10.71 | bench `+test=rate_x2` |
| Same at x1 | at most 25.6 | 21.42 | bench `+test=rate_x1` |
| NAK to first replayed symbol, NAK at a flit boundary | at most 12 cycles | 8 (each width) | bench `+test=nak` |
| NAK to first replayed symbol, worst phase | none (contention) | 29 (x1) | bench `+test=nak` |
| Setup at SS with OCV | no negative slack at sign-off | met, +0.28 ps (-131.1 ps before the repair stage; run 11: +0.06 ps; run 8: -179 ps) | sign-off, run 14 |
| Hold at SS, TT and FF | no negative slack | func: met, -17.4 ps (13 endpoints), -35.8 ps (57); shift: met, -17.4 ps (18), -35.8 ps (71) (run 11: met, met, -0.8 ps in func; met, met, -3.2 ps in shift) | sign-off, run 14, open |
| Electrical (slew, capacitance) | within Liberty and 320 ps | 32 pins over at SS (3 at TT, 14 at FF), worst 432.8 ps; capacitance met (run 11: 352 pins, worst 577 ps; run 10: 1,737, worst 5.16 ns) | sign-off, run 14, open |
| clk_core insertion, port to every flop and SRAM clock pin | at most 350 ps | 369.6 ps SS, 300.2 ps TT, 267.1 ps FF; 358.8 ps at SS at the tree stage (run 11: 389.6, 305.8, 262.4) | `make clock-targets-final`, run 14, missed at SS |
| clk_core skew | at most 80 ps | 88.3 ps SS, 80.8 ps TT, 78.9 ps FF; 73.1 ps at SS at the tree stage (run 11: 87.6, 71.0, 61.3) | `make clock-targets-final`, run 14, missed at SS and TT |
| Each region's latency against the trunk plan | within 25 ps | -29.5 to -20.2 ps at SS (lane 3 -29.5, lane 0 -25.7), -21.1 to -7.2 ps at FF (run 11: -23.1 to +5.8 at SS) | `make clock-targets-final`, run 14, missed at SS |
| Regional gate enables meet setup in `func` | all | all met at SS, TT and FF (worst 500.5 ps); local gates: none below zero, worst +2.3 ps at SS | `make clock-targets-final`, run 14 |
| clk_core flops behind a regional or local gate | at least 85% | 96.5% (13,463 of 13,945), 1,179 gates | `make clock-targets-final`, run 14 |
| SLVT share of instances | at most 32% | 2.1% (1,592 of 74,442 standard cells, the clock path and timing repair) | `make clock-targets-final`, run 14 |
| Clock pin slew at TT, port registers within 50 ps of their mean | 60 ps, 50 ps | 54.9 ps worst clock pin slew; every port register within 50 ps, clk_core within 38.8 ps at SS (run 11: 49.1 ps, 41.4 ps) | sign-off `clocks`, run 14, met |
| SRAM input hold at FF | no negative slack | +3.2 ps, none below 0 (extracted; run 11: +0.3 ps) | `make sram-hold-final`, run 14 |
| Global route overflow | none before detailed routing | 0 (M2 54%, M3 42%, M4 50%, M5 20%, M6 45%, M7 3.4%) | run 14 |
| Static IR drop per rail, 2.5 mW a SRAM | at most 2% | 1.30% VDD (9.1 mV), 1.20% VSS; run 8: 2.30%, 2.42% | sign-off, run 14 |
| Starting utilization | 52% | 52.6% at the floorplan | run 10 |
| Die area goal | at most 31,142 um2 | 31,141.9 um2 (389.664 x 79.920 um) | sign-off `goals` |
| Outline | about 5:1 | 389.7 x 79.9 um (4.88) | run 10 |
| Cell count | about 61,000 synthesised, about 68,800 placed before the tree | 60,683 synthesised, 74,442 standard cells placed and routed (utilization 58%, cell area 12,303 um2) | sign-off `size` and `make clock-targets-final`, run 14 |
| Signal layers | M1 to M7 | M2 to M7 for signals, trunk nets on M6 and M7, M8 and M9 for supplies only | run 10 |
| Scan chains | 16, chain 0 clk_cfg only | 59 + 15 chains of 929 or 930, all shift through on the routed netlist | `make chain-shift-final` |
| Detailed routing | no marker | 0 after 20 passes (3 h 00 min on ten threads; run 11: 10 passes, 2 h 35 min) | run 14 |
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
| `make model` | the two Murphi models of the replay protocol (about 13 minutes) |
| `make lane-depth` | the distributor and lane cycle count at buffer depths 1 to 3 |
| `make function` | `signoff run` of lock, design, bench, coverage and mutants |

`bash .ci/run` took 1,249 s from a clean clone with an empty HOME (13 passed, 0 failed, commit 693dfd3),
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
that keeps every routed wire, the hand-off views (`make views`) with their check (every corner within its
tolerance in run 14), setup at every corner at sign-off, every clock gate enable met at every corner, and hold at
SS in both modes (run 14). `runs/signoff.csv` holds run 14's main figures, written by `signoff run --record`.

Open, each with its figure from run 14 and its cause (the pending list, `signoff/pending`, holds each with its
reason):

* Hold at FF, -35.8 ps (57 endpoints in `func`, 71 in `shift`), worst `u_bank.rd_data[766]` into
  `u_mapper.second_q[766]`, whose clocks arrive 156.0 and 266.6 ps at FF; and at TT, -17.4 ps (13 and 18
  endpoints) on scan links across the mapper, met in run 11 (run 11 at FF: -0.8 and -3.2 ps). The repair stage on
  the routed database slowed 431 cells from -45.4 ps and found no slower flavour for 149 more; it cannot add a
  delay cell. Tries: launch flops to RVT (run 10), an insertion repair after routing (run 10: about three million
  router markers), larger hold margins (run 11's stopped starts: 20 ps at global route did not finish in 50
  minutes, 20 ps at the tree stage gave up at 113 delay cells), a second insertion repair on run 11's routed
  database (stopped by DRT-1231 on a pin it had not touched, run 12 record), and cell-by-cell flavour swaps
  (cecb564; on run 11's database -9.25 to +0.30 ps, on run 14's the figures above). What limits it is the routed
  tree's skew, below.
* Slew, 32 pins over 320 ps at SS (3 at TT, 14 at FF), worst 432.8 ps at `u_shifter.cell_8950/B` (run 11: 352
  pins, worst 577 ps; run 10: 1,737). Tries: scan_en buffering at placement, the local gate copies' SE repair
  (954c0f1), slew repair with a 20% margin and the constant nets at global route (10e2215; 5 pins over at the end
  of global route in run 14, 75 in run 11), and faster flavours for the drivers in the repair stage (cecb564; 25
  of 27 made faster in run 14). The pins left are on shifter nets whose slew rises from the global route's
  estimate to extraction; the repair stage adds no buffer.
* clk_core insertion at SS, 369.6 ps against 350 (TT 300.2, FF 267.1; run 11: 389.6), skew at SS and TT, 88.3 and
  80.8 ps against 80 (FF 78.9; run 11: 87.6, 71.0, 61.3), and lanes 0 and 3 at SS 25.7 and 29.5 ps under the trunk
  plan. At run 14's tree stage insertion was 358.8 ps and skew 73.1 ps at SS, every region within 18 ps of the
  plan: the routed tree drifts from the placement estimate on which the tree is built and padded, by 15 ps of
  skew (run 11: 3 ps), and why the drift grew was not analysed. Run 10's tree and routed tree, compared sink by
  sink, drifted apart by 12 ps (one standard deviation), 80% of it in the wires of non-leaf clock nets. The
  tree-stage insertion left is the unpadded tree's latest sink, 360.4 ps: 72 ps of port buffer, clock mux and
  root buffer, the regional gate, four tree levels and the local gate copy; under 350 ps needs a faster tree, not
  other padding. Padding on a global route's estimate, which followed the routed arrivals within 7.4 ps, is not
  tried. Tries at insertion: run 8's tree, run 9's structure, a BUFx24 tree, the held stage buffers (b8f5174),
  and the padding bound (ff24cf7, run 13 record: the latest sink had lain behind a pad that took 49.2 ps at
  103 ps input slew where the padding counts 40).
* Setup before the repair stage: -131.1 ps at SS on 516 endpoints of run 14's routed design against +20.4 ps at
  global route with a 20 ps margin there (run 11: -138.2 against +3.8); 118 threshold swaps met it (+0.28 ps), so
  the margin does not carry through detailed routing and the repair stage carries the whole closure. Within global
  route itself the hold buffers, their legalisation and the incremental routes took setup from +20.4 to -17.5 ps
  on run 14's tree; since 693dfd3 the stage ends with threshold swaps that bring it back.
* Detailed routing took twenty passes and 3 h 00 min in run 14 (run 11: ten, 2 h 35 min); from the seventh pass on
  a few windows of M2 and M3 shorts and spacing markers held it, about 13 minutes a pass.
* `flow/eco.tcl`, `flow/eco_apply.tcl` and `flow/final.tcl` each repeat the same extraction and slack report
  sequence; it is left for the next change to those stages.
* The 2D fold of the shifter window (design review R9) is not built; the layout routes without it.
