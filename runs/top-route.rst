Top route
=========

The top of RTL 49766a3 went from synthesis to GDS in one flow run on the
floorplan of top-place-5.rst, with the partition's views written from the
partition's tree database (``FLOW_ABSTRACT_SOURCE=4_cts``): ``make
flow-erne_l1d-grt FLOW_ABSTRACT_SOURCE=4_cts NUM_CORES=8`` through the tree
stage, then ``make flow-erne_l1d-route FLOW_ABSTRACT_SOURCE=4_cts
NUM_CORES=12`` with the route commit below. The partition was rebuilt from a
clean build in the same session (``make flow-erne_l1d_part-abstract``, 6
threads), and its sign-off run repeated the figures of partition-eco.rst
(SIGNOFF OPEN, 26 passed, only structure open; runs/signoff.csv unchanged).

Placement and tree
------------------

Placement (3_3 global placement 819 s, repair 677 s) ended at -55.6 ps at SS
(5,341 endpoints) after repair from -213 ps. The tree stage (987 s, peak
3.1 GB):

.. code-block:: text

    cts: 12 root clock gates on ICGx4_ASAP7_75t_R
    cts: 450 clock buffers moved with their root gates' trees
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -462.682 |  -118199.6 |  -710264.6 |   6729 | _162616_/ENA
    final |       1 |    1263 |       36 |      3 |    24 |    +0.0% | -173.818 |   -83076.3 |  -663826.9 |   6423 | _162570_/ENA
    [INFO RSZ-0046] Found 2809 endpoints with hold violations.
    final |       0 |     838 |            0 |    +0.5% | -80.599 | -76389.305 | u_coalescer.accept_data[53]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same lines came out of the same stage in an earlier session on the same
inputs.

Global route: stacked clock trunks
----------------------------------

On the tree of 8cabdc0 (top-cts-2.rst) global routing overflowed by 4,494, and
3,201 of them lay in one column of routing cells, all on clock nets: the eight
spine root gates drive registers spread over the same spine, so the tree
builder gave their trees the same branch points, and about 40 third-level
buffers of the eight trees stood within a few microns of one point. A probe of
global routing on the placement without a tree (3_place) overflowed by only 29
at the fifth extra iteration. Fix (495148a): each root gate's tree is moved as
a whole by an offset of its own, in steps of 1.296 um (at most 7.1 um in x and
1.9 um in y), so that the trunks take tracks of their own (the ``cts: tree of``
lines above). Global routing then ended with no overflow after 11 extra
iterations (49 at the fifth):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              995607        449874           45.19%             0 /  0 /  0
    M3             1380479        802482           58.13%             0 /  0 /  0
    M4             1061899        496272           46.73%             0 /  0 /  0
    M5             1027710        523767           50.96%             0 /  0 /  0
    M6              711139        327139           46.00%             0 /  0 /  0
    M7              676063        212520           31.43%             0 /  0 /  0
    Total          5852897       2812054           48.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1872047 um
    [INFO GRT-0303] Global routing runtime = 00:10:09

Global route: repair
--------------------

With the stock repair after global route, bounded as in the tree stage, setup
went from -221.1 to -196.7 ps in 15 minutes, and hold repair then found 2,321
endpoints and took one a pass at about 23 passes a minute (-153.5 ps at pass
20, -134.7 ps at pass 350, about 15 minutes in); the run was stopped there.
A probe of the tree database at FF (placement parasitics, ``report_checks
-path_delay min``) shows why the hold misses stay:

