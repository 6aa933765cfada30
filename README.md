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

The top of ee33cb2 as routed with the flow of 4f49cdc, before its repair stage
([record](runs/top-route-6.rst)), and the signed-off partition.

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
| setup, partition | met at SS | sign-off met, worst +40.4 ps at SS | `signoff run signoff/erne_l1d_part.toml -j 3`, SIGNOFF PASS, commit 7bb4890 ([record](runs/partition-signoff.rst)) |
| hold, partition | met at FF | sign-off met at every corner, worst +2.2 ps at FF | same run |
| setup, top | met at SS | not signed off. The routed top of the current RTL before its repair stage: -255.4 ps at SS on 1,607 of 45,898 endpoints (TNS -43.9 ns), -64.6 ps at TT on 2 | `signoff run signoff/erne_l1d.toml -D variant=base` on the route of 4f49cdc, in a worktree of a63cfbc ([record](runs/top-route-6.rst)) |
| hold, top | met at FF | not signed off. Same layout: -55.0 ps at FF on 173 endpoints (shift: -55.1 ps on 1,515), to the repair stage, which repairs hold | same run |
| clock skew | at most 100 ps per domain across partitions | flat, routed top of c2b306e: clk_core 316.4 ps at SS, 252.6 ps at FF (top registers 727.5 to 956.0 ps, partitions 639.6 to 809.4 ps at SS); clk_mmu 15.7 ps. Sign-off's port skew on the routed top of ee33cb2 before its repair stage: 119.1 ps at SS (limit 50) | `scripts/clock_skew.tcl` on that sign-off run ([record](runs/top-signoff-2.rst)); `signoff run -D variant=base` on ee33cb2 ([record](runs/top-route-6.rst)) |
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
  The twelve bench runs pass on the RTL and on Yosys's reading of it; each case
  of the second review, the shootdown fence and the micro-TLB's install over
  overlapping entries has a directed test (the last two fail on the RTL before
  00af0b0); the mutant check catches 28 of 30 mutants, 16 of 20 in control
  logic, on ee33cb2, with the six survivors of the earlier draws argued in
  Erne-L1D verification, section Mutants; coverage passes. All of them, and
  the induction proof of the return slot's survivor, run in `make test`.
- The constraints of both levels in both modes. `signoff run --early` reaches
  SIGNOFF PARTIAL on both levels in `make test`.
- The partition is signed off: routed to GDS, repaired on its routed database,
  and run through `signoff run` in both modes and all corners with SIGNOFF
  PASS, 29 checks (slack +40.4 ps at SS and +2.2 ps at FF, DRC, LVS, routing,
  electrical, IR drop 0.32%, power, equivalence, rtl, gate-level bench,
  coverage and mutants among them), last on 7bb4890, after a rebuild from an
  empty build folder ([record](runs/partition-signoff.rst)).
- The four-state check on ee33cb2: no control output is unknown in any cycle
  after reset, with both return beats, on the partition's RTL and on the top's
  synthesized netlist ([record](runs/top-fourstate.rst)).
- The proofs against earlier commits, outside `make test`: `make
  proof-pair-parts` (coalescer against ff991aa) and `make
  proof-unchanged-ports` (issue stage, fill input and miss table against
  2ae7595) pass on ee33cb2 with its change to the registers that nothing reads
  applied to the earlier commit's file first, and each fails on its bad input.
  That change itself is checked by the bench and the four-state check only
  (Erne-L1D verification, section Equivalence of restructured units).

Open, each listed in `signoff/pending`:
- The top of the current RTL (ee33cb2) is routed with no violation on the
  flow of 4f49cdc, whose floorplan holds the field east of tag bank 0 at 70%
  density (14 passes, 1 h 48 min; 6 violations after pass 10, none in that
  field, where the earlier routes stopped with 154 and 340), and finished to
  GDS ([record](runs/top-route-6.rst)). It is not signed off:
  `signoff run -D variant=base` on that route, before its repair stage,
  found slack (setup -255.4 ps at SS, hold -55.0 ps at FF), electrical
  (254 pins over the slew limit at SS) and clocks (port skew of `clk_core`
  119.1 ps at SS, at most 50) open, and DRC, LVS, IR drop, power,
  equivalence, the gate-level bench, mutants, coverage, exceptions and 14
  other checks passed; its routing and levels checks had not ended after
  1 h 40 min and were ended with the session. The project's scan shift, clock
  skew, flat timing and views checks have not run on it.
- The worst setup paths end at the store data and fill data pins of
  `u_part3`: nets from the spine into two partitions run up to 220 um,
  mostly on M2 to M5; the worst has 14.1 kohm over about 220 um in
  sign-off's extraction (a 391 ps wire and a 1,169 ps slew at the pin),
  about twice the resistance of the kit's wire model (32 ohm/um) that the
  repairs before the route use, so the global route stage did not split
  them. The repair stage on the routed database now
  puts repeaters, at most 60 um apart, on such nets (a63cfbc). Its start on
  this route repaired slew and hold (setup -100.4 ps by its own estimate, at
  a clock gate's enable from `req_valid`), and its detailed route over the
  kept wires then stopped with DRT-1231 on a new pin in each of three
  starts. The stage now routes the whole top again from the guides
  (cf01e96); that start, the threshold voltage step after it and the
  sign-off of the repaired top have not run.
- The hand-off views were last checked on the routed top of c2b306e, where
  they fail the project's view check (`make check-views`: 25,489 of 36,528
  port checks more than 10 ps from flat timing, at pins with slews beyond
  the view's tables) ([record](runs/top-signoff-2.rst)).
- Known weaknesses of the flow: the tree stage's setup
  repair can put a clone of a kept port buffer on the port's net, which the
  global route stage then moves behind the buffer (it is not prevented); the
  registers on the root clock gates' own trees are clocked up to 200 ps after
  the ungated ones, and the partitions' registers about 100 ps before the
  top's, so the flat clock skew across partitions (316.4 ps at SS on c2b306e,
  limit 100 ps) is structural; the screen east of tag bank 0 costs about
  18 ps of setup at global route; the kit's wire model, which every repair
  before the route uses, gave the worst long net about half the resistance
  of sign-off's extraction (these five seen in runs).

Every earlier layout of the top and what it decided is in the run records
([index](runs/index.rst)).

The RTL is frozen at commit 0fd1aa3; the specification, section RTL freeze,
lists the sixteen later changes with their reasons, the last three each with a
failing test (00af0b0, ee33cb2).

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
