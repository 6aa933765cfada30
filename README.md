# Erne-L1D

Erne-L1D is the 64 KB level-one data cache of a GPU shader core: virtually
indexed and physically tagged, 128 sets of four 128-byte lines in 32-byte
sectors, write-through with no allocation on a store miss. It takes one 16-lane
request per cycle, translates it in a 16-entry micro-TLB, and returns load hits
in 10 cycles. It is built in SystemVerilog for ASAP7 at 1.0 GHz with
OpenROAD-flow-scripts, on the memory release without the 256x128 macro: the data
array is rebanked on 32 `fakeram_256x64` macros in four copies of one hardened
partition, `erne_l1d_part`, around the top level `erne_l1d`, with 16
`fakeram_32x46` tag macros in the spine.

![routed top](runs/erne_l1d_routed.png) ![routed partition](runs/erne_l1d_part_routed.png)

The top of 4741a91 as routed with the flow of a47a84a, before its repair stage
([record](runs/top-route-5.rst)), and the signed-off partition.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst), the testbench in
[doc/verification.rst](doc/verification.rst), the hand-off in
[doc/integration.rst](doc/integration.rst) and the rebank on the new memory
release in [doc/rebank.rst](doc/rebank.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets

Figures come from the runs named, on the commit named; the runs are recorded in
[runs/](runs/index.rst). Figures through the data macros rest on their
typical-only view and are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| hit latency | at most 10 cycles | 10 cycles | bench `test=workload` under `signoff --only design,bench`, 0fd1aa3 |
| request rate | one 16-lane load per cycle, sectors in distinct banks | 100% | same run |
| fill rate | one 32-byte fill per cycle over the four columns | 100% (single column 37%, credit loop 8 with the bench's L2) | `test=workload`, `test=credits`, 0fd1aa3 |
| setup, partition | met at SS | sign-off met, worst +40.4 ps at SS | `signoff run signoff/erne_l1d_part.toml -j 4 --record`, SIGNOFF PASS, commit fa8628b; the same figures on 71cbef7 ([record](runs/partition-signoff.rst)) |
| hold, partition | met at FF | sign-off met at every corner, worst +2.2 ps at FF | same run |
| setup, top | met at SS | routed top of 575c1ac before its repair stage, sign-off's timing -140.2 ps at SS on 1,064 of 45,396 endpoints (TNS -30.6 ns), met at TT: the request inputs to the pair compares and the store buffer's staged groups; the partitions' store data -41.5 ps (-299.4 ps on c2b306e); after its global route's repair -90.0 ps (flow) | `signoff run signoff/erne_l1d.toml -D variant=base --only` with the layout's checks, no sign-off, on the layout of 575c1ac ([record](runs/top-route-4.rst)); c2b306e's full sign-off ([record](runs/top-signoff-2.rst)) |
| hold, top | met at FF | same run, -90.4 ps at FF on 257 endpoints (TNS -9.1 ns), -11.5 ps at SS, inside the uTLB; no hold repair after the tree on this layout (left to the repair stage); c2b306e -117.9 ps | same runs |
| clock skew | at most 100 ps per domain across partitions | flat, routed top of c2b306e: clk_core 316.4 ps at SS, 252.6 ps at FF (top registers 727.5 to 956.0 ps, partitions 639.6 to 809.4 ps at SS); clk_mmu 15.7 ps; sign-off's port skew 112.5 ps at SS (limit 50) | `scripts/clock_skew.tcl` on that sign-off run ([record](runs/top-signoff-2.rst)) |
| SLVT share | at most 35% of cells | 0.0% of 199,852 cells (RVT and LVT only) | `scripts/slvt_share.tcl`, routed top of c2b306e with four repaired partitions |
| flops behind clock gates | at least 90% | 99.1% (30,789 of 31,053) | `scripts/gated_flops.tcl`, same databases |
| idle power | at most 15% of full load | 6.3% (2.959 mW idle against 47.044 mW at full load, standard cells, routed netlists of both levels with typical parasitics; 36.2% with the partitions' root gates held open) | `scripts/idle_power.sh` on the sign-off netlists of the routed top of cc3fc4d and the partition |
| partition starting utilization | 54%, channels at most 12 um | 53.7%; every pair channel within 12 um; top channel 10.0 um | `scripts/check_floorplan.tcl` in `make test` |
| static IR drop | at most 3% per rail (0.8% partition, 2.2% top) | partition 0.29% on VDD, 0.32% on VSS at the workload's power (40.7 mW, estimate); routed top of c2b306e 1.58% on VDD, 1.32% on VSS (estimate); summed 1.87% on VDD, 1.65% on VSS | partition sign-off; top: `signoff run -D variant=base` on c2b306e; `scripts/ir_sum.py` ([record](runs/top-signoff-2.rst)) |
| withdrawn shape | zero `fakeram_256x128` | 0 in every netlist, database, view and stream of the build | `scripts/check_withdrawn.sh` at every flow stage |
| size | about 114,000 placed cells, 48 macros | 48 macros; synthesized top 94,415 cells (49766a3; 100,937 at the first synthesis), partition 15,343 (eae1a00) | [first synthesis](runs/first-synthesis.rst), flow synthesis of 49766a3 and eae1a00 |

## Status

Closed:
- The specification, interface, review table, integration notes and protocol
  models. Both Murphi models pass under `make model` in about a minute each, and
  28 planted faults are caught.
- The full RTL, with `FILL_ENTRIES` = 4 and the data array on 32 `fakeram_256x64`.
  The twelve bench runs pass on the RTL and on Yosys's reading of it, the five
  second-review cases each have a directed test, the mutant check passes (29 of
  30 caught, 16 of 20 in control logic, on 5b41d46) and coverage passes; all of
  them, and the induction proof of the return slot's survivor, run in
  `make test`. The directed tests of the shootdown fence and of the
  micro-TLB's overlapping answers fail on the RTL before 00af0b0 and pass
  after it, and on ee33cb2 the mutant check catches 28 of 30 and 16 of 20
  with the six survivors of the earlier draws (Erne-L1D verification, section
  Mutants).
- The constraints of both levels in both modes. `signoff run --early` reaches
  SIGNOFF PARTIAL on both levels in `make test`.
- Both levels placed within 5% of the period at SS: the partition with WNS 0,
  the top with -6.8 ps on 0fd1aa3 ([record](runs/top-place-4.rst)).
- The partition is signed off: routed to GDS, repaired on its routed
  database by an incremental round, and run through `signoff run` in both
  modes and all corners on commit fa8628b with SIGNOFF PASS, 28 checks (slack
  +40.4 ps at SS and +2.2 ps at FF, DRC, LVS, routing, electrical, IR drop
  0.32%, power, equivalence, rtl, gate-level bench, coverage, mutants among
  them) ([record](runs/partition-signoff.rst)). Its scan chains shift through
  on the repaired netlist of eae1a00. After the build machine was replaced
  again it was rebuilt from an empty build folder and signed off on ff991aa
  (SIGNOFF PASS, 29 checks, the same figures), and again on a47a84a with the
  same build folder (SIGNOFF PASS, 29 checks). The machine was replaced once
  more, and the partition was rebuilt and signed off on 00af0b0 (SIGNOFF PASS,
  29 checks, the same figures). 2e29801 changed the repair stage's
  threshold voltage script, so the partition's repair stage ran again: with
  its default step it gave the same database and views byte for byte, and the
  partition was signed off on 2e29801 (SIGNOFF PASS, 29 checks, the same
  figures).
- The four-state check on ee33cb2: no control output is unknown in any
  cycle after reset, with both return beats, on the partition's RTL and on the
  top's synthesized netlist ([record](runs/top-fourstate.rst)).
- The proofs against earlier commits on ee33cb2, outside `make test`: `make
  proof-pair-parts` (coalescer against ff991aa) and `make
  proof-unchanged-ports` (issue stage, fill input and miss table against
  2ae7595) pass with ee33cb2's change to the registers that nothing reads
  applied to the earlier commit's file first. Each fails on its bad input, and
  without that change on exactly those registers (64 and 9 bits). ee33cb2's
  change itself is covered by the bench and the four-state check only
  (Erne-L1D verification, section Equivalence of restructured units).

Open, each listed in `signoff/pending`:
- The top of the current RTL (ee33cb2: the shootdown fence held until the
  acknowledge, the micro-TLB's install over overlapping entries, the resets of
  the four-state check) has no routed layout and is not signed off. Two
  detailed routes of it stalled in one field east of tag bank 0's macros,
  where the coalescer's lane data select (OA33x2 cells, six inputs on
  adjacent M1 fingers) meets the tag nets: 154 violations in the 15th pass
  without padding ([record](runs/top-fence-route.rst)), and 340 after pass 10
  with its OA33x2 and OA222x2 cells padded by one site at global route, with
  passes slowing to one thread ([record](runs/top-screen.rst)). The
  floorplan now puts a density screen of 70% over that field (857efec), which
  takes its cell area at global placement from 50 to 70% down to 33 to 48%.
  Built again from the floorplan: setup +24.1 ps after the placement repair,
  -65.3 ps on 274 endpoints after the tree stage's repair (hold -47.4 ps),
  global route overflow 62 (57 on M6) against 104, with no congested tile in
  the field; its setup before repair was -420.5 ps on 2,277 endpoints
  (against -232.3 ps), at the store data of `u_part3` across the spine, and
  its repair was stopped at -102.9 ps, so it has no final timing figure, and
  the top is not yet routed in detail. A probe took the
  top's repair stage through its slew repair (293 buffers), hold repair (met
  at SS and FF) and into its route on a two-pass route; its threshold voltage
  step, which swaps the paths still short after RVT to LVT on to SLVT, has
  not run on a top. The tree stage's setup repair cloned `fill_valid`'s port
  buffer onto the port's net; the global route stage now moves such a cell
  behind the kept buffer, and no longer pads the OA33x2 cells, which did not
  help. The split clock nets leave the registers on the root gates' own trees
  up to 200 ps after the ungated ones; balancing the root trees after the
  split gained nothing at the tree stage and is not in the flow.
- The top of c2b306e, routed with no violation, was signed off as routed,
  before its repair stage, with SIGNOFF FAIL, 19 passed
  ([record](runs/top-signoff-2.rst)). rtl (every register proved), macros,
  routing, LVS, IR drop (1.58% on VDD, 1.32% on VSS) and exceptions pass on it,
  with DRC, equivalence, the gate-level bench, coverage, mutants, crossings,
  grid, power, constrained and sdc. Open: slack (setup -299.4 ps at SS, hold
  -117.9 ps at FF), clocks (port skew 112.5 ps at SS, a 94 ps clock slew at
  TT), electrical (299 pins over the slew limit at SS, 160 ports with no
  buffer) and levels (the partition's regenerated GDS not yet judged with the
  top). The project's own checks on it: IR sum (1.87%), scan shift (12 chains,
  31,053 registers), SLVT share and gated flops pass; clock skew (316.4 ps)
  and flat timing (setup -518.7 ps at SS, into u_part2 through a 1,450 ps
  slew) fail.
