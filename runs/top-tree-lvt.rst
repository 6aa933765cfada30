Top tree on LVT buffers and a deeper south strip
================================================

These runs took the top of the frozen RTL with every listed change (the RTL of
fa8628b, unchanged since) from synthesis to global route on a new build
machine, on the partition's final views of 71cbef7 (signed off, see the
partition's record). Each was built from the committed files of the commit
named, in a clean worktree, with ``make flow-erne_l1d-grt NUM_CORES=8``, or
as a trial to the tree stage with ``make flow-erne_l1d-cts NUM_CORES=4`` in a
build folder of its own that started from a copy of the first run's stages.
Timing figures are from the flow's own logs (placement parasitics, the
flow's slow and fast corners) or from a separate OpenROAD session on the
tree stage's database with the functional sign-off constraints, placement
parasitics and the clock wires as M5, one corner at a time. Nothing here was
routed in detail, so no figure is a sign-off figure.

Partition tree on LVT buffers
-----------------------------

The tree builder picks BUFx24 of the first threshold voltage, RVT, for both
levels. At SS an LVT BUFx24 drives 60 fF in 52 ps against 68 ps, and the
derates take 10% of every diverged clock path, so both levels were given
``CTS_BUF_LIST = BUFx24_ASAP7_75t_L`` (5e1dbb3). On the partition it cost
more than it gave, at the tree stage and at SS:

.. list-table::
   :header-rows: 1

   * - partition tree
     - RVT (71cbef7, as signed off)
     - LVT (5e1dbb3)
   * - register clock latency
     - 249.8 to 400.0 ps
     - 240.2 to 361.6 ps
   * - hold buffers after the tree
     - 1,738
     - 3,312
   * - worst setup after the tree
     - +101.3 ps
     - +52.1 ps

The data macros are clocked one buffer level ahead of the registers around
them, which gives their inputs the 50 ps of hold that they need, and the
faster level left most of that to hold buffers (the last endpoint repaired
was ``u_macro/wd_in[54]``). The partition went back to RVT buffers (71cbef7)
and the top kept the LVT ones.

Top of 71cbef7
--------------

Two changes went into this run besides the LVT tree. At placement the setup
repair takes the inferred clock gates' clock pins 100 ps early (13a18b4),
because after the tree each gate drives its registers directly and an ICGx1
into 24 registers takes about 140 ps at SS. On fa8628b the gate enables met
setup at placement and missed it by up to 230 ps after the tree.

