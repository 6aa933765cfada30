First synthesis and the fill buffer size
========================================

Both levels were synthesized by the project's flow (``make flow-erne_l1d_part-synth``
and ``make flow-erne_l1d-synth``) on the RTL of commit 984b053, with
``FILL_ENTRIES`` = 4. The top was synthesized with the partition as a black box.
Yosys reported:

.. code-block:: text

   === erne_l1d ===
      100937 1.53E+04 cells
   === erne_l1d_part ===
       15513 7.44E+03 cells

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - mapping buffers
     - flip-flops
     - clock gates
     - cell area
   * - ``erne_l1d``
     - 100,937
     - 8,803
     - 19,429
     - 1,198
     - 15,302 um2
   * - ``erne_l1d_part``
     - 15,513
     - 1,523
     - 2,638
     - 4
     - 7,445 um2

The mapping buffers are removed at the floorplan (``REMOVE_ABC_BUFFERS``), which
leaves 92,134 cells at the top and 13,990 in each partition, 148,094 in all
before placement buffers and taps.

The flip-flops of the top are mostly storage that the specification asks for:
the three request stages of the coalescer (4,324), the miss table with its
waiting records (2,718), the L2 request queue (2,703), the micro-TLB (1,890),
the store buffer (1,480), the replay queue (1,140) and the shootdown filter
(1,076). Their compares (16-lane pairwise sector match, four micro-TLB lookup
ports of 16 entries) give most of the 12,700 XOR and XNOR gates.

Decision. The total is already 30% above 114,000 at ``FILL_ENTRIES`` = 4, the
smallest value that keeps one fill per cycle, and every further entry adds
about 300 flip-flops to each partition. ``FILL_ENTRIES`` therefore stays 4. No
logic was added or removed to move the count. The top's count is 2.8 times the
planned 36,000 cells of its limits, so the sign-off size check of the top is
expected to fail and is listed as open.
