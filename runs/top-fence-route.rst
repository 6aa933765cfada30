Top of ee33cb2: detailed route stopped, pin access at the coalescer's data select
==================================================================================

The global route of the top of ee33cb2 (runs record Top of ee33cb2 to global
route, with the long clock nets split) was routed in detail with
``make flow-erne_l1d-route NUM_CORES=12`` in the main checkout at 10de2e4,
whose flow files are those of 9cb44ad for every stage up to the route. The
route was stopped by hand after 3 h 30 min, in its 15th pass, with 154
violations left, because its passes had slowed to 27 minutes each on one
thread and it could not end with the repair stage and sign-off inside the
session. No layout of this route exists, so no figure here is a sign-off
figure.

The route
---------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 81,861
     - 25 min 44 s
   * - 1
     - 26,415
     - 30 min 4 s
   * - 2
     - 25,310
     - 26 min 5 s
   * - 3
     - 4,334
     - 15 min 38 s
   * - 4 to 9
     - 1,918, 1,000, 748, 554, 455, 399
     - 3 min 29 s to 7 min 21 s each
   * - 10, 11
     - 216, 171
     - 9 min 17 s, 8 min 27 s
   * - 12, 13
     - 156, 154
     - 27 min 19 s, 27 min 9 s

Passes 0 to 2 shared the machine with the partition's repair stage and the
CI run. From pass 12 on the CPU time of a pass equalled its elapsed time
(``cpu time = 00:28:25, elapsed time = 00:27:19``): one worker held the pass.
The peak memory was 47.2 GB. The route of 4741a91 had 80,398 violations
after its first pass and none after its 32nd (runs record Top of 4741a91
routed in detail).

Where the violations are
------------------------

The router's report after pass 10 lists 216 violations: 93 end-of-line
keep-outs, 54 shorts, 23 metal spacings, 23 end-of-line spacings and 20 cut
spacings, on M2 and M3. 199 of them lie in one field of 40 by 20 um, from x
120 to 160 um and y 100 to 120 um, just east of the macros of the first tag
bank (x 115.2 to 121.3 um). The global route's congestion report has 89
entries, none of them in this field (33 just west of the same macros, 45
along the east tag bank), so the global route did not see it.

From y 95 to 120 um the field holds 1,024 OA33x2, 211 OA211x2 and 197 OA222x2 cells, with 305
hold buffers and 271 scan flops. 1,378 inputs of these OA cells come from
the ``u_coalescer.entry_data`` registers and most others from the resizer's
buffers on the lane selects (``place35461`` and others, about 40 loads
each): the coalescer's lane data select. Counted over the spine in 10 um tiles on the global route's
database, its tiles carry up to 2,181 signal pins per 100 um2 (the spine's
most is 2,395, at x 110 um and y 70 um), while their cell area is 53 to 66%
of the tile. The 120 nets named in the report's violations there reach
OA33x2 pins 3,589 times, against 977 for the next cell type (OR2x2).

Fix
---

The global route stage now pads every OA33x2 and OA222x2 by one site on each
side and legalizes the placement before it routes (``flow/erne_l1d/route.tcl``);
later legalizations keep the padding, and on the routed database nothing is
moved. On the tree stage's database of ee33cb2 this moved 2,999 cells by at
most 1.4 um (510.7 um in all) and left the wire length as it was. The tiles'
pin counts stay about the same, since the cells move within the field.

The global route stage was run again with the padding
(``make flow-erne_l1d-grt NUM_CORES=14``, 1 h 32 min, the tree stage's
database of ee33cb2 unchanged). It is not routed in detail yet, so whether
the field now routes is not known.

.. list-table::
   :header-rows: 1

   * - global route
     - without padding (runs record Top of ee33cb2 to global route)
     - with padding
   * - overflow
     - 99 (80 on M6)
     - 104 (88 on M6)
   * - slew repair
     - 922 buffers in 521 nets
     - 995 buffers in 553 nets (1,682 s)
   * - setup before repair
     - -243.3 ps
     - -232.3 ps
   * - setup after repair
     - -79.3 ps on 461 endpoints, TNS -7.9 ns
     - -92.6 ps on 436 endpoints, TNS -7.7 ns (2,224 s)
   * - worst endpoint
     - ``u_part3/cmd_store_mask[27]``
     - ``u_part3/cmd_store_mask[27]``
   * - hold
     - -33.7 ps
     - -31.6 ps

.. code-block:: text

    route: before repair, setup -232.3 ps, hold -31.6 ps
    final | 332 | 1276 | 188 | 19 | 167 | -0.0% | -92.640 | -47860.4 | -7698.7 | 436 | u_part3/cmd_store_mask[27]
    route: after setup repair (2224 s), setup -92.6 ps, hold -31.6 ps

Repair stage with SLVT
----------------------

Since 2e29801 the top's repair stage swaps the cells of paths still under
5 ps of setup after RVT to LVT on to SLVT. On the global route database of
ee33cb2 before the padding, with placement parasitics at SS in an OpenROAD
session of its own (kept cells freed), RVT to LVT swapped 2,000 cells and
took TNS from -23.0 to -5.5 ns with WNS at -125.9 ps, and LVT to SLVT then
swapped 730 cells (0.6% of 129,231) and left one endpoint at -0.1 ps. The
worst path before the swaps, ``compare_sector_valid[3]`` to
``u_config.miss_count[2]``, was already LVT apart from its flops, and was
launched at 1,007.3 ps and captured at 762.0 ps. The stage has not run on a
routed top.

Next
----

- Detailed route of this global route (``make flow-erne_l1d-route``), then
  the final stage, sign-off's extraction, the repair stage and ``signoff run``.
- If the field still holds the route, spread the coalescer's data select at
  global placement.
