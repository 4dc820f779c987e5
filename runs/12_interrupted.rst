====================================================
Run 12: clean run cut off in detailed routing
====================================================

Run 12 is ``make signoff`` in a clean clone of commit 10e2215 with an empty
``build/``, started at 15:18 UTC. The RTL is the frozen RTL of commit
495e67f. The flow is run 11's with these changes:

* global route repairs slew with a 20% margin under the limit and then
  repairs the nets held constant by case analysis (scan_en, test_mode) with
  the case lifted, as placement and the tree stage do, through one
  procedure (commit 10e2215); run 11 left 50 scan flop SE pins and the
  inverted test_mode net over the slew limit at global route;
* the ungated stage buffers are held at their planned rows (commit b8f5174),
  which took the tree stage's insertion from 390.3 to 369.4 ps in a tree-stage
  trial before this run.

During the route stage the clone was moved to commit cecb564, which changes
only the repair stage on the routed database and the scripts after it. The
machine stopped at about 18:00 UTC during detailed routing, with every run on
it, so run 12 has no routed database, no repair stage and no sign-off
report. Its figures below are the flow's own, from its logs.

Tree stage
==========

The tree stage built 1,174 local gates and copies from 62 synthesised local
gates, padded with 88 delay buffers in four rounds (latest sink on the
stage's own measure 360.4, 357.8, 359.0, 366.1 ps after each round) and
repaired hold with 829 delay cells (4.1% of cell area; run 11: 499). Setup
on placement parasitics was +0.72 ps and hold +8.55 ps. The shift session
put one delay buffer at the clk_cfg root and 59 hold cells, which mended
hold in shift from -61.3 to +10.0 ps.

Mean arrival per region at the tree stage against the trunk plan (ps, SS):

.. list-table::
   :header-rows: 1

   * - Region
     - Mean
     - Plan
   * - ingress
     - 324.1
     - 315
   * - bank
     - 314.4
     - 305
   * - mapper
     - 334.9
     - 320
   * - lane 0
     - 345.5
     - 335
   * - lane 1
     - 332.1
     - 315
   * - lane 2
     - 356.8
     - 320
   * - lane 3
     - 353.4
     - 315

Lanes 2 and 3 sit 37 and 38 ps above the plan; the padding rounds, which
raise the early regions towards the latest, cannot pull a late region down.

Global route
============

No overflow (M2 53.5%, M3 41.9%, M4 49.5%, M5 19.3%, M6 45.5%, M7 3.6%),
wirelength 1,090,575 um. Before repair setup was -72.6 ps and hold -18.5 ps.
The slew repair added 228 buffers on 115 nets and the constant-net repair 162
buffers on 82 nets. Setup repair removed 17 buffers and resized 70 cells
(+21.5 ps); hold repair added 163 buffers for 159 endpoints. After
legalisation and incremental global routing setup was -6.26 ps (tns -9.3 ps,
``u_shifter.read_second_q[0]`` to ``g_lane[0].out_data_n_q[119]``), hold
+4.63 ps, and 5 pins over the slew limit (worst ``place6909/A``, 365.5 ps;
run 11 at the same point: 75). 72,616 cells, 58% utilization.

Between the setup repair and the end of the stage (the hold buffers, their
legalisation and incremental global routing) setup fell from +21.5 to
-6.26 ps, so the margin that global route sets against the loss to
extraction is spent within the stage; how much each of the three took was
not measured.

Detailed routing
================

Router markers after each pass: 55,589, 18,536, 15,897, 2,496, 582, 230, 79,
45, 44, and more passes were running when the machine stopped (run 11:
55,792, 17,757, 14,647, 2,219, 487, 66, 45, 44, 44, 0).

Trials on run 11's routed database
==================================

Two changes to the repair stage on the routed database were tried on run 11's
``8_route`` database, outside run 12:

* threshold flavour swaps cell by cell (commit cecb564): hold paths at FF
  under 3 ps take slower flavours while setup stays met, and the drivers of
  nets over the slew limit take faster ones while hold stays met. Setup
  +0.05 ps, hold at FF in func -9.25 to +0.30 ps, slew 358 to 89 pins, 186
  swaps;
* an insertion repair: the constant-net repair and a hold repair with a 5 ps
  margin on the routed database, the unchanged cells locked, detailed
  placement, the touched nets' wires removed, incremental global and
  detailed routing. The repair found 49 nets over the slew limit (53
  buffers, 2 resized, timed on wire load for the changed nets, EST-0027) and
  44 hold endpoints (45 buffers): 98 cells and 84 nets. Detailed routing
  stopped at about 20% of its first pass, after about 4 minutes, with::

    [ERROR DRT-1231] Pin u_shifter.window_q[1728]$_DFF_P_/SI does not have access point

  on a net that kept its wire and has no new cell near it. The router's
  incremental first pass covers the whole die at about 30 GB. A check of
  preferred access points on every instance pin before the router flagged
  3,207 SRAM macro pins only, not the failing pin. The insertion repair is
  not in the flow; run 10's record gives the earlier insertion try (58 hold
  buffers, about three million router markers).
