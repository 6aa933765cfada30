Erne-L1D integration notes
==========================

Erne-L1D is the 64 KB level-one data cache of one shader core. It is handed
over as a routed block, ``erne_l1d``, of 330.7 by 291.7 um, which contains four
copies of one hardened data partition, ``erne_l1d_part``, and 16 tag macros. It
runs on ``clk_core`` at 1.0 GHz, with a 400 MHz ``clk_mmu`` for the shootdown
port. The ports and their behaviour are given in the Erne-L1D interface, and the
design, floorplan and clocking in the Erne-L1D specification.

No level is signed off. The clock, IR drop and open-item figures of the top
come from the routed top of c2b306e before its repair stage (top sign-off of
c2b306e), other figures of the top from the routed top of RTL 49766a3 (flow
cc3fc4d) where the tables say so, and those of the partition from its repaired
layout of RTL eae1a00. The runs are listed in the section Runs,
and the tables name them by the short names given there. A path through a data
or tag macro is timed with the macros' typical-only Liberty view, and the top's
sign-off times each partition by its Liberty model and checks its layout through
its abstract. Figures that rest on either are estimates, and so is every power
and IR drop figure.

Views
-----

``make views`` writes the hand-off views of both levels from their final
databases into ``build/views/erne_l1d_part`` and ``build/views/erne_l1d``, and
``make signoff`` writes them after the sign-off runs. Every file is named after
its level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout; the top's contains the partition's
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions (partition M1 to M6, top M1 to M7), supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own from the level's clocks alone; the top's contains the partition's model of the same corner
   * - ``LEVEL.v``
     - the final netlist, with scan
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted parasitics for each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as read on the final database at SS, with the port budgets resolved against the register nearest the mean clock arrival

The netlist and the parasitics are those that sign-off exports and extracts
from the final database: those of the level's full sign-off run where that run
read the same database, else a ``signoff run --only parasitics`` of their own.
The flow extracts only the repaired partition, and the slack that sign-off
reports rests on sign-off's extraction. ASAP7 has one set of extraction rules,
so the three SPEF files of a level hold the same parasitics.

The timing models carry no derate, no driver and no load, so that the
integrator's own apply to their arcs. The data macros have only a typical
Liberty view, so every partition arc that passes through a macro is an
estimate at the SS and FF corners. ``make check-views`` times the top with the
partition's model and flat, with the partition's netlist and parasitics, and
compares the worst setup and hold slack at every partition port. On the routed
top of 49766a3 the model reads setup a median 35 ps better than flat at SS and
up to 125 ps better where the top drives a partition pin with a slow edge, and
its worst hold slack at FF 14 to 23 ps better at the command and fill inputs, because its constraints are taken at sharp edges
and it carries no derate (run record Hand-off views and their check). Slack at
the partition ports is therefore to be judged flat.

The partition views of eae1a00 still carry the input ``cmd_release``, which
the RTL of e74bdf1 removes at both levels. Views made from that RTL will not
have it.

Outline
-------

.. list-table:: Floorplan of the routed top (top layout run)
   :header-rows: 1

   * - item
     - place
     - size
   * - die
     - origin at (0, 0)
     - 330.696 by 291.72 um, 96,471 um2
   * - ``u_part0``, north-west, MY
     - (1.080, 151.680) um
     - 102.168 by 138.78 um
   * - ``u_part1``, north-east, R0
     - (227.448, 151.680) um
     - 102.168 by 138.78 um
   * - ``u_part2``, south-west, MY
     - (1.080, 1.152) um
     - 102.168 by 138.78 um
   * - ``u_part3``, south-east, R0
     - (227.448, 1.152) um
     - 102.168 by 138.78 um
   * - spine
     - x = 103.248 to 227.448 um
     - 124.2 um wide
   * - channel between the north and south partitions, each side
     - y = 139.932 to 151.680 um
     - 11.75 um high
   * - tag macros, banks 0 and 1 (MY)
     - x = 115.248 um, y = 92.88 to 194.80 um
     - 8 of 6.08 by 11.2 um
   * - tag macros, banks 2 and 3 (R0)
     - x = 209.368 um, y = 92.88 to 194.80 um
     - 8 of 6.08 by 11.2 um

