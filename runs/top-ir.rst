Top IR drop
===========

The routed top (RTL 49766a3, flow cc3fc4d) dropped 7.59% on VDD and 6.53% on VSS
in its sign-off run (run record Top sign-off), at the tag macro
``g_bank[1].u_tag_bank.g_way[1]``, against the specification's 2.2% for the top.
This record finds where that drop builds up, measures the doubled grid of
6f78983, which was never laid out, and gives the grid of 79a27a8. Every figure
rests on the workload's power of the routed top (242.1 mW in all), on the
typical-only view of the tag macro with the specification's 1.2 mW added, and on
the partition's own run (40.71 mW a copy), so all of them are estimates.

Method
------

Sign-off's ir check feeds each rail over the top's M9 pin shapes, which are the
whole M9 straps (6 of VDD, 7 of VSS), since the top's sign-off configuration
names no ``power.sources``. It uses the kit's sheet and cut resistances, takes
each instance's power from its power check and runs ``analyze_power_grid`` in
OpenROAD. The same analysis was set up on the database that the sign-off run
wrote for its layout checks, with its instance powers and resistances, and gave
7.59% and 6.53% again. For a grid script, the database's VDD and VSS shapes and
pins were removed and ``pdngen`` was run with that script; the grid script of
cc3fc4d gave 7.59% and 6.53% once more, so the other figures below come from the
routed top's cells and power under each grid.

The network that ``write_pg_spice`` writes (about 1.5 million resistors a rail)
was solved again with ngspice, with the same sinks and sources; it agrees with
the tool at every one of the 265,500 instance pins within 0.5 uV. The split by
layer below is exact: a node's drop is the sum over all resistors of R times the
branch current times the branch current of 1 A drawn at that node alone, and the
sums by layer add up to the node's drop.

Cause
-----

In the routed grid each tag macro (6.08 by 11.2 um, 3.5 mW, 5.0 mA) hangs on one
M5 pair of 0.12 um over it, which meets one M6 pair of 0.288 um every 10.8 um
through a via of two bar cuts. The kit's wide via rule for a 0.288 um M6 strap
gives bar cuts of 24 by 288 nm, which sign-off counts as one cut of 11.8 ohm
each. The current of a column of eight macros (40 mA) then spreads sideways on
the thin M6 straps to the M7 straps, and on M8 across up to 30 um to the nearest
M9 strap of its rail. Most of the drop is on M6 and M5, then on M8:

.. code-block:: text

    routed grid, VDD at g_bank[1].u_tag_bank.g_way[1] (53.135 mV)
    V8 0.272  M8 7.971  V7 0.195  M7 4.336  V6 0.450  M6 17.076
    V5 3.295  M5 11.050  V4 2.616  M4 4.624  (M1 to M3 and vias 1.250)

The doubled grid of 6f78983 gives 2.34% on VDD at
``g_bank[3].u_tag_bank.g_way[0]`` (212.4, 150.1 um) and 1.62% on VSS, with 8 tag
macros over 2.2%. Its largest part is then M8: the east column stands 25 um from
both VDD straps on M9, and the M8 pairs of 1.6 um every 12.5 um carry about 5.4
mV of the 16.4 mV.

Fix
---

M8 takes no signal, so its pairs are now 1.8 um wide every 6.25 um, just under
the width of 1.805 um from which the rules ask for two cuts in every via (pairs
of 2.0 um every 6.0 um gained nothing more). Each tag macro has a grid of its
own: a VDD and VSS pair of 0.408 um on M5 and one of 0.544 um on M7, side by
side over the middle of the macro, where the analysis joins the macro's current
to its pin bars, and more than 2 um clear of the signal pins at its edge. Two M6
pads per rail join M5 and M7 in stacks of square cut arrays at a cut pitch of
0.08 um (35 cuts on V5, 49 on V6), and M7 meets every M8 strap that crosses the
macro (23 by 7 cuts). ``pdngen`` stops the spine's M5, M6 and M7 straps at a
macro with its own grid. The spine's straps go back to the routed top's pitch
(M5 pairs every 5.4 um, M6 and M7 every 10.8 um). M7 over the partitions is
doubled by the partitions' own grid, since the routed top ran 136 um of its
122,324 um of M7 signal wire there.

