Erne-L1D verification
=====================

The testbench ``erne_l1d_tb`` drives ``erne_l1d`` at its ports and checks every
port against the Erne-L1D interface. It is written from that document and
from the Erne-L1D specification, not from the RTL, and it reaches no signal
inside the design. Each run is one directed test or the random mix, selected by
a plusarg, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/erne_l1d_tb.sv``
     - top module, clocks and resets, the design instance ``dut``, the tests
   * - ``tb/l1d_ref_model.sv``
     - package ``l1d_ref_model``: physical memory, page table, scoreboard and the shared test settings
   * - ``tb/l1d_lsu_driver.sv``
     - load-store unit: offers requests with ids unique among those outstanding, takes every return beat
   * - ``tb/l1d_l2_model.sv``
     - L2: credits, in-order processing of ``l2req_``, fills after a latency, in any order, against the fill credits
   * - ``tb/l1d_tlb_model.sv``
     - L2 TLB: page table with 4 KB, 64 KB and 2 MB pages and faults, answers in request order
   * - ``tb/l1d_mmu_model.sv``
     - MMU on ``clk_mmu``: offers shootdowns, checks the handshake and applies its own follow-up after ``mmu_ack``
   * - ``tb/proofs/``
     - Yosys proofs that a change of the return slot, of the tag clear's status or of the fill input's clock gate alters
       no specified output (section Mutants), and that the timing restructures of the issue stage, fill input and miss
       table and of the coalescer's pair compares alter none of their outputs (section Equivalence of restructured
       units)

``clk_core`` runs at the period given by ``+period_ns`` (1.0 ns), and ``clk_mmu``
at 2.5 ns with an offset of 0.37 ns, so that no edges of the two clocks meet.
Every model samples the ports at a rising edge and drives its inputs 20% of a
period later.

Reference model
~~~~~~~~~~~~~~~

The reference holds the physical memory and the page table. Untouched memory
reads as a hash of the sector address, so every word is distinct. When a
request is accepted, the reference translates every active lane with the page
table as it stands and records the expected outcome of each lane: the word of
the physical memory for a load, store done for a store, fault for a lane
without a valid mapping, and the register value for a configuration read.
Store bytes are applied to the memory at acceptance, higher lane last, so a
load always expects the last store accepted before it. The same acceptance
gives the writes that the L2 must receive: one per physical sector touched, with
the merged bytes and mask.

The L2 keeps its own copy of the memory and updates it only from ``l2req_``
writes, in arrival order. Its fill data is read when the read request arrives.
A cache that lets a read overtake an older write, or returns a fill that was
read before a later store, therefore fails the data check.

A page whose mapping changes (a shootdown, or a fault entry replaced by a
mapping) opens a window. A load accepted inside the window, or still
outstanding when it opens, may return the word of either mapping, or the
current word of the old physical page. The window closes at ``mmu_ack``, or at
the acceptance of the ``TLB_FLUSH`` write for a former fault page, and later
requests see only the new mapping and data. Stores are never issued to a page
while its window is open.

After a ``clk_core`` reset the reference memory is taken from the L2's memory,
because stores that the cache had not sent are lost with the reset.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``ret_``
     - every beat names an outstanding id and completes only lanes still pending, with the expected kind and data; every active lane of every accepted request is completed exactly once; store done and fault beats carry zero data, and every beat carries zero on the lanes that it does not complete
   * - ``l2req_``
     - every beat uses a credit granted at an earlier edge; a write matches an expected write, and no write passes an older write to the same bytes; a read has zero mask and data, names a sector that some load used, and no read reuses the entry and sector of a read still waiting for its fill; a write carries entry zero
   * - ``fill_``
     - a column never holds more than ``FILL_ENTRIES - 1`` credits; no credit comes within 7 edges of the ``clk_core`` reset release, or while the L2 side is in reset; after each reset of ``test=reset_core`` every column holds ``FILL_ENTRIES - 1`` credits once the cache is idle, and the cache uses every ``l2req_`` credit that the L2 granted
   * - ``tlb_``
     - at most 4 requests outstanding; every request names a page that a request used; no second request for a page while one is outstanding, unless a flush came between them
   * - ``mmu_``
     - ``mmu_ready`` low from the transfer to ``mmu_ack``; ``mmu_ack`` one cycle long and only for a shootdown that waits for it; at ``mmu_ack`` every store accepted before the transfer has been sent, and fewer than 128 writes have left on ``l2req_`` since the transfer (section Mutants)
   * - all
     - from the second edge of a reset, ``req_ready``, ``ret_valid``, ``l2req_valid``, ``fill_credit``, ``tlb_req_valid`` and ``tlb_resp_ready`` are low in a ``clk_core`` reset, and ``mmu_ready`` and ``mmu_ack`` in a ``clk_mmu`` reset

Every run starts with the three resets high and drives them low before the
first clock edge, so that the asynchronous assertion of each reset synchronizer
acts. A run started with them low would see no falling edge, and the check of
the idle ports at the second edge would judge flip-flops that no reset had
reached yet.

A load that names one sector reads each of its eight words in two lanes, so
every directed load of a single sector checks the whole sector.

The access in the first cycle after a reset is checked as any other: the
reference model checks its data and every later beat. The run also fails
when the access was not offered at the first edge after the reset input rose,
when a load offered then after ``rst_core_n`` is taken later than the first
edge with ``req_ready`` high, when the page offered after ``rst_mmu_n`` was not
offered within the first ``clk_mmu`` cycle or is not acknowledged, and when the
page abandoned by ``rst_mmu_n`` is acknowledged. After the acknowledge, loads
through the new page's alias must return the contents that the MMU wrote into
its old physical page.

