Top port registers beside their pins
====================================

These runs placed the top's port registers in strips beside their pins and
moved the clock of the root gates and port registers towards the mean arrival.
The placement is a trial of RTL 4ba9bd8 (before the coalescer, fill choice and
scan changes) on the partition's views of eae1a00, built with
``make -o flow-erne_l1d_part-abstract flow-erne_l1d-cts NUM_CORES=6`` in a
build folder of its own. Its tree was rebuilt in a separate OpenROAD session
from the same placement, without timing repair, for the clock figures below.
Nothing of it was routed.

Placement
---------

In the routed top of 49766a3 the floorplan check finds 990 of 2,596 port
registers more than 30 um from their pins, the farthest 181.5 um
(``fill_credit`` registers about 135 um from the north edge). Fences for the
global placer were tried first and made it diverge:

.. code-block:: text

    [INFO GPL-0015] Region area:                    49.680 um^2
    [INFO GPL-0017] Fixed instances area:         4323.961 um^2
    [INFO GPL-0019] Utilization:                    -0.122 %
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer counts the design's fixed cells into every fence. The flow now
places every port register itself (``flow/erne_l1d/port_regions.tcl``): the
south and north strips of the spine are cut into 8 um bins along the edge, each
register takes every second free slot of its bin's rows from the edge inward,
and the east registers stand at the east end of the channel, whose placement
blockage stops short of them. The registers stay FIRM through global placement
and are released for legalization. A global placement of the floorplan of
894282f with these positions legalized 878 of 2,596 registers by at most
17.1 um. On 4ba9bd8 the strips are 11.07 um deep on the south and 3.78 um on
the north.

Placement with setup repair ended at -106.3 ps (746 endpoints, TNS -26.3 ns),
against -182.3 ps on 894282f without the strips. The misses were RTL cones
that the strips do not touch:

.. code-block:: text

    36   -51.9  store_hold_set -> issue_page
    33   -39.5  u_coalescer.entry_step -> issue_line_address
    28   -21.4  u_miss_table.victim_pointer -> u_miss_table.record_valid
    12   -71.0  store_hold_set -> u_probe.wait_entry
     4   -96.4  u_coalescer.entry_step -> u_store_buffer.allocated
     1  -105.6  u_coalescer.entry_step -> req_ready

The fill cones and the victim cone were then restructured (453bf24, run record
Top fill choice and victim cone, synthesized).

Tree
----

The tree builder balances the root gates' trees against the partitions' clock
pins with chains of delay buffers above the gates: the return gate's registers
sat 22 buffers below the clock pin, 16 of them a chain of BUFx24 cells 3.5 um
apart, and the mean arrival of the top's registers came to 862 ps at SS. The
trial flow's timing repair after the tree started at -255 ps of setup and
-141.9 ps of hold (TNS -198.4 ns) and was stopped.

On the rebuilt tree, port register arrivals at SS (late, with derates):

.. list-table::
   :header-rows: 1

   * - tree
     - port registers
     - all top registers
     - more than 50 ps from the port registers' mean
   * - 894282f, no strips, split gates moved to the mean
     - 710.0 to 906.2 ps
     - 710.0 to 925.8 ps
     - 898
   * - 4ba9bd8, strips, split gates moved to the mean
     - 902.2 to 1,008.4 ps
     - 862.7 to 1,011.8 ps
     - 74
   * - the same, root gates and port registers moved (8538c04)
     - 886.4 to 994.2 ps, mean 934.8 ps
     - 854.6 to 1,013.5 ps, mean 924.7 ps
     - 4

With the root gates moved, only the return gate more than 15 ps late (539
registers at +69.7 ps) took its clock from higher on its chain, and the port
registers sit from -38 to +70 ps around the mean of all registers, the four
``fill_credit`` registers latest. The port registers were moved onto tree nets
within 30 um in 55 cases. Hold at FF before repair still missed on the
request and fill inputs:

.. code-block:: text

      736  -134.6  req_addr -> u_coalescer.accept_address
      512  -132.5  req_data -> u_coalescer.accept_data
      256  -111.6  fill_data -> part_fill_data
       36  -128.9  tlb_resp_ppn -> u_utlb.answer_ppn

These inputs have a minimum delay of 0 ps after the mean arrival, and their
registers' clocks arrive later than the mean at FF. Clock skew over the top's
registers is 159 ps at SS, above the specification's 100 ps across the levels,
before the partitions are counted.

