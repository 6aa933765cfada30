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
     - every beat names an outstanding id and completes only lanes still pending, with the expected kind and data; every active lane of every accepted request is completed exactly once; store done and fault beats carry zero data
   * - ``l2req_``
     - every beat uses a credit granted at an earlier edge; a write matches an expected write, and no write passes an older write to the same bytes; a read has zero mask and data, names a sector that some load used, and no read reuses the entry and sector of a read still waiting for its fill; a write carries entry zero
   * - ``fill_``
     - a column never holds more than ``FILL_ENTRIES - 1`` credits; no credit comes within 7 edges of the ``clk_core`` reset release, or while the L2 side is in reset
   * - ``tlb_``
     - at most 4 requests outstanding; every request names a page that a request used; no second request for a page while one is outstanding, unless a flush came between them
   * - ``mmu_``
     - ``mmu_ready`` low from the transfer to ``mmu_ack``; ``mmu_ack`` one cycle long and only for a shootdown that waits for it; at ``mmu_ack`` every store accepted before the transfer has been sent
   * - all
     - from the second edge of a reset, ``req_ready``, ``ret_valid``, ``l2req_valid``, ``fill_credit``, ``tlb_req_valid`` and ``tlb_resp_ready`` are low in a ``clk_core`` reset, and ``mmu_ready`` and ``mmu_ack`` in a ``clk_mmu`` reset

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
     - misses over the three page sizes; two loads on one missing sector and a third offered from three cycles before to ten cycles after the fill beat; gathers of 16 lines; five and then eight lines of one set
     - O3, L1, held fill and late joiner
     -
   * - ``test=rmw``
     - loads one, two and three cycles after a store hit, in the same line and in another line of the same partition row; a fill into that row released from three cycles before to six cycles after a store; back-to-back partial stores to one slice; a partial and then a full store to one slice, and the reverse, one to three cycles apart; overlapping and empty store lanes; a store to a sector whose fill is in flight
     - O1, O2, R2, R4, stale fill
     -
   * - ``test=credits``
     - no ``l2req_`` credit for 400 cycles while misses and stores arrive; a full miss table with one slow credit; stores and fills sharing two credits; seven fills to one column answered at once
     - O4, L2, credit exhaustion with a full miss table
     - ``credit_loop_cycles``, ``single_column_fill_rate_pct``
   * - ``test=shootdown``
     - shootdowns with misses in flight and their fills held, followed by loads to the old lines through a new mapping of the old page; fills released from 0 to 14 cycles after the transfer; stores to the page waiting for credits at the transfer; an L2 TLB answer outstanding across the flush; a 64 KB and a 2 MB page
     - L4, R3, request translated before the fence, buffered fill, stores before the acknowledge
     -
   * - ``test=tlb``
     - 24 pages in turn against the 16-entry micro-TLB; 64 KB and 2 MB pages alone and mixed with 4 KB pages in one request; unmapped and faulting pages, whole and in part, for loads and stores; 16 missing pages in one request against a slow L2 TLB; the store miss through a synonym of the design review; four synonyms of one physical page
     - L4, R1, synonym invalidation
     -
   * - ``test=config``
     - ``ID``, ``SCRATCH`` and unused offsets; ``SCRATCH`` in request order among loads and stores; exact hit and miss counts on a quiet cache; ``TLB_FLUSH`` asking the L2 TLB again and ending a fault entry; ``INVALIDATE`` polled until done, then every line missing; both inside traffic
     - configuration packets in request order
     - ``config_latency_cycles``
   * - ``test=reset_core``
     - ``rst_core_n`` alone with misses waiting for held fills, stores queued and a shootdown between transfer and acknowledge; the L2 side released 4 cycles after and then 4 cycles before the cache; a request held through the reset and taken at the first edge with ``req_ready`` high; a request offered in the first cycle after ``req_ready`` rises
     - L3, L6, R5
     -
   * - ``test=reset_mmu``
     - ``rst_mmu_n`` alone about 14 cycles into a shootdown of a 64 KB page whose lines fill every set, a new page offered while the reset is released, the old page offered again; a ``clk_mmu`` reset with no shootdown during core traffic
     - L5, L6
     -
   * - ``test=random +seed=1``
     - 30 batches of 20 requests: loads of every shape, stores with random masks, configuration packets including ``INVALIDATE`` and ``TLB_FLUSH``, faults, synonyms; random fill latency and order, credit stops and L2 TLB stalls; five shootdowns of pages in use, whose old pages are mapped again afterwards
     - every case above, in combination
     -

Every run prints ``FIGURE cycles``. The hit latency is counted from the edge
that accepts a request to the edge at which its last beat is taken, as the
Erne-L1D interface counts it (section Hit latency), and the figure is the
largest over the 512 hit loads. The request rate is the number of those loads
times 100 over the edges from the first acceptance to the last, with
``req_valid`` held high throughout. The fill rate counts, during the fill
burst, the cycles in which the L2 has fills waiting for all four columns, and
the beats sent in those cycles. The single-column rate is 600 over the edges
between the first and the seventh beat of a column, and it must reach
``(FILL_ENTRIES - 1) / L`` with L = 9, the credit loop of the specification.
Since the L2 model sends a beat in the cycle after it sees a credit, one cycle
sooner than the specification's count assumes, the measured loop is one cycle
shorter than L.

Running
-------

The bench builds with Verilator 5 (``--binary --timing``) from the package
``rtl/erne_l1d_pkg.sv``, the other RTL files, the macro and clock gate models,
and then ``tb/l1d_ref_model.sv``, ``tb/l1d_lsu_driver.sv``,
``tb/l1d_l2_model.sv``, ``tb/l1d_tlb_model.sv``, ``tb/l1d_mmu_model.sv`` and
``tb/erne_l1d_tb.sv``, with a timescale of 1ns/1ps. A run takes
``+test=NAME``, and optionally ``+seed=N``, ``+period_ns=P`` and
``+watchdog=CYCLES``.

Not checked
-----------

- Data on the lanes that a load beat does not complete, and lanes 1 to 15 of a
  configuration reply.
- The counters during traffic. Their values are checked only on a quiet cache
  in ``test=config``.
- The time at which a store-done beat follows the entry of the store's writes
  into the L2 request queue, which is not visible at the ports.
- Unknown values, which the two-state simulation does not show.
