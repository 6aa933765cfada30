Top of c2b306e: south strip kept free, buffers at the request pins
==================================================================

This run took the top of the frozen RTL (unchanged since fa8628b) on the
partition's final views from the floorplan on, in a clean worktree of the
commit named, with ``make flow-erne_l1d-grt NUM_CORES=8`` through the tree
stage and ``make flow-erne_l1d-eco NUM_CORES=12`` from global route on. The
floorplan and global placement are those of the strip trial (runs record Top
input window and south strip), whose floorplan and global placement files are
those of c2b306e; the partition's stages were up to date in the same build
folder. Timing figures are from the flow's logs, or from a separate OpenROAD
session on the tree stage's database with the functional sign-off constraints
read once the parasitics were estimated (placement parasitics, clock wires as
M5, one corner a session). The data macros have a typical view only, so every
figure through them is an estimate.

The partition on c2b306e
------------------------

In the same clean worktree of c2b306e, whose partition stages were up to date
(the content of each stage's inputs unchanged since the partition's sign-off
on 71cbef7), ``signoff run signoff/erne_l1d_part.toml -j 4`` gave:

.. code-block:: text

    figures: ... synth_cells=15343 die_area_um2=14179 core_area_um2=13663 cell_area_um2=2487.6
      wire_length_um=2.3474e+05 power_mw=40.672 period_ns=1 setup_slack_ns=0.040434
      hold_slack_ns=0.002246 timed_endpoints=12792 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was made without ``--record``, so runs/signoff.csv keeps the row of
71cbef7, whose figures are the same.

The two changes
---------------

Both come from the trials of the last record (c2b306e):

- The floorplan puts a placement blockage over the spine's south strip (20.79
  um deep), where the port registers stand FIRM, and the global placement hook
  removes it, so that the global placer puts no other cell there and the
  legalizer, the repairs and the tree may.
