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
to use (the second round used HB4xp67 delay cells, which the flow bars), with a
20 ps margin; this form has not run yet. Until a repaired layout passes, the
level's final views are those of the route (partition-route-2.rst), and the
sign-off configuration reads them.
