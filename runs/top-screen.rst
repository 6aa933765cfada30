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
strips (``flow/erne_l1d/resize.tcl``).
