Top clock gates: two trials
===========================

The tree of top-cts.rst clocks the clock gates that synthesis inferred about
300 ps before the registers that form their enables. Two remedies were tried
on the placed top of 49766a3 (the placement of top-cts.rst), each in a probe
session that ran the top's tree stage without the repair after it: the
SRAM clock pins set aside, ``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets``, the SRAM clock pins hung on the register tree, the
constraints read again with the tree built, slack at SS from placement
parasitics. Neither was kept.

Gates split by location, with their own trees
---------------------------------------------

Each inferred gate of more than 32 registers was copied, with the same master
and the same CLK, ENA and SE nets, until no copy had more than 32 registers,
grouped by recursive halving of their bounding box; the copies stood at their
groups' centres, the enables' loads were repaired and the copies legalized
(105 gates split, 447 copies, 83 s). The tree builder still gave each gate a
subtree of its own and balanced it against the rest:

.. code-block:: text

    _162550__split9/ENA (ICGx1_ASAP7_75t_R) 1590.82 1912.02 -321.20 (VIOLATED)
    ...
          delaybuf_13_clk_core .. delaybuf_16_clk_core          (above the root gate)
     1597.56 ^ u_gate_l2req.u_icg/GCLK (ICGx4_ASAP7_75t_R)
     1718.95 ^ _162550__split9/CLK (ICGx1_ASAP7_75t_R)
       -> clkbuf_0__087779__split9 -> leaf buffers -> registers near 1,950 ps

The enable starts at ``u_miss_table.write_pending[0]``, clocked at 961 ps,
and takes about 1,060 ps; the gate is clocked at 719 ps (1,719 in the next
cycle). Worst setup -374 ps, as without the split.

Gates split, no trees behind them
---------------------------------

The same split with at most 16 registers a gate (ICGx4, or ICGx2 for up to 8),
and the tree built only on the 14 nets that clock registers, root gates or
partitions (``-clk_nets``), so that each inferred gate drives its registers
directly. The tree builder then no longer balanced the gated branches against
the rest: setup -482 ps at ``_162402_/ENA``, hold -414 ps, registers clocked
from about 390 to 960 ps.

Outcome
-------

Neither trial removes the cause, which is the enable logic itself: the
enables of the large inferred gates are 20 levels deep (about 950 ps at SS)
and met the ideal clocks of placement with -27 ps, so any clock that the tree
gives the gate ahead of the registers that start them misses. The top keeps the
stock tree, with its root gates on ICGx4, and the enables stay open as
closure work (shorter enables in the RTL, or a useful-skew step after the tree
that delays a gate together with its registers where their own paths have the
slack).
