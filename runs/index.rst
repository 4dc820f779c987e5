======================
Shaoxing-FLM run table
======================

Every run is of the whole block ``flm`` at full size, at ASAP7's slow corner in
mode ``func`` with 5% OCV (10% on the SRAM), 30 ps setup uncertainty and ideal
clocks, on placement parasitics, up to run 5. Runs 6 to 8 time the built tree, run 7's figures
are the sign-off command's on the routed layout, and so are run 8's. Run 9's are the flow's own at global route, and runs 10 and 11 the sign-off command's again. Figures that rest on the SRAM's typical-only
view are estimates. Area is the standard cell area after the last stage, SRAMs excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Record
   * - 1
     - first integration, depth 2
     - placement
     - -683
     - -1,095,883
     -
     -
     -
     - 85,485
     - ``01_counter_events.rst``
   * - 2
     - counter events registered
     - placement
     - -1,491
     - -2,601,813
     -
     -
     -
     - 88,681
     - ``02_push_fanout.rst``
   * - 3
     - read side partly restructured
     - timing repair at placement
     - -3.5 (placement -194)
     - -8.3
     -
     -
     -
     - 66,122
     -
   * - 4
     - read side restructured, depth 2
     - timing repair, trial global route
     - -0.24 (placement -96)
     - -0.24
     -
     - 227
     -
     - 61,835
     - ``04_centre_congestion.rst``
   * - 5
     - depth 1 (commit eb7a525)
     - timing repair, trial global route
     - -5.7 (placement -89.5)
     - -16.2
     -
     - 155
     -
     - 60,694
     - ``05_depth1_placement.rst``
   * - 6
     - column copies, registered status (495e67f)
     - clock tree trials
     - see record
     -
     -
     -
     -
     - 60,722
     - ``06_clock_tree.rst``
   * - 7
     - frozen, 495e67f
     - detailed route, GDS, whole sign-off run
     - -328 (sign-off, SS)
     - -43,440
     - -24.3 (FF, func)
     - 0
     - 0 router markers; deck markers, see record
     - 60,722
     - ``07_first_layout.rst``
   * - 8
     - frozen, 495e67f (flow b689d58)
     - detailed route, GDS, whole sign-off run
     - -179 (sign-off, SS)
     - -18,520
     - -9.9 (FF, func), -98.6 (SS, shift)
     - 0
     - 0 router markers; drc, lvs and routing checks pass
     - 60,722
     - ``08_clock_tree_rebuilt.rst``
   * - 9
     - frozen, 495e67f (flow 14074a4)
     - global route; detailed route left unfinished at 2 markers after 18 passes
     - +0.2 (global route)
     - 0
     - +2.8 (global route); 5,797 delay cells at the tree stage (run 8: 11,017)
     - 0
     - see record
     - 60,722
     - ``09_stage_structure.rst``

   * - 10
     - frozen, 495e67f (release commit c781f58)
     - release run: ``make signoff`` from a clean checkout, routed, repaired by threshold swaps, signed off with SIGNOFF FAIL
     - -23.8 (sign-off, SS; -90.7 before the repair stage)
     - -122
     - -8.6 (FF, func), -116.8 (SS, shift); 5,797 delay cells at the tree stage
     - 0
     - 0 router markers; drc, lvs and routing checks pass
     - 60,722
     - ``10_release.rst``
   * - 11
     - frozen, 495e67f (release commit 0af3834)
     - release run: one clean ``make signoff`` run to its end, routed, repaired by threshold swaps, signed off with SIGNOFF FAIL (a stale pending row)
     - +0.06 (sign-off, SS; -138.2 before the repair stage)
     - 0
     - -0.8 (FF, func), -3.2 (FF, shift); 499 delay cells at the tree stage
     - 0
     - 0 router markers after 10 passes; drc, lvs and routing checks pass
     - 60,683
     - ``11_release.rst``
   * - 12
     - frozen, 495e67f (flow 10e2215, repair stage cecb564)
     - clean ``make signoff``; cut off in detailed routing by a machine stop
     - -6.26 (global route)
     - -9.3
     - +4.63 (global route); 829 delay cells at the tree stage
     - 0
     - 44 router markers after 9 passes when cut off
     - 60,683
     - ``12_interrupted.rst``
   * - 13
     - frozen, 495e67f (flow 851937b)
     - clean ``make signoff``, stopped in detailed routing for run 14; tree-stage trial of padding that never raises the insertion
     - -6.26 (global route)
     - -9.3
     - +4.63 (global route); 829 delay cells at the tree stage; tree stage at SS: insertion 369.4, skew 83.8 (trial: 358.8, 73.1)
     - 0
     - stopped after 2 passes
     - 60,683
     - ``13_padding.rst``
   * - 14
     - frozen, 495e67f (flow 9861d98)
     - release run: clean ``make grt`` of ff24cf7, then ``make signoff`` of 693dfd3, restarted twice at the repair stage (9861d98); routed, signed off with SIGNOFF FAIL
     - +0.28 (sign-off, SS; -131.1 before the repair stage)
     - 0
     - -35.8 (FF), -17.4 (TT), func and shift; 829 delay cells at the tree stage
     - 0
     - 0 router markers after 20 passes; drc, lvs and routing checks pass
     - 60,683
     - ``14_release.rst``

   * - 15
     - replay read hold and snapshot repairs, a55e93b (flow e031882)
     - release run: clean ``make signoff`` of e031882, moved to a55e93b during detailed routing (no flow change, netlist byte-identical); routed, signed off with SIGNOFF FAIL (SIGNOFF OPEN with the pending list of 74bd8fb)
     - -4.0 (sign-off, SS, an input port path; -92.5 before the repair stage)
     - -15.2
     - -12.4 (FF, func), -45.0 (FF, shift), -15.7 (TT, shift); 939 delay cells at the tree stage
     - 0
     - 0 router markers after 33 passes; drc, lvs and routing checks pass
     - 60,728
     - ``15_release.rst``
   * - 16
     - as run 15 (039e8b5, flow 12cc8cd: port budgets on parasitics, clk_cfg root delay from the paths between the trees, region pads, slew repair after the timing repairs)
     - clean ``make signoff``; detailed routing reached, not finished in the session; no sign-off
     - +21.8 (global route, its own estimate); -0.56 (probe on global-route parasitics)
     - 0.0 (global route)
     - -11.4 (global route, func); -17.9 (probe, FF, shift); 1,376 delay cells at the tree stage
     - 0
     - router at 1 marker (an M2 short) from its 20th pass on
     - 60,744 (the synthesis report; sign-off's count not run)
     - ``16_release.rst``
   * - 17
     - as run 15 (cce9e3b: run 16's flow, route stage in two)
     - clean run; detailed routing to its 17th pass; the marker-clearing stage stopped on DRT-1231; no sign-off
     - +21.8 (global route, its own estimate, as run 16)
     - 0.0 (global route)
     - -11.4 (global route, func, as run 16)
     - 0
     - 4 router markers after 17 passes (4 h 02 min); rerouting their seven nets stopped on DRT-1231 at two SE pins
     - 60,744 (the synthesis report; sign-off's count not run)
     - ``17_release.rst``
   * - 18
     - as run 15 (3d834c7: run 17's flow, the clearing stage started again on DRT-1231, routing on fourteen threads)
     - clean run; detailed routing to its 17th pass (3 h 14 min); the clearing stage's second try still routing when the session ended; no sign-off
     - +21.8 (global route, its own estimate, as runs 16 and 17)
     - 0.0 (global route)
     - -11.4 (global route, func, as runs 16 and 17)
     - 0
     - 4 router markers after 17 passes, as run 17; rerouting their nets cleared 3 in one round, the M3 spacing marker to VSS came back
     - 60,744 (the synthesis report; sign-off's count not run)
     - ``18_release.rst``
   * - 19
     - as run 15 (600ba42: run 18's flow with the M5 straps centred on the M3 track grid)
     - detailed routing, stopped after the router's 2nd pass to free the machine for a trial of a larger M2 reserve in global route; no sign-off
     - +20.6 (global route, its own estimate)
     - 0.0 (global route)
     - +4.05 (global route, func)
     - 0
     - 54,925 and 17,694 router markers after the 1st and 2nd passes (39 and 56 min; run 18: 56,980 and 18,641)
     - 60,744 (the synthesis report; sign-off's count not run)
     - ``19_release.rst``

Before run 11, two clean starts of its flow were stopped at global route, one
with a 20 ps hold margin at global route and one with 20 ps at the tree stage;
the run 11 record gives both, with why the margins went back to 5 and 10 ps.

Run 5's cell area is 15,508 um² with the SRAMs (53% of the core), 67,801 placed
instances with buffers and taps, and 13 SLVT cells (0.02%).
