Top tree shape and the request inputs at the tree stage
=======================================================

Probes on the top of ff991aa after the build machine was replaced. None of
them was routed, so no figure here is a sign-off figure.

Set-up
------

The top was synthesized and placed in a clean worktree of ff991aa on the
partition's tree-stage views (``make flow-erne_l1d-place
FLOW_ABSTRACT_SOURCE=4_cts NUM_CORES=4``, 27 minutes from the floorplan). On
copies of that placement, the tree stage was run as the flow runs it (ORFS
``do-4_1_cts`` with the top's configuration and hooks), except that the hook's
timing repair was replaced by a stub, so that each trial took about 20
minutes: the tree, the SRAM clock buffers, the gates on the mean arrival and
the input chains ran, the setup and hold repairs did not. Each tree was then
timed in two OpenROAD sessions, one corner each, with the functional
sign-off constraints read once the tree was built, placement parasitics and
clock wires on M5. Port registers here are the registers that a path from an
input port ends at or a path to an output port starts from (2,865 of them).

H-tree levels
-------------

On the routed top of 575c1ac the register tree of the root gate with no
inferred gate (``clk_core_regs``) stopped after one H-tree level, each half
driving nine cluster buffers over 69 x 86 um (runs/top-route-4.rst). The
tree builder's ``-num_static_layers`` was given through ``CTS_ARGS`` with the
flow's other flags repeated:

.. code-block:: text

    v0: -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40
        -sink_clustering_max_diameter 30 -buf_list BUFx24_ASAP7_75t_L   (the flow's)
    v1: v0 and -num_static_layers 3

.. code-block:: text

    [INFO CTS-0027] Generating H-Tree topology for net clk_core_regs.     (v1)
    [INFO CTS-0030]  Number of static layers: 3.
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    [INFO CTS-0019]  Total number of sinks after clustering: 17.
     Level 1
        Sinks per sub-region: 9
        Sub-region size: 69.5151 X 86.2413

.. list-table::
   :header-rows: 1

   * - tree
     - mean arrival SS / FF
     - port registers over 50 ps from the mean, SS / FF
     - clock nets over 60 um
     - setup / hold before repair
   * - v0
     - 645.3 / 390.5 ps
     - 5 / 4 (worst +97.1 ps at ``credit_last``)
     - 49 (longest 173.7 um, ``clknet_1_1_0_clk_core_regs``)
     - -212.2 ps SS / -65.2 ps FF
   * - v1
     - 652.1 / 394.0 ps
     - 375 / 6
     - 66 (longest 173.1 um)
     - -247.4 ps SS / -77.9 ps FF

The static levels did not reach ``clk_core_regs`` (its tree still stops after
one level with 17 clusters) and made every other figure worse, so the flow
keeps v0. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and
builds the same tree. The long nets of ``clk_core_regs`` come from its 17
clusters, which the H-tree splits only once it has more than 15 sinks a
region; smaller clusters or a trunk of its own are the remaining ways.

Where the clock goes
--------------------

The clock port stands at (167.7, 0) um, at the south edge. In v0 the twelve
root gates take the clock 322 to 512 ps after the port at SS (192 to 307 ps
at FF): the return gate at (166.4, 11.3) um, beside the port, is the latest.
The tree builder balances its branches with chains of ``delaybuf`` cells
(the clock of one copy of the accept gate, in the south strip, passes nine
of them). The registers' latencies
then span 583 to 742 ps at SS about a mean of 645 ps. The 5% derates take
about a tenth of the latency from each path that has no common clock path
with its reference, as the request inputs have none with the register at the
mean that their budgets count from.

The request inputs before repair
--------------------------------

Setup at SS on the v0 tree before repair, by endpoint group (worst, count):
the 105 copies of the accept gate (enable ``req_valid``) -212.2 ps, the
replay and uTLB gates -110 to -115 ps, ``accept_line_pairs`` -62.4 ps (49),
``accept_sector_pairs`` -62.2 ps (101), ``u_compare.cmd_lane_gate`` -61.7 ps
(4). The worst pair compare, ``req_addr[249]`` to
``accept_sector_pairs[12]``:

.. code-block:: text

    reference register (entry_ready[0]), late     675.3 ps; input delay 450
    port driver and kept port buffer (BUFx4)        58.8
    two fan-out buffers (BUFx12, BUFx12f) with wire 102.3
    XNOR2, AND4, AND5, AND4, AND5, AND3           280.8   (1577.1 arrival)
    capturing register, early                      583.1 ps; uncertainty 30, setup 38.3
    slack                                          -62.2 ps

The capturing register is clocked 31 ps before the mean and the derates take
63 ps more, so 92 ps of the cycle go to the clocks, and the compare of 43
address bits takes six levels. From the same registers the match stage had
+99.1 ps at least (``accept_sector_pairs[67]`` to ``entry_group[14]``).

A direct input register, ``req_addr[5]`` to ``accept_address[3]``, holds two
HB4xp67 chain cells for hold at FF, 145.0 and 139.8 ps at SS, behind a port
buffer that drives 16 loads (30.4 fF, 104 ps slew): +23.7 ps before routing.

Estimated against extracted capacitance
---------------------------------------

On the partition of ff991aa, the wire capacitance of each signal net under
the global route's estimate (``estimate_parasitics -global_routing`` on
``5_1_grt.odb``, the kit set-up's layer values) was compared with sign-off's
extraction at SS of the repaired layout (18,925 nets with the same name in
both): 1.02 times in all, 0.99 on the 149 nets over 20 fF, 1.03 to 1.12 on
nets of 2 to 20 fF, and 0.80 on nets under 2 fF. The global route's
estimate is therefore not low by the factor of two that the placement
estimate showed on the top's long nets (runs/top-route-2.rst), whose
detours round the partitions only a route sees.

Tree stage of ff991aa on the partition's final views
----------------------------------------------------

The top of ff991aa was built in the main checkout on the partition's final
views of the same build (``make flow-erne_l1d-grt NUM_CORES=8``), the flow of
575c1ac unchanged. Placement ended at 22:50 and the tree stage took 1 h 44 min
(its post-tree hook 6,142 s):

.. code-block:: text

    gate clocks: clk_core mean arrival 716.5 ps at slow
    [INFO RSZ-0094] Found 899 endpoints with setup violations.
        final | ... | -41.514 | -39897.6 | -440.7 | 34 | u_coalescer.accept_sector_pairs\[110\]$_DFFE_PP_/D
    Took 5634 seconds: repair_timing ... -setup -max_buffer_percent 40 -verbose
    cts: round 1 of the input chains, 1807 delay cells   (rounds 2 to 4: 1641, 249, 1)
    [INFO RSZ-0032] Inserted 1985 hold buffers.
        final | ... | 5.497 | 0.000 | credit_last$_SDFF_PN0_/D
    cts: 5700 hold buffers after the tree

Before its repair (the probe above on a copy of this placement, ``m0``):
setup -208.0 ps at SS on 943 endpoints (TNS -43.1 ns), the pair compares at
-77.7 ps (``accept_sector_pairs``, 117) and -68.1 ps (``accept_line_pairs``,
76); port registers -41.6 to +57.0 ps from the mean at SS (4 over 50 ps), 47
clock nets over 60 um.

Lane-pair compares in four parts (4741a91)
------------------------------------------

The pair compare takes six levels of its 43 bits (above), so 4741a91 registers
each pair's compare in four parts of at most 14 bits, which the match stage
joins with one AND (RTL freeze, in the specification). The top of 4741a91 was
built in a second clean worktree (of 5845d54, the same files under the
commit's first message) on a copy of the same partition build
(``make flow-erne_l1d-cts NUM_CORES=5``, then ``make flow-erne_l1d-grt
NUM_CORES=6``); placement ended at 23:36 and the tree stage took 1 h 7 min:

.. code-block:: text

    gate clocks: clk_core mean arrival 730.1 ps at slow
    [INFO RSZ-0094] Found 594 endpoints with setup violations.
        final | ... | -33.306 | -39474.0 | -442.5 | 25 | u_fill_input.offered_match\[0\]$_SDFF_PN0_/D
    Took 3318 seconds: repair_timing ... -setup -max_buffer_percent 40 -verbose
    cts: round 1 of the input chains, 1771 delay cells   (rounds 2 to 4: 1556, 96, 1)
    [INFO RSZ-0032] Inserted 2467 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final | ... | -23.606 | -58.303 | u_coalescer.accept_pair_parts[359]$_DFFE_PP_/D
    cts: 5960 hold buffers after the tree

.. list-table::
   :header-rows: 1

   * - tree stage
     - ff991aa
     - 4741a91
   * - setup before repair (probe, SS)
     - -208.0 ps, 943 endpoints, TNS -43.1 ns
     - -138.4 ps, 709 endpoints, TNS -20.3 ns
   * - pair compares before repair
     - -77.7 ps (193 endpoints)
     - -73.2 ps (``accept_pair_parts``, 131)
   * - setup repair
     - 5,634 s, -41.5 ps, 34 endpoints, TNS -0.44 ns
     - 3,318 s, -33.3 ps, 25 endpoints, TNS -0.44 ns
   * - worst after repair
     - ``accept_sector_pairs[110]``
     - ``u_fill_input.offered_match[0]``
   * - hold after repair (flow, FF)
     - +5.5 ps
     - -23.6 ps (``accept_pair_parts[359]``, TNS -58 ps)
   * - hold buffers after the tree
     - 5,700 (1,985 of the hold repair)
     - 5,960 (2,467)
   * - port registers over 50 ps (probe, SS / FF)
     - 4 / 3
     - 0 / 0
   * - clock nets over 60 um (probe)
     - 47
     - 40

Before repair the worst pair compare gained only 4.5 ps although its logic
fell from 289 to 212 ps: on this placement its register was clocked 12 ps
further from the reference and its last AND4x1 drove 6.5 fF to a register
some way off (87 ps slew, 15 ps more setup time), which the repair can
size. After repair the pair compares are no longer the worst class, the
repair ran 38 minutes less, and hold was left at -23.6 ps (TNS -58 ps),
worst at ``accept_pair_parts[359]``, whose shorter cone now passes hold by
less; the tree stage's hold repair did not mend it (RSZ-0064), and the repair
stage on the routed database repairs hold. The two placements differ, so part
of each difference is the placement's.

Global route of both
--------------------

Both tops were taken through the global route stage (``make
flow-erne_l1d-grt``, 8 threads on ff991aa, 6 on 4741a91, side by side). The
stage of ff991aa gave the figures of 575c1ac again, step for step:

.. list-table::
   :header-rows: 1

   * - global route stage
     - ff991aa (flow of 575c1ac)
     - 4741a91
   * - overflow after 15 extra iterations
     - 51
     - 47
   * - slew repair (repair_design)
     - 991 buffers on 559 nets, 1,221 s
     - 902 buffers on 521 nets, 1,157 s
   * - setup before its repair
     - -210.1 ps, 948 endpoints (``u_compare.cmd_lane_gate[2]``)
     - -212.2 ps, 863 endpoints (``u_part3/cmd_store_data[221]``)
   * - setup after its repair
     - -90.0 ps, 322 endpoints, TNS -7.0 ns (``accept_sector_pairs[109]``)
     - -58.8 ps, 96 endpoints, TNS -1.3 ns (``u_fill_input.offered_match[6]``)
   * - stage time
     - 1 h 7 min
     - 1 h 22 min

Slack here is the flow's, with the global route's parasitics and the flow's
corners in one session. Neither top was routed in detail: a detailed route
takes about two hours at twelve threads, which the session could not end
before its records were due.
