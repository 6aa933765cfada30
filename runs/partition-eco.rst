Partition repair on the routed database
=======================================

The first sign-off of the routed partition (partition-route-2.rst) left hold
-21.9 ps at SS on 220 input paths and 16 pins over the slew limit. The repair
stage (``flow/eco.tcl``, ``make flow-erne_l1d_part-eco``) times the routed
database with extracted parasitics and repairs it there. Its first versions
failed in three ways before a repaired layout came out:

- ``global_route -start_incremental`` stopped the hold repair with
  ``GRT-0232 Routing congestion too high``; the level's own layer adjustment
  was not applied, and congestion is now allowed while the repair legalizes.
- After ``extract_parasitics`` alone the timer saw no wire parasitics
  (``command_store_mask[17]`` read a 42 ps slew, against 374 ps at sign-off).
  The script now writes the SPEF and reads it back, after which its slews and
  slacks equal sign-off's.
- Detailed routing with the old wires of untouched nets in place took them for
  obstacles of every new route: 281,301 markers at 30% of its first pass and
  629,658 at 80%, rising. Every signal wire is now routed again from a fresh
  global route, which took about 40 minutes on 8 to 10 threads.

Two repaired layouts then went through sign-off (``signoff run
signoff/erne_l1d_part.toml``):

.. list-table::
   :header-rows: 1

   * - round
     - hold margin, slew taken from
     - drivers swapped, buffers added
     - setup (sign-off)
     - hold (sign-off)
     - slew pins at SS
   * - first
     - 20 ps, 320 ps
     - 4 flops to x2; 3 at data pins
     - met
     - -8 ps at SS, -27 ps at FF (75 endpoints)
     - 45
   * - second
     - 30 ps, 256 ps
     - 20 cells; 3 at data pins
     - -86.9 ps at SS (9 endpoints)
     - -10.6 ps at FF (3 endpoints)
     - 62

The full reroute moves hold by up to 35 ps and slews by a fifth, so what the
repair met before it was missed again after it. With the 30 ps margin the
repair put four hold cells (about 360 ps) on the command input
``cmd_lane_word[40]``, which then missed setup by 87 ps. Both rounds passed
equivalence with the scan entries and the bench on the final netlist. The
sign-off of the first round was cut short before its layout checks. The second
round's layout failed them:

.. code-block:: text

   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 86.283 um, ...
   fail rule/M3.S.6: 1096 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   fail rule/V1.M2.EN.2: 9183 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL erne_l1d_part (not signed off): 20 passed; failed: routing, drc, lvs, slack, clocks, electrical

The script wrote the database after the last extraction, which drops the
router's patches, and the DRC markers lie where those patches belong. The
script now writes the database first and applies the flow's list of cells not
to use (the second round used HB4xp67 delay cells, which the flow bars).

Incremental repair
------------------

The full reroute was then dropped for an incremental round, as in the sign-off
tool's guide to closing (section ECOs). The script reads the SPEF that sign-off
extracted from the route, one file for each corner, before the constraints and
again after them, since the port budgets count from the mean clock arrival. Nets
that the repair changes are estimated from placement (``est::set_parasitics_src
placement``), and every other net keeps sign-off's parasitics. Fillers are
removed and ``global_route -start_incremental`` is opened with the level's layer
adjustment. After the edits every cell placed before them is locked, so
``detailed_placement`` moves only new cells. Only nets of new or changed cells,
and nets whose pin count changed, lose their wires. ``global_route
-end_incremental`` and ``detailed_route`` then route those, fillers return and
supplies are connected. A ``DRT-1231`` stop would destroy the named nets' wires
too and route again, which no run needed.

With sign-off's parasitics the flow reads the route within 1.3 ps of sign-off:

.. code-block:: text

   eco signoff: slow min slack -20.6 ps at command_store_data[189]$_DFF_P_/D
   eco signoff: fast min slack -15.9 ps at command_lanes[0]$_DFF_P_/D
   eco signoff: slow 205 endpoints short of hold
   _18370_/A                             320.00  381.24  -61.24 (VIOLATED)

