================================================
Run 5: buffer depth 1, placement and timing repair
================================================

The RTL as frozen for this stage (LANE_BUFFER_DEPTH 1) went through the whole
flow from a clean build: synthesis, scan flop swap, floorplan, power grid,
placement with electrical repair, and the timing repair stage. Timing is at the
slow corner in ``func`` with 5% OCV, 10% on the SRAM, 30 ps setup uncertainty
and ideal clocks, on placement parasitics. The SRAM view is typical only, so the
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement
     - After timing repair
   * - Worst setup slack
     - -89.5 ps
     - -5.7 ps
   * - Setup TNS
     - -24.0 ns
     - -16.2 ps
   * - Cells (synthesis / placed, with buffers and taps)
     - 60,694
     - 67,801
   * - Cell area and utilization
     -
     - 15,508 um², 53%
   * - SLVT share of instances
     -
     - 0.02% (13 cells)

The worst paths after repair start at the replay controller's
``build_empty_only``, which sits at the north center and selects the packer's
slot data into all 1,024 write data registers of the bank::

   Startpoint: u_replay_ctrl.build_empty_only
   Endpoint:   u_bank.wr_data_q[109]
   slack (VIOLATED)   -5.7

A copy of that level beside the packer, and the ack loop
(``ack_seq_q`` to ``stored``, -2.2 ps), are the next RTL timing work. The
trial global route (``make congestion``) still overflows only at the die's
center, now 155 overflows::

   Layer   Usage (%)   Overflow
   M2      56.41%       44
   M4      50.92%       92
   M5      23.75%        1
   M6      44.26%       18
   M7       3.04%        0
   Total   38.87%      155

The smaller lanes left the center band a little more room than in run 4
(227 overflows), but the cause is the same: the window's shift wires cross the
shifter's midpoint on the horizontal layers. The two-dimensional fold of the
window is the fix.

Not run: hold, the fast corner, the ``shift`` mode in the flow, clock tree,
routing, IR drop, the whole sign-off run.