A watchdog ends a run that passes 30,000 cycles, or that has requests
outstanding and neither accepts nor returns anything for 3,000 cycles. The L2
holds fills and credits only for a bounded time, and never waits for an action
of the cache other than taking fills (Erne-L1D interface, section L2 ports).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - run
     - contents
     - covers
     - figures
   * - ``test=workload``
     - 64 lines filled, then 512 hit loads of 64 bytes offered in consecutive cycles, 128 stores of 64 bytes and their loads, a burst of 48 line loads whose fills are held until 32 reads wait and then answered at once, and 400 idle cycles with the clocks running
     - O4, O5, B3
     - ``hit_latency_cycles``, ``request_rate_pct``, ``store_rate_pct``, ``fill_rate_pct``, ``active_start_ns``, ``active_end_ns``, ``idle_start_ns``, ``idle_end_ns``
   * - ``test=misses``
     - four lines in one empty set of each tag bank, read again with no L2 read; misses over the three page sizes; two loads on one missing sector and a third offered from three cycles before to ten cycles after the fill beat; gathers of 16 lines; five and then eight lines of one set; in each tag bank, a miss to a sector of a line that holds another sector in way 1, 2 or 3, made with 0 to 7 other entries in flight and followed by a hit in way 0 of the same set, then every way of that set read back
     - O3, L1, held fill and late joiner, way kept by a present line, every way of every tag bank kept
     -
   * - ``test=rmw``
     - loads one, two and three cycles after a store hit, in the same line and in another line of the same partition row; a fill into that row released from three cycles before to six cycles after a store; back-to-back partial stores to one slice; a partial and then a full store to one slice, and the reverse, one to three cycles apart; byte 0 of a slice and then all eight bytes of it one cycle later, and the reverse, for every slice; overlapping and empty store lanes; a store to a sector whose fill is in flight, with the fill arriving from three cycles before to eight cycles after the store; a store hit to each way of a full set, followed at one to four cycles by loads of whole sectors to the four ways of that set and of two more sets of the same data row, one of them in another tag bank
     - O1, O2, R2, R4, stale fill
     -
   * - ``test=credits``
     - no ``l2req_`` credit for 400 cycles while misses and stores arrive; a full miss table with one slow credit; stores and fills sharing two credits; every fill entry holding a beat while store hits stream; both ports out of credits at once, with every fill still taken within 100 cycles while ``l2req_`` has none; seven fills to one column answered at once
     - O4, L2, credit exhaustion with a full miss table
     - ``credit_loop_cycles``, ``single_column_fill_rate_pct``
   * - ``test=shootdown``
     - shootdowns with misses in flight and their fills held, followed by loads to the old lines through a new mapping of the old page; fills released from 0 to 14 cycles after the transfer; stores to the page waiting for credits at the transfer; a store accepted before the transfer whose translation comes after the walk; a shootdown inside a stream of 400 store hits against two slow credits, which outruns the credits so that some write always waits, and whose acknowledge must come while the stream still runs; the same at full credit, with a walk that visits tag bank 0 in every row; a walk through all four tag banks of every row against store hits of sixteen sectors at full credit, with held fills released during the walk, which keeps ``l2req_`` busy with writes from the transfer to the acknowledge; an L2 TLB answer outstanding across the flush; a read in flight when its page is shot down, the page mapped again to the same physical page with new contents, and loads to that line right after the acknowledge while the fenced fill is held; a 64 KB page with a line in each of the 128 sets, whose old physical page is mapped again with new contents and read in every set after the acknowledge; a 64 KB and a 2 MB page; twelve shootdowns of pages that stay mapped, each with a line's sector 0 valid and a load of its sector 1 offered 0 to 33 cycles after the transfer, so that some are translated again after the flush and miss before the walk clears the line's row, with the fill held past the acknowledge and sector 0 read after it
     - L4, R3, request translated before the fence, buffered fill, stores before the acknowledge
     - ``ack_writes_max``
   * - ``test=tlb``
     - 24 pages in turn against the 16-entry micro-TLB; 64 KB and 2 MB pages alone and mixed with 4 KB pages in one request; unmapped and faulting pages, whole and in part, for loads and stores; 16 missing pages in one request against a slow L2 TLB; a fault answer still owed at ``TLB_FLUSH``, after which the page is mapped; the store miss through a synonym of the design review (virtual 0x10000 and 0x21000 on physical 0x40000) with loads one to four cycles later and the micro-TLB cold or warm; the same store while the copy waits for a fill of another sector; a load waiting for its translation and a store to the same word one cycle later, and the reverse; the sequences of ``model_stale_fill_row.txt``, ``model_fill_after_probe.txt`` and ``model_empty_tag.txt``; four synonyms of one physical page; two store misses to one line through different synonyms, one to four cycles apart and behind another store's probe, the first through the set that holds another sector of the line or whose allocation waits for its fill, then a load of that sector through the first set; a store miss whose probe job waits third in the queue, a fill that makes its line valid in that store's set, then a store miss to the filled sector through another set one to three cycles later, with the fill released from two cycles before to five cycles after the first store; after ``TLB_FLUSH``, 16 loads of four missing pages in four tag banks, with the page asked last answered 2 to 17 cycles after its request and mapped elsewhere once asked, so that a replay's lookup that misses at its answer's install asks for it again (at least one round must), then a load of that page; two misses in one 2 MB page asked for on consecutive cycles with the page mapped elsewhere between the two requests, then a load through both
     - L4, R1, synonym invalidation and fence, replay order, queued store probe jobs
     -
   * - ``test=config``
     - ``ID``, ``SCRATCH`` and unused offsets; ``SCRATCH`` in request order among loads and stores; exact hit and miss counts on a quiet cache; ``TLB_FLUSH`` asking the L2 TLB again and ending a fault entry; ``INVALIDATE`` polled until done, then every line missing; both inside traffic
     - configuration packets in request order
     - ``config_latency_cycles``
   * - ``test=reset_core``
     - the L2 gives every page that the cache has read new contents during each reset; ``rst_core_n`` alone with misses waiting for held fills, stores queued and a shootdown between transfer and acknowledge; the L2 side released 4 cycles after and then 4 cycles before the cache; a request held through the reset and taken at the first edge with ``req_ready`` high; a request offered in the first cycle after ``req_ready`` rises; ``rst_core_n`` alone again in mid-traffic (misses with held fills, stores, a shootdown between transfer and acknowledge, an L2 TLB answer owed), the cache and the L2 side released together, a load offered from the first cycle after the release and then a store and a load of the same line, the shootdown's old page read through its new alias after the acknowledge; then nine resets in traffic with L2 TLB answers owed, the L2 side released from 4 cycles before to 4 cycles after the cache, each followed by a check that the cache uses every ``l2req_`` credit granted after the release, that every fill credit is back once idle, and a fill burst over the four columns
     - L3, L6, R5, each reset alone in mid-traffic with an access in the first cycle after it
     - ``reset_fill_rate_pct``
   * - ``test=reset_mmu``
     - ``rst_mmu_n`` alone about 14 cycles into a shootdown of a 64 KB page whose lines fill every set, a new page offered while the reset is released, the old page offered again; a ``clk_mmu`` reset with no shootdown during core traffic; a ``clk_mmu`` reset after the walk while the acknowledge waits for unsent stores, and again while it waits for an owed L2 TLB answer, neither of which may be acknowledged; the sequences of ``model_mmu_ready.txt`` and ``model_core_busy.txt``; ``rst_mmu_n`` alone 2, 14 and 26 cycles after a transfer while loads and stores stream and fills are in flight, released less than 0.2 of a ``clk_mmu`` period after its edge, with a new page offered from the first ``clk_mmu`` cycle after the release and a load offered from the first ``clk_core`` cycle after it
     - L5, L6, each reset alone in mid-traffic with an access in the first cycle after it
     -
   * - ``test=random +seed=1``, ``test=random +seed=2 +batches=60``, ``test=random +seed=3 +batches=60``
     - 30 batches of 20 requests unless ``+batches`` sets the number: loads of every shape, stores with random masks, configuration packets including ``INVALIDATE`` and ``TLB_FLUSH``, faults, synonyms; random fill latency and order, credit stops and L2 TLB stalls; a shootdown of a page in use every six batches, whose old page is mapped again afterwards
     - every case above, in combination
     -

