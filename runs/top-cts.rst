Top clock tree
==============

The top of 49766a3 (root clock gate enables from registers) was placed by the
flow of that commit (``make flow-erne_l1d-cts NUM_CORES=8``). Placement
repair ended at -38.5 ps with its 20 ps margin. The tree was then built three
times; the third is the one that went on to routing.

First build: tag macros on one leaf
-----------------------------------

Repair after the tree started from -598 ps and 6,360 endpoints. A copy of the
stage with the repair left out (variant ``probe``, same scripts) gave the paths:

.. code-block:: text

    24  232.5   31.9   48.4  913.9 ^ clkbuf_4_10_0_clk_pipeline_regs/Y (BUFx24_ASAP7_75t_R)
              1151.9  512.0 1426.0 ^ g_bank[2].u_tag_bank.g_way[1].u_macro.u_macro/clk (fakeram_32x46)
    ...
                            -598.4   slack (VIOLATED)

    g_bank[2].u_tag_bank.g_way[0].u_macro.u_macro/wd_in[32] (fakeram_32x46) 1051.31  595.24 -456.07 (VIOLATED)

The script of the top joined each tag macro's clock pin to the leaf that
clocked most registers behind its address. All 16 chose the same leaf, whose
net then carried 232 fF with a slew of 1.15 ns and clocked the macros 512 ps
after the leaf's registers: setup failed on every read path and hold on every
macro input. The top now uses the partition's script: each macro is clocked by
a buffer of its own (BUFx12f) beside its clock pin, fed one level above the leaf
of its nearest register on the macro's own clock net (e752863).

Second build: macros fixed, repair too slow
-------------------------------------------

Repair started from -374.3 ps at ``_162502_/ENA`` with 6,347 endpoints, about as
many as before, and moved about 16 endpoints a minute; the run was stopped
after 130 moves at -243 ps. The latencies of the probe's tree at SS, estimated
from placement (probe, ``report_clock_skew`` and each clock pin's arrival):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - mean
     - range
   * - flops
     - 19,608
     - 896 ps
     - 317 to 1,005 ps
   * - clock gates (clock pin)
     - 345
     - 813 ps
     - 278 to 904 ps
   * - partition clock pins
     - 4
     - 576 ps
     - 564 to 587 ps

``clk_core`` reaches the root buffer at 181 ps, through two buffers that repair
put on the wire from the pin. The partitions' own trees take 322 to 358 ps
(their views' ``max_clock_tree_path``), and the tree builder balances the top's
flops against them: it inserted 229 delay buffers, up to six in a row under a
root gate. The clock gates that synthesis inferred sit a subtree above the flops
they gate, about 300 ps early, while their enables start at flops of the
balanced leaves. 248 of the 345 gates missed setup at their enable, gating
10,494 flops. One of them:

.. code-block:: text

               132.5   33.3  947.2 ^ store_hold_set[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ... 20 cells of enable logic ...
                23.7    0.2 1923.5 ^ _162566_/ENA (ICGx1_ASAP7_75t_R)
                16.1    0.8 1619.2 ^ _162566_/CLK (ICGx1_ASAP7_75t_R)
                            -364.6   slack (VIOLATED)

The enable logic of 976 ps met the ideal clocks of placement, where gate and
flops see the same edge. No resizing recovers 300 ps of clock: the enables must
be budgeted for the gate's early clock before placement (clock latency on the
inferred gates in the placement constraints, or their registers taken out of
the inferred gates, as ``SYNTH_LATE_ENABLES`` does for a few), and the tree's
latency must come down (the root gates drive the partition pins from an ICGx1
with a 260 ps slew).

Third build: bounded repair
---------------------------

To reach routing, repair after the tree was bounded to 300 moves on the worst
path (``FLOW_REPAIR_ARGS = -repair_tns 0 -max_iterations 300``), with hold
repair after it at the 10 ps margin:

.. code-block:: text

        final |       0 |    1009 |       46 |      3 |    52 |    +0.0% | -288.287 |  -132722.6 |  -367494.3 |   5942 | _162572_/ENA
    [INFO RSZ-0046] Found 3751 endpoints with hold violations.
        final |       0 |    5988 |            0 |    +0.6% | -140.775 | -116068.266 | issue_page[20]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5988 hold buffers.

The stage took 35 minutes on 8 threads (peak 3.3 GB). Setup is 288 ps short at
SS on 5,942 endpoints and hold 141 ps short; both are the tree's, as above, and
are the top's closure work.
