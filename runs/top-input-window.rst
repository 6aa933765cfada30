Top input window and south strip
================================

These runs took the top of the frozen RTL (the RTL of fa8628b, unchanged since)
on the partition's final views of 71cbef7 (signed off) from the floorplan on.
Each flow run was made in a clean worktree of the commit named with
``make flow-erne_l1d-final NUM_CORES=8`` or ``make flow-erne_l1d-grt
NUM_CORES=8``; a trial was made with ``make flow-erne_l1d-cts NUM_CORES=6`` in
a build folder of its own that started from a copy of the first run's placed
stages, with the local change named. Timing figures are from the flow's own
logs (placement parasitics, the flow's slow and fast corners in one session),
or from a separate OpenROAD session on the tree stage's database with the
functional sign-off constraints read once the parasitics were estimated,
placement parasitics and the clock wires as M5, one corner a session.
Nothing here was routed in detail, so no figure is a sign-off figure.

The input window
----------------

The port budgets count from the registers' mean clock arrival, and the
derates take 5% of both the reference register's and the capturing
register's latency, with no common path credited between them. On the tree
of 04753aa the mean was 424.9 ps at FF and 705.7 ps at SS. The hold check of
``req_data[505]`` at FF, one corner alone:

.. code-block:: text

    reference register u_miss_table.issued[5], early        395.8 ps
    req_data[505], two HB4xp67 chain cells (38.1, 36.9)     477.0 ps arrival
    u_coalescer.accept_data[505]/CLK, late                  463.1 ps
    uncertainty 8.0, library hold -9.1                      462.1 ps required
    slack                                                   +15.0 ps

So an input register 16 ps after the mean at FF needs about 66 ps of delay
there, of which the derates make 43 ps. At SS the same input has about 410 ps
of its 550 ps after the input delay, and one HB4xp67 in these chains takes
140 to 168 ps at SS. An earlier trial's third chain cell at
``accept_data[385]`` (81662a3) took its hold at FF from +56 to +117 ps and its
setup at SS to -94 ps, because the chain rounds counted setup before the cell
was added.

Top of 04753aa
--------------

Three changes went in together (04753aa): no input buffers (the 538 BUFx4 of
0c604a3, which the trial's global route had put among their loads in the
strip), input chain cells added only where setup keeps 20 ps after the cell
(counted as 180 ps at SS), and the port registers at every fourth free slot,
so that the south strip became 20.79 um deep (16.74 um before) and the north
strip 7.02 um.

.. code-block:: text

    gate clocks: clk_core mean arrival 705.5 ps at slow
    [INFO RSZ-0094] Found 1179 endpoints with setup violations.
           0* | ... | -180.077 | ... | 1179 | _179392__split84/ENA
       final | ... |  -64.546 | -43087.7 | -2614.7 | 163 | u_coalescer.accept_sector_pairs\[72\]$_DFFE_PP_/D
    Took 2391 seconds: repair_timing ... -setup -max_buffer_percent 40 -verbose
    cts: round 1 of the input chains, 1738 delay cells
    cts: round 2 of the input chains, 1280 delay cells
    cts: round 3 of the input chains, 305 delay cells
    [INFO RSZ-0046] Found 2008 endpoints with hold violations.
       final | ... |  -3.692 |  -5.814 | u_coalescer.accept_line_pairs[98]$_DFFE_PP_/D
    cts: 5410 hold buffers after the tree

In separate sessions after the tree: setup -127.4 ps at SS (TNS -8.7 ns),
all of the worst at the request inputs, and hold -0.5 ps at FF:

.. code-block:: text

    setup, SS   count    worst   startpoint -> endpoint
                   56   -127.4   req_addr -> u_coalescer.accept_address
                  113   -121.4   req_addr -> u_coalescer.accept_sector_pairs
                   74   -102.6   req_addr -> u_coalescer.accept_line_pairs
                   16    -38.7   req_data -> u_coalescer.accept_data
                    2    -31.6   tlb_req_ready -> an inferred gate's ENA
                   12    -28.0   issue_line_address -> tlb_ppn
    hold, FF        1     -0.5   req_addr -> u_coalescer.accept_line_pairs

The register-to-register paths are within -31.6 ps. Of the resizer's 2,087
hold buffers, 604 went on input nets (req_data 358, req_addr 194): the chain
guard left the inputs whose setup was under 200 ps to the resizer, which put
the delay on the net that an address bit shares with the pair compares. One
such register, ``accept_address[103]``, had one chain cell, 97 ps of hold at FF
and 267 ps at SS, and missed setup by 87.5 ps.

The south strip was no emptier: between x = 100 and 230 um cells covered 86%
of the first 10 um (port registers 408 um2, logic 424, hold cells 167, clock
cells 119) and 71% of the next 10 um. Global route (6 minutes of pin access, then the
extra iterations at about 2 minutes each) overflowed more than on 9907c0d:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - 9907c0d (every third slot)
     - 04753aa (every fourth slot)
     - 58cf3b3 (04753aa's tree, no clock net with double spacing)
   * - 5
     - 1,458
     - 3,390
     - 3,176
   * - 10
     - 818
     - 2,642
     - 2,468
   * - 15
     - 678
     - not reached in the first round
     - 2,306

In every run the overflow lies in the first 20 um above the south pins (1,502
and 720 of 2,306 on 58cf3b3), most at x = 100 to 140 um, on horizontal and
vertical layers alike; its reports name the request address nets, which run
across the lanes to the pair compares. The run with the port registers at
every third slot and the same changes (a trial) was stopped during its tree
stage, so the deeper strip and the 3,323 chain cells in it are not separated.
After its first 14 iterations the router of 04753aa took the double spacing
off ``clknet_0_clk_return`` and began a second round of 15; it was stopped.

Global route without double spacing
-----------------------------------

58cf3b3 takes the non-default rule off every clock net before global routing
(2,266 nets), and it removed 162 chain cells before the route where their
register missed setup and hold kept its margin at both corners without them
(104 were put back). Global route then ended in 19 minutes with an overflow
of 2,306 and no further round, but the stage's own ``repair_design`` stopped
at once:

.. code-block:: text

    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:18:57
    repair_design -verbose
    [ERROR EST-0104] inconsistent parasitics state

The hook had estimated placement parasitics to time the chains before the
router ran; the trim was taken out again (0e4a3af) and the stage run again on
the same tree. Its global route ended after 19.7 minutes with an overflow of
2,485 (1,612 in the first 10 um above the south pins, 783 in the next 10 um),
and the stage's repair_design then found 242 slew violations and inserted 396
buffers in 231 nets. The incremental global route that follows it had not
ended after 17 minutes and was stopped: at that pace, with the overflow left
in the strip, detailed routing (about 2 hours 40 minutes at 12 threads on the
uncongested route of cc3fc4d, top-route.rst) could not have ended and been
signed off inside this working session, so no detailed route was started.

Input registers ahead of the mean (trial)
-----------------------------------------

On the placement of 04753aa, the tree stage of 58cf3b3 was run as a trial
with the gates of registers that take an input pin directly aimed 25 ps
before the mean at SS (1,638 such registers). The split copies of the
request-address gate moved to nets about 12 to 41 ps before their target.

.. code-block:: text

       final | ... | -81.133 | -44652.2 | -4078.7 | 236 | u_coalescer.accept_sector_pairs\[116\]$_DFFE_PP_/D
    cts: round 1 of the input chains, 1652 delay cells
    cts: round 2 of the input chains, 1090 delay cells
    cts: round 3 of the input chains, 123 delay cells
       final | ... |  -1.935 |  -1.935 | u_coalescer.accept_line_pairs[16]$_DFFE_PP_/D
    cts: 4721 hold buffers after the tree

In separate sessions: setup -131.1 ps at SS (TNS -7.5 ns) and hold -1.0 ps at
FF; ``req_data`` to ``accept_data`` went from -38.7 to -5.2 ps, and the pair
compares got worse:

.. code-block:: text

    setup, SS   count    worst   startpoint -> endpoint
                  111   -131.1   req_addr -> u_coalescer.accept_sector_pairs
                   18   -123.8   req_addr -> u_coalescer.accept_address
                   74   -114.3   req_addr -> u_coalescer.accept_line_pairs
                    1    -61.4   u_compare.compare_probe_bank -> a tag macro
                   43    -26.0   req_valid -> the request registers' gate
                    1     -5.2   req_data -> u_coalescer.accept_data

The worst path has no hold cell at all:

.. code-block:: text

    reference register u_coalescer.accept_mask[47], late          750.7 ps
    input delay                                                   450.0
    req_addr[538], 16 loads, 39.8 fF, BUFx2 driver, slew 317 ps   124.9
    XNOR2, AND4, AND5, AND4, AND5, BUFx6f, AND3                   357.6
    arrival                                                      1683.2 ps
    accept_sector_pairs[116]/CLK, early (49 ps before the mean)  1619.5 ps
    uncertainty 30.0, library setup 37.4                         1552.1 ps required
    slack                                                        -131.1 ps

The pair compare registers share the request-address gate's copies with the
address and data registers, so the early clock took 25 ps or more from paths
that run six gates from a slow pin net. The copies are made by location alone.

Gates of their own for the input and compare registers (trial)
--------------------------------------------------------------

The tree stage then split each inferred gate by kind before location: the
registers that take an input pin directly, the lane-pair compare registers,
and the rest, each kind in copies of at most 24 registers; the input
registers' copies aim 25 ps before the mean and the compare registers' 25 ps
after it (a trial on the placement of 04753aa, with 0e4a3af and the local
change). The mean arrival came out at 769.0 ps at SS, against 705.7 ps on
04753aa.

.. code-block:: text

       final | ... | -56.332 | -43998.0 | -3064.5 | 168 | _179392__split68/ENA
    cts: round 1 of the input chains, 1617 delay cells
    cts: round 2 of the input chains, 1045 delay cells
    cts: round 3 of the input chains, 79 delay cells
       final | ... | -19.302 | -66.138 | u_coalescer.accept_line_pairs[118]$_DFFE_PP_/D
    cts: 4753 hold buffers after the tree

In separate sessions: setup -113.7 ps at SS (TNS -6.4 ns), hold -24.4 ps at FF
at the pair compares, which are now clocked after the mean:

.. code-block:: text

    setup, SS   count    worst   startpoint -> endpoint
                  106   -113.7   req_addr -> u_coalescer.accept_sector_pairs
                   16   -111.5   req_addr -> u_coalescer.accept_address
                   65    -90.1   req_addr -> u_coalescer.accept_line_pairs
                   61    -52.6   req_valid -> the request registers' gate
                    6    -38.2   req_data -> u_coalescer.accept_data
    hold, FF       21    -24.4   req_addr -> u_coalescer.accept_line_pairs
                    8    -10.4   req_addr -> u_coalescer.accept_sector_pairs

Its worst path carries one of the resizer's hold buffers on the address net
that the compares share with the address register (``hold44334``, 171 ps at
SS); the capturing register stands at the mean, and without that buffer the
path would have about 57 ps to spare. The chain rounds leave an input register
to the resizer where its setup is under 200 ps before the cell, and the
resizer puts the delay on the shared net.

South strip kept free during global placement (trial)
-----------------------------------------------------

On 0e4a3af with a local change, the floorplan put a placement blockage over
the spine's south strip (20.79 um deep, the port registers FIRM in it), and
the global placement hook removed it afterwards, so that the global placer put
no other cell there and the legalizer and the repairs could. After placement
repair (margin 80 ps, ideal clocks), between x = 100 and 230 um:

.. list-table::
   :header-rows: 1

   * - after placement repair
     - 04753aa
     - strip kept free (trial)
   * - cells in the first 10 um above the south pins
     - 826.7 um2 (64%)
     - 481.0 um2 (37%)
   * - cells in the next 10 um
     - 703.2 um2 (54%)
     - 392.9 um2 (30%)
   * - repair's worst slack, endpoints under the margin
     - +15.6 ps, 894
     - +29.3 ps, 439

Buffers at the request pins (trial)
-----------------------------------

On the global placement of 04753aa with 0e4a3af and a local change, each
input with more than four loads got a BUFx4 at its pin, 1 um inside the core
(540 inputs), before the placement repair, and the tree stage's hold repair
was to leave the nets that these buffers drive alone (dont_touch) so that
hold delay stays on the registers' own pins. Placement repair (margin 80 ps,
ideal clocks) ended at +36.0 ps with 548 endpoints under the margin (+15.6 ps
and 894 on 04753aa). After the tree the setup repair's worst endpoint was a
register-to-register path (``u_fill_input.offered_match``, then
``req_ready``) rather than an input, at about -56 ps with all 1,140 failing
endpoints still open after 3,200 moves; the stage had not ended when these
records were written, so no tree-stage figure of this trial is given.

The tree stage of the strip trial was started on its placement. After the
tree the mean arrival was 715.7 ps at SS (705.7 ps on 04753aa), and 1,009
endpoints missed setup before the repair, worst -238.6 ps at a copy of the
request registers' gate (1,179 and -180.1 ps on 04753aa), with StTNS -66.9 ns
against -75.1 ns. Its setup repair had not ended when these records were
written, and its global route was not run.