Sign-off read -21.9 ps and -14.6 ps, and the same 16 pins at the same slews. The
flow's own extraction had read -2.8 ps, 19 ps from sign-off. The two picks of
the reference register differ by 1.3 ps (the flow takes the register nearest
the mean at both corners at once, sign-off at each corner alone). The margin
is 8 ps, which covers that and the new nets, whose estimates the route does not
keep exactly.

Slews. The 16 pins lie on four nets, each driven by the QN of an x1 scan flop
and reaching 30 to 70 um. The kit has SDFHx2, SDFHx3 and SDFHx4, but the flow's
list of cells not to use bars every SDF* cell, so the resizer can't size the
flops. The larger flops are also one to six sites wider, so a swap would move
the flop and reroute its clock leaf. A BUFx4 at each QN takes the long net
instead (``insert_buffer -net``), and the flops and their clock wiring stay as
routed.

Third round (first incremental). ``repair_timing -hold`` with the 8 ps margin
put 490 buffers on 347 endpoints, 985 nets lost their wires, and detailed
routing ended with no violation after 5 iterations (34 minutes on 4 threads, 9.9
GB at most, 44 minutes for the stage). Sign-off passed hold, slews, DRC, LVS and
routing, but missed setup on two fill inputs:

.. code-block:: text

   fail setup/func/SS: -0.031618 ns (at least 0), fill_data[73] to fill_write_data[73]$_DFF_P_/D; 2 of 5866 endpoints miss
        1    1.4314    0.0166    0.0056    0.9659 ^ fill_data[73] (in)
        1    1.7412    0.0189    0.0311    0.9971 ^ hold7894/Y (BUFx2_ASAP7_75t_R)
        1    1.6043    0.0179    0.0319    1.0290 ^ hold7458/Y (BUFx2_ASAP7_75t_R)
        1   17.5552    0.1450    0.0750    1.1040 ^ input595/Y (BUFx2_ASAP7_75t_R)
        1   21.8666    0.1803    0.1474    1.2513 ^ hold7459/Y (BUFx2_ASAP7_75t_R)

The repair had placed ``hold7459`` halfway along the 54 um wire from the input
buffer to its register, and estimated 5.2 fF for each half. Routed through the
crowded pin edge (``GRT-0115 Global routing finished with congestion``), the
halves came out at 17.6 and 21.9 fF, and the path lost 197 ps against its
estimate. The least hold, +1.8 ps at FF, was on a register path inside the fill
buffer (``fill_write_data[192]`` to ``u_buffer.g_entry[1].data[192]``). The
route had it at +1.0 ps, and the repair's session read +12 ps after the repair,
although the repaired layout has no new cell on that path. The cause was not
found.

Fix. The delay of an input path goes between the port and its input buffer, as
a chain of BUFx2 beside the pin (up to six a port), so the wires from the input
buffers inward keep their routes. A chain grows while the port's worst hold
slack is under the margin and its worst setup slack is at least 60 ps.
``repair_timing -hold`` then repairs what is left inside, and its hold buffers
may not take a path's setup slack below 60 ps either.

Fourth round. The chains took 456 buffers, the repair inside 23 and the slews
4, and 845 nets lost their wires. Detailed routing ended with no violation after
5 iterations (38 minutes for the stage, 9.7 GB at most). Hold passed at every
corner, but setup missed by 3.8 ps on two command inputs and four input buffers
got slews over the limit:

.. code-block:: text

   fail setup/func/SS: -0.003757 ns (at least 0), cmd_store_data[50] to command_store_data[50]$_DFF_P_/D; 2 of 5866 endpoints miss
        1   34.7694    0.2889    0.0874    1.0527 ^ eco_port_hold_2217625/Y (BUFx2_ASAP7_75t_R)
   fail slew/func/SS: 4 pins over; worst input281/A 0.4147 ns (at most 0.32), input278/A 0.3822 ns (at most 0.32)

Many input buffers stand beside their registers, not beside the pins, so a
chain at the port drives the port's whole wire. The wire itself was routed
around the pin edge. The new net from the chain to ``input281`` has guides over
40 by 52 um for pins 25 um apart, and 34.3 fF where the port's own net had
5.0 fF. The global router kept the level's 18% reserve on every layer while it
routed the repair's nets among the finished routes.