Each partition keeps its eight data macros in a block of 90.9 by 86.2 um
against its outer edge, and its pins face the spine (Erne-L1D rebank note,
section Placement). The outline is a goal of at most 98,000 um2 for the top
and 14,200 um2 for the partition. The flow sets the spine's width from the
top's synthesized area, so the rebuilt top can differ from the table.

Pins
----

Signal pins lie on the south and north edges of the spine and on the east edge
at the channel between the east partitions. The west edge and the partitions'
outer edges have none. Each pin is a shape 0.2 um deep at the die edge, of its
layer's wire width. ``VDD`` and ``VSS`` have no edge pins and are fed from M9
(section Supply).

.. list-table:: Pins by edge and layer (top layout run)
   :header-rows: 1

   * - edge
     - span
     - M3
     - M4
     - M5
     - M6
     - M7
     - pins
   * - south
     - x = 103.80 to 226.92 um
     - 865
     -
     - 591
     -
     - 457
     - 1,913
   * - north
     - x = 103.84 to 226.84 um
     - 259
     -
     - 197
     -
     - 173
     - 629
   * - east
     - y = 140.41 to 151.18 um
     -
     - 69
     -
     - 53
     -
     - 122

Each edge offers every second track of its layers, less the tracks beside the
supply straps, and the pins of an edge are spread over those slots in the order
below. Consecutive pins change layer, so the layer of a single bit follows from
the final DEF and not from a rule.

.. list-table:: Pin order along each edge
   :header-rows: 1

   * - edge
     - order, from west to east or from south to north
   * - south
     - lanes 0 to 7, then ``req_valid``, ``req_op``, ``req_id``, ``req_ready``, ``clk_core``, ``rst_core_n``, ``ret_valid``, ``ret_kind``, ``ret_id``, then lanes 8 to 15
   * - north
     - ``l2req_credit``, ``l2req_valid``, ``l2req_op``, ``l2req_entry``, ``l2req_addr``, ``l2req_mask``, ``l2req_data``, ``scan_en``, ``test_mode``, ``scan_in[i]`` and ``scan_out[i]`` in pairs, ``fill_credit``, ``fill_valid``, ``fill_entry``, ``fill_sector``, ``fill_data``
   * - east
     - ``tlb_req_valid``, ``tlb_req_ready``, ``tlb_req_vpn``, ``tlb_resp_valid``, ``tlb_resp_ready``, ``tlb_resp_ppn``, ``tlb_resp_size``, ``tlb_resp_fault``, ``rst_mmu_n``, ``clk_mmu``, ``mmu_valid``, ``mmu_ready``, ``mmu_size``, ``mmu_ppn``, ``mmu_ack``

A lane's 118 pins are grouped in this order: ``req_lane_valid``, 48 bits of
``req_addr``, 32 of ``req_data``, 4 of ``req_mask``, ``ret_lane_valid`` and 32
of ``ret_data``, each bus from bit 0 up.

.. list-table:: Lane pins on the south edge (top layout run)
   :header-rows: 1

   * - lane
     - x
     - lane
     - x
   * - 0
     - 103.80 to 111.43 um
     - 8
     - 166.29 to 173.56 um
   * - 1
     - 111.50 to 118.81 um
     - 9
     - 173.63 to 181.56 um
   * - 2
     - 118.84 to 126.61 um
     - 10
     - 181.63 to 188.90 um
   * - 3
     - 126.62 to 134.16 um
     - 11
     - 188.97 to 196.67 um
   * - 4
     - 134.18 to 141.47 um
     - 12
     - 196.75 to 204.25 um
   * - 5
     - 141.56 to 149.52 um
     - 13
     - 204.30 to 211.60 um
   * - 6
     - 149.53 to 156.83 um
     - 14
     - 211.64 to 219.57 um
   * - 7
     - 156.92 to 164.62 um
     - 15
     - 219.61 to 226.92 um

.. list-table:: Clock and reset pins (top layout run)
   :header-rows: 1

   * - pin
     - edge
     - place
     - layer
   * - ``clk_core``
     - south
     - x = 165.564 um
     - M5
   * - ``rst_core_n``
     - south
     - x = 165.573 um
     - M3
   * - ``clk_mmu``
     - east
     - y = 147.516 um
     - M4
   * - ``rst_mmu_n``
     - east
     - y = 147.472 um
     - M6

