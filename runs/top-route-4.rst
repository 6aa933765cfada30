Top of the port-buffer and tree flow: tree, global and detailed route
=====================================================================

The flow of ae7bd42 was run on the top of the frozen RTL from its tree stage
on, with the floorplan, global placement and placement of the same flow (their
inputs unchanged, stages up to date, placement as recorded in the runs record
Top of the port-buffer and tree flow: tree stage), in a clean worktree of
fc89dbc (tree stage) and of 575c1ac (global route on), ``make
flow-erne_l1d-grt NUM_CORES=8`` and then ``make flow-erne_l1d-final
NUM_CORES=12``. The partitions are the repaired partition of 2c633fd and its
views, whose own sign-off passed (runs record Partition sign-off). The data
macros have a typical view only, so every figure through them is an
estimate.

Tree stage (fc89dbc)
--------------------

- The stage ran 1 h 39 min at 8 threads. Its setup repair (flow's corners,
  placement parasitics, unbounded) took 5,309 s and ended at -41.5 ps with
  34 endpoints short (TNS -0.44 ns), the request inputs to the pair compares
  worst, the same figures as the stopped attempt on 2307d14.
- The input chains took 1,807, 1,555, 249 and 1 delay cells in their four
  rounds. The hold repair then found 2,072 endpoints, added 1,985 hold
  buffers in 182 s and ended with RSZ-0064 (some endpoints left within its
  10 ps margin); 5,700 hold cells in all.
- Two ports, req_addr[447] and req_addr[511], meet a second buffer after the
  stage: the setup repair cloned their kept port buffer (clone44615,
  clone43753, BUFx2) and moved part of the loads onto the clone, which is
  not kept. Every other port meets only its kept buffer.
- The tree's long nets are unchanged by the 30 um clusters and the buffers
  every 40 um: 47 clock nets span more than 60 um (half perimeter of their
  pins) and 11 more than 100 um, against 48 and 12 after the tree of
  c2b306e; the longest is clknet_1_1_0_clk_core_regs, 172.9 um over
  11 pins (clknet_1_0_0_clk_core_regs, 182.6 um, on c2b306e). The tree
  builder's log gives the cause for that net: clk_core_regs has 252 sinks
  over a region of 69 x 172 um, clustered into 17, and its H-tree stops
  after one level (``Stop criterion found. Max number of sinks is 15``), so
  each half drives about nine cluster buffers over 69 x 86 um. The log
  gives the distance between buffers (40 um) and a segment length of 44 um
  for that level; whether a buffer stands on the segment was not read.
- All 2,623 kept port buffers had no net on their VDD and VSS pins
  (5,246 pins, counted on the stage's database in a session of its own):
  they are marked dont_touch as the placement stage inserts them, ahead of
  that stage's global_connect, which skips such cells (ODB-0383). The
  global route stage now joins them (575c1ac) and stops on any cell with a
  supply pin on no net; on this database the same count read 0 after the
  join.

Global route (575c1ac)
----------------------

- Pin access 410 s, global route 1,009 s at 8 threads with 15 extra
  iterations: 51 overflows left (41 on M6, 7 on M5), as on c2b306e (51);
  2,107,191 um of wire over 127,631 nets.
- The slew limit of 320 ps on every pin and repair_design: 559 nets
  repaired with 991 buffers and 19 cells resized, in 1,252 s; the
  incremental route after it took 86 s.
- With the global route's parasitics (flow's corners in one session): setup
  -210.1 ps and hold -69.1 ps before the setup repair; after it (1,210 s)
  setup -90.0 ps with 322 of 948 endpoints left (TNS -7.0 ns), the pair
  compares worst (u_coalescer.accept_sector_pairs[109]), hold -69.0 ps. On
  the global route of c2b306e the same repair, in a session of its own,
  gave -191.8 ps before and -73.3 ps after.
