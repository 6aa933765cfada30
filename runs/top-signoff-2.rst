Sign-off of the routed top of c2b306e before its repair stage
=============================================================

The top of c2b306e, routed in detail with the route settings of 1c713a7 (runs
record Top of c2b306e), was signed off as the route's own layout, before the
repair stage on the routed database, in the worktree of 2c633fd (the top's
stages unchanged from c2b306e and 1c713a7):
``signoff run signoff/erne_l1d.toml -D variant=base -j 6``. It is the first
full sign-off run of the top since 49766a3, on a layout of the frozen RTL with
all eight listed changes and the partition's final views. The data macros
have a typical view only, so every figure through them is an estimate.

.. code-block:: text

    figures: ... synth_cells=1.038e+05 die_area_um2=97888 core_area_um2=96498 cell_area_um2=20089
      wire_length_um=1.8006e+06 power_mw=89.145 period_ns=1 setup_slack_ns=-0.29942
      hold_slack_ns=-0.11793 timed_endpoints=92666 exceptions=15 excepted_endpoints=200
    SIGNOFF FAIL erne_l1d (not signed off): 19 passed; failed: rtl, macros, routing, ir, lvs,
      exceptions, record; open: slack, clocks, electrical, levels

Checks that pass now
--------------------

``rtl``, ``macros``, ``routing``, ``ir``, ``lvs`` and ``exceptions`` failed
only with "nothing fails under the pending row ...: remove the row": each
passed on this layout, and the rows of signoff/pending that held their misses
from 49766a3 are removed. In particular:

- rtl: every register of the top proved against the RTL (5,326 unproved and
  68 different on 49766a3, whose RTL had been edited after its layout).
- macros, routing, lvs: no short into the partitions, and the ten LEF
  differences of the tree-stage abstract gone on the final views.
- ir: static drop 1.58% on VDD and 1.32% on VSS (limit 2.2%; 7.59% and 6.53%
  on 49766a3), with the tag macros' own grid of 79a27a8 laid out.
- exceptions: every exception of both modes matches a path and has its
  comment.

``drc``, ``equiv``, ``bench``, ``gatesim`` (24 of 24), ``coverage``,
``mutants``, ``crossings``, ``grid``, ``power``, ``constrained`` and ``sdc``
passed as well.

The project's own checks on the same reports (``make -f scripts/checks.mk``
with CHECKS_SIGNOFF on this run and the partition's run of c2b306e):
``ir_sum`` PASS, VDD 0.29% + 1.58% = 1.87% and VSS 0.32% + 1.32% = 1.65%
(limit 3%).

Open and failed items
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause, read from the reports
   * - setup/func/SS
     - -299.4 ps, 1,539 of 45,396 endpoints, TNS -59.6 ns
     - compare_store_slot to cmd_store_data of u_part2 and u_part3: one BUFx6f
       drives both partitions' pins over a 414 um route (230 um between its
       pins), 83.0 fF and 1,450 ps of slew at the pin; the uTLB's ppn logic;
       req_addr to the pair compares
   * - setup/func/TT
     - -63.3 ps, 3 endpoints
     - the same net
   * - hold/func/FF, hold/shift/FF
     - -117.9 ps, 520 endpoints, TNS -25.3 ns
     - cfg_offset into u_config: its registers are clocked 190 ps later than
       the tree stage estimated (below)
   * - hold/func/SS
     - -70.0 ps, 103 endpoints
     - inside the uTLB (offer_after to issued_tail)
   * - output_hold/shift/FF
     - -27.1 ps, 218 of 932 outputs
     - tlb_req_vpn[14]
   * - electrical slew (func and shift)
     - 299 pins over 320 ps at SS, 85 at TT, 82 at FF; worst 492 ps at SS
     - the inputs of the leaf buffers below clknet_1_0_0_clk_core_regs
   * - electrical port_buffers
     - 160 ports meet logic with no buffer between
     - inputs with up to four loads had no buffer; the setup repair moved
       compare gates ahead of the buffers of other inputs (req_addr[730]
       drove two compare gates and a BUFx16f of repair_design); the scan
       ports were joined straight to the partitions' pins; a chain's last
       register drove scan_out[10]
   * - clocks port_skew
     - 112.5 ps at SS, 117.0 ps at TT, 122.3 ps at FF (limit 50 ps), 34 of
       2,859 port registers over
     - u_utlb.slot_stale[3] at 892.3 ps against the mean 779.8 ps at SS
   * - clocks slew at TT
     - 94.2 ps at u_config.miss_count[2] (limit 60 ps), 3 pins
     - the same clock net of u_config
   * - levels
     - the partition's GDS judged by no run of its own
     - the partition's repair stage ran again on 2c633fd and wrote its GDS
       again; its sign-off on c2b306e judged the earlier file
   * - record
     - ten figures off runs/signoff.csv
     - the row on record is that of 49766a3

Estimates against extraction
----------------------------

Sign-off's SPEF was compared with the flow's own estimates on the same
database, in sessions of their own at SS (clock wires estimated as M5, as the
tree stage does):

- Clock arrival at the 21,639 register clock pins: extraction is later by 51.0
  ps on the median (40.1 to 58.5 ps from the 10th to the 90th percentile), the
  partitions' clock pins by 42.2 ps, so the tree's balance holds for most of
  it. The exceptions are the registers below two long nets of the tree:
  u_config's 103 registers 176.9 ps later on average (up to 194.9 ps) and parts
  of u_utlb (up to 185.1 ps). clknet_1_0_0_clk_core_regs runs from one BUFx24
  to ten leaf buffers over 182.6 um of half-perimeter; estimated, its wire is
  38.6 fF and the far leaf's input 43.4 ps after the driver; extracted, 60.9
  fF and 156.3 ps, over a 292.7 um route. The tree builder's H-tree stopped at
  ten sinks a region of 69 x 71 um and connected them with no buffer between.
