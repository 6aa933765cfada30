Top global route
================

The top's tree of top-cts.rst (49766a3, e752863) went into global routing with
the flow's stock layer adjustment (``make flow-erne_l1d-final NUM_CORES=8``).
After two rounds of 30 extra iterations, with the non-default rules of the
clock nets dropped between them, overflow remained and the run was stopped
after about 90 minutes. A diagnostic run on the same database with three extra
iterations and congestion allowed (variant ``probe``, ``global_route
-allow_congestion -congestion_iterations 3 -verbose``, 39 minutes) gave:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              748727        483312           64.55%             5 /  1 / 12555
    M3             1079600        811037           75.12%             1 /  5 / 3616
    M4              826065        477125           57.76%             5 /  1 / 3864
    M5              805436        491863           61.07%             1 /  4 / 530
    M6              557349        295132           52.95%             4 /  1 / 1328
    M7              532437        217437           40.84%             0 /  3 / 117
    Total          4549614       2775906           61.01%            16 / 15 / 22010

    [INFO GRT-0018] Total wirelength: 1912499 um
    [INFO GRT-0014] Routed nets: 118041

The congestion report's overflow, summed over 30 um squares of the
305 x 290 um die (west at the left, north at the top; the spine runs from
x = 103 to 201 um, the east partitions from 201 to 304 um, their channel at
y = 140 to 150 um):

.. code-block:: text

    y 240-270     0     0     0     0     0     0    50   167   174   167    14
    y 210-240     0     0     0   269    12     0   326  1088  1070   656    63
    y 180-210     0     0     0   571    37     2   873  2296  1606   167     0
    y 150-180     0     0     0   614    46    23   722  2535  1526    37     0
    y 120-150     0     0     0   106     5     0   365  1173  1028   409    33
    y  90-120     0     0     0     0     0     0    15    40    42     2     0

Most overflow lies over the east partitions and at the spine's east edge. A
partition blocks M2 to M6 over its whole area, so the top can cross it only on
M7, which runs north-south: a net that must run east-west there has no track
at all (``capacity:0`` in the report, for instance ``mmu_ppn[24]`` at
x = 285 um). The ``tlb_`` and ``mmu_`` pins stand in the 10.5 um channel
between the east partitions, which is the one east-west path. The spine itself
is 61% used with the stock 25% of every layer held back, and 75% on M3: the
top's cells (94,701 at synthesis, 2.6 times the plan) and the 5,988 hold
buffers of the tree stage fill an outline that was sized for a starting
utilization of 50%.

Not routed, so the top has no GDS and no sign-off run. The next floorplan needs
room for the east nets (a wider channel, or the east registers and their pins
moved into the spine's width) and a spine sized for a lower starting
utilization; the clock gate enables of top-cts.rst must be repaired before the
hold buffers are counted again.
