=====================================================
Run 1: counter events taken from deep in the read side
=====================================================

First placement of the whole block (LANE_BUFFER_DEPTH 2, first read side), at the
slow corner in ``func`` with OCV, uncertainty and ideal clocks. 88,369 cells
entered placement.

The worst paths all ended in the counters. ``send_take`` was combinational from
the distributor, the shifter and the mapper, and the counters added it straight
into 32-bit incrementers, which Yosys mapped as a chain of OR5 gates::

   u_replay_ctrl.width[0] -> u_distributor (AND3) -> u_shifter -> u_mapper (send_take)
     -> u_counters.cell_314..322 (OR5 chain) -> u_counters.replay_count[31]/D
   data arrival time  1619.7
   slack (VIOLATED)   -682.7

The counters now register every event before adding it. A count that arrives a
cycle later changes nothing that a register read can see, since a counter read
takes several clk_cfg cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 2)
   * - Worst setup slack at placement
     - -683 ps (counters)
     - counters no longer among the worst paths
