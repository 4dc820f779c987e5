==============================================
Run 14: release run of release 1.2
==============================================

Run 14 is the release run of release 1.2: a clean clone of commit ff24cf7
with an empty ``build/``, started at 18:57 UTC with ``make grt``; at 20:01
UTC the clone was moved to commit 693dfd3, which changes only the global
route stage, and ``make signoff`` was started there and left to run without
a change.
Since each stage reruns when its inputs' content changes, the global route
stage ran again under 693dfd3 and everything after it ran once; the result
is that of one ``make signoff`` of 693dfd3 from a clean checkout. The RTL is
the frozen RTL of commit 495e67f. The flow is run 11's with these changes:

* the ungated stage buffers of the tree are held at their planned rows
  (commit b8f5174);
* global route repairs slew with a 20% margin under the limit, and then the
  nets held constant by case analysis with the case lifted (commit
  10e2215);
* the repair stage on the routed database swaps threshold flavours cell by
  cell for hold at FF (paths under 3 ps) and for slew, besides the setup
  swaps and the launch flops' flavour (commit cecb564);
* padding never raises the tree's latest sink (commit ff24cf7, run 13's
  record);
* global route ends with threshold swaps for setup (commit 693dfd3, below).

Tree stage
==========

The tree stage built 1,174 local gates and copies from 62 synthesised local
gates, padded the tree with 80 delay buffers in four rounds (one round's
buffers came off one branch that they made later than the latest sink
before padding, 360.4 ps) and repaired hold with 829 delay cells. On
placement parasitics setup was +0.15 ps and hold +8.55 ps. The shift session
put one delay buffer at the clk_cfg root (mean arrival in shift: clk_cfg
359.5 ps, clk_core 365.7 ps) and 162 hold cells, which mended hold in shift
from -55.07 to +7.91 ps.

The clock target check on the stage's database (``6_cts``, placement
parasitics), run by hand:

.. code-block:: text

   FAIL insertion_slow: max 358.8 ps at u_shifter.window_q[1348]$_DFF_P_/CLK, min 278.2, mean 325.6 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_slow: 73.1 ps, latest u_mapper.second_q[555]$_DFF_P_/CLK at 330.4, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 257.4 (mid arrival), target at most 80 ps
   PASS insertion_fast: max 247.4 ps at u_crc.partial[49]$_DFF_P_/CLK, min 184.1, mean 215.5 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 57.6 ps, latest u_crc.partial[49]$_DFF_P_/CLK at 228.6, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 171.0 (mid arrival), target at most 80 ps

The latest sink still lies behind a padding buffer (``clk_pad14738``,
46.3 ps at 82.1 ps input slew), now under the latest sink before padding
(360.4 ps), which bounds the insertion from here. Its path at SS: port buffer,
clock mux and root buffer 72.4 ps, the mapper's regional gate 31.0 ps, three
tree levels to 221.2 ps, the pad, the leaf level to 316.0 ps, and the local
gate copy with its flops 42.8 ps. Below 350 ps needs a faster tree than the
unpadded one, not other padding.

Global route
============

No overflow (M2 53.9%, M3 42.4%, M4 49.9%, M5 19.6%, M6 44.6%, M7 3.4%),
wirelength 1,098,746 um. Before repair setup was -138.2 ps and hold
-14.5 ps (run 12 on the tree with the padding overshoot: -72.6 and -18.5).
The slew repair added 238 buffers on 124 nets and the constant-net repair
159 buffers on 80 nets; setup repair with the 20 ps margin removed 14
buffers, resized 51 cells (46 threshold swaps) and cloned one, reaching
+20.4 ps; hold repair added 188 buffers for 744 endpoints.

After the hold buffers, their legalisation and incremental global routing,
setup stood at -17.5 ps on two endpoints (tns -19.0 ps), both from the
shifter's ``u_shifter.read_second_q[0]``, whose path runs through RVT
buffers and a 238.8 ps stage into ``u_distributor.cell_336`` at the end of a
long wire. Run 14's first ``make grt`` under ff24cf7 ended there. Commit
693dfd3 ends the stage with threshold swaps for setup with the same 20 ps
margin, which move no cell: 10 endpoints under the margin, setup back to
+20.4 ps, hold unchanged at +3.71 ps. Five pins stayed over the slew limit
(worst ``u_distributor.cell_118/A1``, 446.0 ps, on that wire). The shift
session at global route found hold at -4.28 ps in shift and added 15 hold
cells.

Detailed routing
================

Detailed routing started at 20:16 UTC on ten threads. Router markers after
each pass: 56,434, 19,035, 15,344, 2,304, 595, 200, 137, 78, 77, 77, 59 (run
11: 55,792, 17,757, 14,647, 2,219, 487, 66, 45, 44, 44, 0). The first pass
took about 37 minutes and the second and third about 25 each; from the
seventh on each pass took about 13 minutes, working on the few windows left
(pass 9: 24 shorts, 21 end-of-line keep-outs and 6 spacing markers on M2,
7 spacing and 6 shorts on M3). At 22:50 UTC the twelfth pass was running.
