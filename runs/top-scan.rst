Top scan: registers with an asynchronous pin
============================================

The scan shift simulation of the routed top of 49766a3 (flow cc3fc4d) shifted
every chain through and still failed, on the registers that no chain reached:

.. code-block:: text

    scan_shift: erne_l1d has 19592 scan registers, 19592 on chains
    scan_shift: erne_l1d has 16 registers without scan: coalescer_enable$_DFF_PN1_, fill_enable$_DFF_PN1_, ...
    SCAN PASS 12 chains, 64 bits each

The 16 are the four stages of the two reset synchronizers and the twelve
enable registers of the root clock gates, which the raw reset sets. Synthesis
maps them to ``DFFASRHQNx1``, and the kit has no scan flip-flop with an
asynchronous set or reset, so the scan swap left them as they were.

Fix
---

The floorplan's scan swap keeps each ``DFFASRHQNx1`` and puts an ``AO22x1``
with an ``INVx1`` of the same threshold in front of its D, the A pair on D and
the inverted ``scan_en``, the B pair on the scan input and ``scan_en``. The
stitcher orders these registers with the scan flip-flops and joins the mux's
B1. Their set and reset pins stay on the reset ports, which the shift
constraints and the shift testbench hold at 1. Each ``reset_sync`` gives its
port in place of its output while ``test_mode`` is 1, so that the domain's
reset does not come from two stages that hold scan data (Erne-L1D
specification, section RTL freeze). The crossings check takes the reset
synchronizers in ``func`` only, and ``shift`` has an entry of its own.

The chain walk that runs before the top's global route followed only one
buffer of a net. On this placement it lost chains 8 to 10 after 32, 75 and 814
registers, so it could not see a chain that ends on a synchronizer's first
stage. It now searches every branch and walks all four top chains.

Results
-------

The top was synthesized, floorplanned and placed globally (make
flow-erne_l1d-global-place, NUM_CORES=4) on 575e0e9, with the partition's
abstract and repaired database of eae1a00, whose ``cmd_release`` pin the new
RTL leaves unconnected. The scan checks ran on ``3_3_place_gp.odb``.

.. code-block:: text

    scan: 20214 registers swapped to SDFH
    scan: 16 registers with an asynchronous set or reset given a scan mux
    scan_shift: erne_l1d has 20230 scan registers, 20230 on chains
    SCAN PASS 12 chains, 64 bits each
    scan_shift: PASS erne_l1d 12 chains, 30770 registers, each shifted through with 64 bits

.. list-table::
   :header-rows: 1

   * - chains
     - routed top of 49766a3
     - placed top of 575e0e9
   * - 0 to 7, through the partitions
     - 1,318 and 1,317
     - 1,318 and 1,317
   * - 8 to 10, ``clk_core``
     - 6,515, 6,515 and 6,514
     - 6,727, 6,727 and 6,726
   * - 11, ``clk_mmu``
     - 48
     - 50
   * - registers without scan
     - 16
     - 0

Chain 8 holds 14 of the 16, chain 11 the two stages of the ``clk_mmu``
synchronizer. The bad input that ties low the scan enable of one mux fails
with 36 wrong bits on chain 8. The floorplan check passes on the placed top,
the four-state check passes on both levels' synthesized netlists, and the
bench passes 16 of 16. On the placed database, ``signoff run --early`` passes
sdc, constrained and exceptions in both modes, and ``signoff run --only
crossings`` (the database given as the variant's final one) passes 7 of 7
items, with the reset synchronizers' new stage names in ``func``. Sign-off
searches no crossing in ``shift``, which only shifts the chains, so an entry
for ``shift`` alone matched nothing and failed, and was dropped. Coverage
passes (lines 100%, branches 99.86%, the ``test_mode`` arm of the bypass among
the branches not reached, since the bench holds it at 0), and so do the
mutants (one survivor of 30 over all modules, four of 20 in control logic).
The one mutant drawn in ``reset_sync``, the port inverted in the bypass, shows
only with ``test_mode`` at 1 and was set aside by rule and drawn again. The
gate-level bench (``signoff run --only gatesim``, the placed database given as
the variant's final one) passes 24 of 24 runs on the synthesized and the
placed netlist, with ``scan_en`` and ``test_mode`` held at 0. The structure
check on the placed netlist fails only on the partitions' ``cmd_release``
pins, which the abstract of eae1a00 still has and the RTL no longer drives. The
equivalence check of the placed netlist against the synthesized one passes
6 of 6 items, compared with ``scan_en`` and ``test_mode`` at 0, and the
check against the RTL passes 6 of its 7 items, every register's next state
among them; its seventh fails only because the pending row of the routed top's
rtl check then has nothing under it.

The outline script gave a spine of 131.76 um and a die of 338.256 by 291.72 um
(98,676 um2), above the 98,000 um2 goal of the RTL freeze. The 32 mux cells
add 2.8 um2 of the 15,272 um2 of cells and do not change the spine; the growth
since 49766a3 (14,475 um2, spine 125.28 um) comes from the registers of the
later RTL changes.

Not run: the tree, routing and full sign-off of this layout, and the scan
shift simulation of a routed top.