Every run prints ``FIGURE cycles``. The hit latency is counted from the edge
that accepts a request to the edge at which its last beat is taken, as the
Erne-L1D interface counts it (section Hit latency), and the figure is the
largest over the 512 hit loads. The request rate is the number of those loads
times 100 over the edges from the first acceptance to the last, with
``req_valid`` held high throughout. The store rate is counted in the same way
over the 128 stores. The specification gives no figure for the store rate,
which is therefore printed and not checked. The fill rate counts, during the fill burst, the
cycles in which the L2 has fills waiting for all four columns, and the beats
sent in those cycles. The workload run fails when the hit latency exceeds 10
cycles or the request or fill rate is below 100. ``reset_fill_rate_pct`` is the least such rate over the
nine fill bursts of ``test=reset_core``, and it must be 100. The single-column
rate is 600 over the edges between the first and the seventh beat of a column,
and it must reach ``(FILL_ENTRIES - 1) / L`` with L = 9, the credit loop of the
specification. Since the L2 model sends a beat in the cycle after it sees a
credit, one cycle sooner than the specification's count assumes, the measured
loop is one cycle shorter than L. ``ack_writes_max`` is the largest number of
``l2req_`` writes between a shootdown's transfer and its ``mmu_ack`` over the
run. Every run fails at 128 or more, which no specification limit sets but
which the argument for one survivor needs (section Mutants). The check was
seen to fail in ``test=shootdown`` (384 and 271 writes in its two store
streams) with ``tests/cases/ack_waits_later_stores.sed`` applied to a copy of
``rtl/l1d_shootdown.sv``, which makes the acknowledge wait for every store
accepted until all are decided.

.. list-table:: Figures of the runs on the RTL
   :header-rows: 1

   * - figure
     - run
     - value
     - limit
   * - ``hit_latency_cycles``
     - ``test=workload``
     - 10
     - at most 10
   * - ``request_rate_pct``
     - ``test=workload``
     - 100
     - 100
   * - ``fill_rate_pct``
     - ``test=workload``
     - 100
     - 100
   * - ``store_rate_pct``
     - ``test=workload``
     - 40
     - none
   * - ``credit_loop_cycles``
     - ``test=credits``
     - 8
     - at most ``4 x (FILL_ENTRIES - 1)``
   * - ``single_column_fill_rate_pct``
     - ``test=credits``
     - 37
     - at least 33
   * - ``config_latency_cycles``
     - ``test=config``
     - 10
     - 10
   * - ``ack_writes_max``
     - ``test=shootdown``
     - 53
     - below 128
   * - ``reset_fill_rate_pct``
     - ``test=reset_core``
     - 100
     - 100

Model counterexamples
---------------------

Every fix of the message model and of the pipeline model is switched off in one
variant of that model (Erne-L1D protocol models, section Planted faults), and
each variant's case is repeated at the ports by a run. The six counterexamples
kept in ``tests/cases`` each have a directed sequence of their own.

.. list-table::
   :header-rows: 1

   * - model fix
     - case
     - run
   * - ``FIX_CREDIT_WAIT``
     - first credits lost when the L2 ports leave reset apart
     - ``test=reset_core``
   * - ``FIX_FENCED_NO_JOIN``
     - a load after the acknowledge joins a fenced miss
     - ``test=shootdown``
   * - ``FIX_DROP_OLD_ANSWERS``
     - an L2 TLB answer from before a flush is installed
     - ``test=shootdown``, ``test=tlb``
   * - ``FIX_ACK_WAITS_STORES``
     - acknowledge before the stores accepted ahead of the transfer have left, including a store that waits for its translation past the end of the walk
     - ``test=shootdown``
   * - ``FIX_DRAIN``
     - a request translated before the flush reaches the miss table after the fence
     - ``test=shootdown``
   * - ``FIX_MMU_READY``, ``FIX_BUSY_WHILE_SEEN``
     - a ``clk_mmu`` reset during a walk and a new page at once (``model_mmu_ready.txt``, ``model_core_busy.txt``)
     - ``test=reset_mmu``
   * - ``FIX_STALE``
     - a store to a sector whose fill is in flight
     - ``test=rmw``
   * - ``FIX_REPLAY_ORDER``
     - a younger request passes an older one that waits in the replay queue
     - ``test=tlb``
   * - ``FIX_REPLAY_QUEUE``
     - a full miss table holds the pipeline
     - ``test=misses``, ``test=credits``
   * - ``FIX_TLB_PORT_RESET``
     - L2 TLB answers owed at a ``clk_core`` reset
     - ``test=reset_core``
   * - ``FIX_ROW_BY_SET``
     - a data row chosen by the way
     - ``test=rmw``
   * - ``FIX_STORE_WRITE_BACK``
     - a partial store's write-back over a later full-slice store
     - ``test=rmw``
   * - ``FIX_RESERVATION``, ``FIX_BYPASS``
     - a read in a store's write-back cycle, or before it
     - ``test=rmw``
   * - ``FIX_STORE_PROBE``, ``FIX_SYNONYM_HOLD``
     - a store miss through a synonym leaves the copy valid
     - ``test=tlb``
   * - ``FIX_PROBE_FENCE``
     - the copy's fill in flight makes the copy valid again after the store's probe
     - ``test=tlb``
   * - ``FIX_FILL_AFTER_STORE``
     - a fill chosen one cycle after a store to its sector (``model_fill_after_store.txt``)
     - ``test=rmw``
   * - ``FIX_FILL_AFTER_PROBE``
     - a fill written while its allocation probe runs (``model_fill_after_probe.txt``)
     - ``test=tlb``
   * - ``FIX_JOIN_CHOSEN``
     - a load joins a sector whose fill operation is chosen
     - ``test=misses``
   * - ``FIX_FENCED_FILL``
     - a fill read before the shootdown makes its line valid after the acknowledge
     - ``test=shootdown``
   * - ``FIX_STALE_NO_ROW``
     - a stale fill writes the data row of a sector that is valid in the entry's way (``model_stale_fill_row.txt``)
     - ``test=tlb``
   * - ``FIX_EMPTY_TAG``
     - a tag word with no valid sector taken as holding its line (``model_empty_tag.txt``)
     - ``test=tlb``

