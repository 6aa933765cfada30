Top placement on the first netlist
==================================

The top was placed by ``make flow-erne_l1d-report-place`` on its synthesis of
18:48 (before the RTL's timing changes), with the partitions as Liberty macros
from the partition's placed views. The die came out at 308.9 by 289.5 um: the
spine was set from the top's real cell area at 50% starting utilization,
102.6 um wide, where the plan's 80 um had come from a count of 31,000 to 35,000
cells. Global placement took 2,071 s on 4 threads.

.. code-block:: text

   tns max -2177331.00
   wns max -515.43
   worst slack min 19.58
   Design area 75450 um^2 85% utilization.

The worst paths had 28 to 30 stages. They fell in three groups, each from one
register stage into the next through a wide decision:

.. list-table::
   :header-rows: 1

   * - group
     - from
     - to
     - cause
   * - 1
     - tag compare result
     - miss-table entries, replay queue, clock-gate enables
     - join, allocate and replay decided over 8 entries in the cycle after the compare, about 440 ps of it placement buffers between the spine centre and north
   * - 2
     - fill buffer rotation
     - probe and tag bank arbitration
     - the fill choice looked up the miss table
   * - 3
     - micro-TLB match lines
     - return slot and fault-replay registers
     - return slot formed in the compare cycle

``repair_timing -setup`` on a copy of this placement reached -278 ps after 910
moves and was stopped: it was not converging to -50 ps, and the cause is the
depth of logic, not sizing.

Fix. The RTL moved group 2 off the miss table (each fill buffer keeps its own
set, way and a registered ready bit), formed the return slot and the fault
mask in the cycle after the compare (group 3), and wrote every compare-stage
request into the replay queue with the write index from registers (the tail of
group 1), all without a cycle on the hit path (commit 6a3e1ce). The join and
allocate decision of group 1 remains. A clock tree built on this netlist was
stopped twice: setup repair ran at about 7 moves a minute against 14,117
violating endpoints, and hold-only repair left -320 ps on the tag macro inputs,
whose clock pins had been hung on a leaf of a delayed branch.