- Each request input with more than four loads gets a BUFx4 at its pin, 1 um
  inside the core, before the placement repair, and the tree stage's hold
  repair leaves the nets that these buffers drive alone. On this placement 226
  inputs were buffered so: the timing-driven global placement keeps the
  resizer's buffers, and it had already split 290 of the request inputs' nets
  into a register and one buffer (on the placement of 04753aa, 38).

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 04753aa
     - c2b306e
   * - placement repair (margin 80 ps, ideal clocks): worst slack, endpoints under the margin
     - +15.6 ps, 894
     - +43.6 ps, 265
   * - cells in the first and second 10 um above the south pins, x = 100 to 230 um, after the tree
     - 86%, 71%
     - 69%, 39%
   * - mean arrival of clk_core at SS after the tree
     - 705.7 ps
     - 731.8 ps
   * - endpoints short of setup after the tree, before its repair
     - 1,179
     - 737
   * - the tree stage's setup repair (flow's corners): worst, endpoints left
     - -64.5 ps, 163
     - -40.2 ps, 52
   * - hold cells after the tree (chains and the resizer's)
     - 5,410
     - 5,949
   * - one corner a session after the tree: setup at SS (TNS), hold at FF
     - -127.4 ps (-8.7 ns), -0.5 ps
     - -41.9 ps (-1.4 ns), -3.6 ps

The setup misses left after the tree, at SS in one session:

.. code-block:: text

    endpoints  worst    from -> to
       62      -41.9  req_addr[*] -> u_coalescer.accept_sector_pairs[*]
       35      -38.6  req_valid -> the request registers' gate copies (ENA)
       10      -37.5  req_addr[*] -> u_coalescer.accept_line_pairs[*]
        2      -15.0  tlb_req_ready -> a uTLB gate (ENA)
        6      -12.9  tlb_flush_request -> tlb_ppn[*]
       11   -2.7..-0.1 the rest, register-to-register within -1.3 ps

The worst path, ``req_addr[737]`` to ``accept_sector_pairs[107]``: the input
delay of 450 ps counts from the reference register (late, 784.9 ps) and the
capturing register is clocked at 669.7 ps (early), so 115.2 ps of the cycle go
to the clocks; behind the port's own driver (44.7 ps) the net takes two
BUFx16f that the resizer put on it (43.4 and 38.7 ps), then an XNOR2 and five
AND gates of the sector compare (282.4 ps), all already LVT.

Global route
------------

With 15 extra iterations, 51 overflows were left (44 horizontal on M6), in the
middle of the core (y = 100 to 170 um), none in the south strip. The same
route of 0e4a3af left 2,485, 2,395 of them in the first 20 um above the south
pins.

.. code-block:: text

    [INFO GRT-0096] Final congestion report:
    M3             1402715        894094           63.74%             0 /  1 /  1
    M5             1045866        568031           54.31%             0 /  1 /  6
    M6              728084        342031           46.98%             3 /  0 / 44
    Total          5942954       3095287           52.08%             3 /  2 / 51
    [INFO GRT-0303] Global routing runtime = 00:13:53

The stage's repair_design then put 45 buffers on 63 nets, and its incremental
route, which the stage script calls without ``-allow_congestion``, worked on
the 51 overflows alone for 20 minutes on one thread (in maze routing, read
from the process's stack) and was stopped. From 768cbad the incremental routes
keep the first route's allowance, and the stage was run again.

The rerun of 768cbad ended its incremental routes in seconds (21 minutes for
the stage), and then its parasitics estimate stopped with EST-0005 (no global
routes) after the antenna repair. In a session on the tree stage's database,
after a route with overflow (no extra iterations), the estimate passed, and
again after an empty incremental route; after ``repair_antennas``, which
reported that the kit has no diode cell, it failed with EST-0005, also after
``check_placement`` and ``check_antennas``. The kit has no antenna rules, so
from 1c713a7 the stage skips the antenna repair (``SKIP_ANTENNA_REPAIR``), and
the stage was run a third time.

The third run of the stage (1c713a7) ended in 21 minutes with 51 overflows
left, and the incremental routes kept them there.

Detailed route
--------------

Detailed route started at 12 threads. Its first pass left 78,412 violations
(71,888 on the uncongested route of cc3fc4d), most of them on M2 and M3:

.. code-block:: text

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1263      0    490      0    105      0    104      0
    EOL                  0   4628      0   1881      0    778      0     75      0      7      0      3
    Metal Spacing      174   2299      0   4510      0    818      0     69      0     40      0     42
    Recheck             21   5812      0   4821      0   1819      0    549      0    181      0     33
    Short                0   8746    433   3287     70   1384     61    507     24    260     32     78
    eolKeepOut           0  22849      0   5936      0   3768      0    396      0     44      0     15
    [INFO DRT-0267] cpu time = 03:54:54, elapsed time = 00:21:20, memory = 42064.00 (MB), peak = 45338.77 (MB)

In its second pass the router's memory passed the machine's 47 GB and the
kernel stopped it after 50 minutes (peak 49.0 GB). Most of that memory is the
routed design itself (42 GB after the first pass), not the threads. The stage
was started again at 12 threads with 24 GB of swap on the machine.

With swap the second start went through (swap used: 751 MB). The router's
passes, violations left after each:

.. code-block:: text

    pass        0      1      2      3     4     5    6    7    8    9
    violations  78412  24762  22345  3430  1353  482  271  144  99   62
    pass        10     11     12     13    14    15   16   17   18   19
    violations  26     11     7      7     1     1    1    1    1    0

    Elapsed time: 1:41:35[h:]min:sec. CPU time: user 55567.40 sys 1937.35 (943%). Peak memory: 48856688KB.

So the top of c2b306e is routed in detail with no violation, in 1 h 42 min at
12 threads (2 h 44 min for cc3fc4d).


Routed timing before the repair stage
-------------------------------------

The final stage (fill, report, stream) and sign-off's extraction
(``signoff run signoff/erne_l1d.toml -D variant=base --only parasitics``, the
flow's route_parasitics stage) followed. In separate OpenROAD sessions on the
routed database with sign-off's SPEF of each corner and the functional
sign-off constraints, one corner a session (the partitions timed by their
Liberty views, so partition-port figures are estimates):

.. code-block:: text

    SS   worst slack max -299.42   tns max -59616.89   worst slack min -69.96
    FF   worst slack max   53.80   tns max      0.00   worst slack min -117.92

    setup at SS, endpoints and worst by group
       37    -299.4  compare_store_slot[*] -> u_part2/cmd_store_data[*]
       68    -267.3  compare_store_slot[*] -> u_part3/cmd_store_data[*]
       15    -233.7  compare_store_slot[*] -> u_part3/cmd_store_mask[*]
        8    -198.0  tlb_ppn[*] -> cmd_addr[*]
      143    -186.6  a uTLB register (_179426_) -> tlb_ppn[*]
      120    -139.3  req_addr[*] -> u_coalescer.accept_sector_pairs[*]
      110    -136.0  req_addr[*] -> u_coalescer.accept_line_pairs[*]
      123     -98.0  u_coalescer.entry_step[*] -> u_store_buffer.group_staged_data[*]
    hold at FF
       32    -117.9  cfg_offset[*] -> u_config.load_misses[*]
        4    -115.6  u_reset_core.synchronized -> u_utlb.replace_index[*]
       26    -115.2  cfg_write_data[*] -> u_config.scratch[*]

After the tree the same sessions with placement parasitics gave -41.9 ps, so
the route took setup down by about 260 ps. The worst path shows why: one
BUFx6f at (105.6, 174.7) um drives ``cmd_store_data[7]`` of both u_part2 and
u_part3, whose pins stand at (103.0, 74.4) and (232.3, 74.4) um, 100 and 230
um away; sign-off's extraction gives the net 85.9 fF, a 1,450 ps slew at the
partition pin and 484 ps of wire delay. In the uTLB, a clock leaf buffer of 16
registers takes 206 ps (wire), and an AND5x1 with six loads 184 ps at a 287 ps
slew. None of the tree stage's, the global route's or the repair_design's
estimates saw these nets as long or slow, so the repairs put no repeater on
them: the estimates and sign-off's extraction disagree on long routed nets of
the top, which the partition, with short nets, never showed. The repair stage
(``make flow-erne_l1d-eco``) was running when these records were written; its
driver buffers mend slews but not the wire delay of a 230 um net.

The same net under the flow's placement estimate (the kit set-up's layer
resistances and capacitances, as the repairs use them) and under sign-off's
extraction, in one session on the routed database:

.. code-block:: text

    net30800 (place30804/Y BUFx6f -> u_part2, u_part3 cmd_store_data[7])
                           wire cap   total    slew at u_part2   wire delay   slack at SS
    placement estimate     39.8 fF    42.7 fF   289.6 ps          91.7 ps      +90.1 ps
    sign-off extraction    83.0 fF    85.9 fF  1450.5 ps         484.0 ps     -299.4 ps
    net30781 (cmd_store_data[0]): 39.8 fF against 65.3 fF of wire

So on the top's long nets the extraction gives about twice the estimate's
capacitance and five times its wire delay. Next: estimate the top's wires with
resistances and capacitances taken from sign-off's extraction of this routed
top, or bound the repairs' wire length, so that placement and tree repairs put
repeaters on such nets, and run the top again from placement.

The picture erne_l1d_routed.png is this run's routed database before the
repair stage (flow/picture.tcl, as ``make flow-erne_l1d-picture`` makes it,
from the base variant's 6_final.odb).

Repair stage
------------

The repair stage (``make flow-erne_l1d-eco NUM_CORES=12``) read sign-off's
parasitics and stopped at its slew list:

.. code-block:: text

    [WARNING STA-0363] pin 'tlb_resp_valid' not found.
    Error: eco.tcl, 95 TypeError in method 'sta_to_db_net', argument 1 of type 'Net *'

The port ``tlb_resp_valid`` was over the slew limit and was looked up as an
instance pin. From 2c633fd a port violator is taken by its net; the list's
code, run on this routed database with sign-off's SS parasitics, found 193
nets over the limit, the port's net among them. The stage was started again
on 2c633fd. The partition's repair ran first, since its inputs include the
changed script (13 slew repairs, as before); its abstract was rebuilt, and the
top's floorplan and tree stages, whose inputs include the partition's LEF and
Liberty views, stayed up to date, so those views came out the same. The top's
final stage ran again on the partition's new stream, and the top's repair
stage had not ended when these records were written. The partition was not
signed off again on 2c633fd.