- The top of 575c1ac, routed with the flow that buffers every port at its pin
  and keeps the buffers, sets the 320 ps slew limit on every pin before the
  global route's repair and repairs setup on its parasitics: detailed route
  ended with no violation in 2 h 00 min at 12 threads. Judged as routed,
  before its repair stage, by `signoff run -D variant=base --only` with the
  layout's checks (no sign-off): LVS, IR drop (1.58% on VDD, 1.32% on VSS),
  macros, grid, power, parasitics, corners, equivalence, structure and
  crossings pass; setup -140.2 ps at SS (1,064 endpoints), hold -90.4 ps at
  FF (257), 124 pins over the slew limit at SS, and every port meets a
  buffer ([record](runs/top-route-4.rst)). The tree stage's global_connect
  had left the kept port buffers with no supply nets; the global route stage
  joins them since 575c1ac. The 30 um clusters and buffers every 40 um left
  the tree's long nets as they were (47 clock nets over 60 um).
- Since 4741a91 the coalescer registers each lane pair's address compare in
  four parts of at most 14 bits, joined by one AND in the match stage (RTL
  freeze, in the specification): the request pins to the accept register go
  from 789.7 to 705.6 ps in the top's synthesis at SS without wires. At the
  tree stage, against the same flow on ff991aa (one placement each, not
  routed), the setup repair ended at -33.3 ps on 25 endpoints in 55 minutes
  against -41.5 ps on 34 endpoints in 94 minutes, and the pair compares are no
  longer the worst class; hold was left at -23.6 ps at the parts' registers
  for the repair stage, against +5.5 ps. After the global route's repair
  setup is at -58.8 ps on 96 endpoints against -90.0 ps on 322 (overflow 47
  against 51); neither is routed in detail. Deeper H-tree levels
  (`-num_static_layers 3`) did not reach the register tree that stops after
  one level and made the port skew and long clock nets worse, so the tree is
  unchanged ([record](runs/top-tree-probe.rst)). The bench, coverage and the
  mutant check (28 of 30, 16 of 20) pass on it, and a Yosys proof finds the
  coalescer's outputs equal to those of ff991aa (`make proof-pair-parts`,
  since ee33cb2 with its zeroed sector bits applied to ff991aa).
