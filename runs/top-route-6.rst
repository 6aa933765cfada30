Top of ee33cb2 with the density screen: detailed route and repair stage
=======================================================================

The global route of the top of ee33cb2 with the density screen east of tag
bank 0 (runs record Top of ee33cb2: density screen over the coalescer's data
select, section Rebuilt from an empty build folder) was routed in detail,
finished and repaired in the main checkout. The partitions are the signed-off
partition of 7bb4890 and its views (runs record Partition sign-off). The data
macros have a typical view only, so every figure through them is an
estimate. No sign-off run of this layout has ended, so no figure here is a
sign-off figure.

Detailed route
--------------

``make flow-erne_l1d-route NUM_CORES=12`` at 4f49cdc (the stages before it up
to date): 1 h 48 min (6,479 s), peak 47.7 GB with the 24 GB swap file, and no
violation left after 14 passes.

.. list-table::
   :header-rows: 1

   * - passes
     - violations after each, with the screen
     - without the screen, padding only (runs record Top of ee33cb2: density screen)
   * - 0, 1, 2
     - 81,850, 25,053, 23,212 (21.8, 25.7 and 21.9 min)
     - 82,111, 26,206, 23,751
   * - 3, 4, 5
     - 2,767, 788, 348 (13.5 to 2.1 min)
     - 4,011, 1,891, 900
   * - 6 to 9
     - 188, 86, 37, 13
     - 663, 484, 382, 368
   * - 10 to 13
     - 6, 5, 5, 0
     - 340 after pass 10, then stopped

The six violations after pass 10 (five shorts and one spacing, on M2 to M4)
lay at x 120 to 152 um and y 66 to 71 um, below the screened field; none
lay in the field of the two earlier routes (x 113 to 147 um, y 76 to
113 um). The route has 1,852,712 um of wire and 1,928,370 vias (575c1ac:
1,823,162 um and 1,882,458 vias).

``make flow-erne_l1d-eco NUM_CORES=12`` then ran the final stage (fill,
report and stream, about 9 minutes; ``scripts/check_withdrawn.sh``: 28
files, none names the withdrawn macro) and sign-off's extraction at SS, TT
and FF (``signoff run -D variant=base --only parasitics``, 8 minutes). The
flow's own drop analysis in the final report read 1.87% on VDD and 2.04% on
VSS (the flow's estimate, not sign-off's).