Signals use M1 to M7 inside the block. M8 and M9 carry only supply, and the
block offers nothing above M7 for routing across it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - relation
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz scan clock
     - the memory fabric's clock, which also clocks the L2 side of ``l2req_`` and ``fill_``
   * - ``clk_mmu``
     - 400 MHz
     - 100 MHz scan clock
     - asynchronous to ``clk_core``, the MMU's clock
   * - ``rst_core_n``
     - low active
     - held high
     - resets the ``clk_core`` domain and the L2 side of both L2 ports
   * - ``rst_mmu_n``
     - low active
     - held high
     - resets the ``clk_mmu`` domain

``clk_core`` must be the clock of the L2 side of both L2 ports, because fills
and credits cross the boundary with no synchronizer. ``clk_mmu`` needs no phase
relation to ``clk_core``. Each reset may be asserted at any time, alone or with
the other, and is synchronized inside the block. The clock of a domain must run
while its reset is released, because the release and the tag clear that follows
it are clocked.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's port
registers, which is the block's insertion delay as seen from its clock pins.

.. list-table:: Clock arrival at the port registers, functional mode (top sign-off run)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``, mean
     - 727.3 ps
     - 534.5 ps
     - 422.9 ps
   * - ``clk_core``, latest port register (``ret_data[483]``)
     - 816.2 ps
     - 617.0 ps
     - 499.0 ps
   * - ``clk_core``, port skew (limit 50 ps)
     - 89.0 ps
     - 82.5 ps
     - 76.1 ps
   * - ``clk_mmu``, mean
     - 319.2 ps
     - 223.5 ps
     - 169.8 ps
   * - ``clk_mmu``, port skew (limit 125 ps)
     - 6.7 ps
     - 5.6 ps
     - 6.1 ps

In ``shift`` at SS the mean arrival is 783.8 ps for the ``clk_core`` port
registers outside the clock gates, 725.3 ps behind them and 322.8 ps on
``clk_mmu`` (routed top of 49766a3). At its tree stage, with
placement parasitics, the mean arrival of the top's registers was 844.4 ps at
SS on RTL 49766a3 and 768.4 ps on RTL 894282f with the split clock gates
(top tree run).

Inside a partition the registers are clocked at a mean of 330.8 ps (SS),
238.9 ps (TT) and 186.7 ps (FF) after its clock pin, and its port registers lie
within 47.6 ps of that mean at SS (partition sign-off run). The partition's
Liberty models carry that latency as clock tree paths.

.. list-table:: Clock arrival by level, flat timing of both routed levels (own checks of c2b306e)
   :header-rows: 1

   * - registers
     - SS
     - TT
     - FF
   * - top, ``clk_core``
     - 727.5 to 956.0 ps
     - 533.0 to 735.6 ps
     - 427.8 to 616.7 ps
   * - ``u_part0``
     - 699.6 to 809.4 ps
     - 507.8 to 608.2 ps
     - 402.9 to 495.7 ps
   * - ``u_part1``
     - 639.6 to 749.1 ps
     - 460.5 to 560.6 ps
     - 364.0 to 456.3 ps
   * - ``u_part2``
     - 676.1 to 785.5 ps
     - 485.0 to 585.1 ps
     - 382.5 to 474.8 ps
   * - ``u_part3``
     - 677.2 to 786.7 ps
     - 493.0 to 593.3 ps
     - 392.9 to 485.2 ps
   * - ``clk_core`` skew across the partitions and the top (limit 100 ps)
     - 316.4 ps
     - 275.2 ps
     - 252.6 ps
   * - top, ``clk_mmu``
     - 152.2 to 168.0 ps
     - 111.8 to 120.5 ps
     - 89.3 to 94.4 ps
   * - ``clk_mmu`` skew
     - 15.7 ps
     - 8.7 ps
     - 5.1 ps

On that layout the top's own registers spread over 228.5 ps at SS and are
clocked latest at SS and TT. Each partition spreads about 110 ps at SS, and
``u_part1`` is clocked earliest at every corner.

Reset release
~~~~~~~~~~~~~