.. code-block:: text

    Startpoint: req_data[53] (input port clocked by clk_core)
                      356.8  356.8   clock network delay (propagated)
                        0.0  356.8 v input external delay
                 5.6    0.0  358.1 v hold46040/A (BUFx2_ASAP7_75t_R)
                 5.1    0.0  370.0 v input1617/A (BUFx2_ASAP7_75t_R)
                 5.4    0.0  381.4 v hold46041/A (BUFx2_ASAP7_75t_R)
                             393.1   data arrival time
                      469.8  469.8   clock network delay (propagated)
                             477.8 ^ u_coalescer.accept_data[53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -88.6   slack (VIOLATED)
    (the same path at SS: 459.2 ps of setup slack)

Every one of the 20 worst hold endpoints is a request-input register of the
coalescer (``accept_data``, ``accept_address``), at -87.5 to -89.3 ps. The
inputs' earliest arrival is counted from the mean clock arrival (356.8 ps at
FF); the tree clocks these registers 113 ps after it. Each needs about seven
more buffers of 12 ps, for which its 459 ps of setup slack has room, but the
repair adds them one endpoint at a time. Timing repair after global route was
therefore taken out (cc3fc4d); only slews and capacitances are repaired there.
The cure is in the tree: the port registers are to be clocked within 30 ps of
the mean arrival, as sign-off's port skew allows.

Detailed route
--------------

The route commit cc3fc4d took the same global route again (0 overflow, 10:58)
with only repair_design after it (44 buffers in 33 nets), and added the final
abstract's obstructions before detailed route (``footprint: 10 obstructions of
the final abstract added to erne_l1d_part``). Detailed route at 12 threads:

.. code-block:: text

    iteration   violations   elapsed    peak memory
    0              71,888    00:41:05    42.5 GB
    1              16,045    00:54:39    46.3 GB
    2              13,774    00:33:32
    3                 640    00:19:46
    4                 109    00:05:13
    5                   7    00:02:32
    6, 7           5, 5      00:01:15 each

After the first pass, M2 held 34,862 of the 71,888 violations (16,317 of them
end-of-line keep-outs) with 13% of the wire (216,683 of 1,629,135 um), and V3
and V4 most of the cut spacing ones; the second pass left 6,906 on M2 and
5,273 on M3. The machine has 47 GB: the second pass came within 1 GB of it,
so a later run takes 8 threads or fewer.

Final stage and layout
----------------------

