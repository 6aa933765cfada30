Runs
====

Each row is one run of the flow that decided something. Slack is at SS for
setup and at FF for hold, with the functional constraints, 5% derates and the
locked uncertainties. Placed figures use parasitics estimated from placement and
ideal clocks unless the stage is the clock tree. The data macros have a
typical view only, so every figure through them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 8 10 8 10 8 10 18

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - partition, first placement
     - 984b053
     - placed
     - 0 ps (+63)
     - 0
     - +1.5 ps
     - --
     - --
     - 7,852 um2, 57%
     - part-checks.rst
   * - first synthesis, both levels
     - 984b053
     - synthesized
     - --
     - --
     - --
     - --
     - --
     - top 15,302 um2, partition 7,445 um2
     - first-synthesis.rst
   * - partition, clock tree
     - 18:59 working tree
     - tree built, repaired
     - 0 ps (+23.6)
     - 0
     - +3.8 ps
     - --
     - --
     - +4.4% (4,741 hold buffers)
     - partition-route.rst
   * - partition, global route 1
     - 18:59 working tree
     - global route failed
     - --
     - --
     - --
     - 114
     - --
     - 5,119 hold buffers
     - partition-route.rst
   * - partition, global route 2
     - 18:59 working tree
     - global route failed
     - --
     - --
     - --
     - 4
     - --
     - 3,709 hold buffers
     - partition-route.rst
   * - top, first placement
     - 18:48 working tree
     - placed
     - -515 ps
     - -2,177 ns
     - +4.9 ps
     - --
     - --
     - 75,450 um2, 85% with the partitions
     - top-place.rst
   * - top, second placement
     - d9f1774
     - placed
     - -308 ps
     - -1,043 ns
     - +4.7 ps
     - --
     - --
     - 74,612 um2, 85% with the partitions
     - top-place-2.rst
   * - partition, global and detailed route
     - RTL unchanged since 6a3e1ce
     - detailed route, ended at iteration 46
     - --
     - --
     - --
     - 0
     - 4 (M4 spacing)
     - 221,378 um of wire
     - partition-route.rst
   * - partition, detailed route 2 (rows 2.16 um apart, macros on register leaves)
     - 6a3e1ce
     - global route; stopped before detailed route
     - -120.7 ps (global route)
     - --
     - -36.6 ps
     - 0
     - --
     - 4,501 hold buffers
     - partition-route-2.rst
   * - partition to GDS (macro clock buffers, write-back select per slice)
     - eae1a00
     - GDS
     - +1.2 ps (flow constraints); met at sign-off
     - 0
     - -21.9 ps at SS (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 7,956 um2 at the tree, 58%; 1,381 hold buffers; SIGNOFF OPEN
     - partition-route-2.rst
   * - top, third placement (repair at placement)
     - bdf9b8c
     - placed
     - -76 ps
     - -108 ns
     - +19.8 ps at SS
     - --
     - --
     - 74,692 um2, 85% with the partitions
     - top-place-3.rst
   * - top, fourth placement (gate enables, filter by set)
     - 0fd1aa3
     - placed
     - -6.8 ps
     - -0.04 ns
     - +5.1 ps at FF
     - --
     - --
     - 74,177 um2, 85% with the partitions
     - top-place-4.rst
   * - top, trial tree on the third placement
     - bdf9b8c
     - clock tree, repair stopped
     - -477 ps (tree)
     - -171 ns
     - -182 ps
     - --
     - --
     - 76,009 um2, 86%
     - top-cts-trial.rst
   * - partition, repair on the routed database, second round
     - eae1a00
     - GDS
     - -86.9 ps at SS (sign-off)
     - -0.49 ns
     - -10.6 ps at FF (sign-off)
     - 0
     - 0 (router); sign-off DRC 10,549 markers, 3 patches missing
     - 62 slew pins at SS
     - partition-eco.rst
   * - top, tree with macro clock buffers, bounded repair
     - 49766a3
     - clock tree, repaired in part
     - -288 ps (tree)
     - -133 ns
     - -140.8 ps
     - --
     - --
     - +0.6% (5,988 hold buffers)
     - top-cts.rst
   * - partition, incremental repair, third round
     - eae1a00
     - GDS
     - -31.6 ps at SS (sign-off)
     - -0.04 ns
     - +1.8 ps at FF (sign-off)
     - --
     - 0 (router and sign-off)
     - 8,180 um2, 60%
     - partition-eco.rst
   * - partition, incremental repair, fourth round
     - eae1a00
     - GDS
     - -3.8 ps at SS (sign-off)
     - -0.004 ns
     - +1.5 ps at FF (sign-off)
     - --
     - 0 (router)
     - 8,180 um2, 60%
     - partition-eco.rst
   * - partition, incremental repair, fifth round
     - eae1a00
     - GDS
     - -0.2 ps at SS (sign-off)
     - -0.0002 ns
     - +1.5 ps at FF (sign-off)
     - --
     - 0 (router and sign-off)
     - 8,180 um2, 60%
     - partition-eco.rst
   * - top, global route on the tree above
     - 49766a3
     - global route failed
     - --
     - --
     - --
     - 22,010 (M2 12,555)
     - --
     - routing 61% of the derated tracks
     - top-grt.rst
   * - partition, repair with threshold voltage swap, sign-off
     - eae1a00
     - GDS, sign-off OPEN (structure)
     - +37.1 ps at SS (sign-off)
     - 0
     - +1.5 ps at FF (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - 2,484 um2 of cells
     - partition-eco.rst
   * - top, placement on the routing floorplan (spine at 42%, clear channels)
     - 49766a3
     - placed
     - -8.3 ps
     - -0.97 ns
     - +5.1 ps
     - --
     - --
     - 74,225 um2, 78% of the cell rows
     - top-place-5.rst
   * - top, tree on the routing floorplan (8cabdc0)
     - 49766a3
     - tree built, repaired
     - -163.7 ps (placement parasitics)
     - -31.0 ns
     - -119.4 ps (5,240 hold buffers)
     - 4,494 (3,201 in one column, clock nets)
     - --
     - --
     - top-cts-2.rst, top-route.rst
   * - partition, rebuilt from a clean build and signed off again
     - eae1a00
     - GDS, sign-off OPEN (structure)
     - +37.1 ps at SS (sign-off)
     - 0
     - +1.5 ps at FF (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - 2,484 um2 of cells
     - top-route.rst
   * - top, root gate trees offset, on the partition's tree-stage views
     - 49766a3
     - global route, no timing repair after it
     - -173.8 ps (tree stage, placement parasitics)
     - -83.1 ns
     - -80.6 ps (838 hold buffers)
     - 0
     - --
     - 1,872,047 um of global route
     - top-route.rst
   * - top, detailed route and GDS (no timing repair after global route)
     - 49766a3
     - GDS, sign-off run not ended (slack, electrical, macros, size fail so far)
     - -251.4 ps at SS (sign-off)
     - -977.1 ns
     - -101.9 ps at FF (sign-off)
     - 0
     - 0 (router)
     - 93,466 um2 with fill, 265,500 instances
     - top-route.rst
   * - top, full sign-off run of the routed top
     - 49766a3
     - sign-off FAIL (rtl, clocks, exceptions, levels); open: size, macros, routing, ir, lvs, slack, electrical
     - -251.4 ps at SS (sign-off)
     - -977.1 ns
     - -101.9 ps at FF; shift -88.5 ps at SS with corrected constraints
     - 0
     - 0 (sign-off DRC pass)
     - 93,466 um2 with fill
     - top-signoff.rst
   * - top, tree on the partition's final views
     - 49766a3
     - global route, denser grid, clock on M4 to M7
     - -151.5 ps (tree stage, placement parasitics)
     - -27.5 ns
     - -39.6 ps (4,799 hold buffers)
     - 0 (35 min)
     - --
     - 1,948,125 um of global route
     - top-tree-final-views.rst
   * - top, registered cones, split gates, gates moved to the mean
     - 894282f
     - tree built, repaired
     - -254.8 ps (tree stage, placement parasitics)
     - -69.7 ns
     - -90.4 ps (7,699 hold buffers)
     - --
     - --
     - --
     - top-tree-final-views.rst
   * - top synthesis, fill holds registered, victim cone split
     - 453bf24
     - synthesized, timed without wires
     - +136.3 ps at SS (+49.0 ps on 2ae7595)
     - 0
     - --
     - --
     - --
     - 14,604 um2 of standard cells, 103,290 cells
     - top-fill-hold.rst
   * - top, scan muxes for the registers with an asynchronous pin
     - 575e0e9
     - global placement, scan shift PASS
     - --
     - --
     - --
     - --
     - --
     - die 338.256 x 291.72 um
     - top-scan.rst
   * - top, grid of the tag macros on the routed database
     - 49766a3
     - grid rebuilt on the routed layout, sign-off ir check passed (1.57% VDD, 1.32% VSS, estimate)
     - --
     - --
     - --
     - --
     - --
     - --
     - top-ir.rst
   * - top, port registers in strips beside their pins, trial on 4ba9bd8
     - 4ba9bd8
     - placement, tree rebuilt without repair
     - -106.3 ps at placement; -255 ps after the tree (repair stopped)
     - -26.3 ns at placement
     - -134.6 ps at FF before repair
     - --
     - --
     - die 331.776 x 291.72 um
     - top-port-registers.rst
   * - hand-off views of both levels, partition model against flat
     - 49766a3 (top), eae1a00 (partition)
     - views written; check-views FAIL (up to +124.9 ps, model minus flat)
     - -129.6 ps at SS at the partition ports, flat (model -68.2 ps)
     - --
     - -53.3 ps at FF at the partition ports, flat (model -30.7 ps)
     - --
     - --
     - --
     - views.rst
   * - partition, full sign-off after the removal of cmd_release and the slew repair
     - fa8628b
     - SIGNOFF PASS, 28 checks
     - +40.4 ps at SS (sign-off)
     - 0
     - +2.2 ps at FF (sign-off)
     - 0
     - 0 (sign-off DRC pass)
     - 14,179 um2 die, 2,488 um2 of cells
     - partition-signoff.rst
   * - top, repair on the routed database (slew buffers, port chains, hold repair)
     - 49766a3
     - repaired, global route congested (95 min); detailed route not ended at hand-off
     - -251.4 ps (flow, sign-off's parasitics)
     - --
     - +8.0 ps at FF (flow, new nets estimated; 14,127 cells added)
     - --
     - --
     - --
     - top-eco.rst
   * - top, tree with hold repaired in a call of its own (hold buffers allowed)
     - fa8628b RTL, flow a23eae3
     - tree built and repaired; global route not ended
     - -96.2 ps after the tree (placement parasitics; +4.5 ps placed)
     - -93.2 ns
     - -119.0 ps (worst of the flow's corners) after 5,512 hold buffers (TNS -1.9 ns; 332 buffers and -167.7 ps on fa8628b)
     - not known
     - --
     - --
     - top-port-registers.rst
   * - partition, rebuilt from an empty build folder and signed off again
     - 71cbef7
     - sign-off, SIGNOFF PASS (29 checks)
     - +40.4 ps
     - 0
     - +2.2 ps (1,738 hold buffers after the tree)
     - 0
     - 0
     - 14,179 um2 die
     - partition-signoff.rst
   * - partition, tree on LVT buffers (trial)
     - 5e1dbb3
     - tree built and repaired
     - +52.1 ps after the tree (+101.3 ps on RVT buffers)
     - 0
     - 3,312 hold buffers (1,738 on RVT buffers)
     - --
     - --
     - --
     - top-tree-lvt.rst
   * - top, LVT tree, clock gates taken 100 ps early at placement
     - 71cbef7
     - global route stopped in its second round of extra iterations
     - -84.5 ps after the tree (998 endpoints)
     - -30.4 ns
     - -154.1 ps (TNS -1.5 ns), 5,019 hold buffers
     - 5,179 after 15 extra iterations, above the south pins
     - --
     - --
     - top-tree-lvt.rst
   * - top, port registers at every third slot, placement margin 80 ps
     - 9907c0d, global route 9125321
     - global route stopped in its fourth round of 15 extra iterations (congestion allowed); no detailed route
     - -84.8 ps after the tree (567 endpoints)
     - -15.9 ns
     - -119.7 ps (TNS -2.5 ns), 4,737 hold buffers
     - 678 after 15 extra iterations
     - --
     - --
     - top-tree-lvt.rst
   * - top, input buffers and unbounded setup repair after the tree (trial)
     - 0c604a3
     - tree built and repaired
     - -45.3 ps after the tree (363 endpoints); -104.7 ps at the inputs after hold repair
     - -6.3 ns
     - -137.1 ps (TNS -0.9 ns), 4,703 hold buffers
     - not run
     - --
     - --
     - top-tree-lvt.rst
   * - top, clock nets below the inferred gates without double spacing (global route trial on the 0c604a3 trial's tree)
     - 84ec566
     - global route, stopped in its second round
     - --
     - --
     - --
     - 6,015 after 10 extra iterations (818 on 9907c0d)
     - --
     - --
     - top-tree-lvt.rst
   * - top, input registers' hold chains at their own pins (trial)
     - 81662a3
     - tree built and repaired
     - -45.3 ps before the chains; -118.4 ps at the inputs after them (SS)
     - -6.3 ns
     - +10.0 ps in the flow, -4.1 ps at FF alone; 3,579 delay cells in the chains, 5,143 hold cells
     - not run
     - --
     - --
     - top-tree-lvt.rst
   * - top, no input buffers, input chain cells only with 20 ps of setup after them, port registers at every fourth slot
     - 04753aa
     - global route stopped in its second round (the router took the double spacing off a clock trunk)
     - -64.5 ps after the tree in the flow (163 endpoints); -127.4 ps at SS alone, at the request inputs
     - -2.6 ns (flow), -8.7 ns (SS alone)
     - -3.7 ps in the flow, -0.5 ps at FF alone; 3,323 chain cells, 5,410 hold cells
     - 3,390 and 2,642 after 5 and 10 extra iterations
     - --
     - --
     - top-input-window.rst
   * - top, every clock net without double spacing, chain cells trimmed before the route (global route on the tree of 04753aa)
     - 58cf3b3
     - global route ended with congestion; the stage's repair_design stopped (EST-0104)
     - --
     - --
     - --
     - 2,306 after 15 extra iterations
     - --
     - --
     - top-input-window.rst
   * - top, input registers' gates 25 ps before the mean (trial on the placement of 04753aa)
     - 58cf3b3 and a local change
     - tree built and repaired
     - -81.1 ps after the tree in the flow (236 endpoints); -131.1 ps at SS alone, at the pair compares
     - -4.1 ns (flow), -7.5 ns (SS alone)
     - -1.9 ps in the flow, -1.0 ps at FF alone; 2,865 chain cells, 4,721 hold cells
     - not run
     - --
     - --
     - top-input-window.rst
   * - top, global route of 0e4a3af on the tree of 04753aa (no clock net with double spacing, no trim)
     - 0e4a3af
     - global route ended with congestion; its incremental route after repair_design stopped after 17 minutes
     - --
     - --
     - --
     - 2,485 after 15 extra iterations
     - --
     - --
     - top-input-window.rst
   * - top, gates split by register kind, inputs 25 ps before the mean, pair compares 25 ps after (trial on the placement of 04753aa)
     - 0e4a3af and a local change
     - tree built and repaired
     - -56.3 ps after the tree in the flow (168 endpoints); -113.7 ps at SS alone, at the pair compares
     - -3.1 ns (flow), -6.4 ns (SS alone)
     - -19.3 ps in the flow, -24.4 ps at FF alone; 2,741 chain cells, 4,753 hold cells
     - not run
     - --
     - --
     - top-input-window.rst
   * - top, south strip kept free during global placement, a BUFx4 at each request pin with more than four loads
     - c2b306e (from global route 1c713a7)
     - routed, 0 violations (detailed route 1 h 42 min at 12 threads); repair stage stopped at its slew list (fixed in 2c633fd), not run again to its end
     - -40.2 ps after the tree in the flow (52 endpoints); -41.9 ps at SS alone, at the request inputs
     - -0.8 ns (flow), -1.4 ns (SS alone)
     - +3.2 ps in the flow, -3.6 ps at FF alone; 3,674 chain cells, 5,949 hold cells
     - 51 after 15 extra iterations
     - 0 (router)
     - 73,508 um2, 76%
     - top-route-2.rst
   * - top, sign-off of the routed layout of c2b306e before its repair stage (signoff run -D variant=base)
     - c2b306e (route 1c713a7, worktree of 2c633fd)
     - signed off as routed: SIGNOFF FAIL, 19 passed; rtl, macros, routing, LVS, IR (1.58%) and exceptions pass; open slack, clocks, electrical, levels
     - -299.4 ps at SS (sign-off)
     - -59.6 ns
     - -117.9 ps at FF (sign-off)
     - 51 (global route)
     - pass (sign-off drc)
     - 97,888 um2 die, 20,089 um2 cells
     - top-signoff-2.rst
   * - top, a kept buffer at every port, slew limit and setup repair at global route, tree of 30 um clusters with buffers every 40 um
     - e28e50d to 2307d14 (fixed in ae7bd42)
     - tree stage: setup repaired, stopped before its hold repair (three faults of the new port handling, each fixed)
     - -41.5 ps after the tree's setup repair in the flow (34 endpoints)
     - -0.44 ns (flow)
     - not repaired
     - not run
     - --
     - --
     - top-route-3.rst
   * - top, the same flow routed, global route joining the kept buffers' supply pins
     - 575c1ac (tree stage fc89dbc)
     - routed, no violation; sign-off's layout checks before the repair stage (--only, no sign-off)
     - -140.2 ps at SS (sign-off's timing, 1,064 endpoints); -90.0 ps after the global route's repair (flow)
     - -30.6 ns
     - -90.4 ps at FF (257 endpoints)
     - 51 (global route)
     - 0 (detailed route); sign-off drc not run
     - 97,888 um2 die
     - top-route-4.rst
   * - partition, rebuilt from an empty build folder and signed off again
     - ff991aa
     - sign-off, SIGNOFF PASS (29 checks)
     - +40.4 ps
     - 0
     - +2.2 ps (1,738 hold buffers after the tree)
     - 0
     - 0
     - 14,179 um2 die
     - partition-signoff.rst
   * - top, tree shape probes (static H-tree levels) on a copy of the placement, no timing repair
     - ff991aa (partition's tree-stage views)
     - tree stage without repair
     - -212.2 ps (v0) against -247.4 ps (static levels), placement parasitics
     - -27.1 ns (v0)
     - -65.2 ps (v0)
     - --
     - --
     - --
     - top-tree-probe.rst
   * - top, rebuilt on the partition's final views, flow of 575c1ac
     - ff991aa
     - global route
     - -41.5 ps after the tree (34 endpoints); -90.0 ps after the global route's repair (flow)
     - -7.0 ns (global route)
     - +5.5 ps after the tree (5,700 hold buffers)
     - 51
     - --
     - --
     - top-tree-probe.rst
   * - top, lane-pair compares in four parts
     - 4741a91
     - global route
     - -33.3 ps after the tree (25 endpoints); -58.8 ps after the global route's repair (flow, 96 endpoints)
     - -1.3 ns (global route)
     - -23.6 ps after the tree (5,960 hold buffers)
     - 47
     - --
     - 15,844 um2 of cells synthesized (15,741 on ff991aa)
     - top-tree-probe.rst
   * - partition, signed off again beside the top's detailed route
     - ff991aa (commit a47a84a)
     - sign-off, SIGNOFF PASS (29 checks)
     - +40.4 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 14,179 um2 die
     - partition-signoff.rst
   * - top, lane-pair compares in four parts, routed in detail (not repaired)
     - 4741a91 (commit a47a84a)
     - detailed route, stream, sign-off's extraction
     - -91.2 ps (own timing with sign-off's SPEF)
     - -14.6 ns
     - -162.9 ps (``u_config``, below unbuffered clock nets)
     - 47 (global route)
     - 0 (router)
     - --
     - top-route-5.rst
   * - top, long clock nets split, global route without repair (s0 against s2)
     - 4741a91
     - global route
     - -313.8 ps (s0), -415.5 ps (s2), no repair
     - -63.4 ns (s0), -90.1 ns (s2)
     - -232.5 ps (s0), -52.3 ps (s2)
     - 43 (s0), 49 (s2)
     - --
     - --
     - top-clock-split.rst
   * - top, four-state check on the synthesized netlist (store hazard reset, unused lanes' sector bits zero)
     - 94e716c against ee33cb2
     - synthesized
     - --
     - --
     - --
     - --
     - --
     - 15,844.0 against 15,861.8 um2 of cells synthesized
     - top-fourstate.rst
   * - partition, rebuilt from an empty build folder and signed off again
     - ff991aa (commit 00af0b0)
     - sign-off, SIGNOFF PASS (29 checks)
     - +40.4 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 14,179 um2 die
     - partition-signoff.rst
   * - top, shootdown fence and micro-TLB repair and four-state resets, long clock nets split
     - ee33cb2 (commit 2813afb)
     - global route
     - -79.3 ps (global route, after repair; -62.5 ps after the tree)
     - -7.9 ns
     - -33.7 ps
     - 99
     - --
     - 15,932 um2 of cells synthesized, 76% placed
     - top-fence-tree.rst
   * - top, detailed route of the global route above, stopped in its 15th pass
     - ee33cb2 (commit 10de2e4)
     - detailed route, stopped
     - --
     - --
     - --
     - --
     - 154 after 14 passes, 199 of 216 in one field at the coalescer's data select
     - --
     - top-fence-route.rst
   * - partition, repair stage run again with the stepped threshold voltage script, signed off again
     - ee33cb2 (commit 2e29801)
     - sign-off, SIGNOFF PASS (29 checks)
     - +40.4 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 14,179 um2 die
     - partition-signoff.rst
   * - top, global route with the data select's OA33x2 and OA222x2 padded by one site
     - ee33cb2 (commit 2e29801 with the padding)
     - global route
     - -92.6 ps (after repair; -232.3 ps before)
     - -7.7 ns
     - -31.6 ps
     - 104
     - --
     - --
     - top-fence-route.rst
   * - top, detailed route of the padded global route above, stopped in its 12th pass
     - ee33cb2 (commit 9f1bbde)
     - detailed route, stopped
     - --
     - --
     - --
     - --
     - 340 after 11 passes, all beside tag bank 0, 324 of them in two bands of the data select
     - --
     - top-screen.rst
   * - top, density screen of 70% east of tag bank 0, from the floorplan to global route (stopped in its repairs)
     - ee33cb2 (commit 857efec)
     - global route, stopped
     - -65.3 ps (tree stage, after repair); global route -420.5 ps before repair, -102.9 ps when stopped
     - -7.5 ns (tree stage)
     - -47.4 ps (tree stage), -55.3 ps (global route)
     - 62
     - --
     - --
     - top-screen.rst
   * - partition, rebuilt from an empty build folder and signed off, again after the threshold voltage step's hold give-back
     - ee33cb2 (commits 9ae25b6, 7bb4890)
     - sign-off, SIGNOFF PASS (29 checks)
     - +40.4 ps
     - 0
     - +2.2 ps
     - 0
     - 0
     - 14,179 um2 die
     - partition-signoff.rst
   * - top, global route stage run again on the kept tree stage of the screen, without padding, with the port net mend
     - ee33cb2 (commit 7a723d8)
     - global route
     - -110.1 ps on 690 endpoints (after repair; -276.0 ps before)
     - -54.5 ns
     - -46.5 ps (before the global route's repair)
     - 55
     - --
     - --
     - top-screen.rst
   * - top, rebuilt from an empty build folder to global route (same figures as 857efec's run and its global route stage run again)
     - ee33cb2 (commit 46c7b6e)
     - global route
     - -110.1 ps on 690 endpoints (after repair; -276.0 ps before); tree stage -65.3 ps on 274
     - -54.5 ns
     - -46.5 ps (before the global route's repair); tree stage -47.4 ps
     - 55
     - --
     - --
     - top-screen.rst
   * - top, detailed route of the global route with the density screen
     - ee33cb2 (commit 4f49cdc)
     - routed, final stage
     - -255.4 ps (sign-off's SPEF, the flow's constraints, first report of the repair stage)
     - -43.6 ns
     - -55.0 ps
     - --
     - 0 after 14 passes (6 after pass 10, none in the screened field)
     - --
     - top-route-6.rst
   * - top, repair stage on that route with repeaters, stopped in its detailed route (DRT-1231 in three starts)
     - ee33cb2 (commit a63cfbc)
     - repair stage, failed
     - -100.4 ps after the repair (new nets by the kit's wire model)
     - --
     - +8.0 ps
     - --
     - 14,708 after the route's second pass
     - 1,451 new cells
     - top-route-6.rst