Fix. The repair's nets are routed with no reserve
(``set_global_routing_layer_adjustment`` 0 before ``global_route
-start_incremental``), so they take the free tracks beside them.

Fifth round. The edits were those of the fourth round, 845 nets lost their
wires, and global routing reported no congestion. Detailed routing ended with
no violation after 5 iterations (35 minutes for the stage, 9.9 GB at most).
Hold, slews, DRC, LVS and routing passed, and setup missed on one path:

.. code-block:: text

   fail setup/func/SS: -0.000219 ns (at least 0), command_entry[1]$_DFF_P_/QN to u_bank.g_row[1].g_slice[2].u_sram.u_macro/wd_in[12]; 1 of 5866 endpoints miss
   pass slew/func/SS: 0 pins over; worst _19975_/B 0.3152 ns (at most 0.32)

That path had +1.2 ps in the route and has no new cell. The router moved parts
of wires that the repair had not touched, among them the clock trunk and a
placement buffer's net on this path (the clock input 11.89 to 11.96 fF, leaf 27
14.60 to 14.82 fF, ``place4303`` 20.48 to 20.72 fF), and the path lost 1.4 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - hold at SS, flow / sign-off
     - hold at FF, flow / sign-off
     - hold at TT, sign-off
     - setup at SS, flow / sign-off
     - slew pins at SS
     - DRC, LVS, routing
   * - route (partition-route-2.rst)
     - -20.6 / -21.9 ps
     - -15.9 / -14.6 ps
     - -16.6 ps
     - +1.2 / +1.2 ps
     - 16
     - pass
   * - third round
     - +6.4 / +5.6 ps
     - +1.8 / +1.8 ps
     - +6.9 ps
     - -32.7 / -31.6 ps (2 endpoints)
     - 0
     - pass
   * - fourth round
     - +7.9 / +7.1 ps
     - +1.5 / +1.5 ps
     - +8.2 ps
     - -4.9 / -3.8 ps (2 endpoints)
     - 4 (up to 415 ps)
     - not run
   * - fifth round
     - +7.6 / +6.7 ps
     - +1.5 / +1.5 ps
     - +8.0 ps
     - -0.2 / -0.2 ps (1 endpoint)
     - 0
     - pass

The flow's figures for the route are read with sign-off's parasitics, and those
for the rounds with the flow's own extraction of the repaired layout, both
corners read apart, at the end of ``flow/eco.tcl``. The flow's final report
(``6_report``), which reads its SPEF once for both corners, gave setup -75.0,
-47.2 and -0.2 ps and hold +4.6, +4.8 and +4.8 ps for the three rounds.

Commands: ``make flow-erne_l1d_part-eco NUM_CORES=4``, then ``signoff run`` on a
copy of ``signoff/erne_l1d_part.toml`` whose ``[files]`` odb and gds name the
eco variant's ``6_final`` files, with ``--only slack,electrical`` and ``--only
drc,lvs,routing``, ``-j 4``. The stage needs sign-off's parasitics of the route
(then ``build/signoff/erne_l1d_part/parasitics``). Those rounds had no full
sign-off run; the fifth round's layout has one, below.

The fifth round is the stage as it stands. Setup misses by 0.2 ps on one macro
path that no edit touched, through wires that the router moved, and the
register path inside the fill buffer keeps only 1.5 ps of hold at FF.

Its layout became the level's final views (eec9e5b): the sign-off
configuration reads the eco variant, the route's own is signed off with ``-D
variant=base`` for the parasitics that the repair reads (``make
flow-erne_l1d_part-route-parasitics``, ``--only parasitics``), and the timing
views and the top's stream come from the repaired database. The abstract's LEF
is the same as the route's, byte for byte. The full run, ``signoff run
signoff/erne_l1d_part.toml -j 6 --record``:

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 34 s
   OPEN  slack        35 of 36 items passed, 128 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  drc          3 of 3 items passed, 855 s
   SIGNOFF OPEN erne_l1d_part (not signed off): 25 passed; open: structure, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Static IR drop 0.49% (3.4 mV) at 40.7 mW, both estimates through the data
