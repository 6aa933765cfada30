Top of ee33cb2 to global route, with the long clock nets split
==============================================================

The top with the shootdown fence held until the acknowledge, the micro-TLB's
install over overlapping entries and the two resets of the four-state check
(RTL of ee33cb2), built with the flow of 9cb44ad, which splits the long clock
nets after the tree (runs record Top long clock nets split, judged at global
route). The build machine had been replaced, so the partition was rebuilt and
signed off first (runs record Partition sign-off, Run again on 00af0b0), and
the top was built on its final views from an empty build folder with
``make flow-erne_l1d-grt NUM_CORES=12`` in the main checkout at 2813afb, whose
flow files are those of 9cb44ad. It reached global route; no detailed route
was started, so no figure here is a sign-off figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 105,036 cells, 15,932 um2 (104,621 and 15,844 um2 on 94e716c, synthesis of the four-state check)
   * - placement
     - 76% of the core, setup +47.7 ps after the placement repair (ideal clocks, 233 endpoints left below the placement margin)
   * - tree stage
     - 541 split buffers and 247 of the tree builder's delay buffers; setup repair 2,857 s from -236.2 ps on 1,858 endpoints to -62.5 ps on 190 (TNS -4.5 ns, worst at the accept gates' enables); hold repair 525 s from -72.5 ps on 3,591 endpoints to -38.8 ps at ``u_coalescer.accept_pair_parts`` (RSZ-0064, 115 hold buffers); the stage took 1 h 3 min
   * - global route
     - overflow 99 before repair (80 on M6), 16 min 51 s; 521 nets over the slew limit mended with 922 buffers (1,248 s); setup -243.3 ps before repair and -79.3 ps after it on 461 endpoints (TNS -7.9 ns, 1,722 s), worst at ``u_part3/cmd_store_mask[27]``; hold -33.7 ps; the stage took 1 h 15 min

The tree of the earlier layout of 4741a91 without the split (runs record Top
tree shape and the request inputs at the tree stage) left setup at -33.3 ps
on 25 endpoints after the tree and -58.8 ps on 96 after the global route's
repair, with an overflow of 47.

.. code-block:: text

    route: before repair, setup -243.3 ps, hold -33.7 ps
    final |     280 |    1164 |      146 |     11 |   165 |    -0.0% |  -79.338 |   -45306.6 |    -7910.2 |    461 | u_part3/cmd_store_mask[27]
    route: after setup repair (1722 s), setup -79.3 ps, hold -33.7 ps

The clock after the split
-------------------------

Timed on the tree stage's database with placement parasitics at SS (an
OpenROAD session of its own, the flow's constraints), the registers of
``clk_core`` are clocked from 842 to 1,047 ps, and their mean per root clock
gate, counting the clock port's 149 ps, is:

.. list-table::
   :header-rows: 1

   * - root
     - registers
     - mean
     - latest
   * - none (port)
     - 3,475
     - 905.2 ps
     - 953.3 ps
   * - ``u_gate_coalescer``
     - 3,011
     - 897.2 ps
     - 927.1 ps
   * - ``u_gate_miss``
     - 5,002
     - 927.0 ps
     - 975.9 ps
   * - ``u_gate_l2req``
     - 3,035
     - 932.5 ps
     - 960.1 ps
   * - ``u_gate_return``
     - 539
     - 920.8 ps
     - 958.3 ps
   * - ``u_gate_fill``
     - 258
     - 952.3 ps
     - 1,025.5 ps
   * - ``u_gate_utlb``
     - 1,975
     - 967.3 ps
     - 999.6 ps
   * - ``u_gate_pipeline``
     - 1,682
     - 973.8 ps
     - 1,042.1 ps
   * - ``u_gate_store``
     - 1,776
     - 1,000.6 ps
     - 1,046.6 ps

The latest registers are those on a root gate's tree with no inferred gate
between (452 of ``u_gate_store`` at a mean of 1,036 ps, 171 of
``u_gate_pipeline`` at 1,032 ps), while the 252 registers of ``clk_core`` on
no gate at all were at 875 ps before the gates' move. The tree builder balanced the root trees with its delay buffers
before the split, and the split then adds stages wherever a net of a tree is
long, up to 12 on the path to ``issue_store``. The inferred gates are moved
onto the mean afterwards, the registers on the root gates' own trees are not.
The worst setup path after the tree, from ``issue_store`` to ``req_ready``,
launches at 1,041.7 ps and captures at 741.2 ps (the clock port's own delay
counted 148.9 ps late and 60.4 ps early).

Root trees balanced after the split
-----------------------------------

A probe on a copy of the same placement ran the tree stage with one more step
between the split and the gates' move: the mean arrival of each root's
registers with no inferred gate is taken against the mean of all registers
(894.7 ps at that point), and each root gate gets one BUFx24 at its output for
every 25 ps that it is early, or loses one of the tree builder's delay buffers
on its own path for every 25 ps that it is late. Only one delay buffer stood
alone on a late root's path, so the step added six buffers (two to each of
``u_gate_coalescer`` and ``u_gate_miss``, one to ``u_gate_return`` and to the
ungated line) and removed one. Before repair (the stage's repairs replaced by
a stub, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - item
     - as built
     - roots balanced
   * - root means
     - 897.2 to 1,000.6 ps
     - 913.5 to 981.8 ps
   * - earliest and latest register of ``clk_core``
     - 841.9 and 1,046.6 ps
     - 897.2 and 1,054.9 ps
   * - setup, worst
     - -268.8 ps
     - -308.2 ps
   * - setup TNS
     - -140.1 ns
     - -85.5 ns
   * - hold at SS, worst
     - -180.1 ps
     - -141.3 ps

The worst setup in both is the accept register's gate enable from
``req_valid``, which reaches its 128 gate copies through three BUFx24 stages
(about 400 ps after the 450 ps input delay).

Run with the stage's repairs at three threads, the probe ended the setup
repair at -60.0 ps on 200 endpoints (TNS -5.6 ns, 2,794 s), against -62.5 ps
on 190 (TNS -4.5 ns, 2,857 s) as built, both at the accept gates' enables:

.. code-block:: text

    final |     308 |    1173 |      317 |     23 |   179 |    -0.0% |  -59.986 |   -44806.3 |    -5599.3 |    200 | _181348__split127/ENA

The step brought the root trees closer before repair and gained nothing that
the repair keeps, so it is not in the flow. It could move only the early
roots, since the late ones have none of the tree builder's delay buffers on a
path of their own. Neither variant was routed.

Not run
-------

Detailed route, the repair stage on the routed database, sign-off's
extraction and ``signoff run`` of this layout; the project's own checks on
it (flat timing, clock skew, scan shift, views, levels).