The picture ``erne_l1d_routed.png`` in this folder is of this route
(``flow/picture.tcl`` on the final stage's database, reduced to 560 pixels).

Timing of the route
-------------------

The repair stage's first report, with sign-off's SPEF at SS and FF and the
flow's constraints:

.. code-block:: text

    eco signoff: slow min slack -17.2 ps at issue_page[15]$_DFFE_PP_/D
    eco signoff: slow max slack -255.4 ps at u_part3/cmd_store_data[160]
    eco signoff: slow 21 endpoints short of hold
    eco signoff: fast min slack -55.0 ps at issue_page_size[1]$_SDFFCE_PN0P_/D
    eco signoff: fast max slack 117.7 ps at _181348__split40/ENA
    eco signoff: fast 173 endpoints short of hold

TNS at SS was -43.6 ns (a probe in OpenROAD with the same SPEF and
constraints at SS only). Setup is much worse than at global route
(-110.1 ps on 690 endpoints with the global route's parasitics), and the
worst paths end at the store data and fill data pins of ``u_part3``.

The worst path runs from ``compare_store_slot[0]`` (clocked at 1,010.5 ps)
through the store data select to ``place33471``, a BUFx5 in the spine at
(164.5, 244.9) um, whose net ``net33467`` has two loads on the west edge of
the partitions at x 232.3 um: ``u_part1/cmd_store_data[160]`` at y 244.9 um,
68 um east of the driver, and ``u_part3``'s pin at y 94.3 um, 150 um further
south. In
sign-off's extraction the net has 14.1 kohm and 76.8 fF, about 65 ohm/um
over its tree; its guides run mostly on M2 to M5. The wire takes 390.8 ps
and leaves a 1,169 ps slew at ``u_part3``'s pin, whose view then asks for
191.8 ps of setup. The kit's wire model, which the global route stage's
repair uses, gives signal wires 32 ohm/um and 0.17 fF/um, so that repair did
not split these nets. The report lists 507 pins over the 320 ps limit, in
252 nets, the worst ``u_part3/fill_data[50]`` at 1,232 ps.

Sign-off of the route
---------------------

``signoff run signoff/erne_l1d.toml -D variant=base -j 12`` in a clean
worktree of a63cfbc with the build folder linked, on this route before its
repair stage (the partition's database, views and GDS of its sign-off):

.. code-block:: text

    PASS  lock, size, placement, design, structure, bench, grid, crossings,
          coverage, equiv, gatesim, macros, parasitics, lvs, corners, power,
          mutants, ir, rtl, drc (20 checks; drc after 1,608 s)
    OPEN  electrical   7 of 13 items passed
    OPEN  slack        31 of 39 items passed
    PASS  exceptions, constrained, sdc (after 5,078 to 5,082 s)
    OPEN  clocks       17 of 22 items passed, 5079 s

- Slack: setup -255.4 ps at SS on 1,607 of 45,898 endpoints (TNS -43.94 ns,
  ``compare_store_slot[0]`` to ``u_part3/cmd_store_data[160]``), -64.6 ps at
  TT on 2 (``scan_in[6]`` to ``u_part3/scan_in[0]``); hold -55.0 ps at FF
  on 173 endpoints, -39.1 ps at TT on 64 and -17.2 ps at SS on 21
  (``fence_size[1]`` and ``probe_page[15]`` into the issue stage); shift
  hold -55.1 ps at FF on 1,515 endpoints (``req_addr[639]`` into the pair
  compares).
- Electrical: 254 pins over the 320 ps slew limit at SS, 130 at TT, 133 at
  FF, the worst ``place40716/A`` at 690.6 ps at SS.
- Clocks: port skew of ``clk_core`` 119.1 ps at SS, 97.2 ps at TT and
  83.7 ps at FF (at most 50 ps), 275 of 3,099 port registers over at SS,
  the worst ``l2req_mask[26]`` at 1,003 ps against a mean of 884 ps; clock
  pin slew 67.7 ps at TT at ``l2req_data[250]`` on 6 pins (at most 60 ps).
  The timing audits at SS, which these checks wait for, took about 80
  minutes.
- The routing and levels checks had not reported after 1 h 40 min, with
  the routing check in its tiles, and the run was ended with the session.

Repair stage, first start
-------------------------

The stage put a BUFx12f after the driver of each of the 252 nets (none
resized, since the top sets no ``ECO_SLEW_DRIVER``), no chain buffer at the
inputs, and 723 hold buffers at 352 endpoints:

.. code-block:: text

    eco repaired: slow min slack 26.4 ps at u_coalescer.accept_pair_parts[224]$_DFFE_PP_/D
    eco repaired: slow max slack -100.4 ps at _181348__split40/ENA
    eco repaired: fast min slack 8.0 ps at u_coalescer.accept_data[414]$_DFFE_PP_/SI
    eco repaired: fast 0 endpoints short of hold
    eco: 1796 nets routed again

and 98 pins were still over the limit, the worst
``u_part3/cmd_store_data[88]`` at 618 ps. The setup figure times the new nets with the kit's wire model, about half
the resistance of sign-off's extraction. The detailed route of the 1,796
nets stopped with DRT-1231 on ``u_utlb.entry_ppn\[9\]\[10\]$_DFFE_PP_/D``,
and the stage then stopped (``eco: no pin or net found in the router's
messages``): the router names the pin with its brackets escaped already,
and the stage escaped them again. The stage now tries the name as given
and then escaped; checked in an OpenROAD session on this route's database
with the router's message (one net found, ``u_utlb.answer_ppn[10]``) and
with a message naming no pin, which stops the stage as before.

Repeaters, probe
----------------

A buffer at the driver leaves a wire's own delay as it is. In an OpenROAD
session at SS with sign-off's SPEF and the slew limit of the global route
stage (320 ps on every pin), new nets estimated from placement at twice the
kit's signal resistance and capacitance (65 ohm/um, 0.34 fF/um), chains of
BUFx6f at most 60 um apart towards each load further than that from its
driver, in nets of up to four loads, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - repeaters
   * - nets, buffers
     - --
     - 697 repeaters in 227 nets, 25 other nets with a buffer at the driver
   * - path into ``u_part3/cmd_store_data[160]``
     - -255.4 ps (wire 390.8 ps, slew 1,169 ps)
     - -171.4 ps (three repeaters, 94 to 99 ps a stage, slew 105 ps at the pin)
   * - worst setup at SS
     - -255.4 ps
     - -241.0 ps at ``u_part3/cmd_store_data[67]``
   * - TNS at SS
     - -43.6 ns
     - -65.7 ns
   * - pins over 320 ps
     - 507 (the stage's first report, both corners)
     - 162 (SS)

The TNS rises, since every net that a repeater split is timed with the
doubled wire model; the routed result decides. The repair stage takes this
step for the top (``ECO_REPEATER_SPACING=60``).

Repair stage with repeaters
---------------------------

``make flow-erne_l1d-eco NUM_CORES=12`` at a63cfbc, with the repeaters and
the mend above (the partition's repair stage sets neither, and its stamp was
recorded without a run). From the same first report, the stage put 697
repeaters in 227 nets, 25 buffers at drivers, 2 chain buffers at one input
and 727 hold buffers at 353 endpoints, in about 9 minutes:

.. code-block:: text

    eco repaired: slow min slack 26.4 ps at u_coalescer.accept_pair_parts[224]$_DFFE_PP_/D
    eco repaired: slow max slack -100.4 ps at _181348__split40/ENA
    eco repaired: fast min slack 8.0 ps at u_coalescer.accept_data[414]$_DFFE_PP_/SI
    eco repaired: fast 0 endpoints short of hold
    eco: 2274 nets routed again

with no pin left over the slew limit in the stage's report (new nets timed
with the kit's wire model). The worst setup path after both starts is the
same: a clock gate's enable at -100.4 ps, which neither repair touches and
which was there before it. Legalization and the incremental global route
took about 7 minutes.

The detailed route over the kept wires left 29,563 violations after its
first pass (13 min) and 14,708 after its second. It stopped with DRT-1231 in
each of three starts, each time on a pin of a net that the repair had not
touched, and each start's pin was new:
``u_utlb.entry_ppn\[9\]\[10\]$_DFFE_PP_/D`` during pin access, then the
scan enable pins of ``u_miss_table.record_word_select\[1074\]$_DFFE_PP_``
in the first pass and of ``compare_line_address\[95\]$_DFFE_PP_`` in the
second. The stage routes again at most three times, so it failed after
1 h 14 min, and this layout has no repaired database.

The stage now takes every signal net's wires off after the incremental
global route, where ``ECO_ROUTE_FROM_GUIDES`` is 1 (the top), and the router
routes the whole block from its guides, as the route stage did when it
ended clean (cf01e96). That start has not run: it adds about two hours.

Open
----

- The repair stage with the route from the guides, then ``signoff run`` of
  the repaired top.
- The clock gate enable path at -100.4 ps, which no repair reaches. In the
  probe at SS with sign-off's SPEF it reads -97.0 ps: from ``req_valid``
  (input delay 450 ps after the mean clock arrival of 942.1 ps) through the
  port buffer, a NAND2, a BUFx12f, an INVx13 and three rebuffers (200 ps
  together) to the enable of ``_181348__split40``, an ICGx1 at (121.4,
  43.2) um whose clock arrives at 724.3 ps, 218 ps before the mean.
- The store data paths into ``u_part3``, which the probe left at -171 to
  -241 ps with repeaters. The worst starts at a register clocked at
  1,010.5 ps at SS, and the view of ``u_part3`` asks for 191.8 to 197.5 ps
  of setup at its pin.
