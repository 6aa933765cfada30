Top clock tree on the routing floorplan
=======================================

The placement of top-place-5.rst went through the tree stage of the same flow
(``make flow-erne_l1d-grt NUM_CORES=8``, stage ``cts``, 36 minutes, peak
3.3 GB). The stage sets the SRAM clock pins aside, gives the twelve root clock
gates ICGx4, builds the stock tree, hangs each tag macro on a buffer of its own,
reads the constraints again with the tree built and repairs setup (bounded to
300 moves on the worst path) and then hold at a 10 ps margin.

.. code-block:: text

    cts: 12 root clock gates on ICGx4_ASAP7_75t_R
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -290.174 |  -116410.8 |  -447404.1 |   6685 | _162663_/ENA
    final |       0 |    1335 |       71 |      2 |    50 |    +0.0% | -163.706 |   -31022.5 |  -410567.0 |   6248 | issue_line_address\[92\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 3926 endpoints with hold violations.
    final |       0 |    5240 |            0 |    +0.5% | -119.374 | -127475.602 | u_coalescer.accept_data[53]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 5240 hold buffers.

Against the tree of top-cts.rst (-288 ps after the same bounded repair, hold
-140.8 ps after 5,988 buffers), setup is 124 ps better. A probe session on the
stage's database and constraints (placement parasitics, ``report_checks``):

.. code-block:: text

    worst slack max -200.09
    worst slack min -180.80
    setup violations: ENA 223, D 6223, other 60
    hold violations: 3215

    _162571_/ENA (ICGx1_ASAP7_75t_R)     1581.09 1781.18 -200.09 (VIOLATED)
    u_compare.cmd_lane_gate[1]$_SDFFCE_PN1P_/D (SDFHx1_ASAP7_75t_R) 1762.01 1939.07 -177.06 (VIOLATED)
    u_coalescer.accept_data[53]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1002.63  821.83 -180.80 (VIOLATED)

Diagnosis. The worst setup paths are still the inferred clock gates' enables
(top-clock-gates.rst), now with the control paths of the compare and probe
stages beside them. The hold misses are on the request inputs: the coalescer's
accept registers are clocked near 1,000 ps, about 180 ps after the mean arrival
that the port budgets count from, so an input with its earliest arrival at the
mean misses hold by that much. Both come from the tree's spread, which the tree
builder sets by balancing the top's registers against the partitions' own
insertion delay; the port registers are to be clocked near the mean (sign-off
allows them 30 ps from it), which needs a tree step of the project's own.
