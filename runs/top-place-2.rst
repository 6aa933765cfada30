Top placement on the retimed RTL
================================

The top was synthesized and placed again by ``make flow-erne_l1d-report-place
NUM_CORES=8`` on commit d9f1774, which carries the RTL changes that followed the
first placement (see top-place.rst): the fill choice off the miss table, the
return slot after the compare, and the line and set matches against the miss
table registered beside the tag compare. Synthesis gave 97,791 cells. The flow
set the spine to 100.98 um from 14,735 um2 of cells with scan flops, and the die
to 307.476 by 290.220 um.

.. code-block:: text

   tns max -1042861.62
   wns max -308.35
   worst slack min 19.74
   Design area 74612 um^2 85% utilization.

Hold at FF is +4.7 ps with ideal clocks. A count of the violating endpoints at
SS (``find_timing_paths`` on ``3_place.odb`` with the functional constraints)
gave 7,291, in these groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - ``cmd_lane_valid`` (partition commands at edge 4)
     - 64
     - -308 ps
   * - probe waiting state, tag bank access, ``issue_probe``
     - about 50
     - -259 ps
   * - miss-table entry state (``requested``, ``pending``, ``fenced``, ``issued``, ``entry_line``, ``entry_way``, ``entry_valid_mask``)
     - about 500
     - -242 ps
   * - store buffer data and mask
     - 916
     - -72 ps

The worst path runs from a micro-TLB match register through the PPN select,
the 36-bit compare against the four ways, the hit and the lane select into the
partition command register: 1,213 ps of arrival, of which about 300 ps are
placement buffers and wire between the micro-TLB and the compare. The plan puts
the PPN select and the compare in this cycle after the registered match lines
(review finding B5), so the cycle has no room for the wire that the 101 um spine
adds.

Before and after:

.. list-table::
   :header-rows: 1

   * - placement
     - RTL
     - WNS
     - TNS
     - violating endpoints
   * - first
     - netlist of 18:48
     - -515 ps
     - -2,177 ns
     - not counted
   * - second
     - d9f1774
     - -308 ps
     - -1,043 ns
     - 7,291

The top is still about 260 ps short over broad groups, not on one path.
The next changes are in the RTL: split the hit decision so that the partition
command takes the per-way compare results and forms the lane enables after the
command register, and take the probe and miss-table state updates off the
compare results in the same way as the replay queue. The utilization of the spine
(85% with the partitions) is also to be lowered.