Not run: the timing repair after the tree to its end, global routing, and any
check of the rebuilt tree at FF beyond the hold groups above.

Placement and tree of fa8628b
-----------------------------

The RTL with every listed change (coalescer pair compares registered, fill
slot holds registered, victim cone split, scan muxes for the registers with an
asynchronous pin, ``cmd_release`` removed) was laid out in a clean worktree of
fa8628b on the partition's final views of the same commit, with
``make flow-erne_l1d-grt NUM_CORES=8``:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesis
     - 103,822 cells
   * - placement, ideal clocks, SS
     - worst setup +4.5 ps (met; -106.3 ps on 4ba9bd8, -182.3 ps on 894282f)
   * - port registers
     - farthest 26.2 um from its pin (floorplan check, 30 um)
   * - tree, SS
     - mean arrival 806.9 ps; the fill root gate and 261 inferred gates moved
       towards the mean
   * - timing repair after the tree
     - setup -96.2 ps (TNS -93 ns, 1,303 endpoints, worst at an inferred
       gate's enable), hold -167.7 ps after 332 hold buffers

After the tree (placement parasitics) the port registers sat from 827.8 to
933.8 ps at SS against the mean of all registers, 865.3 ps (-37 to +68 ps),
and from 452 to 514 ps at FF against 482.1 ps (within 50 ps). The top's
registers spread from 815.5 to 954.0 ps at SS and from 445 to 545 ps at FF.
Hold at FF before global route still missed by about 110 ps at the inputs
(req_addr 730 endpoints, req_data 512, fill_data 256, tlb_resp_ppn 36): their
minimum delay is 0 ps after the reference register's clock, which is taken
early, while the register's own clock is taken late (10% of the diverged
latency), and the request registers' gates add two buffer levels. The setup
groups after the repair:

.. code-block:: text

    -65.7  req_addr -> u_coalescer.accept_sector_pairs
    -73.4  issue_request -> tlb_ppn
    -83.3  compare_store_slot -> u_part3/cmd_store_data
    -88.5  u_coalescer.entry_group -> issue_line_address
    -90.2  u_coalescer.entry_step -> issue_line_address

The floorplan check on the placed database failed only on scan chain 11
ending on the synchronizer stage ``u_mmu_port.u_busy_sync.meta``, which the
route stage's chain walk (flow/erne_l1d/route.tcl) mends before global route.

The setup repair's bound (``-max_iterations 300``) ended the hold repair in the
same call, which explains the 332 buffers. The tree stage now repairs hold in a
call of its own, unbounded, with the library's hold buffers allowed for it
alone (a23eae3). The machine of that run was replaced while its global route
was in its second round of extra iterations, so its overflow and time are not
known; the database was lost with it.

Tree of a23eae3: hold repaired in a call of its own
---------------------------------------------------

The top was rebuilt from an empty build folder in a clean worktree of a23eae3
(``make flow-erne_l1d-grt NUM_CORES=8``; synthesis and placement as on
fa8628b, same figures), with hold repaired after the setup repair in a call of
its own, unbounded, with HB2xp67 to HB4xp67 allowed for it alone. From the
tree stage's log:

.. code-block:: text

    gate clocks: clk_core mean arrival 806.9 ps at slow
    gate clocks: root gate u_gate_fill.u_icg, 258 registers at +18.5 ps, moved to delaynet_48_clk_core
    gate clocks: 261 inferred gates moved, 488 left where they were
    [INFO RSZ-0094] Found 1853 endpoints with setup violations.
        0* | ... | -230.610 | ... | 1853 | _179400__split1/ENA
     final | ... |  -96.210 | ... | 1303 | _179260_/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 3819 endpoints with hold violations.
        0 | ... | -192.324 | -202994.172 | part_fill_data[26]$_DFFE_PP_/D
    final | ... | -119.013 |   -1915.261 | u_coalescer.accept_address[204]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts: 5512 hold buffers after the tree

Hold TNS fell from -203.0 ns to -1.9 ns with 5,512 hold buffers, against 332
buffers and -167.7 ps on fa8628b. The endpoints left are request-address
registers whose inputs also feed the registered pair compares, whose setup
misses (-65.7 ps on fa8628b) leave the hold repair no room. Setup is
unchanged by the split (-96.2 ps, 1,303 endpoints). Global route of this tree
was in its extra iterations (9 of 30, congestion) when this record was
written, and the session ended before it finished; its overflow is not known.
