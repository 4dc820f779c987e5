=====================================================
Run 13: padding found to set the insertion, stopped
=====================================================

Run 13 is ``make signoff`` in a clean clone of commit 851937b with an empty
``build/``, started at 18:20 UTC. Its flow is run 12's with the repair stage
of commit cecb564 and the script tidy-up of commit 851937b. It was stopped in
its third pass of detailed routing at 20:01 UTC (markers after the first two:
56,386 and 18,306; the passes ran beside the trials below and run 14's first
stages), by its process group, to give the machine to run 14, whose tree
differs; it has no routed database.

Its stages up to detailed routing repeat run 12's figure for figure: the same
1,174 local gates and copies, 88 padding buffers in four rounds, 829 hold
cells, the same region means, and at global route the same 1,090,575 um of
wire, 228 and 162 slew buffers and 163 hold buffers. Placement and the tree
stage repeat at a fixed thread count, as checked for commit 851937b.

Where the insertion comes from
==============================

The clock target check on the tree stage's database (``6_cts``, placement
parasitics), run by hand:

.. code-block:: text

   FAIL insertion_slow: max 369.4 ps at u_mapper.second_q[494]$_DFF_P_/CLK, min 278.2, mean 331.3 over 13977 sinks (late arrival), target at most 350 ps
   FAIL skew_slow: 83.8 ps, latest u_mapper.second_q[494]$_DFF_P_/CLK at 341.1, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 257.4 (mid arrival), target at most 80 ps
   PASS insertion_fast: max 247.4 ps at u_crc.partial[49]$_DFF_P_/CLK, min 184.1, mean 218.3 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 57.6 ps, latest u_crc.partial[49]$_DFF_P_/CLK at 228.6, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 171.0 (mid arrival), target at most 80 ps

The clock path of the latest sink at SS (``report_checks -format
full_clock_expanded`` on the same database), stage by stage:

.. code-block:: text

   Fanout   Cap  Slew Delay  Time  Description
                 8.5  19.0   25.1 ^ port_buffer_clk_core12710/Y (BUFx16f_ASAP7_75t_SL)
        1   2.8 21.3  23.2   48.5 ^ u_core_clock_mux.cell_2/Y (AO21x2_ASAP7_75t_SL)
       10  16.5 19.9  23.4   72.4 ^ clk_root_buffer14666/Y (BUFx16f_ASAP7_75t_SL)
        1   9.3 31.1  27.9  103.4 ^ u_mapper_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
        2  16.7 25.4  32.0  140.9 ^ clkbuf_0_clk_mapper/Y (BUFx12_ASAP7_75t_SL)
        1  10.1 14.2  22.5  168.3 ^ clkbuf_1_1_0_clk_mapper/Y (BUFx16f_ASAP7_75t_SL)
       14  64.7 55.7  28.8  202.9 ^ clkbuf_1_1_1_clk_mapper/Y (BUFx16f_ASAP7_75t_SL)
               103.3  30.3  233.2 ^ clk_pad14761/A (BUFx4_ASAP7_75t_L)
        1   2.4 20.1  49.2  282.4 ^ clk_pad14761/Y (BUFx4_ASAP7_75t_L)
       20  62.5 55.7  33.1  315.9 ^ clkbuf_leaf_15_clk_mapper/Y (BUFx16f_ASAP7_75t_SL)
                69.3  14.9  330.8 ^ u_mapper.cell_2496_copy97/CLK (ICGx3_ASAP7_75t_SL)
       16  11.2 44.5  37.9  368.6 ^ u_mapper.cell_2496_copy97/GCLK (ICGx3_ASAP7_75t_SL)
                44.5   0.8  369.4 ^ u_mapper.second_q[494]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The latest sink lies behind a padding buffer. The padding places a buffer at
the branch it delays, which is the far end of its parent's wire, and there
the buffer sees a 103 ps input slew and takes 49.2 ps where the padding
counts 40. The padded branch ends 9 ps later than the tree's latest sink
before padding (360.4 ps), and that one branch sets both the insertion and
the skew. The padding's own log line printed each round's latest sink before
the round's buffers were timed, so it showed 366.1 ps after the fourth round
where the check reads 369.4 ps.

Padding that never raises the insertion
=======================================

Commit ff24cf7 times each padding round and takes the round's buffers off
every branch whose latest sink then lies above the latest sink before
padding; such a branch is not padded again. On run 13's placement
(``5_repair``), the tree stage alone, at four threads:

.. code-block:: text

   padding: latest sink 360.4 ps before padding
   padding round 0: 49 buffers, 0 removed from 0 branches over 360.4 ps, latest sink 357.8 ps
   padding round 1: 19 buffers, 0 removed from 0 branches over 360.4 ps, latest sink 359.0 ps
   padding round 2: 6 buffers, 1 removed from 1 branches over 360.4 ps, latest sink 359.0 ps
   padding round 3: 7 buffers, 0 removed from 0 branches over 360.4 ps, latest sink 359.0 ps
   padding: 80 delay buffers in 4 rounds

The clock target check on that stage's func-repaired database
(``6_3_func_repaired``; for run 13 the same database gives the figures of
``6_cts`` above):

.. list-table::
   :header-rows: 1

   * - SS, tree stage
     - Run 13
     - Commit ff24cf7
   * - insertion (ps)
     - 369.4
     - 358.8 (``u_shifter.window_q[1348]``)
   * - skew (ps)
     - 83.8
     - 73.1
   * - region means against the plan (ps)
     - -16.3 to +13.6
     - -17.4 to -7.4
   * - padding buffers
     - 88
     - 80
   * - hold cells
     - 829
     - 829
   * - setup, hold after the stage's repair (ps)
     - +0.72, +8.55
     - +0.15, +8.55

FF is unchanged (insertion 247.4 ps, skew 57.6 ps). The insertion left,
358.8 ps, is the unpadded tree's: four levels between a regional gate and the
local gate copies (about 180 ps on the path above without its pad) below 72 ps of port, mux
and root buffer. Run 14 is the clean run of commit ff24cf7.
