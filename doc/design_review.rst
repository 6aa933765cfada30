Erne-L1D design review
======================

The plan of Erne-L1D was reviewed before any design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported only faults that they could show with a
failing case. The plan was then fixed, and the Erne-L1D specification carries
each fix. A second reading of the fixed plan found the cases R1 to R5, which the
specification settles in the same way.

Testbench runs are named by their plusargs (``test=rmw`` and so on). The message
model and the pipeline model are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - A store hit writes its merged bytes back two cycles after its read, on a single-port macro. A load issued two cycles after the store to the same partition row reads in that cycle, and one of the two accesses is lost.
     - serious
     - The issue stage holds any macro access to that partition row that would fall in the store's write-back cycle.
     - ``test=rmw`` with loads and fills one, two and three cycles after stores to one row, pipeline model
   * - O2
     - Two stores to one slice issue one cycle apart. The second reads before the first has written back, and its write-back restores the old bytes.
     - serious
     - Stores to one partition issue at least two cycles apart, and a store that reads is held out of an earlier store's write-back cycle, so no store reads inside another's window.
     - ``test=rmw`` with back-to-back partial stores to one slice followed by a load, pipeline model
   * - O3
     - Two loads miss on one word and the second joins the entry of the first, which holds one set of lanes and no id. The fill answers one load and the other never completes. A load that reads the tag just before a fill's tag write also joins after the fill has answered.
     - serious
     - Each sector has a waiting list of ids, lanes and word selects, each waiting request gets its own return beat, and no load joins once the sector's fill operation is chosen.
     - ``test=misses`` with two and three loads on one missing sector, one of them in the cycle before the fill operation, pipeline model
   * - O4
     - The credit loop of a fill entry is about ten cycles. With two credited entries per partition the four columns take 0.8 fills per cycle.
     - serious
     - One merge entry per partition is never credited. With ``FILL_ENTRIES-1`` credited entries the fill rate needs ``4 x (FILL_ENTRIES-1) >= L``, and with the RTL's L = 9 ``FILL_ENTRIES`` is at least 4. The single-column rate ``(FILL_ENTRIES-1)/L`` is stated.
     - ``test=workload`` for the fill rate, ``test=credits`` for the single-column rate and the credit loop, which it measures as 8 because the bench's L2 has no turnaround cycle
   * - O5
     - Counted at the ports, the planned pipeline already takes ten cycles, so the spare stage that the plan counted on does not exist.
     - minor
     - Latency is counted from the accepting edge to the edge at which the load-store unit takes the return, and no stage is spare.
     - ``test=workload`` for the hit latency
   * - L1
     - A gather of 16 lines fills the 8-entry miss table. The next group waits at the compare, and the fills that would free entries are queued behind it. A fifth line on a set whose four ways all wait for fills stops the pipeline in the same way.
     - serious
     - A miss that can neither join nor allocate waits in a replay queue, and fill operations issue ahead of requests.
     - ``test=misses`` with gathers that overflow the table and five lines on one set, pipeline model
   * - L2
     - With every buffer entry credited, a store hit can find no merge entry, or a fill can arrive with no entry free, and ``fill_`` has no ready.
     - serious
     - One merge entry per partition is never credited.
     - ``test=credits`` with stores and fills interleaved at full credit use, ``test=rmw``
   * - L3
     - ``clk_core`` is reset alone while the L2 holds credits and owes a fill. After the reset the L2 sends the old fill into an entry that has been reused.
     - serious
     - The L2 side of both L2 ports is in the ``clk_core`` domain and is reset by ``rst_core_n``.
     - ``test=reset_core`` in mid-traffic with misses outstanding and an access in the first cycle after the reset, message model
   * - L4
     - A micro-TLB miss is sent, a shootdown flushes the micro-TLB, and the old answer then arrives and is installed. The acknowledge follows with the old mapping live.
     - serious
     - Answers to requests sent before a flush are dropped and asked again, and the acknowledge waits until none is owed.
     - ``test=shootdown`` with an L2 TLB answer outstanding, ``test=tlb``, message model
   * - L5
     - ``rst_mmu_n`` comes during a 32-cycle walk and a new page follows in the first cycle after the reset. The end of the old walk is taken as the new page's acknowledge.
     - serious
     - The core side acknowledges only a request whose rise it saw while idle, and ``mmu_ready`` rises only after the walk.
     - ``test=reset_mmu`` during a walk with a new page right after, message model
   * - L6
     - Clock gates enabled from busy state stay closed during reset, so the registers behind them keep their old state.
     - minor
     - Each domain's reset is ORed into its clock-gate enables.
     - four-state reset simulation, ``test=reset_core``, ``test=reset_mmu``
   * - B1
     - Counted by unit, the top needs about 31,000 to 35,000 cells and the partition about 12,000, against estimates of 18,000 and 24,000. The planned partition outline was then 44% utilized, not 54%.
     - serious
     - The first synthesis counts each level. ``FILL_ENTRIES`` is set within 4 to 8 to bring the total nearest 114,000 cells, the planned sizes are corrected, and the outline is set from the real area at 54%. No logic is added to reach a size.
     - first synthesis cell count, floorplan check at placement
   * - B2
     - The cut through the spine centre carries about 2,300 nets, and the north partitions' returns alone take 80% of M5 and M7.
     - serious
     - The north pair's returns are merged per lane beside their pins, so 512 bits run south. The spine width is derived from the centre cut in the specification.
     - placed and globally routed top with its congestion map
   * - B3
     - The request rate holds for loads only. A coalesced 64-byte store is written through one sector per cycle, so such stores come at most one every two cycles.
     - minor
     - The rate is stated for loads, the store rate is stated, and the L2 request queue is sized for it.
     - ``test=workload`` with a store phase
   * - B4
     - Four 42 um macros do not fit a 145 um edge, and the planned arrangement turned the macro pin edges away from the logic.
     - minor
     - The macros form a block of two facing column pairs, 90.9 by 86.2 um, with the row muxes in the 12 um channel of each pair.
     - partition floorplan picture, floorplan check at placement
   * - B5
     - With the micro-TLB match, the PPN select and the compare all after the tag read, the cone of edge 4 is about 960 ps in RVT.
     - minor
     - The micro-TLB lookup is registered at edge 3 with its PPN already selected, so only the compare follows the macro read.
     - placed timing of the compare stage
   * - R1
     - Two 4 KB pages map virtual 0x10000 and 0x21000 to physical 0x40000. A load from 0x10080 caches the line in set 1. A store to 0x21080 looks up set 33 and misses. Store misses allocate nothing and synonym sets were probed only on allocation, so set 1 keeps the old data for later loads.
     - serious
     - A store miss reads the three synonym sets in its tag bank and invalidates any copy of the physical line before a later request of that synonym group can look up the bank. The copy's miss-table entry, if it has one, is fenced.
     - ``test=tlb`` with the two pages above and loads from both addresses after the store, pipeline model
   * - R2
     - Store A writes byte 0 of a slice, and store B one cycle later writes the whole slice without a read at its edge 6. A's write-back at its edge 8 then puts old bytes over B's.
     - serious
     - A store writes every slice that it touches, full or partial, in its one write-back at edge 8, and reads only the partial ones. Stores to one partition issue at least two cycles apart.
     - ``test=rmw`` with a partial and then a full store to one slice, followed by a load, pipeline model
   * - R3
     - A load accepted after the shootdown acknowledge joins a fenced miss to the page and receives the page's old contents.
     - serious
     - No request joins a fenced entry. The load waits in the replay queue and sends a new read once the entry is freed.
     - ``test=shootdown`` with a load to a fenced line right after the acknowledge, pipeline model
   * - R4
     - The issue stage at edge 2 must avoid a row that a store's write-back holds, but a row selected by ``way[0]`` is known only after the compare at edge 4.
     - serious
     - The data row is ``set[0]`` and the macro address ``{set[6:1], way[1:0]}``, both known at issue.
     - ``test=rmw`` with a store hit to each way of a set followed at one to four cycles by loads of every way of three sets on the same data row, pipeline model
   * - R5
     - The cache and the L2 leave reset in different cycles. Credits sent by the side released first reach the other side while it is still in reset and are lost, and the port stalls.
     - serious
     - The releases of the two sides differ by at most 4 cycles, and each side sends its first credit no earlier than 8 cycles after its own release.
     - ``test=reset_core`` with the L2 side released from 4 cycles before to 4 cycles after the cache, every ``l2req_`` credit used and every fill credit returned, message model