Variants tried on the routed top's database (worst drop, VDD and VSS):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - routed (cc3fc4d)
     - 7.59%
     - 6.53%
   * - doubled (6f78983)
     - 2.34%
     - 1.62%
   * - doubled, M8 of 1.8 um every 6.25 um
     - 1.68%
     - 1.30%
   * - routed spine, dense M8, tag grid of two M5 pairs of 0.504 um and one M7 pair, no M6 of its own
     - 2.77%
     - 2.14%
   * - same with two M6 pairs over each macro
     - 1.78%
     - 1.79% (partition)
   * - one M5 pair under the M7 pair, M6 pads only
     - 1.83%
     - 1.79% (partition)
   * - both pairs over the middle of the macro
     - 1.57%
     - 1.79% (partition)
   * - and M7 doubled over the partitions (4a59d06)
     - 1.56%
     - 1.37%
   * - and the M5 pair at 0.408 um (79a27a8)
     - 1.57%
     - 1.32%

The new grid gives 1.57% (10.98 mV) on VDD at ``g_bank[3].u_tag_bank.g_way[3]``
(212.4, 189.0 um) and 1.32% (9.23 mV) on VSS at
``g_bank[1].u_tag_bank.g_way[0]``. The partitions' pins drop 1.25% and 1.04%,
the worst standard cell 0.85% and 0.83%, and no instance passes 2.2%. Sign-off
itself ran its ir check on the databases of the doubled grid, of 4a59d06 and of
79a27a8 (``signoff run signoff/erne_l1d.toml -D variant=ir_s4 --only ir``, 715 s
for its ir check). It ran from an export of c0c9fb4, whose sources are those
that the routed top's sign-off run read, with the partition's views and sign-off
run of eae1a00 in its build folder, and made its own power check on the way. It
gave the same figures: 2.3429% and 1.6213% for the doubled grid, 1.5557% and
1.3747% for 4a59d06, and for 79a27a8:

.. code-block:: text

    pass drop/VSS 1.3189 % (at most 2.2), 9.23 mV at g_bank[1].u_tag_bank.g_way[0].u_macro.u_macro (118.288, 150.144)
    pass drop/VDD 1.5681 % (at most 2.2), 11 mV at g_bank[3].u_tag_bank.g_way[3].u_macro.u_macro (212.408, 189.024)
    fail pending/* nothing fails under the pending row erne_l1d:ir: remove the row

The last item fails only because that run's pending list still holds the row of
the routed top's drop.

The drop at the routed top's worst macro, layer by layer:

.. list-table:: Drop at g_bank[1].u_tag_bank.g_way[1] (118.3, 163.1 um) by layer, mV
   :header-rows: 1

   * - layer
     - routed, VDD
     - routed, VSS
     - doubled, VDD
     - doubled, VSS
     - new, VDD
     - new, VSS
   * - M9 straps
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - V8, M8 to M9
     - 0.27
     - 0.25
     - 0.12
     - 0.16
     - 0.08
     - 0.12
   * - M8
     - 7.97
     - 5.25
     - 5.17
     - 2.10
     - 5.79
     - 2.23
   * - V7
     - 0.20
     - 0.23
     - 0.15
     - 0.12
     - 0.35
     - 0.21
   * - M7
     - 4.34
     - 6.13
     - 1.00
     - 0.83
     - 0.68
     - 2.66
   * - V6
     - 0.45
     - 0.59
     - 0.19
     - 0.24
     - 0.44
     - 0.43
   * - M6
     - 17.08
     - 11.76
     - 3.40
     - 2.58
     - 0.18
     - 0.01
   * - V5
     - 3.29
     - 3.23
     - 0.78
     - 0.78
     - 0.85
     - 0.86
   * - M5
     - 11.05
     - 10.83
     - 1.82
     - 1.50
     - 0.57
     - 0.81
   * - V4, to the pin bars
     - 2.62
     - 2.61
     - 1.23
     - 1.19
     - 0.81
     - 0.64
   * - M4 pin bars
     - 4.62
     - 4.23
     - 1.26
     - 1.18
     - 0.00
     - 0.86
   * - M1 to M3 and their vias
     - 1.25
     - 0.58
     - 0.55
     - 0.10
     - 0.04
     - 0.01
   * - at the macro
     - 53.13
     - 45.69
     - 15.69
     - 10.78
     - 9.80
     - 8.85

The M8 part is now the largest, about 5.5 mV on VDD at either column: the VDD
straps on M9, 50 um apart at the bump pitch, stand 19 to 25 um from both
columns, while a VSS strap stands within 6 um of each.

Tracks
------

Supply tracks blocked on each layer, counted along cut lines on the three grids
(a track is blocked where a minimum wire on it would come within 72 nm of a
supply shape). M8 carries no signal, so its change takes no track.

.. list-table::
   :header-rows: 1

   * - cut
     - layer
     - tracks
     - routed
     - doubled
     - new
   * - spine, across at y = 150.1 um
     - M5
     - 2,588
     - 218
     - 448
     - 234
   * - spine, across at y = 150.1 um
     - M7
     - 1,941
     - 256
     - 515
     - 253
   * - over one tag column (6.08 um)
     - M5
     - 127
     - 9 to 10
     - 20 to 24
     - 22
   * - over one tag column (6.08 um)
     - M7
     - 95
     - 11 to 12
     - 22 to 23
     - 21
   * - along one tag column (y = 92.9 to 194.8 um)
     - M6
     - 1,593
     - 120
     - 252
     - 184
   * - spine logic, along x = 165 um
     - M6
     - 4,516
     - 358
     - 716
     - 358
   * - over a partition, across at y = 70 um
     - M7
     - 1,597
     - 211
     - 424
     - 424
   * - south pin edge, 1.5 um inside
     - M5
     - 2,588
     - 214
     - 444
     - 214
   * - south pin edge, 1.5 um inside
     - M7
     - 1,941
     - 121
     - 256
     - 121

Against the routed grid, the change takes 12 to 13 M5 tracks and 9 to 10 M7
tracks over each tag column, 64 M6 tracks along each column, and 213 M7 tracks
over each partition, which the top hardly uses; the rest of the spine is as
routed. Against the doubled grid, which global-routed with no overflow in 35
minutes against 10 with the routed grid (run record Top tree on the final
views), it takes as many tracks over the partitions and the tag columns, within
2 either way on M5, and fewer everywhere else.

DRC
---

The new grid was streamed alone (supply shapes and the macros' supply pins, M2
to M9) over both tag columns and part of a partition's edge, and run through the
kit's KLayout deck that ORFS ships. With M5 straps of 0.504 um the deck gave 16
markers of M5.W.2 (M5 at most 0.48 um wide), which 79a27a8 removes. What remains
are only the self-aligned via markers V2.M3.AUX.2 to V7.M8.AUX.2, which the
routed top's grid gives in the same stream; the routed top passed sign-off's
DRC.
The router's own checker (``drt::check_drc``) found nothing there either, but it
also passed M8 straps 0.4 um apart, so it does not judge the grid's spacing.

Floorplan
---------

The current RTL (e74bdf1) was synthesized and floorplanned with the grid of
4a59d06. ``make flow-erne_l1d-floorplan`` started the partition's flow from
synthesis towards routing to make its views, because views copied into the build
carry no stage stamps, so the floorplan was run as that rule's ORFS command
(``do-1_synth do-floorplan``) on the partition views of eae1a00. ``pdngen``
built every grid with no warning, and the pin script placed all 2,664 pins; the
grid of 79a27a8 also builds on that floorplan with no warning. The die is 338.3
by 291.7 um, with the tag columns at x = 115.2 and 216.9 um, so that the east
column now lies 17 um from its nearest VDD strap on M9. On that floorplan
``check_power_grid`` reports 14 unconnected M1 rail pieces at the core's west
edge (x = 1.08 um) and 236 cells not yet placed, and so does the routed top's
grid script on the same floorplan.

Not checked
-----------

- The grid was not laid out: no placement, route, full DRC or LVS has run on
  it, and the stream above holds no signal wire or cell.
- No drop was measured on the current RTL. The figures above hold the routed
  top's placement and power, not those of the RTL changes since 49766a3.
- Sign-off feeds the rails over the whole M9 straps, and the bump map is not
  given to it. Fed only at pads of 16 um on each M9 strap every 50 um (centred
  on the die's height, which is a guess at the bump map), the same analysis of
  79a27a8 gives 1.82% on VDD and 1.85% on VSS, at the same two tag macros; no
  sign-off run was made that way.