``make flow-erne_l1d-final FLOW_ABSTRACT_SOURCE=4_cts NUM_CORES=12`` (about
6 minutes: fill, final report, stream merged with the partition's repaired GDS)
and ``make flow-erne_l1d-picture``; its small copy was erne_l1d_routed.png until the route of c2b306e replaced it (runs record Top of c2b306e).
After detailed route: 1,627,709 um of wire, 1,591,293 vias. The final report's
cell count:

.. code-block:: text

    Macro                                    20   57805.04
    Fill cell                            145472   17660.13
    Tap cell                               5799     169.10
    Clock buffer                           2855    1143.76
    Timing Repair Buffer                  24286    2190.73
    Inverter                               9430     428.26
    Clock gate cell                         345      91.07
    Sequential cell                       19608    7147.35
    Multi-Input combinational cell        56593    6702.81
    Total                                265500   93466.02

The macros are the four partitions and the 16 tag macros.

Sign-off
--------

``signoff run signoff/erne_l1d.toml -j 10 --out build/signoff/erne_l1d`` on
the routed top, with the partition's final views. The checks that had ended
when this record was written (the run goes on with drc, lvs, routing, ir,
power, clocks and the constraint checks):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 31 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  design       14 of 14 items passed, 76 s
    FAIL  structure    5 of 6 items passed, 95 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  bench        16 of 16 items passed, 139 s
    FAIL  crossings    1 of 2 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  gatesim      24 of 24 items passed, 516 s
    PASS  parasitics   3 of 3 items passed, 565 s
    FAIL  electrical   7 of 13 items passed, 565 s
    FAIL  macros       10 of 11 items passed, 566 s
    FAIL  slack        34 of 42 items passed, 574 s
    PASS  corners      11 of 11 items passed, 575 s

    fail setup/func/SS: -0.25136 ns (at least 0), entry_valid[4]$_SDFFE_PN0P_/QN to u_l2req_queue.queue_mask[5][14]$_DFFE_PP_/D; 7072 of 42807 endpoints miss, by 977.1 ns in all
    fail output_setup/func/SS: -0.085527 ns (at least 0), ret_data[336]$_DFF_P_/QN to ret_data[336]; 5 of 932 endpoints miss, by 0.22 ns in all
    fail hold/func/SS: -0.11828 ns (at least 0), req_data[55] to u_coalescer.accept_data[55]$_DFFE_PP_/D; 1555 of 42766 endpoints miss, by 95.6 ns in all
    fail hold/func/FF: -0.10188 ns (at least 0), req_data[55] to u_coalescer.accept_data[55]$_DFFE_PP_/D; 2280 of 42766 endpoints miss, by 100.9 ns in all
    fail hold/shift/SS: -0.65943 ns (at least 0), shootdown_ppn[31]$_DFFE_PP_/QN to fence_ppn[31]$_DFFE_PP_/D; 1045 of 42804 endpoints miss, by 52.02 ns in all
    fail slew/func/SS: 163 pins over; worst _139082_/B 0.4091 ns (at most 0.32), _136214_/B 0.4087 ns (at most 0.32)
    fail lef/erne_l1d_part: 10 differences from the LEF that the layout was made with: the obstructions on M6, the obstructions on M5, ...
    fail cells: 85976 cells (at most 54000), buffers and ties aside; 36000 planned

Structure failed on 32 unread inputs, the two low bits of each lane's
``req_addr``, which the interface leaves unused (a lane takes the aligned
32-bit word that holds its address), and crossings on 57 crossings that the
configuration did not list. Both were listed in signoff/erne_l1d.toml (the
handshake's synchronizers, both reset synchronizers, the qualified page and
size, and the root gate enable registers that the raw reset sets, taken on
their reason), and ``--only structure`` and ``--only crossings`` in folders of
their own then passed 7 of 7 each.

Later in the same run:

.. code-block:: text

    PASS  power        4 of 4 items passed, 738 s
    FAIL  lvs          6 of 7 items passed, 796 s
            fail shorts: 1 shorts: VSS to the inside of u_part2
    FAIL  ir           0 of 2 items passed, 1114 s
            fail drop/VSS: 6.5266 % (at most 2.2), 45.7 mV at g_bank[1].u_tag_bank.g_way[1].u_macro.u_macro (118.288, 163.104)
            fail drop/VDD: 7.5907 % (at most 2.2), 53.1 mV at g_bank[1].u_tag_bank.g_way[1].u_macro.u_macro (118.288, 163.104)
    PASS  mutants      2 of 2 items passed, 1180 s
    FAIL  routing      5 of 6 items passed, 1969 s
            fail shorts: 2 shorts: VSS to the obstruction of u_part2 on M6 at 1.380 1.708 um, VSS to the obstruction of u_part3 on M6 at 229.880 1.708 um

drc, rtl, clocks, sdc, constrained and exceptions had not ended at 33 minutes.
The VSS shorts lie in the partitions' bottom strip on M6, which the final
abstract obstructs and the tree-stage abstract did not; the top's grid is made
at the floorplan from the latter, so the footprint added before detailed route
does not keep the grid off them. This was read from the reports only and not
yet checked in the layout.

The project's own checks on the routed levels: clock skew (``make
check-clock-skew``) FAIL, clk_core 282.3 ps at SS (top registers 630.1 to
816.2 ps, partitions 781.8 to 912.4 ps) and 201.2 ps at FF; flat timing FAIL,
func setup -251.4 ps at SS and hold -93.5 ps at FF, shift hold -608.3 ps at
SS; scan shift, four-state, SLVT share (0.0% of 192,605 cells), gated flops
(99.2%) and withdrawn shape as listed in signoff/pending and the README.

Sign-off's hold at the request inputs (-101.9 ps at FF) is 13 ps worse than
the tree stage's estimate (-88.6 ps at the same registers), and its setup
(-251.4 ps) 78 ps worse than the tree stage's (-173.8 ps), with no repair after
global route.

Next
----

The port registers are to be clocked within 30 ps of the mean arrival by a tree
step of the project's own, and the inferred clock gates' enables given the
slack that their early clock takes (top-clock-gates.rst); the top then needs its
own repair on the routed database, as the partition has. Detailed route takes
8 threads or fewer, for memory.