.. code-block:: text

    resize: 375 inferred clock gates clocked 100 ps early
    [INFO RSZ-0094] Found 394 endpoints with setup violations.
        0* | ... | -67.269 | ... | 394 | u_coalescer.accept_sector_pairs\[94\]$_DFFE_PP_/D
     final | ... |  20.037 | ... |   0 | u_coalescer.accept_sector_pairs\[46\]$_DFFE_PP_/D
    gate clocks: clk_core mean arrival 719.8 ps at slow
    [INFO RSZ-0094] Found 1169 endpoints with setup violations.
        0* | ... | -171.956 | ... | 1169 | _179387_/ENA
     final | ... |  -84.517 | ... |  998 | u_coalescer.accept_sector_pairs\[69\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 3310 endpoints with hold violations.
        0 | ... | -160.523 | -159716.812 | u_coalescer.accept_address[2]$_DFFE_PP_/D
    final | ... | -154.082 |   -1475.427 | u_coalescer.accept_address[161]$_DFFE_PP_/D
    cts: 5019 hold buffers after the tree

.. list-table::
   :header-rows: 1

   * - after the tree
     - a23eae3 (RVT tree)
     - 71cbef7 (LVT tree)
   * - mean register clock arrival, SS
     - 806.9 ps
     - 719.8 ps
   * - setup before and after the repair (300 moves)
     - -230.6 to -96.2 ps, 1,303 endpoints
     - -172.0 to -84.5 ps, 998 endpoints
   * - hold after the repair, worst and TNS
     - -119.0 ps, -1.9 ns
     - -154.1 ps, -1.5 ns
   * - hold buffers
     - 5,512
     - 5,019

The worst setup groups after the repair at SS, and every hold miss left at FF
(separate session, functional constraints):

.. code-block:: text

    setup, SS   count   worst   startpoint -> endpoint
                   14   -87.3   req_addr -> u_coalescer.accept_address
                  143   -79.1   shootdown_flush -> tlb_ppn
                    1   -74.1   issue_store -> an inferred gate's ENA
                   89   -70.0   u_coalescer.entry_step -> issue_line_address
                  113   -68.2   req_addr -> u_coalescer.accept_sector_pairs
                   75   -65.9   compare_store_slot -> u_part3/cmd_store_data
    hold, FF       21   -94.6   req_addr -> u_coalescer.accept_address
                    1   -27.8   u_utlb.entry_ppn -> tlb_ppn
                    2    -6.2   entry_set -> u_shootdown.alloc_staged_set

The input paths are the worst of both kinds, for two reasons that the paths
show. An address bit drives its register and the lane-pair compares, 16 pins
and 39 fF, from the specification's BUFx2 driver, with 306 ps of slew and
131 ps of delay at SS; the hold buffers on such a net (HB4xp67) then take 160
to 232 ps each at SS, so hold repair at FF costs setup at SS. And the
registers behind one inferred gate (``_179392_``, request addresses) were
clocked about 49 ps after the mean, past the end of a chain of twelve delay
buffers that the tree builder had added.

Global route ran two rounds of 30 extra iterations (the second after the
clock nets' non-default rules were dropped) and was stopped. The congestion
reports put the overflow in the bottom 20 um of the spine, above the south
pins:

.. code-block:: text

    report          boxes   overflow   horizontal   vertical   y 0-10 um   y 10-20 um
    iteration 5     2,529      5,139          616      1,913       1,521          916
    iteration 25    4,330      6,197        1,828      2,502       1,971        1,257

In the spine between x = 100 and 230 um, cells covered 88% of the first
10 um after the tree (1,142 of 1,300 um2: port registers 597, logic 276,
clock cells 155, hold buffers 111) and 63% of the next 10 um. The port
registers stood at every second free slot of a strip 11.07 um deep, and the
placer and the repairs filled the rest.

Trials at the tree stage
------------------------

Two changes were tried on the same placement before the next run.

Inferred gates moved in two passes onto nets of at most 12 loads (84e62d6),
since the first pass had put eleven gates on the last net of one delay chain
(17 loads, 59 fF): setup -86.0 ps after the repair, hold -148.4 ps at SS with
TNS -0.40 ns and 5,077 hold buffers in the flow's figures, and hold -114.0 ps
at FF in the separate session against -94.6 ps. The request-address
registers stayed about 49 ps late. No gain either way, and the change stays
in the flow.

Placement repaired to a margin of 80 ps instead of 20, and the setup repair
after the tree run over every endpoint with no bound, on 84e62d6:

.. code-block:: text

    [INFO RSZ-0094] Found 1626 endpoints with setup violations.
     final | ... |  15.222 | ... | 677 | _179048_/ENA
    [INFO RSZ-0094] Found 964 endpoints with setup violations.
     final | ... | -54.268 | -54538.4 | -6816.6 | 368 | u_coalescer.accept_sector_pairs\[69\]$_DFFE_PP_/D
    Took 1611 seconds: repair_timing ... -setup -max_buffer_percent 40 -verbose
    [INFO RSZ-0046] Found 3067 endpoints with hold violations.
     final | ... | -136.494 | -3931.180 | u_coalescer.accept_address[161]$_DFFE_PP_/D
    cts: 4775 hold buffers after the tree

The unbounded repair took 27 minutes and left 368 endpoints with TNS
-6.8 ns, against 998 and -31 ns after 300 moves; what it left is the input
paths into the pair compares.

Top of 9907c0d: deeper south strip
----------------------------------

The next run (9907c0d, with the two-pass gate moves) placed the port
registers at every third free slot, so the south strip became 16.74 um deep
(11.07 um before) and the north strip 5.67 um, within the specification's
30 um of the pins, and repaired placement to a margin of 80 ps. The setup
repair after the tree was still bounded to 300 moves.

.. code-block:: text

    port registers: south strip 16.74 um deep
    gate clocks: clk_core mean arrival 758.1 ps at slow
    [INFO RSZ-0094] Found 966 endpoints with setup violations.
     final | ... | -84.768 | -68984.7 | -15933.9 | 567 | u_coalescer.accept_sector_pairs\[84\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 3353 endpoints with hold violations.
     final | ... | -119.725 | -2492.006 | u_coalescer.accept_address[261]$_DFFE_PP_/D
    cts: 4737 hold buffers after the tree

Global routing overflow, from the congestion reports of the first 30 extra
iterations:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - 71cbef7, strip at every second slot
     - 9907c0d, strip at every third slot
   * - 5
     - 5,139 (2,529 boxes)
     - 1,458 (932 boxes)
   * - 10
     - 5,156
     - 818
   * - 15
     - 5,179
     - 678
   * - 20
     - 4,048
     - 694

What is left lies in the first 10 um above the south pins, now mostly on
horizontal layers. Since 15 more iterations gained nothing, global route was
set to stop after 15 and hand what overflow is left to detailed routing
(9125321, ``-allow_congestion``). The router still went on: after each round
of 15 it took the non-default rule (double spacing) off one clock net and began
another, and the overflow stayed between 678 and 756:

.. code-block:: text

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__096119__split33
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__096119__split96
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__096119__split26

Every net that it picked is a root net of a copy of the request-address
registers' inferred gate in the south strip. The run was stopped in its
fourth round, after about 45 minutes, and detailed routing was not reached.
The clock nets' double spacing in the strip is the next cause to look at.

Trial of 0c604a3: input buffers and the unbounded repair
---------------------------------------------------------

On the placement of the deeper strip, every input with more than four loads
got a BUFx4 before its loads (538 inputs), placement was repaired to 80 ps and
the setup repair after the tree ran with no bound (21 minutes):

.. code-block:: text

    resize: 538 inputs buffered
     final | ... |  15.150 | ... | 652 | _179048_/ENA
    gate clocks: clk_core mean arrival 756.9 ps at slow
    [INFO RSZ-0094] Found 931 endpoints with setup violations.
     final | ... | -45.261 | -53280.4 | -6267.2 | 363 | u_coalescer.accept_sector_pairs\[108\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 3208 endpoints with hold violations.
     final | ... | -137.124 | -917.450 | u_coalescer.accept_address[344]$_DFFE_PP_/D
    cts: 4703 hold buffers after the tree

After the hold repair, in a separate session at SS, the register-to-register
paths are within -44.3 ps (``u_coalescer.entry_step`` to
``u_fill_input.offered_match``) and the inputs are the worst again:

.. code-block:: text

    setup, SS   count    worst   startpoint -> endpoint
                  118   -104.7   req_addr -> u_coalescer.accept_sector_pairs
                   84   -104.3   req_addr -> u_coalescer.accept_line_pairs
                   26    -58.4   req_data -> u_coalescer.accept_data
                   17    -56.8   req_addr -> u_coalescer.accept_address
                   50    -42.5   req_valid -> the request registers' inferred gate
    hold, FF       18    -88.1   req_addr -> u_coalescer.accept_address

The hold repair put its buffers on the nets that an address bit shares with
the pair compares, and took their setup from -45 ps to -105 ps at SS. The
hold buffers belong on the register's own branch, after the input buffer, as
the repair on the routed database places its chains; that is not yet in the
tree stage.

Input chains at the registers' pins
-----------------------------------

The tree stage now gives each input register that misses hold its own chain of
HB4xp67 cells at its data pin before the resizer's hold repair (ac3efc3). Its
first run crashed after the setup repair (signal 11 in
``sta::Properties::getProperty``), because the script asked a register's setup
slack while it still walked the failing paths, and the timing update freed
them; 81662a3 takes the endpoints first. The corrected chains were run once in
a separate session on the tree of the 0c604a3 trial, after its own hold
repair, at SS: 17 delay cells in two rounds took the worst input hold from
-120.4 ps to +12.7 ps.

The tree stage of 81662a3 was then run as a trial on the 0c604a3 trial's
placement (``make flow-erne_l1d-cts NUM_CORES=4``):

.. code-block:: text

    final | ... | -45.261 | -53280.4 | -6267.2 | 363 | u_coalescer.accept_sector_pairs\[108\]$_DFFE_PP_/D
    cts: round 1 of the input chains, 1724 delay cells
    cts: round 2 of the input chains, 1225 delay cells
    cts: round 3 of the input chains, 630 delay cells
    [INFO RSZ-0046] Found 1484 endpoints with hold violations.
    final | ... |  10.022 |   0.000 | u_store_buffer.data[933]$_DFFE_PP_/SI
    cts: 5143 hold buffers after the tree

Hold is met in the flow's timing, and in separate sessions +27.1 ps at SS and
-4.1 ps at FF on one request-address register. Setup at the inputs fell
instead, at SS:

.. code-block:: text

    setup, SS   count    worst   startpoint -> endpoint
                  117   -118.4   req_addr -> u_coalescer.accept_sector_pairs
                   41   -104.4   req_data -> u_coalescer.accept_data
                   29   -101.6   req_addr -> u_coalescer.accept_address
                   86    -97.5   req_addr -> u_coalescer.accept_line_pairs
                    2    -51.8   tlb_req_ready -> an inferred gate's ENA

The chains keep 20 ps of setup as they are built, but each HB4xp67 that adds
about 38 ps at FF adds 100 to 230 ps at SS, so the input registers' window
(hold at FF against setup at SS, both counted from the mean arrival) does not
hold three of them. The input registers need less hold delay (their clocks on
the mean, less diverged latency) or delay with a smaller spread between the
corners (the eco stage's BUFx2 chains, about 11 ps at FF and 28 ps at SS);
neither is done.

Clock nets' spacing in the strip
--------------------------------

Global route of the 0c604a3 trial's tree was run as a trial with the clock
nets below the inferred gates taken off the double spacing rule (84ec566,
2,172 nets, 110 keep the rule), by ORFS's own ``do-5_1_grt`` in the trial's
build folder. The overflow rose instead of falling:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - 9907c0d
     - 0c604a3 trial with 84ec566
   * - 5
     - 1,458
     - 7,072
   * - 10
     - 818
     - 6,015

The two differ in more than the rule: the trial's placement has the 538 input
buffers, which the resizer put among their loads in the strip, and the
unbounded setup repair's cells. Cells cover about the same share of the first
10 um above the south pins (86% on 9907c0d, 87% on the trial) and more of the
next 10 um (68% against 73%), and the input buffers add a wire from each pin
to its buffer up to 22 um inward. Which of them raised the overflow was not
separated; the input buffers are the likelier cause, and their place (at the
pin, or no buffer and a stronger repair) is the next thing to judge at global
route. The trial was stopped in its second round.

Comparison
----------

.. list-table:: After the tree, flow figures (setup before the hold repair)
   :header-rows: 1

   * - run
     - setup WNS, TNS, endpoints
     - hold WNS, TNS
     - hold buffers
     - overflow after 15 iterations
   * - a23eae3 (RVT tree)
     - -96.2 ps, -93.2 ns, 1,303
     - -119.0 ps, -1.9 ns
     - 5,512
     - not known
   * - 71cbef7
     - -84.5 ps, -31 ns, 998
     - -154.1 ps, -1.5 ns
     - 5,019
     - 5,179
   * - 84e62d6 trial
     - -86.0 ps, -31 ns, 1,005
     - -148.4 ps, -0.4 ns
     - 5,077
     - not run
   * - 84e62d6 trial, margin 80, unbounded
     - -54.3 ps, -6.8 ns, 368
     - -136.5 ps, -3.9 ns
     - 4,775
     - not run
   * - 9907c0d
     - -84.8 ps, -15.9 ns, 567
     - -119.7 ps, -2.5 ns
     - 4,737
     - 678
   * - 0c604a3 trial
     - -45.3 ps, -6.3 ns, 363
     - -137.1 ps, -0.9 ns
     - 4,703
     - 6,015 after 10 (with 84ec566)
   * - 81662a3 trial (input chains at the registers' pins)
     - -45.3 ps, -6.3 ns, 363 (-118.4 ps at the inputs after the chains)
     - +10.0 ps, 0 (flow); -4.1 ps at FF
     - 5,143
     - not run

Not run: the tree stage of 0c604a3 in the flow's own build (its trial is the
figure above), the shift mode at any of these trees, and every check of the
routed top.
