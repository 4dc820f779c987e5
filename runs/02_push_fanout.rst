=====================================================
Run 2: the lane push decided the window in the same cycle
=====================================================

Placement of the first read side with registered counter events. Worst setup
slack -1,491 ps, TNS -2,602 ns, all on ``u_shifter.window_q``.

A lane's registered count made its free flag, the distributor ANDed the active
lanes' flags into ``push``, and ``push`` selected the next value of every window
bit, the held beat's re-rotation and the gather queue. The resizer buffered that
net to about 6,000 loads spread over the center of the die as a chain rather
than a tree::

   g_lane[0].u_lane.count_q[1]/QN         58.3
   u_distributor.cell_1257/Y (AND3)      333.0
   ... 22 buffers (fanout18016 ... fanout17867) ...
   u_shifter.window_q[248]/D            2442.2
   slack (VIOLATED)                    -1491.2

The decision itself was shallow; the distance and the load were the cause. The
read side was restructured so that no wide register is selected by a signal
decided in the same cycle:

* a registered two-entry word queue of 960 bits sits between the window and the
  distributor, and ``push`` touches only its pointer and count and each lane's
  own registers;
* the window drops a lane word group only on a registered advance flag, set a
  cycle ahead when the queue will hold at most one word;
* every wide select (window, rotator, queue) is a register, copied so that no
  copy drives more than 256 bits;
* the fill-level masks and rotation amounts are registered a cycle ahead, and
  the held register was removed (the rotator sits between the gather queue and
  the window).

The NAK latency stayed at 8 cycles and the rates at full speed. The read side
fell from 61,283 to 34,441 cells and the whole block from 88,681 to 61,835.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - Worst setup slack at placement (before timing repair)
     - -1,491 ps
     - -96 ps
   * - Cells (synthesis)
     - 88,681
     - 61,835