The RTL's ``mmu_ready`` follows another rule than the message model's
``FIX_MMU_READY`` and ``FIX_BUSY_WHILE_SEEN``, and rests on the clock ratio
instead. The message model also runs with the RTL's rule, and passes only with
the time that the clock ratio gives between a fall of the request and its next
rise (Erne-L1D protocol models, section Handshake rule of the RTL). At the
ports, ``test=reset_mmu`` exercises those windows at the specified clocks
through the sequences below and the reset in mid-traffic.

.. list-table:: Directed sequences of the counterexamples
   :header-rows: 1

   * - counterexample
     - sequence at the ports
   * - ``model_fill_after_store.txt``
     - a load misses and its fill is held, a partial store to the same sector is accepted at edge t, and the fill beat is taken from t-3 to t+8; loads after the store must return its bytes
   * - ``model_stale_fill_row.txt``
     - sector 0 of a line hits through virtual 0x10000, a load of sector 1 misses, a load through 0x21000 adds sector 0 to the entry and its fill is held, a partial store hits sector 0, and the fill comes after the store's write-back
   * - ``model_fill_after_probe.txt``
     - a line cached through 0x10000, a load through 0x21000 allocates in the synonym set with its fill at once, and a partial store through 0x10000 follows the fill beat by 0 to 5 cycles, then loads through both addresses
   * - ``model_empty_tag.txt``
     - a load through 0x21000 allocates while the line is cached through 0x10000, a partial store through 0x10000 follows in the next cycle, and the stale fill comes after it; loads, and stores with loads through the other address, follow
   * - ``model_mmu_ready.txt``
     - ``rst_mmu_n`` from 0 to 6 ``clk_mmu`` cycles after a transfer, a page with cached lines offered at the first edge with ``mmu_ready``; the first page gets no acknowledge, and the second page's lines return the new contents after its acknowledge
   * - ``model_core_busy.txt``
     - a shootdown transferred, then ``rst_core_n``, and ``rst_mmu_n`` 4, 12 and 20 cycles into the tag clear, with a new page offered at once; the same two outcomes

Running
-------

