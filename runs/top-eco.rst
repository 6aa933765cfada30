Top repair on the routed database
=================================

The routed top of RTL 49766a3 (top-route.rst, sign-off in top-signoff.rst)
missed hold at both corners and the slew limit at the slow corner. Its layout
was repaired by the partition's repair stage (``flow/eco.tcl``, partition-eco.rst)
as the top's eco variant: ``make flow-erne_l1d-eco NUM_CORES=4``, run as the
stage's own command on a build folder holding copies of the routed top's
``6_final.odb``, ``6_1_fill.sdc`` and ``5_route.sdc``, the partition's final
views and stream (those that the top's sign-off read), and the SPEF files of
the top's sign-off run as the route's parasitics. Setup is not repaired: its
misses at SS are in the three broadcast cones that the RTL has since
registered.

Timing with sign-off's parasitics
---------------------------------

The stage reads sign-off's SPEF for each corner and the flow's constraints,
which leave ``scan_en`` and ``test_mode`` free. It read the route as sign-off
did:

.. code-block:: text

    eco signoff: slow min slack -125.8 ps at u_coalescer.accept_data[55]$_DFFE_PP_/D
    eco signoff: slow max slack -251.4 ps at u_l2req_queue.queue_mask[5][14]$_DFFE_PP_/D
    eco signoff: slow 1574 endpoints short of hold
    eco signoff: fast min slack -105.4 ps at u_coalescer.accept_data[55]$_DFFE_PP_/D
    eco signoff: fast 2288 endpoints short of hold

Sign-off had -118.3 ps at SS and -101.9 ps at FF on the same register, 1,555
and 2,280 endpoints short, setup -251.4 ps, and the same 163 pins over the
slew limit. The shift mode's miss is in these constraints too. With every
clock gate free, the gates pass the clock as they do held open in shift, and
the first endpoint of the hold repair was the one that sign-off gave in shift
at FF, with the same slack:

.. code-block:: text

    [INFO RSZ-0046] Found 1053 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -93.534 | -11022.185 | issue_page[21]$_DFFE_PP_/D
    fail hold/shift/FF -0.093534 ns (at least 0), probe_page[21]$_DFFE_PP_/QN to issue_page[21]$_DFFE_PP_/D

The shift constraints themselves were not read in the repair. OpenROAD's
modes (``define_scene -mode``) were tried on the partition's database: reading
a second SDC into a new mode left the first mode's scenes without paths, and
timing before the second SDC was read stopped with a segmentation fault in
``Sdc::clkDisabledByHpinThru``.

Edits
-----

- Slews: 115 nets, each over the limit at some pin, got a BUFx12f at the
  driver. Their drivers are 80 placement buffers of x2 to x6, 15 return
  outputs of the partitions, 9 inverters, 8 x1 scan flops and 3 inputs.
- Hold at the inputs: the request-input registers are clocked up to 93 ps (FF)
  after the mean arrival that the port budgets count from, and 1,628 of the
  1,730 data inputs were under the 8 ps margin. One BUFx2 adds about 11 ps at
  FF. The partition's chains grow one buffer at a time and time the port again
  after each, and at the top the path searches alone had not ended after 20
  minutes. Each port now takes, in rounds, the buffers that its own slack over
  both corners asks for at 11 ps each, bounded by its setup slack at 30.8 ps
  each and by 12 buffers. Round 1 put 11,737 buffers at 1,628 inputs, round 2
  21 at 17.
- Hold inside: ``repair_timing -hold`` with 8 ps of hold margin and 20 ps of
  setup margin put 2,254 buffers on 1,053 endpoints, none was left for the
  buffers at data pins.

.. code-block:: text

    eco repaired: slow min slack 10.9 ps at u_utlb.answer_ppn[5]$_DFF_P_/D
    eco repaired: slow 0 endpoints short of hold
    eco repaired: fast min slack 8.0 ps at u_coalescer.accept_data[275]$_DFFE_PP_/D
    eco repaired: fast 0 endpoints short of hold

Earlier starts of the stage stopped at its first report, which took the
single path of the partition's one clock and got one for each of the top's
two, at a slew net that an input drives, and in the path searches of the
chains; each is mended in the script.

With every placed cell locked, the legalizer found no site within its default
reach (27 um) for 245 chain buffers at the pin edge, and stopped
(``DPL-0036``). The top's stage gives it 100 um, and the 15,301 cells left
unlocked (14,127 of them new) then moved 36.5 um at most, with the half-perimeter wire length up 10%
(1,416,261 to 1,551,641 um). 19,643 nets lost their wires.

Route
-----

``global_route -end_incremental`` (congestion allowed, no layer reserve, as in
the partition's stage) took about 95 minutes on one thread, in FastRoute's
maze routing, and ended with congestion:

.. code-block:: text

    eco: 19643 nets routed again
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Detailed routing started at 07:31 and was in its pin access at this record's
hand-off, so the flow's extraction, the final report and the stream were not
reached and the repaired layout has no sign-off figures. The whole partition
stage took 35 to 44 minutes.

Step times, 4 threads under ``nice -n 10``, on a machine shared with other
flow runs:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - load, sign-off's SPEF for SS and FF, constraints, first report
     - 4.5 min
   * - slew buffers, incremental global route opened
     - under 1 min
   * - port chains, two rounds
     - 0.5 min
   * - ``repair_timing -hold``
     - 5 min
   * - legalization, nets to route again
     - 2.5 min
   * - ``global_route -end_incremental``
     - about 95 min
   * - ``detailed_route``
     - not ended at hand-off

.. list-table::
   :header-rows: 1

   * - figure
     - route, sign-off
     - repaired, flow (new nets estimated)
     - repaired, sign-off
   * - setup, func, SS
     - -251.4 ps (7,072 endpoints)
     - -251.4 ps
     - not run
   * - hold, func, SS
     - -118.3 ps (1,555)
     - +10.9 ps (0)
     - not run
   * - hold, func, FF
     - -101.9 ps (2,280)
     - +8.0 ps (0)
     - not run
   * - setup, shift, SS
     - +580.8 ps
     - not timed
     - not run
   * - hold, shift, SS
     - -88.5 ps (1,006)
     - not timed (the repair's constraints read it as in func)
     - not run
   * - hold, shift, FF
     - -93.5 ps (1,956)
     - not timed
     - not run
   * - slew pins over 320 ps, SS
     - 163 (worst 409 ps)
     - 0 (``report_check_types -violators`` empty)
     - not run
   * - capacitance pins over, SS
     - 0
     - 0
     - not run
   * - cells added
     - --
     - 14,127 (115 BUFx12f, 14,012 BUFx2)
     - --

The route's sign-off figures are those of top-signoff.rst, the shift figures
from its run on the corrected shift constraints. The flow's figures after the
repair time the new nets from placement before legalization, at their
drivers' places, so they leave out the chains' wires after the legalizer
spread them (up to 36.5 um).

Every new net is routed anew, so the repaired layout needs sign-off's
routing, DRC and LVS as well as ``--only parasitics,slack,electrical`` (in the
full run of top-signoff.rst on 8 threads, routing took 34 minutes, DRC 46 and
LVS 13, and parasitics with slack about 9 each). Not checked: the repaired
layout's route, DRC, LVS and every sign-off item, the shift constraints in the
repair itself, the 1,174 unlocked cells that are not new (the script locks only
cells placed as PLACED),
and the setting ``PART_VIEWS`` of the stage for a top started on early
partition views. The partition's stage is unchanged where
``ECO_PORT_DELAY_FAST`` is unset, but its inputs changed, so make will run it
again.

Eleven thousand chain buffers come from clocking the request-input registers
late against the mean. At the tree stage with placement parasitics, a top built
on the partition's final views had hold at -39.6 ps on 49766a3, against
-80.6 ps on the tree-stage views (top-tree-final-views.rst, top-route.rst), so a
top laid out on the final views should need far fewer.
