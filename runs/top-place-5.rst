Top floorplan for routing
=========================

The global route of top-grt.rst overflowed over the east partitions and along
the partitions' pin edges. Its congestion report named the cause: the placer
had put the top's cells in the channels between the partitions (port buffers,
hold buffers, a clock leaf and shootdown compare logic in the east channel,
miss table cells in the west one), and the nets of the east pins that then
found the channel full had no other east-west track, since a partition leaves
the top only M7, which runs north-south. The spine was 61% used with a 50%
starting utilization.

Changes (flow of this record, on the synthesis of 49766a3):

- ``flow/erne_l1d/outline.tcl``: spine sized for a starting utilization of
  42% (124.2 um, die 330.696 x 291.720 um), channels of 12 um, which the
  snapping of the partitions to the pin tracks leaves at 11.75 um
  (check_floorplan); the channels no longer count as spine area.
- ``flow/erne_l1d/macros.tcl``: placement blockages over both channels, and
  strips of 6 um along each partition's pin edge, for the global placer.
- ``flow/erne_l1d/resize.tcl``: the blockages become soft after the repair at
  placement, so that the legalizer and later repairs may put buffers there.

Two runs went before it. With hard blockages through legalization, 23 port and
repair buffers that the placer had put in the east channel lay beyond the
legalizer's reach (``DPL-0036``). With the blockages soft from the start, the
global placer kept its cells out of them too, but its timing-driven buffering
spread the store buffer's data paths over the spine's whole height (one path
went from y = 14 to 288 um and back through 25 buffers): repair_design
inserted 8,606 buffers, against 2 in the run below, and repair ended at
-760 ps.

``make flow-erne_l1d-place NUM_CORES=8``, repair at placement on the flow
constraints:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -171.234 |   -29107.8 |  -601586.2 |   6126 | u_l2req_queue.queue_data\[0\]\[34\]$_DFFE_PP_/D
    final |       0 |    2518 |       40 |     19 |    46 |    +0.0% |   -6.554 |   -14449.7 |    -1064.2 |   3634 | g_bank\[0\].u_tag_bank.access_row\[2\]$_DFF_P_/D
    resize: 6 placement blockages made soft

With the functional constraints, at SS for setup and FF for hold, and ideal
clocks (``make flow-erne_l1d-report-place``):

.. code-block:: text

    tns max -970.53
    wns max -8.33
    worst slack min 5.09   (FF)
    Design area 74225 um^2 78% utilization.

``make flow-erne_l1d-check-place``: check_placed passes in the flow, func and
shift modes; check_floorplan failed on one item, which the flow now mends
before global routing (``flow/erne_l1d/route.tcl``):

.. code-block:: text

    check_floorplan: channel between u_part0 and u_part2 11.75 um
    check_floorplan: channel between u_part1 and u_part3 11.75 um
    check_floorplan: chain 11 holds 48 registers on clk_mmu
    check_floorplan: FAIL chain 11 ends on the synchronizer stage u_mmu_port.u_busy_sync.meta$_DFF_P_

The stitcher swaps the last two registers of a chain that ends on a
synchronizer's first stage; chain 11 ended on two of them. The top's route
script moves the chain's last other register to its end (on the database of
the rejected soft-blockage run, check_floorplan then passed). The shared
stitcher keeps the swap, since the partition's chains pass and a change to it
would place the partition again. check_floorplan also lists the 16 registers
that have an asynchronous set or reset and so no scan flop: the four of the
reset synchronizers and the twelve enable registers of the root clock gates.

Picture: ``runs/erne_l1d_placed.png`` (channels and pin edge strips clear).