Each reset passes through one ``reset_sync`` in its own domain, which asserts
at once and releases on the second edge. The two resets need no order between
them. After ``rst_core_n`` is released the top clears the 32 rows of its four
tag banks in parallel, and only then raises ``req_ready`` and grants the first
fill credits. ``mmu_ready`` rises once the ``clk_mmu`` side is idle and the core
side has ended its tag clear. A shootdown that was pending during a
``clk_core`` reset is acknowledged after the tag clear. The Erne-L1D interface
(section Resets) gives what a reset of one domain alone does.

.. list-table:: First cycles after a release of both resets at one ``clk_core`` edge (four-state run)
   :header-rows: 1

   * - event
     - edge after the release
   * - ``req_ready`` high, first request taken
     - 36th ``clk_core`` edge
   * - ``fill_credit`` high on all four columns, three cycles each
     - 36th to 38th ``clk_core`` edges, taken by the L2
   * - ``mmu_ready`` high
     - 18th ``clk_mmu`` edge

The release of the L2 side of both L2 ports is given in the section L2 ports.
The testbench checks that no fill credit comes within 7 edges of the cache's
release.

Sixteen registers of the top are set or reset asynchronously and are on no
scan chain: the four flip-flops of the two reset synchronizers, and the twelve
enable registers of the root clock gates, which ``rst_core_n`` sets so that a
reset opens every gate before its first edge.

Credits after reset
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - after a ``clk_core`` reset
   * - ``l2req_credit``
     - the cache holds no credit and sends nothing until the L2 grants one, at most 16 granted and not yet used
   * - ``fill_credit[s]``
     - the cache grants ``FILL_ENTRIES - 1`` = 3 credits to each column after its tag clear, and one more whenever a fill buffer entry of that column is freed
   * - ``tlb_``
     - the L2 TLB side is reset with ``rst_core_n``, so no answer to a request from before the reset arrives after it

In ``test=reset_core`` the least fill rate over its nine fill bursts after
resets is 100% (``reset_fill_rate_pct``, top sign-off run).

Port budgets
------------

A budget is the part of the cycle that the outside uses, counted from the mean
clock arrival at the block's port registers. The outside drives each input
through a ``BUFx2_ASAP7_75t_R`` and loads each output with 5 fF. The minimum
input and output delays are 0 ps from that mean arrival in both modes.

.. list-table:: Budgets by mode
   :header-rows: 1

   * - edge
     - ports
     - clock
     - ``func`` input
     - ``func`` output
     - ``shift`` input
     - ``shift`` output
   * - south
     - ``req_``
     - ``clk_core``
     - 450 ps
     - 500 ps (``req_ready``)
     - 4.5 ns
     - 5.0 ns
   * - south
     - ``ret_``
     - ``clk_core``
     -
     - 500 ps
     -
     - 5.0 ns
   * - north
     - ``l2req_``, ``fill_``
     - ``clk_core``
     - 400 ps
     - 400 ps
     - 4.0 ns
     - 4.0 ns
   * - east
     - ``tlb_``
     - ``clk_core``
     - 400 ps
     - 400 ps
     - 4.0 ns
     - 4.0 ns
   * - east
     - ``mmu_``
     - ``clk_mmu``
     - 1.1 ns
     - 1.1 ns
     - 4.4 ns
     - 4.4 ns
   * - north
     - ``scan_en``, ``test_mode``, chains 0 to 10
     - ``clk_core``
     - 400 ps
     - 400 ps
     - 4.0 ns
     - 4.0 ns
   * - north
     - chain 11
     - ``clk_mmu``
     - 1.0 ns
     - 1.0 ns
     - 4.0 ns
     - 4.0 ns

Shift runs both clocks at 10 ns and keeps each port's functional share of the
cycle. ``rst_core_n`` and ``rst_mmu_n`` have no budget. Their paths are
bounded to one ``clk_core`` cycle, because they are released through the
synchronizers.

Inside the top, a partition input is given 600 ps of the cycle and a
partition output 600 ps (6.0 ns in ``shift``), with the earliest partition
input 40 ps after the partition's mean clock arrival.

.. list-table:: Port timing of the routed top against the budgets (top sign-off run)
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - output setup, functional
     - -85.5 ps on 5 of 932 outputs (``ret_data[336]``)
     - +94.8 ps
     - +193.0 ps
   * - input hold, functional, at the request-input registers (``req_data[55]``)
     - -118.3 ps
     - -110.7 ps
     - -101.9 ps
   * - output hold, functional
     - +121.7 ps
     - +74.7 ps
     - +46.0 ps