The bench builds with Verilator 5 (``--binary --timing``) from the design's
files, the macro and clock gate models, and then ``tb/l1d_ref_model.sv``,
``tb/l1d_l2_model.sv``, ``tb/l1d_tlb_model.sv``, ``tb/l1d_mmu_model.sv``,
``tb/l1d_lsu_driver.sv`` and ``tb/erne_l1d_tb.sv``, with a timescale of
1ns/1ps::

   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
     --top-module erne_l1d_tb -Mdir DIR \
     $(python3 scripts/design_files.py designs/erne_l1d.json) tb/models/*.sv \
     tb/l1d_ref_model.sv tb/l1d_l2_model.sv tb/l1d_tlb_model.sv \
     tb/l1d_mmu_model.sv tb/l1d_lsu_driver.sv tb/erne_l1d_tb.sv \
     --timescale 1ns/1ps
   DIR/Verne_l1d_tb +test=NAME +period_ns=1.0

A run takes ``+test=NAME``, and optionally ``+seed=N``, ``+period_ns=P``,
``+watchdog=CYCLES`` and, for the random mix, ``+batches=N``. Sign-off runs
every entry of the bench's plusargs in the design description and judges the
last line of each::

   signoff run signoff/erne_l1d.toml --only lock,design,bench

The twelve runs together take 104,801 cycles and 2.6 s of processor time (3.0 s
of wall time), in the sign-off run of ``--only
lock,design,bench,mutants,coverage`` on the RTL of e74bdf1 with the bench of
f9237cd, on a shared machine. The phases added in 594f51d for a reset in
mid-traffic lengthen ``test=reset_core`` by 395 cycles and ``test=reset_mmu``
by 2,328, and the walk through every row added in f9237cd lengthens
``test=shootdown`` by 3,012, from 99,066 cycles in all before. In the sign-off bench runs on the
RTL of 49766a3 the runs took 4.2 s of processor time with the tests of that
commit and 4.0 s with the additions for its survivors (section Mutants).
Design failures that a run shows are listed in ``signoff/pending`` with the
run and the cause.

Clock gate enables
------------------

The top asserts in every cycle after the reset tail that each unit with
activity has its gate's enable register set (Erne-L1D specification, section
Clock gating). The assertion is part of the RTL, so every run of the bench
checks it, and a failure ends the run. It was seen to fail in ``test=workload``
and ``test=misses`` with ``tests/cases/gate_enable_late.sed`` applied to a copy
of ``rtl/erne_l1d.sv``, which removes the lookup-stage term from the
partitions' enable registers, so that a partition's gate opens one edge after
its command. The mutants check reads the RTL without assertions and does not
use it.

Four-state simulation
---------------------

``make check-fourstate`` runs ``scripts/fourstate.sh`` on each level. It
simulates the level in Icarus from reset with four-valued logic and fails when
a control output is unknown in any cycle after reset (400 cycles at the top,
100 in the partition), or when a return beat is missing. The partition is
simulated as RTL. Icarus cannot read the top's RTL, so the top is simulated as
its synthesized netlist together with the partition's netlist, the kit's RVT
cell models and the macro models.

The top's bench, ``tests/fourstate/fourstate_tb.sv``, reads the ID register and
sends a load on lane 0 that misses in the micro-TLB and in the cache. It
answers the L2 TLB once and sends the fill. Every payload input is unknown
while its valid is low, and so are the address, data and mask of the inactive
lanes.

.. list-table:: Outputs checked by the top's bench
   :header-rows: 1

   * - outputs
     - checked
   * - ``req_ready``, ``ret_valid``, ``l2req_valid``, ``fill_credit``, ``tlb_req_valid``, ``tlb_resp_ready``, ``mmu_ready``, ``mmu_ack``
     - in every cycle
   * - ``ret_id``, ``ret_kind``, ``ret_lane_valid``
     - while ``ret_valid`` is high
   * - ``l2req_op``, ``l2req_addr``, ``l2req_mask``, ``l2req_entry``
     - while ``l2req_valid`` is high
   * - ``tlb_req_vpn``
     - while ``tlb_req_valid`` is high

The cell models give an unknown output for a cell that takes one unknown
signal both directly and inverted, even where the output is the same for
either value. A register that the RTL reads only under a qualifier can
therefore still make a control output of the netlist unknown, where synthesis
decodes the register ahead of the qualifier. Two such values are kept known in
the RTL for this reason. The issue register's store set and partition
(``issue_store_set``, ``issue_store_partition``) are reset, and a match entry
of the coalescer takes the sector bits of a lane outside the request as zero.

.. list-table:: Four-state check on ee33cb2
   :header-rows: 1

   * - level
     - simulated
     - unknown samples
     - return beats
     - result
   * - partition
     - RTL
     - 0 in 100 cycles
     - 2 of 2
     - pass
   * - top
     - synthesized netlists of the project's flow (``1_2_yosys.v``) of the top and the partition
     - 0 in 400 cycles
     - 2 of 2
     - pass

``make checks-bad-fourstate`` runs the check on two bad inputs and requires
both to fail. The first is the partition's RTL with
``tests/cases/fourstate_no_reset.sed``, which removes the reset of its returned
lane valid bits (1 unknown sample). The second is the top's netlist with
``tests/cases/fourstate_mmu_reset_held.sed``, which holds both flops of the
``clk_mmu`` reset synchronizer released (359 unknown samples and 1 return
beat on the netlist of ee33cb2). The target cannot run unless the sed script
changes exactly those two flops.

Mutants
-------

The mutants check of sign-off (``signoff run signoff/erne_l1d.toml --only
mutants -j 3``) runs the twelve runs against each mutant of the RTL as Yosys
reads it. The draw follows the text of each expression, so it moves when the
RTL changes. Bars are 26 of 30 over all modules and 14 of 20 in control logic.

Draw on ee33cb2
~~~~~~~~~~~~~~~

The RTL of ee33cb2 holds the shootdown fence until the acknowledge, makes the
micro-TLB's install invalidate every overlapping entry, and resets the two
values of the four-state check. ``make bench NUM_CORES=3`` passed on it: the
twelve runs with the bench's figures unchanged (hit latency 10 cycles),
coverage, and the mutants check in 16 min 33 s at three workers, 28 of 30 over
all modules (one set aside by the check's rule) and 16 of 20 in control logic
(one more proved equivalent). The six survivors are those of the draw on
4741a91 below, with the same status.

Draw on 4741a91
~~~~~~~~~~~~~~~

The RTL of 4741a91 registers the coalescer's lane-pair compares in four parts.
``make bench NUM_CORES=3`` (lock, design, bench, coverage and mutants) passed
on it: the twelve runs with the bench's figures unchanged (hit latency 10
cycles), coverage 100%, and the mutants check in 15 min 4 s at three workers,
28 of 30 over all modules (one set aside by the check's rule) and 16 of 20 in
control logic (one more proved equivalent). The draw over all modules moved
with the RTL; its survivors are two that earlier draws found, and the
control draw's four are those of the draw on 453bf24.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - change
     - status
   * - bit 0 of the state constant inverted in the tag clear's ``invalidate_busy``
     - proved by ``tb/proofs/clear_status.sh``, as in the draw on 5b41d46 below
   * - ``gate_reset || pipeline_work`` stuck at 1 in the pipeline gate's enable
     - as in the draw on 453bf24 below: no change at the ports in any run, not proved for all inputs
   * - ``stores_done`` no longer held
     - as in the draw on 49766a3 below
   * - reset term of the clock gate of fill buffer entry 0 in partition 0
     - as in the draw on 49766a3 below
   * - ``stage_valid[2]`` stuck at 1 as the load condition of the return slot's last ``stage_kind``
     - proved by ``tb/proofs/return_slot.sh``, as in the draw on 49766a3 below
   * - ``gate_reset`` stuck at 1 in the fill input's gate enable
     - proved by ``tb/proofs/fill_gate.sh``, as in the draw on e74bdf1 below

Draw on 453bf24
~~~~~~~~~~~~~~~

The RTL of 453bf24 registers the fill input's slot holds one edge ahead, keeps
the miss table's present way apart from its victim choice and takes the fill
input's busy into the pipeline and miss gate enables in place of the offered
fill operation. With four workers the run took 12 min 48 s and caught 29 of 30
over all modules and 16 of 20 in control logic, with one more mutant of the
control draw proved equivalent by the check (``lookup_request`` stuck at 1 in
the miss table's early line match) and one of the draw over all modules set
aside by the check's rule (bit 0 of the state constant inverted in the tag
clear's ``invalidate_busy``). Coverage stayed at 100%, now of 2,017 lines and
721 branches.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - change
     - status
   * - ``gate_reset || pipeline_work`` stuck at 1 in the pipeline gate's enable
     - no change at the ports in any run, not proved for all inputs. The enable register is then always set, so the
       pipeline gate passes every edge.
   * - ``gate_reset`` stuck at 1 in the fill input's gate enable
     - as in the draw on 5b41d46 below, and proved by ``tb/proofs/fill_gate.sh`` (draw on e74bdf1 below)
   * - ``stores_done`` no longer held
     - as in the draw on 49766a3 below
   * - reset term of the clock gate of fill buffer entry 0 in partition 0
     - as in the draw on 49766a3 below
   * - ``stage_valid[2]`` stuck at 1 as the load condition of the return slot's last ``stage_kind``
     - proved by ``tb/proofs/return_slot.sh``, as in the draw on 49766a3 below

Draw on e1f3cc0
~~~~~~~~~~~~~~~

The RTL of e1f3cc0 registers the coalescer's lane-pair compares with the request,
registers the decision of each entry's following group and merges the offered
group in each entry before the head pointer's select. With four workers the
run took 13 min 25 s and caught 30 of 30 over all modules and 16 of 20 in
control logic, with two more mutants of the first draw and one of the second
proved equivalent by the check (the tag clear's ``invalidate_busy`` constant
and ``gate_reset`` stuck at 0 in the return gate's enable, and
``lookup_request`` stuck at 1 in the miss table's early line match). The four
survivors of the control draw are ``stores_done`` no longer held, the reset
term of the clock gate of fill buffer entry 0 in partition 0 and
``stage_valid[2]`` stuck at 1 in the return slot, as in the draw on 49766a3
below, and ``gate_reset`` stuck at 1 in the fill input's gate enable, as in the
draw on 5b41d46. Coverage stayed at 100%, now of 2,024 lines and 733 branches.
The bench gave the same figures as before, with a hit latency of 10 cycles and
request and fill rates of 100%.

Yosys also proved the coalescer of e1f3cc0 equal to that of e74bdf1, as for the
group merge of 893a21a, with scripts that were run once and are not kept as a
check. Two invariants of the new coalescer were proved first by induction
(``sat -tempinduct`` from zero): the pair registers of a held request equal the
compares of its addresses, and in a valid entry that steps, the registered
partitions, tag banks and last flag of the following group equal their decode
from ``entry_after``. With both registers read as those decodes,
``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved all 9,600 matched
signals equal, every output and register of the old coalescer among them. Both
steps take every register as clocked at every edge, and a stopped coalescer
clock holds every register that an invariant reads. The second invariant holds
in valid entries only, so the new coalescer can differ from the old one only in
``grp_last``, ``grp_sector_valid`` and the tag bank bits of
``grp_sector_line``, in the first cycle of a ``clk_core`` reset that stops a
stepping entry, while ``grp_valid`` is low and nothing takes the group. The
scripts were seen to fail on two changed copies: the following group's last
flag computed without the held group's lanes (invariant proof), and the
conflict's mask of lower lanes one lane short (equivalence, 360 signals
unproved).

Draw on e74bdf1
~~~~~~~~~~~~~~~

The RTL of e74bdf1, the lock of the RTL freeze, differs from 5b41d46 in the L2
request queue's fill count, the compare stage and the partition input that was
removed at both levels, and it gives the same draw. Three runs with four
workers caught 29 of 30 over all modules and 16 of 20 in control logic, with
the same two mutants proved equivalent by the check as on 5b41d46.

.. list-table::
   :header-rows: 1

   * - command
     - bench
     - mutants
     - coverage
   * - ``signoff run signoff/erne_l1d.toml --only lock,design,bench,mutants -j 4``
     - of e74bdf1
     - 29 of 30, 16 of 20, 644 s
     - not run
   * - ``signoff run signoff/erne_l1d.toml --only lock,design,bench,mutants,coverage -j 4``
     - of 594f51d
     - 29 of 30, 16 of 20, 783 s
     - 100% of 1,999 lines and 711 branches, 139 s
   * - the same
     - of f9237cd
     - 29 of 30, 16 of 20, 760 s
     - 100% of 1,999 lines and 711 branches, 168 s

Every run passed the bench (16 of 16 items, the twelve runs among them). The
five survivors are those of the draw on 5b41d46, and no test was found that
could catch one of them. Three are proved to change no output of their unit in
any cycle that the Erne-L1D interface specifies, and two rest on the written
arguments below, which say why no port can show them.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - change
     - outcome
   * - bit 0 of the state constant inverted in the tag clear's ``invalidate_busy``, so that ``CLEAR_DRAIN`` is compared as ``CLEAR_ROWS`` and the bit is low during the drain
     - proved by ``tb/proofs/clear_status.sh`` to change no output of the tag clear or of the configuration registers in any cycle. ``CONTROL`` reads ``invalidate_busy`` or the pending bit that the ``INVALIDATE`` write sets and the first cycle of ``invalidate_busy`` clears. With the change the pending bit is cleared in the first cycle of the row writes instead of the drain and covers the drain, so ``CONTROL`` reads the same in every cycle. No other unit reads ``invalidate_busy``.
   * - ``stores_done`` no longer held
     - written argument, as in the draw on 49766a3 below. Writes leave one per cycle at most, so the writes between a transfer and its acknowledge are bounded by the cycles between them, which the walk sets once no L2 TLB answer is owed. ``test=shootdown`` of f9237cd keeps ``l2req_`` busy with writes through the longest walk, through all four tag banks of every row with held fills released during it, and reaches 53 writes (``ack_writes_max``, 37 before). The bound of fewer than 128 writes is measured in every run and not proved.
   * - reset term of the clock gate of fill buffer entry 0 in partition 0
     - written argument. The entry's data has no reset, and with the change it keeps its value through a reset instead of loading the partition's fill input register. The L2 sends a fill beat only against a credit that the cache granted after the tag clear that follows the reset (Erne-L1D interface, section L2 ports), and a beat is written into its buffer entry before any fill operation can read that entry, so every read after a reset finds a beat written after the reset, with or without the change. ``test=reset_core`` gives every page that the cache has read new contents during each reset, so a fill operation that returned a beat from before the reset would fail its data check. Not proved, because a proof needs the partition and the top's fill input together.
   * - ``stage_valid[2]`` stuck at 1 as the load condition of the return slot's last ``stage_kind``
     - proved by ``tb/proofs/return_slot.sh`` to change ``ret_id`` and ``ret_kind`` only in cycles without ``ret_valid`` (draw on 49766a3 below). On e74bdf1 the proof passes in 3 s, and fails on its bad input with a counterexample after 37 s, in ``make proofs``.
   * - ``gate_reset`` stuck at 1 in the fill input's gate enable, so that the gate passes every edge
     - proved by ``tb/proofs/fill_gate.sh`` to change no output of the fill input in any cycle. While the gate is closed the unit is idle, and an extra edge then loads only the release stages that are not valid and the ready copies of buffer entries that hold no beat, which nothing reads until they are loaded again.

``tb/proofs/clear_status.sh`` builds a miter of ``l1d_clear`` and
``l1d_config``, once as written and once with ``rtl/l1d_clear.sv`` changed by a
sed script (``tb/proofs/clear_drain_busy.sed`` by default), with every input
free. Yosys proves by induction, both copies from zero, that every output of
both units is equal in every cycle, with the claim strengthened by the shared
state and by the pending bit of the changed copy, which is set whenever that of
the written copy is and during the drain. The proof passes in under a second.
It was seen to fail with ``tests/cases/clear_reset_busy.sed``, which compares
``CLEAR_DRAIN`` as ``CLEAR_RESET``, so that ``CONTROL`` reads 1 during the tag
clear after a reset.

``tb/proofs/fill_gate.sh`` changes the gated clock of ``l1d_fill_input`` into
a clock enable on ``clk_core`` (``tb/proofs/fill_gate_enabled.sed``), which is
what a clock gate gives whose enable comes from a ``clk_core`` register. The
miter holds the tag clear, which gives the credit grant and keeps the gate
open while it runs, the gate's enable register as the top writes it, with the
reset tail as a free input, and two copies of the fill input, one behind the
enable and one with it always open. Every other input is free. Yosys proves by
induction, both copies from zero, that every output is equal in every cycle,
and that the unit is idle whenever the gate is closed. The proof passes in 7 s.
It was seen to fail with ``tests/cases/fill_gate_rotate_free.sed``, which also
advances the column rotation at every idle edge.

``make proofs`` runs the three proofs and their bad inputs, and fails when a
proof fails or a bad input passes. On commit e50315d it passed in 49 s::

   make proofs

Draw on 5b41d46
~~~~~~~~~~~~~~~

The RTL of 5b41d46 also writes the miss table's new lines and record entries
one edge late, merges the coalescer's offered group over both match entries and
registers the probe engine's new store jobs. With three workers the run took
15 min 9 s and caught 29 of 30 over all modules and 16 of 20 in control logic,
with one more mutant of each draw proved equivalent by the check (``gate_reset``
stuck at 0 in the return gate's enable, and ``lookup_request`` stuck at 1 in
the miss table's early line match). Coverage stayed at 100% of 2,004 lines and
711 branches.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - change
     - status
   * - bit 0 of the state constant inverted in the tag clear's ``invalidate_busy``
     - open at the time, proved in the draw on e74bdf1 above
   * - ``gate_reset`` stuck at 1 in the fill input's gate enable
     - no change at the ports in any run, not proved for all inputs at the time. The enable register is then always set, so the
       fill input's gate passes every edge. Proved in the draw on e74bdf1 above.
   * - ``stores_done`` no longer held
     - as in the draw on 49766a3 below
   * - reset term of the clock gate of fill buffer entry 0 in partition 0
     - as in the draw on 49766a3 below
   * - ``stage_valid[2]`` stuck at 1 as the load condition of the return slot's last ``stage_kind``
     - proved by ``tb/proofs/return_slot.sh``, as in the draw on 49766a3 below

Draw on 894282f
~~~~~~~~~~~~~~~

The RTL of 894282f registers the store buffer's push and store bytes and the
shootdown filter's allocation. With three workers the run took 11 min 21 s and
caught 29 of 30 over all modules and 17 of 20 in control logic, with one more
mutant of each draw proved equivalent by the check (``gate_reset`` stuck at 0
in the return gate's enable, and ``lookup_request`` stuck at 1 in the miss
table's early line match).

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - change
     - status
   * - bit 0 of the state constant inverted in the tag clear's ``invalidate_busy``
     - open at the time; the check's proof of equivalence did not end within its limit of 49 s. Proved in the draw on e74bdf1 above.
   * - ``stores_done`` no longer held
     - as in the draw on 49766a3 below
   * - reset term of the clock gate of fill buffer entry 0 in partition 0
     - as in the draw on 49766a3 below
   * - ``stage_valid[2]`` stuck at 1 as the load condition of the return slot's last ``stage_kind``
     - proved by ``tb/proofs/return_slot.sh``, as in the draw on 49766a3 below

Draw on 49766a3
~~~~~~~~~~~~~~~

Both runs below used the RTL of 49766a3 with three workers. The second run
had the additions for the survivors of the first, which are listed after it.

.. list-table::
   :header-rows: 1

   * - tests
     - all modules
     - control logic
     - wall time
   * - of 49766a3
     - 29 of 30
     - 16 of 20
     - 13 min 32 s
   * - with the additions below
     - 30 of 30
     - 17 of 20
     - 12 min 27 s

.. list-table:: Survivors of the first run
   :header-rows: 1
   :widths: 30 70

   * - change
     - outcome
   * - bit 3 of a tag macro's enable in bank 3 inverted (the macro of way 3 in bank 3 is enabled only in cycles without an access, so no fill writes it)
     - caught by ``test=misses``. Four lines filled into an empty set of each tag bank must all hit afterwards, and a line of bank 3 misses again (4 L2 reads).
   * - the probe's ``duplicate`` test inverted for queue place 2
     - caught by ``test=tlb``. A store miss through set A queues a probe job that reads the other three sets, behind three jobs. A fill then makes the line valid in set A, and a store miss through set B writes that sector. The changed test drops the second job as covered by the first, whose reads leave out set A, so a load through set A returns the fill's data without the second store's bytes.
   * - ``stores_done`` no longer held
     - no change at the ports in any run, not proved for all inputs. The flag then follows a signed eight-bit difference of the sent and target write counts, so it falls again once 128 more writes have left while the acknowledge is still due. Those writes need stores decided in that time. A store issued after the micro-TLB flush is translated only after every L2 TLB answer owed from before the flush, and after the walk the acknowledge waits only for those answers and for the stores accepted before the transfer. The walk itself takes the issue slot ahead of requests. Every run checks at ``mmu_ack`` that fewer than 128 writes have left since the transfer, and the largest count is 37, in the full-credit stream of ``test=shootdown``.
   * - reset term of the clock gate of fill buffer entry 0 in partition 0
     - no change at the ports in any run, not proved for all inputs. The entry is then not loaded during a reset, and its data has no reset. A fill operation reads an entry only for a beat written into it after the fill input marked it pending, and the reset clears every pending mark. ``test=reset_core`` gives every page that the cache has read new contents during each reset, so a fill operation that returned an entry's beat from before the reset would fail the data check without the change too. Every reset of that run and of ``test=reset_mmu`` passes.
   * - ``stage_valid[2]`` stuck at 1 as the load condition of the return slot's last ``stage_kind``
     - proved to change ``ret_kind`` only in cycles without ``ret_valid``, where the Erne-L1D interface leaves it free. The last stage then loads the kind of a beat that a ``clk_core`` reset dropped from the stage before it. The proof is described below.

``tb/proofs/return_slot.sh`` builds a miter of ``l1d_return_slot`` and
``l1d_return``, once as written and once with ``rtl/l1d_return_slot.sv``
changed by a sed script (``tb/proofs/return_slot_kind.sed`` by default, which
reloads the last stage's kind in every cycle). Yosys proves by induction
(``sat -tempinduct``, both copies from zero, the two units' clocks free and
independent) that ``ret_valid``, ``ret_lane_valid``, ``ret_data`` and the
slot's busy output are equal in every cycle, and ``ret_id`` and ``ret_kind`` in
every cycle with ``ret_valid``. The other slot outputs go to the return
register alone, so the rest of the top, its clock gate enables included, sees
no difference. The proof passes in 9 s. It was seen to fail with
``tests/cases/return_slot_kind_early.sed``, which loads the last stage's kind
from stage 1, and a step limit reached without a result also ends the script
with an error::

   tb/proofs/return_slot.sh
   tb/proofs/return_slot.sh tests/cases/return_slot_kind_early.sed

Earlier draws
~~~~~~~~~~~~~

Two runs with four workers used the RTL of 22:02 UTC with the tests before
those added at 22:45 UTC, and the RTL of 22:07 UTC with them. They caught 27 of
30 in both and 13 and 14 of 20. The miss table changed between the two, so the
two miss-table survivors of the first run (``entry_write`` bits 16 and 24) were
not drawn again, and ``test=misses`` was seen to catch bit 24 in a separate run
and not bit 16. The RTL of 0fd1aa3 drew another set, and its run caught 27 of
30 and 15 of 20. Survivors of those draws that the draw on 49766a3 did not
repeat are listed below, and none of them has been run again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - status
   * - ``clear_busy`` stuck at 1 in the shootdown filter's clear
     - not found. A set left out of the walk would keep a line of the old page valid, and ``test=shootdown`` reads all 128 sets of a 64 KB page whose old physical page returns with new contents. So the change does not appear to alter the filter's value. Not proved.
   * - ``rst_n`` inverted in the shootdown filter's clear
     - not found, as for ``clear_busy`` above. Not proved.
   * - bit 0 of the state constant inverted in the tag clear's ``invalidate_busy``
     - open at the time, proved in the draw on e74bdf1 above
   * - the probe's ``busy`` term ``job_valid != '0`` stuck at 0
     - open

Coverage
--------

The coverage check of sign-off (``signoff run signoff/erne_l1d.toml --only
coverage``) runs the twelve runs with line and branch coverage of the RTL. On
the RTL of bdf9b8c they reached 100% of the counted lines and branches, in
120 s, and on the RTL of e74bdf1 with the bench of f9237cd 100% of 1,999 lines
and 711 branches, in 168 s. It runs in ``make test`` from the RTL freeze on.

Equivalence of restructured units
---------------------------------

``tb/proofs/unchanged_ports.sh`` checks the timing restructure of 453bf24
against the RTL of 2ae7595. It elaborates the top from both commits, cuts the
issue stage, the fill input and the miss table out of each with the nets
between them (Yosys ``submod``), and proves the two cuts equal at every port
with ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``
(11,657 ``$equiv`` cells, about one minute). The proof steps every register at
every edge, so the clocks of the pipeline, fill and miss gates count as one.
The real gates stay inside that case: the fill gate is open at the edge before
every cycle with a pending fill, and the pipeline gate closes only after the
issue register's pulses have cleared (Erne-L1D top pipeline, section Clock
gating and resets). A second proof (``sat``, any register state) shows that
``fill_op_valid`` implies the fill input's ``busy``, which the pipeline and miss
gate enables now take in its place. With
``tests/cases/fill_hold_offered_ignored.sed``, which drops the match of the
store that enters the issue register, 12 ``$equiv`` cells stay unproven and the
script fails. ``make proof-unchanged-ports`` runs both, outside ``make test``,
because the proof names the commit before the restructure.

``tb/proofs/pair_parts.sh`` checks the coalescer of 4741a91, which registers
each lane pair's address compare in four parts, against the coalescer of
ff991aa, which registered one line bit and one sector bit per pair. Every
output is proved equal in every cycle with every input free (31,358
``$equiv`` cells, about four minutes). The parts have no register of the same
name in the base, so the induction carries the claim that their AND equals the
base's line and sector bits. With ``tests/cases/pair_parts_bit_lost.sed``,
which leaves address bit 5 out of the third part, the script fails. ``make
proof-pair-parts`` runs it outside ``make test``.

ee33cb2 changes two sets of registers in these cuts for the four-state check
(section Four-state simulation). It resets ``issue_store_set`` and
``issue_store_partition`` (9 bits), and it loads the sector bits of a lane
outside the request into ``entry_address`` as zero (64 bits). Their contents
differ from the base commits' only where nothing reads them, but registers are
matched by name, so the proofs fail on exactly those bits. Each script
therefore applies that change to the base commit's file before the proof:

.. list-table:: Changes applied to the base commits
   :header-rows: 1

   * - proof
     - patch
     - change to the base
   * - ``make proof-pair-parts``
     - ``tb/proofs/coalescer_sector_zero.patch``
     - ee33cb2's change to the coalescer as it stands
   * - ``make proof-unchanged-ports``
     - ``tb/proofs/issue_store_reset.patch``
     - ee33cb2's reset of the two registers, with ``offered_store_partition``
       and ``offered_store_set`` (added after 2ae7595) written out as the replay
       or group value that they select

A patch that does not apply exactly ends the script with an error. The proofs
then compare the current RTL with the base plus that change, so they cover the
restructures that they were written for, but not ee33cb2's change itself.
That change is covered by the bench and the four-state check only.

.. list-table:: Proofs on the RTL of ee33cb2
   :header-rows: 1

   * - run
     - unproven ``$equiv`` cells
     - result
   * - ``make proof-pair-parts``
     - 0 of 31,358
     - pass
   * - its bad input
     - 360
     - fail
   * - ``tb/proofs/pair_parts.sh`` with its patch left out
     - 64 (``entry_address`` bits [4:3] of 16 lanes in two entries)
     - fail
   * - ``make proof-unchanged-ports``
     - 0 of 11,657
     - pass
   * - its bad input
     - 12
     - fail
   * - ``tb/proofs/unchanged_ports.sh`` with its patch left out
     - 9 (``issue_store_set``, ``issue_store_partition``)
     - fail

Not checked
-----------

- ``ret_id``, ``ret_kind``, ``ret_lane_valid`` and ``ret_data`` in cycles without ``ret_valid``, which the interface leaves free.
- The counters during traffic. Their values are checked only on a quiet cache
  in ``test=config``.
- The time at which a store-done beat follows the entry of the store's write
  into the order towards the L2, which is not visible at the ports.
- The way that holds a line. ``test=rmw`` fills the four ways of empty sets, so
  ways 0 and 2 are among those that it stores to and loads from, whatever the
  order of allocation.
- The store rate against a limit, since the specification states none.
- Whether the directed sequences of the model counterexamples reach their
  exact cycle in the RTL. Each one sweeps the timing that the model found, but
  the internal slot in which an operation issues is not visible at the ports.
- Unknown values, which the two-state simulation does not show. The four-state
  simulation checks only the control outputs in its one sequence.
- The shootdown handshake at clock ratios other than the specified 1.0 GHz
  and 400 MHz, on which the RTL's rule for ``mmu_ready`` rests.
