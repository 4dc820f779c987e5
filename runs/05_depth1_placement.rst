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

Cells by unit at synthesis (``build/flow/reports/synth_cells_by_unit.txt``;
clock gates, synchronisers and the top's own 32 cells left out of the rows, not
the total):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
   * - ``g_lane[0]``
     - 1,031
     - 191.9
   * - ``g_lane[1]``
     - 1,031
     - 191.9
   * - ``g_lane[2]``
     - 1,031
     - 191.9
   * - ``g_lane[3]``
     - 1,031
     - 191.9
   * - ``u_bank``
     - 4,627
     - 5172.2 (16 SRAMs 4,403)
   * - ``u_counters``
     - 1,296
     - 183.7
   * - ``u_crc``
     - 10,658
     - 1702.7
   * - ``u_distributor``
     - 632
     - 84.5
   * - ``u_ingress0``
     - 2,699
     - 422.0
   * - ``u_ingress1``
     - 2,699
     - 422.0
   * - ``u_mapper``
     - 4,594
     - 845.1
   * - ``u_packer``
     - 1,580
     - 200.0
   * - ``u_regs``
     - 242
     - 31.8
   * - ``u_replay_ctrl``
     - 3,555
     - 470.3
   * - ``u_shifter``
     - 23,915
     - 3721.7
   * - ``total``
     - 60,694
     - 14035.1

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