The input hold misses because the request-input registers sit behind the
deepest inferred clock gates and are clocked 58 ps (SS) to 93 ps (FF) after the
mean arrival. The rebuilt top splits those gates.

Scan and test modes
-------------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 1.0 GHz, ``clk_mmu`` 400 MHz
   * - ``shift``
     - 1
     - 1
     - 100 MHz scan clock on both clock ports, resets held high

These are the only modes that are constrained and timed. ``test_mode`` opens
every clock gate. A capture cycle at speed is not constrained, and no capture
is simulated. Both reset ports must be held at 1 while the chains shift,
because the reset synchronizers and the root clock gates' enable registers are
on the chains and are reset or set asynchronously. With ``test_mode`` at 1 each
reset port resets its domain in place of its synchronizer.

The block has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chain
``2p+c`` is chain ``c`` of partition ``u_part<p>``, chains 8 to 10 hold the
top's ``clk_core`` registers and chain 11 the ``clk_mmu`` registers. No chain
mixes clocks, and the chains have no lock-up latches. The flow orders each
clock's scan flops by the clock net that reaches them and then by place, so a
chain crosses between a gate's registers and others only a few times. Each
such step is a hold path like any other, which the flow's hold repair covers.
No chain ends on the first stage of a synchronizer.

The kit has no scan flip-flop with an asynchronous pin, so the 16 registers
with one (the reset synchronizers' stages and the root gates' enable
registers) shift through a mux in front of their D pin that the flow adds.
The table gives the chains of the routed top of 49766a3, on which those 16
were on no chain. On the top of 575e0e9, placed globally, the chains hold
6,727, 6,727 and 6,726 registers on ``clk_core`` and 50 on ``clk_mmu``,
30,770 in all with every register on a chain, and the scan shift simulation
passes (run record Top scan: registers with an asynchronous pin).

.. list-table:: Chains of the routed top (own checks run)
   :header-rows: 1

   * - chains
     - clock
     - length
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 6 (chain 0 of each partition)
     - ``clk_core``
     - 1,318
     - same value
   * - 1, 3, 5, 7 (chain 1 of each partition)
     - ``clk_core``
     - 1,317
     - inverted
   * - 8, 9
     - ``clk_core``
     - 6,515
     - inverted
   * - 10
     - ``clk_core``
     - 6,514
     - same value
   * - 11
     - ``clk_mmu``
     - 48
     - same value

The scan flops (``SDFH``) have only an inverted output, so a bit leaves a chain
inverted when the chain holds an odd number of inversions. The chains hold
30,132 registers. A full load of the longest chain takes 6,515 shift cycles,
65.2 us at 100 MHz. The project's scan shift simulation shifted 64 bits through
every chain of the routed netlists and read them back without error.

.. list-table:: Shift timing
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
     - run
   * - partition
     - +3.64 ns
     - +9.7 ps
     - +1.5 ps
     - partition sign-off
   * - top, shift constraints of the run
     - +753.8 ps
     - -659.4 ps
     - -384.1 ps
     - top sign-off
   * - top, corrected shift constraints
     - met
     - -88.5 ps (``probe_page`` to ``issue_page``)
     - -93.5 ps
     - top shift constraints

Supply
------

``VDD`` and ``VSS`` are fed from M9. Each net has vertical M9 straps 1.6 um
wide every 50 um, the bump pitch, and the two nets alternate 25 um apart. The
straps run from y = 1.07 to 290.53 um.

.. list-table:: M9 straps of the routed top (top layout run)
   :header-rows: 1

   * - net
     - strap centres
   * - ``VSS``
     - x = 13.08, 63.08, 113.08, 163.08, 213.08, 263.08, 313.08 um
   * - ``VDD``
     - x = 38.08, 88.08, 138.08, 188.08, 238.08, 288.08 um

The chip's bumps must land on these straps. Sign-off takes each whole M9 strap
as an ideal source, so the drop along a strap from a bump to the strap's ends
is the chip's, as is the drop of the chip's grid and package up to the straps.

