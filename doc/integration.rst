Erne-L1D integration notes
==========================

Erne-L1D is handed over as a routed block, ``erne_l1d``, of 330.7 by 291.7 um,
which contains four copies of one hardened data partition, ``erne_l1d_part``.
This document gives what the chip integrator needs to place, connect, time,
power and test it. The ports and their behaviour are given in the Erne-L1D
interface, and the design, floorplan and clocking in the Erne-L1D
specification.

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

Port budgets
------------

A budget is the part of the cycle that the outside uses, counted from the mean
clock arrival at the block's port registers. The outside drives each input
through a ``BUFx2_ASAP7_75t_R`` and loads each output with 5 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input budget
     - output budget
   * - south
     - ``req_``
     - ``clk_core``
     - 450 ps
     - 500 ps (``req_ready``)
   * - south
     - ``ret_``
     - ``clk_core``
     -
     - 500 ps
   * - north
     - ``l2req_``, ``fill_``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - east
     - ``tlb_``
     - ``clk_core``
     - 400 ps
     - 400 ps
   * - east
     - ``mmu_``
     - ``clk_mmu``
     - 1.1 ns
     - 1.1 ns

Pins and power
--------------

Pin sides and layers are those of the specification (section Floorplan). Lane
``i``'s request and return pins are grouped together in lane order, lane 0 at
the west. ``clk_core`` and ``rst_core_n`` enter the south edge at the centre
line, ``clk_mmu`` and ``rst_mmu_n`` the east edge beside the ``mmu_`` pins, and
the scan ports the north edge.

Signals use M1 to M7 inside the block. M8 and M9 carry only supply, and the
block offers nothing above M7 for routing across it. ``VDD`` and ``VSS`` are
fed from M9 at a 50 um bump pitch, which is where the chip's supply must reach
the block.

The block's static IR drop, from its M9 feed points to the cells, is at most 3%
per rail, shared as 2.2% in the top and 0.8% in each partition. The drop of the
chip's grid and package up to those feed points adds to it and is the chip's
own budget.

Scan
----

The block has 12 chains on ``scan_in[11:0]`` and ``scan_out[11:0]``, shifted at
100 MHz with ``scan_en`` and ``test_mode`` at 1. Chain ``2p+c`` is chain ``c`` of
partition ``u_part<p>``, chains 8 to 10 the top's ``clk_core`` registers and chain 11
the ``clk_mmu`` registers. No chain mixes clocks. ``test_mode`` opens every
clock gate, and in ``func`` mode both ``scan_en`` and ``test_mode`` must be held
at 0. The chain order and length are those of the final netlist.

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

No view of this release is signed off yet. The partition is routed to GDS and
repaired on its routed database. Its sign-off run is open only on the unread
``cmd_release`` input, as listed with the sign-off configuration. Its views (LEF, and Liberty at each
corner from a session of its own) come from the repaired database. The top is
routed to GDS on the RTL of the root gate change, with the partition's
tree-stage views, the final abstract's obstructions and the partition's
repaired GDS, and has no complete sign-off run. Of its checks that have ended,
slack, slew, the partition's abstract, LVS (one short), IR drop and size
fail; its setup and hold are open from its clock tree (the inferred clock
gates' enables, and the request-input registers clocked after the mean
arrival), and its clock skew across the partitions is 282.3 ps at SS. The README's table of targets gives
each measured figure with the run and commit that made it. Figures measured so far on the RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - hit latency
     - 10 cycles
     - testbench ``test=workload``
   * - request rate, fill rate
     - 100%, 100%
     - testbench ``test=workload``
   * - credit loop L
     - 9 cycles with one cycle of L2 turnaround (8 with the testbench's L2)
     - testbench ``test=credits``
   * - scan chains
     - eight chains of 1,319 registers through the partitions, then 6,464, 6,464 and 6,463 registers in the top's ``clk_core`` domain, 48 on ``clk_mmu``
     - scan shift simulation of the placed top

The four flip-flops of the two reset synchronizers are on no chain, because the
kit has no scan flip-flop with an asynchronous reset.
