Top of ee33cb2: density screen over the coalescer's data select
================================================================

The global route of ee33cb2 with the data select's OA33x2 and OA222x2 cells
padded by one site (runs record Top of ee33cb2: detailed route stopped, pin
access at the coalescer's data select) was routed in detail with
``make flow-erne_l1d-route NUM_CORES=12`` in the main checkout at 9f1bbde.
The route was stopped by hand in its 12th pass, after 2 h 12 min, with 340
violations left after pass 10, more than the 216 of the route without
padding. No layout of this route exists.

The route with padding
----------------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it, with padding
     - time
     - without padding
   * - 0
     - 82,111
     - 24 min 28 s
     - 81,861
   * - 1, 2
     - 26,206, 23,751
     - 25 min 44 s, 19 min 42 s
     - 26,415, 25,310
   * - 3, 4, 5
     - 4,011, 1,891, 900
     - 12 min 26 s to 3 min 22 s
     - 4,334, 1,918, 1,000
   * - 6 to 9
     - 663, 484, 382, 368
     - 2 min 53 s to 5 min 16 s
     - 748, 554, 455, 399
   * - 10
     - 340
     - 8 min 58 s (CPU 13 min 34 s)
     - 216

All 340 violations after pass 10 lie between x 113 and 147 um and y 76 and
113 um, 324 of them in two bands, x 125 to 130 um and x 143 to 147 um, east
of tag bank 0's macros (x 115.2 to 121.3 um, y 92.9 to 143.0 um). They are on
M2 (142), M3 (116), M4 (51), V3 (25) and V2 (5), all between two nets. Of the cells
within 0.3 um of a violation, 805 of 1,335 touches are OA33x2 cells, which
make up 1,694 of about 8,000 cells in the field. The padding held (no OA33x2
abuts a neighbour on the global route's database), so the spacing beside
the cells was not the cause.

An OA33x2 has six inputs on adjacent M1 fingers, 54 nm apart and 94 to 130 nm
tall, and each needs its own via to M2 within those few tracks. The field
holds 100 to 190 of these cells per 10 um tile at global placement. The
field at x 110 to 120 um and y 70 um holds as many OA33x2 cells and routes with 16
violations. In front of the tag macros, whose pins are on M4, the field also carries
more nets on the upper layers. In the 10 um tile at x 140 um, y 100 um the
global route's guides give 530 nets on M4, 400 on M5 and 221 on M6, against
392, 318 and 131 in the tile at x 110 um, y 70 um.

Fix
---

The floorplan (``flow/erne_l1d/macros.tcl``) now sets a density screen of
50 by 35 um from the east edge of tag bank 0's macros, starting 5 um below
the bank, that allows 70% placement. With the timing-driven target density
of 0.66, the global placer fills about a third of the field. A first try at
80% took the field's cell area from 50 to 70% down to about 45 to 55% at
placement, but the other cells left and the data select stayed as dense
(up to 184 OA33x2 and OA222x2 cells per tile, against 174 before). It was
stopped at the tree stage. At 70% the field's tiles hold 33 to 48% cell area at
global placement, and at most 151 of those cells per tile.

The screen becomes soft after placement repair, with the channels and pin edge
strips (``flow/erne_l1d/resize.tcl``). The placement repair ended at +24.1 ps
with 375 endpoints under its 80 ps margin, against +47.7 ps and 233 without the
screen, and the tree stage and global route then ran on
``make flow-erne_l1d-grt NUM_CORES=14``.

.. list-table::
   :header-rows: 1

   * - tree stage
     - with the screen
     - without (runs record Top of ee33cb2 to global route)
   * - setup repair
     - -230.0 ps on 1,619 endpoints to -65.3 ps on 274 (TNS -7.5 ns), worst at
       the accept gates' enables
     - -236.2 ps on 1,858 endpoints to -62.5 ps on 190 (TNS -4.5 ns)
   * - hold repair
     - -150.7 ps on 5,099 endpoints to -47.4 ps at ``issue_page_size[1]``
       (RSZ-0064), 699 s
     - -72.5 ps on 3,591 endpoints to -38.8 ps (RSZ-0064), 525 s
   * - stage time
     - 1 h 38 min, beside a probe of 8 threads
     - 1 h 3 min

The tree stage's setup repair cloned the port buffer of ``fill_valid``
(``clone45976``, a BUFx2 on the port's net), so that port now meets two
cells. The stage's port net check reports it and goes on
(``cts: 1 ports meet anything but their buffer: fill_valid``). The hold
repair keeps the port nets under dont_touch, the setup repair before it does
not.

Probe of the final and repair stages on the top
-----------------------------------------------

The repair stage in its current form had not run on a top. Beside the
tree stage, a copy of the padded global route was routed for two passes only
(``DETAILED_ROUTE_END_ITERATION=1``, 1 h 8 min at 8 threads, peak 46.7 GB,
26,206 violations left) as a scratch variant, taken through the final stage
(report 6 min, stream 19 s), sign-off's extraction
(``signoff run -D variant=probe --only parasitics``) and the repair stage
with the top's settings but one routing pass. Timed with that extraction,
which is not that of a clean route:

.. code-block:: text

    eco signoff: slow max slack -304.8 ps at u_part3/cmd_store_data[26]
    eco signoff: fast min slack -29.0 ps at issue_page[31]$_DFFE_PP_/D
    eco signoff: fast 186 endpoints short of hold
    eco: 0 buffers at the inputs
    [INFO RSZ-0032] Inserted 18 hold buffers.
    eco repaired: slow max slack -106.7 ps at u_coalescer.accept_address[654]$_DFFE_PP_/D
    eco repaired: fast min slack 0.9 ps at tlb_ppn[133]$_DFF_P_/D
    eco: 2275 nets routed again

The stage put 293 slew buffers at the drivers of nets over the limit, met
hold at both corners and started its route of the 2,275 changed nets. The
probe was stopped in that route, because its 44 GB pushed the global route
below into swap. The threshold voltage step and the final report after it
did not run on the top.

Global route with the screen
----------------------------

.. list-table::
   :header-rows: 1

   * - global route
     - screen and padding
     - padding only (runs record Top of ee33cb2: detailed route stopped)
   * - overflow
     - 62 (57 on M6, 5 on M5), 18 min 7 s
     - 104 (88 on M6)
   * - congestion report
     - 44 entries, at x 100 to 120 um and 200 to 220 um beside the tag columns and partitions, none in the field
     - 89 entries, none in the field
   * - wire length
     - 2,149,137 um
     - --

The stage's slew repair mended 618 nets with 1,070 buffers (28 min 38 s),
against 553 nets and 995 buffers with the padding only. Setup before the
repair was much worse than without the screen:

.. code-block:: text

    route: before repair, setup -420.5 ps, hold -55.3 ps
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -420.546 |   -72866.4 |   -73160.5 |   2277 | u_part3/cmd_store_data[103]
         755* |      30 |     240 |      102 |      5 |    47 |    +0.0% | -102.882 |   -67229.8 |   -61482.1 |   2277 | u_compare.cmd_lane_gate\[2\]$_SDFFCE_PN1P_/D

Without the screen the stage started its setup repair at -232.3 ps and ended
at -92.6 ps on 436 endpoints. The worst paths now run from the spread data
select to the store data pins of ``u_part3``, the partition on the far side
of the spine. After 755 of its moves the repair was at -102.9 ps, worst in the
compare unit, and the stage was then stopped, so this global route has no
final timing figure and no database. Whether the repair recovers the store
data paths, and whether the screen should let the data select spread
towards the spine's centre rather than around bank 0, is to be judged on the
next run of the stage.

Changes for the next global route
---------------------------------

Both were made while the first global route with the screen ran, and the
second run above took them.

- The padding of the OA33x2 and OA222x2 cells is taken out of the global
  route stage (``flow/erne_l1d/route.tcl``): it held and did not help (340
  violations after pass 10 against 216), and it moved 2,999 cells after the
  tree.
- The same stage moves any cell that the tree stage put on an input port's
  net behind that port's kept buffer. On this tree stage's database it moved
  ``clone45976`` behind ``fill_valid``'s buffer, whose net then carried the
  clone, two rebuffers and the buffer's output.

Global route stage run again on the kept tree stage
---------------------------------------------------

With both changes below in ``flow/erne_l1d/route.tcl`` (5744303), the
global route stage was run again on the kept tree stage of 857efec
(``make flow-erne_l1d-grt NUM_CORES=14`` in the main checkout at 7a723d8,
1 h 29 min, peak 6.1 GB) and ran to its end:

.. list-table::
   :header-rows: 1

   * - global route stage
     - screen, no padding, port net mend
     - screen and padding (above)
   * - overflow
     - 55 (48 on M6, 5 on M5, 1 on M3, 1 on M7), 18 min 9 s
     - 62 (57 on M6, 5 on M5)
   * - wire length
     - 2,144,606 um
     - 2,149,137 um
   * - slew repair
     - 1,060 buffers in 618 nets, 40 cells resized (24 min 22 s)
     - 1,070 buffers in 618 nets
   * - before the timing repair
     - setup -276.0 ps, hold -46.5 ps
     - setup -420.5 ps, hold -55.3 ps
   * - after the setup repair (37 min 33 s)
     - -110.1 ps on 690 endpoints (TNS -54.5 ns), worst at
       ``cmd_addr[24]$_DFFE_PP_/D``
     - stopped at -102.9 ps
   * - port nets
     - ``route: 0 ports meet anything but their buffer``
     - --

Without the screen (runs record Top of ee33cb2 to global route) the same
repair ended at -92.6 ps on 436 endpoints, so on this placement the screen
costs about 18 ps at global route after repair. As in that run, the worst
slack during the repair swung to -142 to -170 ps and came back at its end.

A probe with OpenROAD on this stage's database, with the views of the
build and parasitics estimated from placement, timed ``cmd_addr[24]`` at
+8.6 ps: its path runs from tag bank 0's way 2 output through the tag
compare's AND tree, with the macro clocked at 1,107 ps against 839 ps at the
capture register, so the global route's parasitics cost this path about
120 ps. With placement parasitics the worst paths were
``store_accepted`` (-132 ps), ``u_shootdown.scan_active`` (-122.7 ps) and
``u_gate_utlb.enable`` (-120.6 ps). On the tree stage's database the worst
store data path into ``u_part3`` (``cmd_store_data[29]``, -69.9 ps) ends in
a BUFx3 at (105.9, 177.1) um that drives the partition's pin across the
spine: 52 fF, 544 ps slew at the pin, 180 ps of wire.

The detailed route of this global route was started
(``make flow-erne_l1d-route NUM_CORES=12``) and ended after about 12
minutes, in its first pass, when the build machine was stopped. The build
machine was then replaced, so neither this global route's database nor its
logs exist any longer; the figures above were read from its logs before
that.

Rebuilt from an empty build folder
----------------------------------

The build machine was replaced, and the top was built again from an empty
build folder on the flow of 7a723d8 (commit 9ae25b6 and later change only
the repair stage on the routed database), after the partition
(``make flow-erne_l1d-grt NUM_CORES=14``, started at the partition's views).
At the same thread count the stages repeated the earlier run to the
picosecond:

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - run of 857efec above
     - time
   * - placement repair
     - +24.148 ps, 375 endpoints under the 80 ps margin
     - +24.1 ps, 375
     - global placement 7 min 39 s, repair 3 min 38 s
   * - tree stage setup repair
     - -65.255 ps on 274 endpoints (TNS -7.46 ns)
     - -65.3 ps on 274 (TNS -7.5 ns)
     - stage 1 h 59 min
   * - tree stage hold repair
     - -47.444 ps at ``issue_page_size[1]`` (RSZ-0064)
     - -47.4 ps

The global route stage (``make flow-erne_l1d-grt`` continued, 1 h 49 min,
peak about 6 GB, with the project's CI check beside its setup repair) also
repeated the earlier run: overflow 55 (48 on M6, 5 on M5, 1 on M3, 1 on
M7), wire length 2,144,606 um, 1,060 slew buffers in 618 nets, setup
-276.0 ps and hold -46.5 ps before the repair, and after it (3,038 s)
-110.061 ps on 690 endpoints (TNS -54.5 ns) at ``cmd_addr[24]``, with no
port net carrying a cell other than its kept buffer (one clone moved behind
``fill_valid``'s buffer, as before).

The detailed route of this global route was started (``make
flow-erne_l1d-route NUM_CORES=12``). Its first pass left 81,850 violations
(81,861 and 82,111 on the earlier global routes without and with padding)
after 31 min 52 s, at a peak of 46.5 GB, and the run was then ended with the
session, in its second pass, so no detailed route of the screen exists yet.

Next
----

- The detailed route of this global route (``make flow-erne_l1d-route
  NUM_CORES=12``). Judge the screen by the violations after pass 10 and where
  they lie.
- Then the final stage, sign-off's extraction, the repair stage and
  ``signoff run`` of the top.