.. list-table:: Grid of the top
   :header-rows: 1

   * - layer
     - strap pairs, routed top of 49766a3
     - strap pairs, flow since 6f78983
   * - M1, M2
     - rails on every row, 0.54 um
     - the same
   * - M5
     - every 5.4 um
     - every 2.7 um
   * - M6
     - every 10.8 um
     - every 5.4 um
   * - M7
     - every 10.8 um, down to the partitions' M6 pins
     - every 5.4 um
   * - M8
     - every 25 um
     - every 12.5 um
   * - M9
     - every 50 um
     - the same

Each partition has rails on M1 and M2, M5 straps every 5.4 um across its
macros and M6 straps every 5.4 um, which are its supply pins and which the
top's M7 straps meet. The tag and data macros take their M4 supply bars from
the M5 straps.

.. list-table:: Static IR drop, workload power at TT (estimates)
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - worst place
     - run
   * - partition, from its M6 pins
     - 0.8%
     - 0.29% (2.06 mV)
     - 0.32% (2.26 mV)
     - clock buffers ``clkbuf_0_clk_core_regs`` (``VDD``) and ``clkbuf_leaf_59_clk_core_regs`` (``VSS``)
     - partition sign-off of c2b306e
   * - top, from its M9 straps
     - 2.2%
     - 1.58% (11.0 mV)
     - 1.32% (9.28 mV)
     - tag macros ``g_bank[3].u_tag_bank.g_way[3]`` at (217.3, 189.0) um (``VDD``) and ``g_bank[1].u_tag_bank.g_way[0]`` at (118.3, 150.1) um (``VSS``)
     - top sign-off of c2b306e
   * - sum of both levels
     - 3%
     - 1.87%
     - 1.65%
     -
     - ``make check-ir-sum`` in the own checks of c2b306e

The drop is taken at 0.70 V. No instance of the top exceeds 2.2% on either
rail, and the average drop is 0.23% on ``VDD`` and 0.18% on ``VSS``. The tag
macros still take the largest drops, 1.31% to 1.58% on ``VDD`` and 0.89% to
1.32% on ``VSS``. No standard cell drops more than 1.34%, which is reached at the
clock buffer ``clkbuf_leaf_4_clk_core_regs`` at the south end of the west tag
column. The tag macros' own M5 straps of 79a27a8 are laid out in this layout.

Power
-----

.. list-table:: Power of one core's cache, workload and idle at TT
   :header-rows: 1

   * - figure
     - one core
     - 144 parked cores
     - run
   * - full load, workload, macros as configured (estimate)
     - 242.1 mW
     -
     - top sign-off
   * - full load, standard cells only
     - 47.044 mW
     -
     - idle power
   * - idle, standard cells only (limit 15% of full load)
     - 2.959 mW, 6.3%
     - 426.1 mW
     - idle power
   * - full load, macros from their typical views only (estimate)
     - 148 mW
     -
     - idle power
   * - idle, macros from their typical views only (estimate)
     - 9.20 mW, of which 6.19 mW macro leakage
     - 1,324.8 mW
     - idle power

The idle window is 400 cycles of the workload run with the clocks running and
no request, so the root clock gates are closed. The full-load window is the
workload's active part. Sign-off's full-load figure counts each partition at
its own run's 40.71 mW and each macro as its Liberty view gives it plus the
power that the configuration names (3.0 mW for a data macro, 1.2 mW for a tag
macro). The power of 144 parked cores is the idle figure of one core times 144,
and no figure of a parked core with its clocks stopped was measured. With the
partitions' root gates held open the idle standard cells take 36.2% of full
load, which is the check's bad input.

L2 ports
--------

The L2 side of ``l2req_`` and ``fill_`` is reset by ``rst_core_n`` and
synchronizes that reset itself. Its release may differ from the cache's by up to
4 cycles, and each side sends its first credit no earlier than 8 cycles after
its own release. The cache grants its fill credits only after its tag clear.

The L2 must grant credits on ``l2req_`` and deliver fills without waiting for any
action of the cache other than the taking of fills. The cache's progress with a
full miss table rests on this.

The L2 TLB must answer from the new page tables every request that it receives
after the MMU has offered a shootdown on ``mmu_``.

Sign-off status
---------------

The partition is signed off. It is routed to GDS and repaired on its routed
database, and its views (LEF, and Liberty at each corner, each written in a
session of its own) come from the repaired database. ``signoff run
signoff/erne_l1d_part.toml`` gives SIGNOFF PASS with 29 checks: setup
+40.4 ps at SS, hold +2.2 ps at FF, 40.672 mW (an estimate, since the data
macros have a typical view only) (record Partition sign-off).