- That top of 4741a91 was routed in detail with no violation (a47a84a's flow,
  4 h 26 min at 12 threads, 32 passes) and streamed, and sign-off's
  extraction was run on it; its repair stage and sign-off have not run. The
  project's own timing with that extraction, before repair: setup -91.2 ps
  at SS (TNS -14.6 ns), hold -162.9 ps at FF at the configuration registers,
  the top's registers clocked over 246.1 ps at SS and 45 port registers over
  50 ps from the mean ([record](runs/top-route-5.rst)). The hold miss and
  most of the spread come from the tree builder's unbuffered nets below its
  last H-tree level (up to 159 um). The flow now splits every clock net with
  a sink more than 45 um from its driver into groups driven through buffers
  every 40 um (`flow/erne_l1d/split_clocks.tcl`); on the same global route
  without repair the spread went from 276.6 to 169.9 ps at SS, the port
  registers over 50 ps from 46 to 4, and hold from -232.5 to -52.3 ps, while
  setup before repair went from -313.8 to -415.5 ps. No layout of that flow
  is routed yet ([record](runs/top-clock-split.rst)).
- Earlier layouts, for their history: the top of 49766a3 (flow cc3fc4d, built
  on the partition's tree-stage views) was signed off with SIGNOFF FAIL
  ([record](runs/top-signoff.rst)).
- Since that layout: the three setup cones are registered in the RTL, the
  shift constraints give clk_mmu's clock gate its own generated clock, and the
  flow builds the top on the final views, splits the inferred clock gates by
  location and moves each onto the tree net that brings its registers to the
  mean arrival, routes the clock on M4 to M7 and gives the tag macros a grid
  of their own, with denser M8 straps and M7 over the partitions and the
  spine's other straps as routed (79a27a8, which replaces the doubled straps
  of 6f78983). None of this is laid out to GDS yet. At the tree stage with placement
  parasitics, the final views gave setup -151.5 ps and hold -39.6 ps on
  49766a3, and the registered cones with the split gates -254.8 ps and
  -90.4 ps on 894282f, whose placement came out 181 ps worse; the remaining
  misses are in the coalescer's lane grouping and head select and at the
  request-input registers ([record](runs/top-tree-final-views.rst)). Four
  further RTL changes for those misses (miss table line and record writes,
  coalescer group merge, probe store jobs) pass the bench, mutants and coverage
  and have not been through the flow.
