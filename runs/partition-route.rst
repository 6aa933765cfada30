Partition global route
======================

The partition was taken from its clock tree (``4_cts.odb`` of the synthesis of
19:14) into global route by ``make flow-erne_l1d_part-final NUM_CORES=4``. The
first attempt stopped on congestion:

.. code-block:: text

   Total          1245826        438432           35.19%             2 /  3 / 114
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

Cause. Hold repair after the tree had added 5,119 buffers. Most of them stood
within 40 um of the pin edge, at the command and fill input registers, because
the constraints gave those inputs an earliest arrival of 0 ps, and beside the
macro channels, where each data macro input needs about 50 ps of hold. The
congestion report put 177 of the 260 overflowing tiles at x 0 to 20 um, y 100 to
110 um, in front of the command pins.

Fix. Every command, fill and reset input of the partition comes from a register
of the top, whose clock-to-output is at least 40 ps at FF, so these inputs now
have an earliest arrival of 40 ps in the flow, ``func`` and ``shift``
constraints (scan and test inputs stay at 0), and the partition's port entry in
signoff/erne_l1d_part.toml says the same. The second attempt left 4
overflowing tiles, and the flow now sets the layer adjustment to 18% before
global route (``flow/erne_l1d_part/route.tcl``), as the router suggested.

.. list-table::
   :header-rows: 1

   * - attempt
     - hold buffers
     - overflow
     - usage
     - wire length
   * - earliest input 0 ps, adjustment 25%
     - 5,119
     - 114
     - 35.2%
     - 304,820 um
   * - earliest input 40 ps, adjustment 25%
     - 3,709
     - 4
     - 33.4%
     - 286,682 um

The third attempt, with the adjustment at 18%, routed globally with no
overflow. Detailed routing (``make flow-erne_l1d_part-final NUM_CORES=6``) fell
from 9,787 violations after its first iteration to 4 by the tenth, all of them
metal spacing on M4, and still held those 4 at its 46th iteration, when the run
was ended without fill or GDS. The 4 violations have not been located yet.