The top of the current RTL is not signed off. It is routed with no
violation and finished to GDS, and ``signoff run -D variant=base`` on that
route, before its repair stage, found slack, electrical and clocks open,
and DRC, LVS, IR drop, power, equivalence, the gate-level bench and 17 other
checks passed; its routing and levels checks had not ended after 1 h 40 min
(record Top of ee33cb2 with the
density screen: detailed route and repair stage). The repair stage on the
routed database has not run to its end on this route. The open items below
give its figures.

.. list-table:: Figures measured so far
   :header-rows: 1

   * - figure
     - value
     - run
   * - hit latency
     - 10 cycles
     - testbench ``test=workload``, top sign-off
   * - request rate, fill rate
     - 100%, 100%
     - testbench ``test=workload``, top sign-off
   * - credit loop L
     - 8 cycles with the testbench's L2, which sends a beat in the cycle after a credit (9 with one cycle of L2 turnaround, by the specification's count)
     - testbench ``test=credits``, top sign-off
   * - single-column fill rate
     - 37% (at least 33%)
     - testbench ``test=credits``, top sign-off
   * - scan chains
     - 12 chains, 30,132 registers, 64 bits shifted through each
     - scan shift simulation of the routed levels, own checks

Open items
~~~~~~~~~~

Each item below is listed in ``signoff/pending``. The sign-off figures are
those of the routed top of ee33cb2 before its repair stage; the project's own
checks have not run on it, and their figures are those of c2b306e, an
earlier RTL, before its repair stage. Figures of paths through a data macro
or a partition's timing model are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - item
     - figure
     - run
   * - ``erne_l1d:slack``
     - Setup -255.4 ps at SS on 1,607 of 45,898 endpoints (TNS -43.9 ns) and -64.6 ps at TT on 2 (``scan_in[6]`` into ``u_part3``). The worst path runs from ``compare_store_slot[0]`` to ``cmd_store_data[160]`` of ``u_part3``, where a BUFx5 in the spine drives the pins of ``u_part1`` and ``u_part3`` over about 220 um, with 14.1 kohm and 76.8 fF, a 391 ps wire and a 1,169 ps slew at the pin. Hold -55.0 ps at FF on 173 endpoints (``fence_size`` into ``issue_page_size``), -17.2 ps at SS on 21; in shift -55.1 ps at FF on 1,515 (``req_addr`` into the pair compares). The repair stage on the routed database has not run to its end on this layout.
     - top sign-off of ee33cb2 before its repair stage
   * - ``erne_l1d:electrical``
     - 254 pins over the 320 ps slew limit at SS, 130 at TT and 133 at FF, the worst 690.6 ps at SS at ``place40716/A``.
     - top sign-off of ee33cb2 before its repair stage
   * - ``erne_l1d:clocks``
     - Port skew of ``clk_core`` 119.1 ps at SS, 97.2 ps at TT and 83.7 ps at FF (at most 50 ps), with 275 of 3,099 port registers over at SS, the worst ``l2req_mask[26]`` at 1,003 ps against a mean of 884 ps. Clock pin slew 67.7 ps at TT at ``l2req_data[250]`` (at most 60 ps) on 6 pins.
     - top sign-off of ee33cb2 before its repair stage
   * - ``erne_l1d:levels``
     - The partition's GDS, which its repair stage wrote again on 2c633fd, had not been judged by a run of the partition's own; its sign-off on that GDS has passed since (29 checks). The check runs again with the next routed top.
     - top sign-off of c2b306e
   * - ``scan_shift``
     - Passes on c2b306e: the 12 chains shift 31,053 registers through with 64 bits each, and every scan register of the top is on a chain. Open until it runs on the layout that is signed off.
     - own checks of c2b306e
   * - ``clock_skew``
     - ``clk_core`` skew across the partitions and the top 316.4 ps at SS, 275.2 ps at TT and 252.6 ps at FF (at most 100 ps). At SS the top's registers are clocked at 727.5 to 956.0 ps and the partitions' at 639.6 to 809.4 ps. ``clk_mmu`` 15.7 ps.
     - own checks of c2b306e
   * - ``flat_timing``
     - Functional setup -518.7 ps at SS, -246.5 ps at TT and -73.5 ps at FF, and hold -70.0 ps at SS, -89.8 ps at TT and -117.9 ps at FF. Shift setup is met, and shift hold has the same worst figures as functional hold. The worst setup path ends at the ``command_store_data`` register of ``u_part2``, whose first cell, a hold buffer, takes 717.6 ps with the 1,450 ps slew at its pin, which the partition's timing model does not show.
     - own checks of c2b306e
   * - ``views``
     - The top timed with the partition's Liberty view differs from flat timing by more than 10 ps at 25,489 of 36,528 port checks, by up to +219.3 ps (setup at ``u_part2/cmd_store_data[7]`` at SS, model -299.4 ps, flat -518.7 ps) at the pins that the top leaves with slews beyond the view's tables; at FF the view reads hold up to 67.0 ps better than flat.
     - views check of c2b306e

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - record
     - commit
   * - top layout
     - flow of the top to GDS, read from its final DEF
     - Top route
     - RTL 49766a3, flow cc3fc4d
   * - top sign-off
     - ``signoff run signoff/erne_l1d.toml`` on the routed top, full run
     - Top sign-off
     - RTL 49766a3, flow cc3fc4d, figures recorded at 79f4551
   * - top shift constraints
     - ``signoff run --only exceptions,slack,clocks`` on the same layout with the corrected shift constraints
     - Top sign-off
     - ce65c24
   * - top tree
     - the top's flow on the partition's final views, through the tree stage and global route
     - Top tree on the final views
     - 49766a3 and 894282f
   * - top sign-off of c2b306e
     - ``signoff run signoff/erne_l1d.toml -D variant=base -j 6`` on the routed top before its repair stage, full run
     - Sign-off of the routed top of c2b306e before its repair stage
     - RTL c2b306e, route settings of 1c713a7, run in a worktree of 2c633fd
   * - partition sign-off
     - ``signoff run signoff/erne_l1d_part.toml`` on the repaired layout, run again after 894282f
     - Partition repair on the routed database
     - RTL eae1a00, flow 5fe724f, figures recorded at 79f4551
   * - partition sign-off of c2b306e
     - ``signoff run signoff/erne_l1d_part.toml -j 4`` on the partition's final layout
     - Top of c2b306e: south strip kept free, buffers at the request pins, section The partition on c2b306e
     - c2b306e
   * - own checks
     - ``make checks`` on the sign-off views of both routed levels: clock skew, flat timing, scan shift, withdrawn shape, IR sum
     - Top route, Top sign-off
     - flow cc3fc4d
   * - own checks of c2b306e
     - ``make -f scripts/checks.mk`` on the top sign-off of c2b306e and the partition sign-off of c2b306e: IR sum, clock skew, flat timing, SLVT share, gated flops, scan shift
     - Sign-off of the routed top of c2b306e before its repair stage, section The project's own checks
     - c2b306e
   * - views check
     - ``make check-views`` on the hand-off views of the repaired partition and the routed top, the top timed with the partition's Liberty model and flat
     - Hand-off views and their check
     - partition RTL eae1a00, top RTL 49766a3 (flow cc3fc4d)
   * - views check of c2b306e
     - ``make views`` and ``make -f scripts/checks.mk check-views`` on the repaired partition and the routed top of c2b306e before its repair stage, with that sign-off's parasitics
     - Sign-off of the routed top of c2b306e before its repair stage, section Hand-off views
     - c2b306e
   * - idle power
     - ``scripts/idle_power.sh`` on the sign-off netlists of both routed levels with typical parasitics
     - Top sign-off, section Own checks
     - RTL 49766a3, flow cc3fc4d
   * - four-state
     - ``make check-fourstate`` on the synthesized top
     - Erne-L1D verification, section Four-state simulation
     - RTL ee33cb2

Not measured
------------

- The port timing and power of the top after its repair stage.
- The power of a parked core with its clocks stopped, and the macros' power at
  the SS and FF corners, which their views do not give.
- The drop along the M9 straps and at individual bump points, since sign-off
  feeds each strap whole.
- Capture at speed in test mode, and any figure of a test mode other than
  ``shift``.
- The reset release of the routed netlists, which the four-state run did not
  simulate. Its cycle counts come from the synthesized netlist.