- The top's final layout is now its repair on the routed database (eco
  variant, as at the partition). On the routed top of 49766a3 the repair met
  hold at SS and FF in the flow's timing with sign-off's parasitics (new nets
  estimated), with 11,758 buffers in chains at 1,628 inputs and 2,254 inside,
  and BUFx12f drivers on the 115 nets over the slew limit; its incremental
  global route took about 95 minutes and ended congested, and its detailed
  route had not ended at this hand-off, so it has no sign-off figures
  ([record](runs/top-eco.rst)).
- The top of fa8628b's RTL, placed at +4.5 ps (ideal clocks), misses after its
  tree: setup -96.2 ps (placement parasitics). With hold repaired in a call of
  its own (a23eae3), hold TNS fell from -203.0 ns to -1.9 ns with 5,512 hold
  buffers, worst -119.0 ps at request-address registers whose setup also
  misses; its global route was congested and had not ended when this session
  stopped ([record](runs/top-port-registers.rst)).
- The top's tree on LVT buffers (71cbef7) brought the mean clock arrival from
  806.9 to 719.8 ps at SS and setup after the tree to -84.5 ps; its global route
  overflowed by about 5,100 above the south pins, where cells covered 88% of the
  first 10 um. With the port registers at every third slot of a 16.7 um strip
  (9907c0d) the overflow fell to 678, and a trial with input buffers, a
  placement margin of 80 ps and an unbounded setup repair after the tree
  (0c604a3) reached -45.3 ps before hold repair, the request inputs' setup then
  falling to -104.7 ps under the hold buffers. With delay cells at the input
  registers' own pins (81662a3) hold is met after the tree and the inputs'
  setup falls to -118.4 ps at SS, the delay cells being three to six times
  slower at SS than at FF. The 0c604a3 trial's global route
  overflowed by 6,015 after 10 iterations with its input buffers in the strip.
  None of these is routed in detail ([record](runs/top-tree-lvt.rst)).
