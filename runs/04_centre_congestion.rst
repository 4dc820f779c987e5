=========================================================
Run 4: placement meets timing, global route crowds the center
=========================================================

The restructured read side (RTL of 03:09, LANE_BUFFER_DEPTH 2) placed with
worst setup slack -96.4 ps and TNS -5.8 ns before timing repair, and -0.24 ps
after the repair stage, at the slow corner in ``func`` with OCV, uncertainty and
ideal clocks. Parasitics are estimated from placement, and the SRAM view is
typical only, so these are estimates. The worst remaining path is the ack loop::

   Startpoint: u_replay_ctrl.ack_seq_q[3]
   Endpoint:   u_replay_ctrl.stored[15]
   slack (VIOLATED)   -0.2

A trial global route (``make congestion``, overflow allowed) gave::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      683313     369634    54.09%       70
   M4      734181     367874    50.11%      125
   M5      747428     166255    22.24%        1
   M6      522923     232276    44.42%       30
   M7      556576      16102     2.89%        0
   Total  4190623    1577759    37.65%      227

Every overflow lies in one vertical stripe at the die's center (x from about 184
to 216 um) over the full height, which is the shifter's midpoint. The window's
bit index still runs along the long axis there, so its shift wires cross the
middle on the horizontal layers M2 and M4, while M7 is almost unused. This is
the case the plan and the design review (R9) predicted. The fix is the
two-dimensional fold of the window, with the long shift distances on M5 and M7;
it is not done yet, and detailed routing is not started until the overflow is
gone.

Not run: hold, the fast corner, the ``shift`` mode in the flow, clock tree,
routing, IR drop.
