Translation, shootdown and L2 requests
======================================

This section describes the micro-TLB (``l1d_utlb``), the shootdown port and
controller (``l1d_mmu_port`` in the ``clk_mmu`` domain, ``l1d_shootdown`` in the
``clk_core`` domain) and the L2 request queue (``l1d_l2req_queue``). Edge numbers
are those of the load pipeline, counted from the edge that accepts a request.
Page numbers are bits ``[47:12]`` of an address. Page size 0 is 4 KB, 1 is 64 KB,
and 2 is 2 MB. The unused size code 3 is treated as 2 MB.

Micro-TLB
---------

The micro-TLB holds 16 fully associative entries. Each entry has a valid bit, the
virtual page number, the physical page number, the page size and a fault bit. An
entry of a 64 KB page ignores VPN bits ``[3:0]`` in its compare, and an entry of a
2 MB page ignores bits ``[8:0]``. The PPN bits inside a large page are stored as
zero. There are four lookup ports, one for each tag bank slot of an issue group.

.. list-table:: Lookup timing
   :header-rows: 1

   * - interval
     - work
   * - cycle 2 to 3
     - ``lookup_valid`` and ``lookup_vpn`` come from the issue register. Each port
       compares its VPN against the 16 entries as they stand after edge 2, and
       selects the PPN of the matching entry by a one-hot AND-OR, with VPN bits
       ``[3:0]`` (64 KB) or ``[8:0]`` (2 MB) ORed in
   * - edge 3
     - ``lookup_hit`` (a match), ``lookup_fault`` (the matching entry's fault bit)
       and ``lookup_ppn`` are registered
   * - edge 4
     - ``miss_valid`` and ``miss_vpn`` are registered for the lookups that missed
   * - cycle 4 to 5
     - each miss is compared against the requests held and against lower ports of
       the same cycle
   * - edge 5
     - a miss for a page not yet requested takes a request slot

The tag compare after edge 3 starts from the registered PPN, so it fits in the
cycle after the tag macro's read together with the hit logic. The match and the
select share the cycle before edge 3, which starts from the issue register. The
select is correct only while at most one valid entry matches any VPN, so an
install invalidates, at the same edge, every valid entry whose page overlaps the
new entry's page. Two answers for one page can differ when the tables change
between the two requests, and the later one then replaces the earlier. Two
pages overlap when their VPNs agree above the larger page's offset bits.

A lookup that is registered at the edge at which its matching entry is replaced,
or at which the micro-TLB is flushed, gets no match for that entry, so a
registered PPN never belongs to an entry that changed at that edge.

Requests to the L2 TLB
~~~~~~~~~~~~~~~~~~~~~~

Misses are held in eight request slots, two for each lookup port. A miss is
merged, and takes no slot, when its VPN equals that of a held slot whose answer
will be installed, or that of a lower port's miss in the same cycle. The compare
is on the exact VPN, so two misses in one large page can both be sent. A slot is
released at the install of its answer, so a lookup that misses at that edge
sends the page again, and the second answer replaces the first. A new miss
takes the first free slot of its port. When both are busy the miss is dropped.
This is safe because a ``refill_done`` will follow and make the request try
again.

Waiting slots are offered on ``tlb_req_`` one at a time, in round-robin order.
``tlb_req_valid`` and ``tlb_req_vpn`` are registers. An offer is held until
``tlb_req_ready``. At most four requests are outstanding, with the offered one
counted. A four-entry list keeps the order of the offers, and answers are matched
to requests in that order. The earliest offer for a miss taken at edge 4 is in the
cycle after edge 6.

``tlb_resp_ready`` is a register. It is low in reset and high after it, so every
answer is taken. The answer is registered at the edge at which it is taken (edge
a), and it is installed or dropped at edge a+1. A fault answer installs a fault
entry of the answer's page size, which hits with ``lookup_fault`` until the next
flush or until an overlapping answer replaces it. Entries are written in
round-robin order. ``refill_done`` is high in the cycle from edge a+1
to edge a+2, for every answer installed or dropped. Lookups that are
registered at edge a+2 or later see the new entry.

Every miss taken at edge 4 is followed by a ``refill_done`` no earlier than the
cycle from edge 5 to edge 6. A merged miss waits for its slot's answer, and a
dropped miss for the answer of a slot that was busy at edge 4. A request waiting
for a translation must therefore try again at the first ``refill_done`` sampled
at edge 6 or later.

Flush
~~~~~

``flush`` is sampled at an edge (edge f). At that edge every entry becomes
invalid, lookups registered at edge f get no match, and an answer being installed
at edge f is dropped. A request that the L2 TLB took at or before edge f is marked
stale, and its answer is dropped when it arrives. Requests still waiting or still
offered are sent and installed as usual. ``answers_pending`` is high from the
cycle after edge f until the last stale answer has been dropped. It stays low
when no request had been taken.

Shootdown
---------

A shootdown crosses from ``clk_mmu`` to ``clk_core`` by a four-phase handshake.
The request, the acknowledge and the busy flag are register outputs, and each is
synchronized by ``sync_2ff`` in the receiving domain. The page and size cross as
qualified data, held in ``clk_mmu`` registers while the request is high, and taken
into ``clk_core`` registers at the start of the sequence.

.. list-table:: Handshake signals
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``shootdown_request``
     - ``clk_mmu``
     - a shootdown is pending, and ``shootdown_ppn`` and ``shootdown_size`` are stable
   * - ``core_acknowledge``
     - ``clk_core``
     - the shootdown has taken effect; held until the request falls
   * - ``core_busy``
     - ``clk_core``
     - the core side is running a sequence, is in reset or is clearing its tags

MMU side
~~~~~~~~

``mmu_ready`` is a register. It is high only while the port is idle and the
synchronized acknowledge and busy flag are both low. A transfer loads the page and
size into registers and raises ``shootdown_request``. When the synchronized
acknowledge rises, the port lowers the request and raises ``mmu_ack`` for one
``clk_mmu`` cycle. It becomes ready again once the synchronized acknowledge and
busy flag are both low. A reset of ``clk_mmu`` returns the port to idle with the
request low. A page that was taken and not yet acknowledged gets no ``mmu_ack``.

Core side
~~~~~~~~~

The controller starts a sequence when it is idle, the synchronized request is
high, the request has been seen low since the last start, and ``clear_busy`` is
low. The page and size are captured, and the store count is sampled, at the edge
that starts the sequence (edge s). A request that was pending during a reset of
``clk_core`` starts a sequence once the tag clear is done, because the controller
comes out of reset as if it had seen the request low.
``core_busy`` is high from the start until the controller is idle again. It is
also high in reset and while ``clear_busy`` is high.

.. list-table:: Shootdown sequence (cycles after the start edge s)
   :header-rows: 1

   * - cycle
     - step
   * - s to s+1
     - ``tlb_flush`` is high. The micro-TLB is empty from edge s+1, and lookups
       registered at edge s or earlier are the last that can use an old
       translation.
   * - s+1 to s+4
     - drain. Requests translated before the flush reach the miss table and raise
       their filter bits.
   * - s+4 onward
     - ``fence_valid`` is high with ``fence_ppn`` and ``fence_size`` until the
       acknowledge. Every miss-table entry whose line lies in the page takes its
       fence bit at edge s+5, and so does every entry made in the page later in
       the sequence.
   * - s+5 to s+6
     - gap, so that a fill operation issued before the fence has written its tag
       before the walk reads it
   * - s+6 onward
     - walk. One row is read from the filter in each cycle in which the output
       register is free, and the first walk operation can be offered in cycle
       s+7 to s+8.
   * - after the walk
     - wait until ``walk_idle`` is high
   * - then
     - wait until every store counted at edge s has been sent and
       ``tlb_answers_pending`` is low
   * - then
     - ``core_acknowledge`` is high until the synchronized request falls

A request that fell before it was acknowledged belongs to a port that was reset.
The controller then finishes the walk, waits for ``walk_idle``, and returns to idle
with no acknowledge. A new page offered after that reset is taken by the port only
once ``core_busy`` is low, so it starts a sequence and a walk of its own. A request
that falls and rises again during a sequence is taken as a new start when the
controller is next idle.

``fence_ppn`` and ``walk_ppn`` have their bits inside a large page set to zero.

Stores
~~~~~~

A store is decided at its edge 4, when its last group leaves the compare
register with a translation, and stores are decided in the order in which they
were accepted. A store's writes enter the L2 request queue, and leave on
``l2req_``, in the order of decision. A store with a fault entry sends no write,
so the controller counts writes and not stores on ``l2req_``. It keeps four
eight-bit counters: stores accepted (``store_accepted``), stores decided
(``store_decided``), writes decided (``write_decided``) and writes sent
(``write_sent``).

At the start edge it samples the accepted count, including a pulse at that
edge. Until the decided count reaches that sample, it samples the written count
in every cycle, including a pulse in that cycle, so that the last sample holds
every write of every counted store. The stores are done once the sent count
reaches that last sample, which then stays done until the next start. Counts
are compared as signed eight-bit differences, which holds because fewer than
128 stores are accepted and not yet decided, and fewer than 128 writes decided
and not yet sent, at any time.

Filter and walk
~~~~~~~~~~~~~~~

The filter holds 8 bits for each of the 128 sets. Bit ``h`` of a set is raised
at the edge at which ``alloc_valid`` is high for that set, where ``h`` is
PA[47:21] XOR-folded to three bits (bit ``k`` of ``h`` is the XOR of PA bits
``21+k``, ``24+k``, up to ``45+k``). A 2 MB page and every smaller page inside it
therefore share one filter bit. Every bit is cleared in reset and in every cycle
in which ``clear_busy`` is high. A walk does not clear filter bits.

The allocation's set and hash are registered at that edge, and the filter
itself takes the bit one edge later from that register, so ``alloc_valid`` does
not reach the 128 set enables. The walk reads the filter bit and the registered
bit together, and a clear drops the registered bit, so the walk sees in every
cycle the same filter as one written directly.

The walk reads rows 0 to 31. Row ``r`` covers sets ``4r+b`` for banks ``b`` = 0 to 3.
``walk_banks`` bit ``b`` is the page's filter bit of set ``4r+b``. A row with no
bit set is skipped and takes one cycle with no operation. ``walk_valid``,
``walk_row`` and ``walk_banks`` are registers, held until ``walk_ready``, with
``walk_ppn`` and ``walk_size`` stable for the whole sequence. ``walk_idle`` must
be low from the edge that takes a walk operation until that operation's tag writes
are done.

L2 request queue
----------------

The queue is a first-in, first-out buffer of 8 entries. Each entry holds the
operation, address, mask, data and miss-table entry. One entry
can be pushed in each cycle. A push when the queue is full is ignored, and the
store buffer must prevent it. ``free_slots`` is a register that holds the number
of free entries after the most recent edge.

The queue sends one entry in each cycle in which it holds an entry and a credit.
All ``l2req_`` outputs are registers. ``l2req_valid`` is high for one cycle per
transfer, and the other outputs carry the entry in that cycle. An entry pushed at
edge k can be sent at edge k+2 at the earliest. ``write_sent`` is high in the same
cycle as the transfer of every write.

``l2req_credit`` goes straight into a register, and the credit count takes it one
edge later, so a credit can be used for a transfer two cycles after it is
granted. The count is zero after reset. It is five bits wide, and the L2 never
has more than 16 credits granted and not yet used, so it cannot overflow.