- Without the input buffers, with the input delay cells added only where
  setup keeps 20 ps after them and the port registers at every fourth slot
  (04753aa), the tree met hold (-0.5 ps at FF) and left setup at -127.4 ps at
  SS, all at the request inputs: the derates take 5% of both clock latencies
  of an input path, so an input register needs about 66 ps of hold delay at
  FF, which costs 140 to 340 ps at SS in delay cells, and the lane-pair
  compares run six gates from a 16-load address net. Global route with no
  clock net on double spacing (0e4a3af) ended with an overflow of 2,485 in
  the first 20 um above the south pins; no detailed route was started. Trials
  with the input registers' gates before the mean, and with gates split by
  register kind, gave -131.1 and -113.7 ps at SS
  ([record](runs/top-input-window.rst)).
- With the south strip kept free of other cells during global placement and
  a BUFx4 at each request pin with more than four loads (c2b306e), the tree
  left setup at -41.9 ps at SS (TNS -1.4 ns), all at the request inputs (the
  lane-pair compares and the request registers' gate enable),
  register-to-register within -1.3 ps, and hold at -3.6 ps at FF (one corner
  a session, placement parasitics); global route left 51 overflows in the
  middle of the core and none in the strip (2,485 there on 0e4a3af). Detailed route ended with no violation in 1 h 42 min at 12 threads (a first start at 12 threads ran out of the 47 GB of memory in its second pass; the second had swap). With sign-off's extraction and the functional constraints, one corner a session, the routed layout before its repair stage misses setup by 299.4 ps at SS (TNS -59.6 ns; the store data into the partitions, the uTLB's ppn, the pair compares at -139.3 ps) and hold by 117.9 ps at FF: the flow's estimates give a 230 um net to the partitions half the capacitance and a fifth of the wire delay that the extraction gives, so no repair put repeaters on it. Its repair stage stopped at its slew list on a port over the limit (fixed in 2c633fd) and has not run to its end; `signoff run` was not run on it
  ([record](runs/top-route-2.rst)).
