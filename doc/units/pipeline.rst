Top pipeline
============

The top pipeline of ``erne_l1d`` takes issue groups from the coalescer, looks
up the tag banks and the micro-TLB, sends commands to the four data partitions
and forms the return slot of every operation. It owns the miss table, the
replay queue, the fill input, the store buffer that orders traffic to the L2
request queue, the synonym probes, the tag clear and the shootdown walk. Edges
are counted as in the Erne-L1D specification (section Load pipeline), from the
edge that accepts the request.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - function
   * - ``erne_l1d``
     - resets, root clock gates, instances, partition and scan wiring
   * - ``l1d_issue``
     - choice of the operation of each slot, holds, issue register (edge 2)
   * - ``l1d_tag_bank``
     - one tag bank of four ``sram_32x46``, one per way
   * - ``l1d_compare``
     - lookup register (edge 3), physical tag compare, compare register (edge 4), partition commands, way clears
   * - ``l1d_return_slot``
     - return slot through edges 5 to 8 for ``l1d_return``
   * - ``l1d_miss_table``
     - miss entries, waiting requests, store actions, replay decision
   * - ``l1d_replay_queue``
     - requests that wait for a fill or a micro-TLB answer
   * - ``l1d_fill_input``
     - ``fill_`` registers, buffer entries of each column, credits, fill operations
   * - ``l1d_store_buffer``
     - store bytes, write-through and the order of reads and writes towards ``l1d_l2req_queue``
   * - ``l1d_probe``
     - synonym probes of line allocations and store misses, synonym filter, shootdown filter updates
   * - ``l1d_clear``
     - tag clear after reset and for ``INVALIDATE``

Stages
------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - work of the cycle before the edge
   * - 2
     - issue register
     - one operation chosen for the slot, tag bank rows and write data chosen
   * - 3
     - lookup register, tag macros, micro-TLB PPN, hit and fault
     - tag macros and micro-TLB lookup ports driven from the issue register
   * - 4
     - compare register, partition command registers, miss-table line match
     - tag of each way against the page, sector valid, hit and way, the command of each partition, the line and set of each bank against the miss entries
   * - 5
     - miss table, replay queue, store buffer, slot edge 5
     - actions of the compare register and its return slot; commands reach the partitions' input registers
   * - 6 to 8
     - slot registers
     - the slot travels beside the partition's read, capture and crossbar stages
   * - 9
     - ``ret_`` registers in ``l1d_return``
     - return merge

The compare register holds, for each tag bank, the micro-TLB result, the PPN,
the tag match and the four sector valid bits of every way. The command of each
partition is registered at edge 4 in a register of its own, so every
``cmd_`` pin of a partition is driven from a flip-flop, apart from the store
bytes, which pass a 4-to-1 choice of the store buffer. A request marked to be
replayed while it is at edge 3 or 4 (below) sends no command and no return.
The return slot is formed from the compare register in the cycle after edge 4,
so the lane results do not follow the tag compare in its cycle.

Issue
-----

Each cycle the issue stage fills one slot. The main operation of the slot is
chosen in this order:

1. a fill operation (first operation or further return of a fill),
2. a tag clear row (reset clear or ``INVALIDATE``),
3. a shootdown walk row,
4. the head of the replay queue,
5. the coalescer's group.

A synonym probe read shares the slot when its tag bank is free. The first
operation of a fill keeps its tag bank from the probe whether it writes or
not. The coalescer
group is taken only while the replay queue is empty. Its lines and sectors
arrive late in the cycle, so ``grp_ready`` is formed from per-bank and
per-partition hold masks that come from registers, combined with the group's
banks and rows by a few gates.

.. list-table:: Holds of a request at issue
   :header-rows: 1

   * - hold
     - applies to
     - rule
   * - compare-stage write
     - every bank user
     - the bank is written from the compare stage in this slot: two slots after a walk read, or after the last read of a synonym probe
   * - probe
     - requests
     - the bank is wanted by the synonym probe engine
   * - write-back
     - loads, stores, writing fills
     - partition ``p`` row ``r`` when a store to ``p``, ``r`` issued two slots ago (its write-back at edge 8)
   * - store spacing
     - stores
     - a store to the same partition issued one slot ago
   * - store bank
     - loads
     - the tag bank of a store issued in the last three slots, or of a store whose synonym probe is queued or running
   * - store resources
     - stores
     - a free store buffer slot, and more free probe queue places than stores in edges 2 to 4
   * - configuration
     - configuration packets
     - no request at edges 2 to 4, and six slots since the last configuration packet
   * - clear
     - requests
     - ``INVALIDATE`` is draining the pipeline or clearing