- Routed against placed length (the routed DEF against the pins'
  half-perimeter): two-pin signal nets longer than 50 um are 1.05 times their
  half-perimeter in total, clock nets 1.22 times. The worst are horizontal nets
  across the spine's south half, up to twice their half-perimeter (the return
  data from u_part2, the store data to u_part2 and u_part3).
- The global route's own parasitics, estimated on the stage's database in a
  session of their own, show the same misses before detailed routing: setup
  -274.9 ps at SS (TNS -30.2 ns) on the same store data path (1,405 ps of slew
  at the partition's pin), -146.1 ps on the uTLB's, -113.3 ps at the pair
  compares, and hold -149.8 ps at FF at u_config, whose clock there is 998 ps
  at SS against 381 ps at the partitions' pins.

A repair on the global route's parasitics
-----------------------------------------

On a copy of the same global route database, in a session of its own
(4 threads), with the stage's own repair steps:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold
     - time
   * - global route's parasitics as routed
     - -274.9 ps
     - -146.8 ps
     - --
   * - a 320 ps slew limit on every pin, repair_design (953 buffers in 534
       nets), incremental route
     - -191.8 ps (TNS -28.4 ns, 969 endpoints)
     - -146.8 ps
     - 3 min
   * - setup repair over every failing endpoint, no margin
     - -73.3 ps (TNS -2.9 ns, 229 endpoints; the pair compares worst)
     - -146.8 ps
     - 19 min
   * - hold repair to a 5 ps margin, setup kept
     - -73.3 ps
     - -80.7 ps (one buffer)
     - 11 min

The library's slew limit binds only the standard cells' pins: the partitions'
timing views carry no limit, so no repair had buffered the long nets into
them. The flow now sets the limit on every pin before the global route's
repair, repairs setup on the global route's parasitics, and leaves hold to the
repair on the routed database.

The project's own checks
------------------------

On the same layout, with ``make -f scripts/checks.mk CHECK NUM_CORES=2
CHECKS_SIGNOFF=...`` pointing at this run and the partition's sign-off run of
c2b306e:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ir_sum
     - PASS: VDD 0.29% + 1.58% = 1.87%, VSS 0.32% + 1.32% = 1.65% (limit 3%)
   * - scan_shift (top)
     - PASS: 12 chains, 31,053 registers, each shifted through with 64 bits
   * - slvt_share
     - PASS: 0 of 199,852 standard cells SLVT
   * - gated_flops
     - PASS: 30,789 of 31,053 registers behind a clock gate (99.1%)
   * - clock_skew
     - FAIL: clk_core 316.4 ps at SS, 275.2 ps at TT, 252.6 ps at FF (limit
       100 ps); top registers 727.5 to 956.0 ps at SS, partitions 639.6 to
       809.4 ps, each partition spreading about 110 ps; clk_mmu 15.7 ps
   * - flat_timing
     - FAIL: func setup -518.7 ps at SS, -246.5 ps at TT, -73.5 ps at FF; hold
       -117.9 ps at FF, -70.0 ps at SS; shift setup met. The worst flat path is
       the store data bit of the slack row into u_part2's command_store_data
       register: the partition's first cell, a hold buffer, takes 717.6 ps
       with the 1,450 ps slew at its pin, which the partition's timing view
       does not model.

The partition's sign-off was run again on its GDS of 2c633fd, in the worktree
of the next top (``signoff run signoff/erne_l1d_part.toml -j 3``): SIGNOFF
PASS, 29 passed, setup +40.4 ps at SS, hold +2.2 ps at FF, 40.672 mW (estimate), the figures of its run on c2b306e.

Hand-off views
--------------

``make views`` wrote both levels' views from the repaired partition and this
layout, with this run's parasitics, and ``make -f scripts/checks.mk
check-views`` timed the top with the partition's Liberty view against flat
timing with its netlist and parasitics. Its first run stopped in its own
summary on a port timed in one session only (the largest difference was kept
as text and then compared as a number); the script now keeps the size apart,
and the second run gave:

.. code-block:: text

    views: func SS cmd setup: worst slack model -299.4 ps, flat -518.7 ps; largest difference
      +219.3 ps at u_part2/cmd_store_data[7]; 1430 of 1464 ports over 10 ps
    views: func SS fill setup: worst slack model +94.6 ps, flat -33.7 ps; largest difference
      +194.4 ps at u_part3/fill_data[95]; 1031 of 1036 ports over 10 ps
    views: func FF cmd hold: worst slack model +44.8 ps, flat +29.3 ps; largest difference
      -65.2 ps at u_part2/cmd_store_data[7]; 900 of 1464 ports over 10 ps
    views: func FF fill hold: worst slack model +65.0 ps, flat +48.9 ps; largest difference
      -67.0 ps at u_part3/fill_data[100]; 722 of 1036 ports over 10 ps
    views: FAIL erne_l1d with the Liberty view of erne_l1d_part against flat, largest difference
      (model minus flat) timed in one session only ps (u_part0/scan_out[1], setup in func at SS),
      25489 of 36528 port checks over 10 ps

The largest differences are at the pins whose nets the top left with the
slews of the slack row, beyond the range of the view's tables.