- The stage ran 1 h 08 min; the two ports above still meet their clones
  (``route: 2 ports meet anything but their buffer``).

Detailed route and final stage (575c1ac)
----------------------------------------

- Detailed route at 12 threads with the 24 GB swap file: 2 h 00 min,
  violations 80,144 after the first pass and 0 after the 20th, peak
  48.9 GB; 1,823,162 um of wire and 1,882,458 vias (c2b306e: 1 h 42 min,
  78,412 after the first pass).
- The final stage (fill, report, stream) wrote the GDS with the
  partitions' streams merged, and ``scripts/check_withdrawn.sh`` found no
  withdrawn macro in its 28 files.
- The layout picture of the routed top was ``erne_l1d_routed.png`` in this
  folder (``flow/picture.tcl`` on the final database, reduced to 560
  pixels) until the route of 4741a91 replaced it (runs record Top of 4741a91
  routed in detail, before its repair stage).

Sign-off's checks of the layout (575c1ac)
-----------------------------------------

``signoff run signoff/erne_l1d.toml -D variant=base -j 14 --only
placement,macros,grid,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,equiv,size,structure,crossings,frozen``
in the worktree of 575c1ac, on the final database before the repair stage.
With ``--only`` the run is no sign-off. The RTL-level checks (rtl, bench,
coverage, mutants), drc, routing and gatesim were left out to end inside
the session; they passed on the same RTL in the full run on c2b306e (runs
record Sign-off of the routed top of c2b306e before its repair stage), and
were not run on this layout.

Passed: size, placement, structure, grid, equiv, crossings, power, lvs
(the kept port buffers' supply pins joined), macros, parasitics, corners,
ir (1.58% on VDD, 1.32% on VSS, as on c2b306e).

.. list-table::
   :header-rows: 1

   * - item
     - 575c1ac
     - c2b306e
   * - setup/func/SS
     - -140.2 ps, 1,064 of 45,396 endpoints, 30.6 ns in all
     - -299.4 ps, 1,539, 59.6 ns
   * - setup/func/TT
     - met
     - -63.3 ps
   * - hold/func/FF
     - -90.4 ps, 257 endpoints, 9.1 ns (shootdown_flush to
       u_utlb.replace_index[2])
     - -117.9 ps, 520
   * - hold/func/TT, SS
     - -50.4 ps (143), -11.5 ps (14, tlb_req_ready to
       u_utlb.offered_slot[1])
     - --, -70.0 ps
   * - slew (func and shift)
     - 124 pins over 320 ps at SS, 37 at TT, 42 at FF; worst 686 ps at
       place38396/A
     - 299, 85, 82; worst 492 ps
   * - port_buffers
     - passes
     - 160 ports with no buffer

Setup misses at SS by endpoint group (worst, count): u_compare.cmd_lane_gate
-140.2 ps (4), u_coalescer.accept_address -125.6 ps (40),
u_compare.compare_cmd_valid -123.5 ps (4), u_coalescer.accept_sector_pairs
-119.2 ps (120), accept_line_pairs -116.1 ps (115), cmd_addr -112.9 ps (8),
u_store_buffer.group_staged_mask -90.0 ps (22), group_staged_data -85.8 ps
(146), issue_line_address -61.3 ps (125). The partitions' store data pins
miss by 41.5 ps at most (14 pins; -299.4 ps with a 1,450 ps slew on
c2b306e): the slew limit at global route buffered those nets.

clocks, sdc, constrained, exceptions, levels and goals had not ended when
this record was written; their figures on this layout are not given here.

Next
----

- The repair stage on this routed database (hold, slew), then the full
  ``signoff run`` and the project's own checks.
- The tree: deeper H-tree levels for the registers on no inferred gate
  (clock_tree_synthesis -num_static_layers, given through CTS_ARGS with the
  other flags repeated), so that no leaf region spans 69 x 86 um.
- The request inputs to the pair compares remain the worst setup class.