macros' typical view. The structure item is the unread ``cmd_release`` input.

Threshold voltage swap
----------------------

The path that the fifth round's route left 0.2 ps short has no new cell, so
the stage ends with a step that moves nothing (``flow/eco_vt.tcl``): timed with
the flow's extraction of the repaired layout, which read that path at -0.2 ps as
sign-off did, every RVT cell on a path under 5 ps of setup is swapped to its LVT
twin, which has the same footprint, and the script stops if a cell moved,
changed size or appeared, or if hold goes short. The resizer's own swap
(``repair_timing -setup -sequence vt_swap``) stopped with a segmentation fault
on this database. On the fifth round's layout:

.. code-block:: text

   eco vt before: slow max slack -0.2 ps at u_bank.g_row[1].g_slice[2].u_sram.u_macro/wd_in[12]
   eco vt: round 0, 1 paths under the margin, 10 cells swapped
   eco vt: 10 cells swapped to a lower threshold voltage
   eco vt after: slow max slack 32.6 ps at ret_data[184]
   eco vt after: fast min slack 1.1 ps at command_store_data[23]$_DFF_P_/D

The step ran on the fifth round's database, and the stage was then recorded as
run, since the rest of its command had made that database. The level's views
were written again from the result, and ``signoff run
signoff/erne_l1d_part.toml -j 8 --record`` gave:

.. code-block:: text

   OPEN  structure    5 of 6 items passed, 31 s
   PASS  slack        36 of 36 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 112 s
   PASS  gatesim      24 of 24 items passed, 554 s
   PASS  drc          3 of 3 items passed, 607 s
   SIGNOFF OPEN erne_l1d_part (not signed off): 26 passed; open: structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack +37.1 ps at SS and hold slack +1.5 ps at FF in sign-off's figures,
static IR drop 0.49% (3.4 mV) at 40.7 mW (estimates through the data macros'
typical view). The one open item is the unread ``cmd_release`` input.

Threshold voltage step: hold given back per round
-------------------------------------------------

The step judges the hold margin per pin before a round's swaps
(``ECO_VT_HOLD_MARGIN``), and several cells swapped on one path can together
take more hold than that margin; the step's final check then stopped the
stage. Since 7bb4890 each round ends by giving every swapped cell on a hold
path below the step's starting hold (or below zero where hold was met) its
former flavour back, and such a cell is not swapped again. Since 9ae25b6 a
cell with two outputs on the paths is counted once.

Both were tried on the partition's repaired database of 9ae25b6 in a scratch
variant, with a margin far above its slack (``ECO_VT_MARGIN=150
ECO_VT_PATHS=2000 ECO_VT_ROUNDS=4 ECO_VT_STEPS='R:L L:SL'``) and no hold
margin, so that the swaps reach paths with little hold:

.. code-block:: text

   eco vt before: fast min slack 1.9 ps at command_store_data[111]$_DFF_P_/D
   eco vt: R to L, round 0, 493 paths under the margin, 993 cells swapped
   eco vt: R to L, round 0, 3 cells given back their flavour for hold
   eco vt: L to SL, round 0, 134 paths under the margin, 278 cells swapped
   eco vt: 1006 cells swapped to a lower threshold voltage
   eco vt after: slow max slack 63.5 ps at ret_data[489]
   eco vt after: fast min slack 1.1 ps at u_bank.g_row[1].g_slice[3].u_sram.u_macro/wd_in[2]

The script of 9ae25b6 on the same database and settings swapped 1,009 cells
and stopped at its final check:

.. code-block:: text

   eco vt after: fast min slack -0.2 ps at u_bank.g_row[1].g_slice[2].u_sram.u_macro/wd_in[2]
   Error: eco_vt.tcl, 147 eco vt: hold at the fast corner -0.202199 after the swap, 1.881384 before

With the 15 ps hold margin of the top's settings the same trial swapped 862
cells and gave none back (fast hold +1.9 ps). With the partition's own
settings (5 ps margin) the step swaps 2 cells and gives none back.