The issue register also holds the store flag, partition and set of the chosen
request, decoded before edge 2 from the group or the replay head, so the store
holds of the next slot and the fill choice start from registers. A store group
holds one sector and a load group one line per tag bank, so a group's set is
taken from its last sector's own line.

A configuration packet is presented to ``l1d_config`` from the issue register.
Because nothing older is in flight, it is never replayed, and its reply is
read from ``cfg_read_data``, which holds its value until the next packet.

The store bank hold means that a load never issues in the three slots after a
store to its tag bank, so a load never reads a macro address that a store
before it has not yet written back, and the partition needs no store-to-load
bypass. A load of another bank is not held.

Tag banks
---------

Bank ``b`` holds the sets with ``set[1:0]`` = ``b``, one ``sram_32x46`` per way,
row ``set[6:2]``. The tag word is ``{6'b0, valid[3:0], PA[47:12]}``. Each bank
takes one access per cycle:

.. list-table::
   :header-rows: 1

   * - access
     - from
     - ways
   * - request lookup
     - issue register
     - read of all four
   * - fill tag write
     - issue register
     - write of the fill's way
   * - synonym probe read, walk read
     - issue register
     - read of all four
   * - tag clear
     - issue register
     - write of all four with zero
   * - way clear of a probe or walk
     - compare register
     - write of the matched ways with zero

A way clear is driven from the compare register of the read that found the
match, two slots after the read, and the issue stage keeps that slot of the bank
free. A probe job reads up to three sets. At most one of them holds the line,
so the match of an earlier read is held and the clear follows the job's last
read.

Compare
-------

The compare covers ``PA[47:12]`` of each way, including ``PA[13:12]``. A
sector of a request hits when its bank's micro-TLB lookup hits without fault,
a way's tag equals the PPN and that way's valid bit of the sector is set. A
walk read compares the tag under the page mask of ``walk_size``, and a probe
read compares the full tag. A probe or walk match needs at least one valid
sector.

.. list-table:: Return slot of an operation
   :header-rows: 1

   * - operation
     - kind
     - lanes
   * - load with hit lanes
     - load data
     - lanes of the sectors that hit
   * - load without hit lanes, with faulting lanes
     - fault
     - lanes of the sectors whose page has a fault entry
   * - store translated without fault
     - store done
     - the group's lanes
   * - store with a fault entry
     - fault
     - the group's lanes
   * - configuration packet
     - configuration reply
     - lane 0
   * - fill operation with a waiting request
     - load data
     - that request's lanes of the sector

A load that has both hit lanes and faulting lanes sends the faulting lanes to
the replay queue, where they return as fault in a slot of their own. Store done
is returned per group: each sector's lanes return in that sector's slot, whose
write has entered the store buffer at its edge 5.

Miss table
----------

The table has 8 entries, each for one physical line (``PA[47:7]``). Entries are
matched by physical line, so a request through any set of a synonym group finds
the entry of its line.

.. list-table:: Miss table entry
   :header-rows: 1

   * - field
     - meaning
   * - line, set, way
     - physical line, and the place where its fills write
   * - requested
     - sectors whose read has been decided
   * - read pending
     - sectors whose read has not yet left for ``l1d_l2req_queue``
   * - fill issued, fill done
     - the sector's first fill operation has been chosen, and its last return has passed edge 4
   * - stale
     - a store met the sector while its fill was in flight
   * - fenced
     - a shootdown fence or ``INVALIDATE`` covered the line, or a store through another set of the group missed while the entry lived
   * - valid bits
     - the valid bits that the next fill writes, with its own sector added
   * - ready
     - the line's allocation probe has ended

Waiting requests are held in 8 records for each sector column, 32 in all. A
record holds the miss entry, the id, the request's lanes of that sector and the
word of every lane, and its column gives the sector. Each missing sector of a
request takes one record of its column. The record's miss entry is written one
edge after its other fields, from registers loaded at the compare, because it
waits for the allocation decision. In the cycle between, the fill's record match
takes it from those registers, so the match sees the record as if it had been
written whole.

A load sector that misses is taken at edge 4 in this order:

1. If the entry of its physical line exists, the sector joins it unless the
   entry is fenced, the sector is stale, or the sector's fill operation has been
   chosen. When the entry has not requested the sector, a read is added.
2. If no entry exists and a way of the set holds the line's tag with some sector
   valid, a new entry is made for that way with its valid bits, unless another
   entry holds that way.
3. If no entry exists and the line is absent, a new entry is allocated in a way
   that no entry holds, an empty way first, else by a round-robin pointer.
4. Otherwise, or when the group needs more free entries or records than exist,
   the sector goes to the replay queue. A tag bank with a missing sector counts
   against the free entries whether it allocates or joins (below).

A group takes up to four entries and four records in one cycle, one line per
tag bank. The fill of a sector is done two slots after its last return issues,
and an entry is freed at the edge that marks its last requested sector done.
In that cycle the compare register holds the fill, so no request meets the
entry as it is freed. A load that read the tag before the fill's tag write
still finds the entry and replays instead of allocating the line a second
time.

The line and set of each bank are matched against the entries in the lookup
cycle, beside the tag compare, and the matches are registered at edge 4. The
ways of the set that are held by entries which stay valid across that edge are
registered beside them. An entry made at that edge is matched instead against
the line of the request in the compare register that made it, and its way is
registered with it, so the decision in the cycle after edge 4 starts from
registered matches.

New entries are taken lowest first. Each tag bank with a missing sector takes
the free entry of its rank among those banks in bank order, whether it
allocates, joins or replays, so the place of a new entry is known from
registers. A group replays when an allocating bank's rank reaches the number of
free entries. Every load at the compare writes the fields of its new entries
into those free entries, and only the valid bit waits for the decision. The
free entries of each rank are formed as one-hot masks from the valid bits, so
these writes decode no entry number. The line is written one edge after the
other fields, from the four bank lines registered at the compare, because its
write enable settles late in the cycle. In the cycle between, the table's
outputs and its own line matches take the line from those registers, so every
reader sees it as if it had been written with the other fields. The
waiting records are written in the same way, into the lowest free record of
each missing sector's column.

Allocation. The tag word of a newly allocated way is written by the entry's
first fill operation that is neither stale nor fenced. Until then the old line
stays valid in that way. A fill that does not write the tag also does not write
the data row (its first slot uses ``PART_FILL_RETURN``), so the old line's data
is never changed under a valid tag. The allocation raises the shootdown filter
bit of the set (``alloc_``) when its probe job starts, before the entry is
ready, so the bit is set before any sector of the line becomes valid.

Synonym filter and probes. The four sets that differ only in ``set[6:5]`` form
a synonym group, and a physical line has its own set in the group where
``set[6:5]`` = ``PA[13:12]``. A filter bit per group (32 bits) is set when a line
is allocated in a set other than its own, and is cleared only by the reset
clear and ``INVALIDATE``. A line allocation or a store miss must invalidate any
copy of the physical line in the other sets of its group, and it reads:

.. list-table::
   :header-rows: 1

   * - filter bit of the group
     - request's set is the line's own set
     - sets read
   * - clear
     - yes
     - none
   * - clear
     - no
     - the line's own set
   * - set
     - either
     - the three other sets

A copy with any valid sector is written with zero. The probe engine runs one
job at a time, store jobs first, and reads one set per slot. It starts the next
job in the cycle after the last read of the current one has issued, and a job
ends when its last read reaches the compare register. An allocated entry is
ready for fills when its job ends. A store job holds loads of its bank from the store's
issue until the job ends.

A store job is registered at edge 5 and compared with the queued jobs in the
next cycle, because the store's line comes late from the compare register. It
starts from that register when no job runs and the queue is empty, and
otherwise joins the queue unless a queued job of the same line already covers
its sets. While registered it counts as a queued job, for the hold of loads in
its bank and for the free places that a store needs at issue.

Stores
------

Each store sector takes a store buffer slot (4 slots) at issue, which receives
the group's bytes and mask and feeds the partition command's store data at edge
4. The bytes and mask are registered at issue and written into the slot at
edge 3, so the slot's write enable comes from registers and not from the
coalescer's head select. At edge 4 of the store:

- a store translated without fault records its write (``PA[47:5]``) in its
  slot, to be sent in order (below);
- a hit sends ``PART_STORE`` to the partition;
- the entry of the store's physical line, if any, gets the stored sector marked
  stale when the sector is requested, and is fenced when the store missed
  through another set of the group;
- a miss starts a store probe job when the filter rule asks for reads;
- a store with a fault entry sends no write and frees its slot;
- a store without a translation goes to the replay queue.

Order towards the L2. Reads of the miss table and writes of the store buffer
reach ``l1d_l2req_queue`` through one push per cycle, in the order in which
the compare stage decided them wherever they can meet on one address. Each
write remembers the reads pending when it was decided, and each read remembers
the writes pending when it was decided. A write is pushed when none of those
reads and no older write is pending, and a read when none of those writes is
pending. A write that is ready goes first, and reads go in entry order. A read
or write that leaves is removed from every such record before its place can be
used again.

The choice of the push is registered, and the queue takes the push at the next
edge through selects driven from that register, so the choice, which depends on
the miss table's entry state, does not reach the queue's 8 places. A write or
read therefore enters the queue one cycle after it leaves the store buffer's
records, in the same order. The registered push holds a place that
``free_slots`` does not count yet, so a push is chosen only while ``free_slots``
exceeds the number of registered pushes (0 or 1). The slot's bytes and the
entry's line stay unchanged in that cycle, because a freed slot is written
again at that edge at the earliest and an entry is freed only after its fill.

Replay queue
------------

The replay queue holds 4 requests with their remaining lanes, their lines and
their store buffer slot. A request goes to it when its sectors meet a
micro-TLB miss, a fault beside hit lanes, or a miss the table cannot take.

When a request that is not itself replayed goes to the queue, every younger
request still at edges 2 to 4 is marked and follows it into the queue, whole.
The coalescer is then held until the queue is empty, and the queue issues only
its head, one request at a time, keeping it at the head until its compare.
Requests therefore leave the queue in the order in which they were accepted,
and no store passes an older load or store that waits, which keeps the memory
order of the Erne-L1D interface. Four places suffice: the first request and at
most three younger ones in flight. Every request at the compare stage is
written into the place that it would take, and only the count, the head and
the place's sector mask depend on the replay decision, so the wide write
enables do not wait for it. The head's lanes and lines are formed from its
sector mask as it leaves.

.. list-table:: Wait of the head
   :header-rows: 1

   * - reason
     - the head issues again after
   * - micro-TLB miss
     - ``refill_done`` since the head last issued
   * - entry fenced or stale, fill chosen, ways held, table or records full
     - an entry freed or a record used since the head last issued
   * - fault beside hit lanes, or marked as younger
     - at once

A replayed request is translated again at its new lookup.

Fills
-----

``fill_valid``, ``fill_entry``, ``fill_sector`` and ``fill_data`` are registered
at the pins. In the next cycle the beat is broadcast to the partition of
``fill_sector`` with the lowest free buffer entry of that column, and it is
recorded as pending with its miss entry. ``FILL_ENTRIES - 1`` entries of each
column are credited. After the reset clear the top sends ``FILL_ENTRIES - 1``
credit pulses on each ``fill_credit`` bit, and then one whenever an entry is
freed.

A fill operation is chosen from the pending beats, rotating over the columns,
when its entry is ready and the slot meets no compare-stage write on its tag
bank, no write-back reservation of its partition row, and no store to the same
set and sector at edges 2 to 4. The last rule keeps a store that looked up the
tag before the fill's tag write from missing its stale mark. The rules are
applied to every fill, also to one that will not write, so that the choice does
not wait for the stale and fence bits. For the same reason each buffer entry
keeps the set and way of its miss entry from the beat's arrival, and a copy of
the miss entry's ready bit that follows it one cycle late.

The holds of each buffer entry are registered one edge ahead, against the set
that the entry holds after that edge, so that the choice starts from a hold bit
per entry and not from a compare of sets. The registered hold covers the
compare-stage write and the write-back reservation of the next slot and the
store that will then be at edge 4. A store at edge 3 needs no set compare,
because its write-back reservation already holds every fill of its partition
row. A store that enters the issue register at the edge is matched from the
offered group or replay head, whichever the issue register loads, and that
match counts only while ``issue_store`` is set. The fill choice therefore holds
the same slots as a compare in the cycle of the choice.

The first operation writes the tag word at edge 3 and sends ``PART_FILL``, or
``PART_FILL_RETURN`` when the sector is stale or the entry fenced. The tag word (the entry's line,
its valid bits and the fill's sector) is formed from the miss entry after the
issue register, in the cycle before the write. The first waiting record is chosen in the
following cycle, so a load that joins in the cycle of the choice is still
answered. Every further record takes a slot of its own with
``PART_FILL_RETURN``. The miss table frees the entry after its last use.

An entry is freed at edge 6 of its last use, and its credit is registered at
the same edge. The partition captures the entry at edge 7, and a new beat
reaches the entry no earlier than two edges after it enters the fill input
register. The credit loop that results is counted in section Credit loop.

Shootdown walk and fence
------------------------

``fence_valid`` fences every entry whose line lies in the page, and stays high
until the acknowledge, so that an entry made in the page during the walk is
fenced as well. A request translated again after the flush can make such an
entry and record a way's valid sectors before the walk clears the way. A walk row is taken with ``walk_ready`` when
no compare-stage write holds its banks. It reads row ``walk_row`` of the banks
in ``walk_banks``, and two slots later clears every way whose tag lies in the
page. ``walk_idle`` is high when no walk row is at edges 2 to 4.

Tag clear
---------

After reset the top writes zero into row 0 to 31 of the four banks, one row per
slot, and then raises ``accept_enable`` and grants the fill credits.
``INVALIDATE`` holds new requests, waits until no request is at edges 2 to 4,
fences every entry, clears the synonym filter, and writes the 32 rows.
``clear_busy`` is high during both clears and the drain, and
``invalidate_busy`` during ``INVALIDATE``. Fills of fenced entries may proceed
during the clear, since they write no tag.

Clock gating and resets
-----------------------

.. list-table:: Root clock gates
   :header-rows: 1

   * - gate
     - clocks
     - active while
     - enable register also set by
   * - ``u_gate_part`` (one per partition)
     - ``u_part0`` to ``u_part3``
     - a command or fill beat for the partition is presented, and six cycles after it (through edge 11 of a command)
     - a request or fill at the lookup stage with a sector in the partition, ``fill_valid`` with its ``fill_sector``
   * - ``u_gate_pipeline``
     - issue, tag banks, compare, return slot, tag clear
     - a group, replay head, fill operation, clear, walk or probe read is offered, or an operation is at edges 2 to 8
     - a request accepted at the last edge, a busy fill input or probe engine, a shootdown in progress next cycle
   * - ``u_gate_miss``
     - miss table, replay queue, probe engine
     - an entry, record, queued request or probe job exists, a request is at edge 3, or an operation is at edge 4
     - a busy issue or compare stage, a tag clear or ``INVALIDATE``, a busy fill input, a shootdown in progress next
       cycle, a micro-TLB answer at the last edge
   * - ``u_gate_store``
     - store buffer
     - a slot is in use, a store group is offered, a read is pending, or a push or a taken store's bytes are registered
     - a request accepted at the last edge, a busy issue or compare stage
   * - ``u_gate_fill``
     - fill input except its pin registers
     - a beat at the pin registers, a fill sequence, a release or credit in flight
     - ``fill_valid``, a tag clear
   * - ``u_gate_coalescer``
     - coalescer except the accept stage
     - a request accepted at the last edge, or a group offered
     - a request taken at this edge
   * - ``u_gate_utlb``
     - micro-TLB
     - a lookup, miss, ``tlb_`` request or answer, refill or flush, and three cycles after it, or an answer owed from
       before a flush
     - a request slot in use, a group or replay head offered, a busy issue stage, a shootdown in progress next cycle
   * - ``u_gate_l2req``
     - L2 request queue except its credit register
     - a push, a credit at the last edge, an entry held, or a transfer
     - ``l2req_credit``, a write waiting or a read sendable in the store buffer, a request or store decided at edge 4
   * - ``u_gate_return``
     - ``ret_`` registers
     - a slot at edge 8 or a beat on ``ret_``
     - a slot at edges 1 to 7

The enable of each gate is a register on the free ``clk_core``. It is loaded
with the activity of the cycle, which closes the gate one edge after the
activity ends, and with the conditions in the last column, which raise the
activity at the next edge. A fill operation is offered only while the fill
input is busy, so the enable registers of ``u_gate_pipeline`` and
``u_gate_miss`` take the busy fill input in place of the offered operation,
which settles late. ``tlb_resp_valid`` can arrive only while a request holds a
slot, and the gate is then open. Pins that can change in any cycle
(``req_valid``, ``fill_valid`` and ``l2req_credit``) are registered on the
free clock. An assertion in the top checks in every cycle that a unit with
activity has its enable register set.

``rst_core_n`` sets every enable register asynchronously, so that the reset
opens every gate at once, and the enable registers stay set for four cycles
after the release, so that the partitions' own reset registers follow the
release. ``test_mode`` opens every gate. Registered pulses of a gated unit
(``fill_credit``, the issue register, the command registers, the store buffer's
registered push) are cleared by one more edge before its clock stops.

``rst_core_n`` and ``rst_mmu_n`` each pass one ``reset_sync`` in their domain.
The ``clk_core`` result resets every control register of the top and is given
to each partition's ``rst_core_n``; the ``clk_mmu`` result resets
``l1d_mmu_port``. Wide data registers have no reset. After a ``clk_core`` reset
the miss table, replay queue, store buffer, fill buffers and credits are empty,
and no request is accepted before the tag clear ends.

Scan chains 0 to 7 are the partitions' (chain ``2p+c`` is chain ``c`` of
``u_part<p>``). ``scan_out[11:8]`` is tied to zero in RTL, and the flow stitches
the top's own chains.