- The project's own checks on the routed levels (flow cc3fc4d): scan shift
  passes on the partition and fails on the top only on its 16 registers with
  an asynchronous set or reset, which are on no chain (the 12 chains shift
  30,132 registers through). Since 575e0e9 these shift through scan muxes,
  and the top placed globally on that flow shifts all 30,770 registers of its
  12 chains ([record](runs/top-scan.rst)); four-state, SLVT share, gated
  flops, withdrawn shape and idle power (6.3%) pass; clock skew across the
  partitions fails (282.3 ps at SS); flat timing gives the top's misses again
  (setup -251.4 ps at SS, hold -93.5 ps at FF in func and shift); the summed
  IR drop fails (8.05%).
- The hand-off views of both levels are written by `make views` from the
  repaired partition and the routed top of c2b306e. Timed with the
  partition's Liberty view, the top differs from flat timing by more than
  10 ps at 25,489 of 36,528 port checks, by up to +219.3 ps at the store data
  pin whose net gives the partition a 1,450 ps slew, and the view reads hold
  at FF up to 67 ps better than flat ([record](runs/top-signoff-2.rst)); figures
  of the top's sign-off at those ports are estimates until it is timed flat.

The RTL is frozen at commit 0fd1aa3 (doc/plan.rst, RTL freeze), with sixteen later
changes listed there with their reasons: the root clock gate enables (49766a3),
the three registered setup cones of the routed top's sign-off (9702440,
1c015a6, 894282f), four changes for the misses of the top's tree stage on
the final views (efd7afe, 893a21a, 04267ef, 5b41d46), the removal of the
partition's unread input and of a duplicate register (e74bdf1), the reset
synchronizers' test bypass (99c6159), the coalescer's lane grouping from
registered pair compares (e1f3cc0), the fill choice's registered slot holds
(453bf24), the pair compares in four parts (4741a91), and, each with a failing
test as its reason, the shootdown fence held until the acknowledge and the
micro-TLB's install over overlapping entries (00af0b0) and the two resets of
the four-state check (ee33cb2). The frozen RTL's top is routed in detail on c2b306e (global route 1c713a7) and signed off as routed, with SIGNOFF FAIL, before its repair stage. The partition is
signed off (SIGNOFF PASS on fa8628b, and again on a23eae3, 71cbef7, ff991aa
and 00af0b0, each after a rebuild from an empty build folder, and on
2e29801); the top is not.

## Tools

The project needs, as installed on the build machine: `signoff` (the sign-off
command; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout and
GNU make. `make model` also needs rumur from Debian (`apt-get install rumur`).

| command | what it does |
|---|---|
| `make test` | the test command of every landing: `signoff run --only lock,design,bench,mutants,coverage` on the top, the partition through global placement with its flow and floorplan checks, and `signoff run --early` on both levels |
| `make mutants` | the sign-off mutant check of the bench |
| `make model` | the two Murphi models, outside CI |
| `make flow-erne_l1d_part-place`, `make flow-erne_l1d-place` | a level through placement; other stages: `-synth`, `-floorplan`, `-global-place`, `-cts`, `-grt`, `-route`, `-final`, `-eco` (repair on the routed database, whose views are the final ones) |
| `make views` | the hand-off views of both levels from their final databases, in `build/views` (doc/integration.rst, section Views) |
| `make check-views` | the top timed with the partition's Liberty view against flat, at every partition port |
| `make signoff` | every level from a clean build to GDS, `signoff run` on the partition and then the top, the hand-off views and the project's own checks (`make checks`) |

`build/` holds every result; each stage restarts only when the content of its
inputs changed.
