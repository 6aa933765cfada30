Erne-L1D specification
======================

Erne-L1D is the 64 KB level-one data cache of a GPU shader core. It is
virtually indexed and physically tagged, with 128 sets of four 128-byte lines,
and each line is split into four 32-byte sectors. The cache is write-through and
allocates nothing on a store miss. A store that hits is merged into the data
array by read-modify-write, and every store is also written to the L2. The
block is built for ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

The top level holds the coalescer, the micro-TLB, the tag banks, the miss table
with its replay queue, the shootdown and fence unit, the configuration
registers and the return merge. The data partition holds one 32-byte sector
column of every line (16 KB). It is hardened once and placed four times. The
ports, the configuration registers and the outcome of requests that meet on one
address are given in the Erne-L1D interface, whose names are used here.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - clocks
     - signal routing
   * - top
     - ``erne_l1d``
     - one
     - ``clk_core``, ``clk_mmu``
     - M1 to M7
   * - partition
     - ``erne_l1d_part``
     - ``u_part0`` to ``u_part3``, numbered by sector column
     - ``clk_core``
     - M1 to M6

``u_part0`` is placed north-west, ``u_part1`` north-east, ``u_part2``
south-west and ``u_part3`` south-east. Both levels have the modes ``func`` and
``shift``.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - level
     - function
   * - coalescer
     - ``l1d_coalescer``
     - top
     - accept and match stages, choice of the issue group, byte merge of store lanes into one sector
   * - issue, tags and compare
     - ``erne_l1d``
     - top
     - issue slots, 16 tag macros, compare, partition commands, reset clear, ``INVALIDATE``
   * - micro-TLB
     - ``l1d_utlb``
     - top
     - 16 fully associative entries for 4 KB, 64 KB and 2 MB pages, four lookup ports, misses merged by page
   * - miss table and replay queue
     - ``erne_l1d``
     - top
     - 8 entries with waiting lists, requests that can neither join nor allocate
   * - fill input
     - ``erne_l1d``
     - top
     - ``fill_`` registers, free list of each column's buffer entries, ``fill_credit``
   * - L2 request queue
     - ``l1d_l2req_queue``
     - top
     - 8 entries, one request sent per credit
   * - shootdown
     - ``l1d_mmu_port``, ``l1d_shootdown``
     - top
     - ``clk_mmu`` handshake, filter, micro-TLB flush, fence, walk, acknowledge
   * - configuration
     - ``l1d_config``
     - top
     - registers and counters
   * - return merge
     - ``l1d_return_north``, ``l1d_return``
     - top
     - north pair merged beside its pins, then the three sources and the output registers
   * - data partition
     - ``erne_l1d_part``
     - partition
     - 8 data macros, fill and merge buffer, row mux, capture register, 16-lane word crossbar

The micro-TLB is emptied on every shootdown, in the way that the per-interface
translation caches of *The BERIpad tablet: open-source construction, CPU, OS and
applications* (section Translation Look-aside Buffer) are cleared on every table
write.

Address fields
--------------

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - byte
     - ``[4:0]``
     - byte in the sector, ``[4:2]`` is the word of a lane
   * - sector
     - ``[6:5]``
     - sector of the line and the partition that holds it
   * - set
     - ``[13:7]``
     - taken from the virtual address
   * - tag bank
     - ``set[1:0]``
     - ``VA[8:7]``
   * - tag row
     - ``set[6:2]``
     - row of the set in its bank, ``VA[13:9]``
   * - data row
     - ``set[0]``
     - row of data macros in a partition
   * - data macro address
     - ``{set[6:1], way[1:0]}``
     - 8 bits

The four sets that differ only in ``set[6:5]`` form a synonym group. They lie in
one tag bank, and a 4 KB page can place one physical line in any of them.

.. list-table:: Tag word (46 bits)
   :header-rows: 1

   * - bits
     - contents
   * - ``[35:0]``
     - ``PA[47:12]``
   * - ``[39:36]``
     - sector valid, bit ``36+s`` for sector ``s``
   * - ``[45:40]``
     - written as zero

The compare always covers ``PA[13:12]``. For 64 KB and 2 MB pages these bits
equal the index bits, and for 4 KB pages they separate the synonyms. A tag word
with no valid sector matches nothing, because a probe or a walk clears a copy by
writing its word with no sector valid.

Load pipeline
-------------

Edges count ``clk_core`` rising edges from the edge that accepts the request
(edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
     - work
   * - 0
     - accept
     - spine south
     - request registered beside its pins
   * - 1
     - match
     - spine south
     - pairwise sector compare of the 16 lanes
   * - 2
     - issue
     - spine south
     - group chosen, store bytes merged, return slot and macro row known
   * - 3
     - lookup
     - spine centre
     - tag macros sample the set row, micro-TLB PPN, hit and fault registered
   * - 4
     - compare
     - spine centre
     - physical tag against four ways, sector valid, hit and way registered
   * - 5
     - command
     - partition input
     - command registered beside the partition's pins
   * - 6
     - read
     - partition
     - data macros of the row sample the address
   * - 7
     - capture
     - partition
     - macro output, row mux and capture register
   * - 8
     - crossbar
     - partition output
     - each lane selects its 32-bit word, output register
   * - 9
     - return
     - spine south
     - north pair merged beside its pins, three sources merged per lane, output register
   * - 10
     - taken
     - load-store unit
     - the load-store unit takes the return beat

A load that hits, issues in one cycle and meets no hold is taken at edge 10, so
its hit latency is ten cycles, which is the specification's limit. No stage can
be added, and the testbench counts latency at the ports in the same way.

Each partition drives zero on the lanes that it does not return. The top merges
the four partitions' returns by OR, the north pair first beside the north
partitions.

Issue
~~~~~

The issue stage takes one group per cycle. A group holds lanes of one request:
at most one sector per partition and one line per tag bank for a load, exactly
one sector for a store, and lane 0 alone for a configuration packet. A request
that needs several groups takes as many cycles of the coalescer, which holds up
to three requests and lowers ``req_ready`` when all three places are taken.

Every issue slot produces at most one return beat, at edge 9. A load slot
returns the lanes that hit. Store-done, fault and configuration beats use the
slot of their request. Fill operations take an issue slot ahead of requests.

A slot is held at issue when any of the following applies:

- its access to a partition row would fall in a store's write-back (see Stores),
- it is a store one cycle after an earlier store to the same partition,
- it is a load of a tag bank that a store used in the last three slots, or
  whose store probe is queued or running (see Misses),
- its tag bank is written from the compare stage in that slot or wanted by the
  probe engine, or the tag clear holds requests (see Misses and Shootdown),
- it is a store and finds no free store buffer slot, or no more free places in
  the probe queue than stores at edges 2 to 4,
- it is a configuration packet while a request is at edges 2 to 4 or within six
  slots of the previous packet.

The replay queue needs no hold, because it has a place for the request that
goes to it and for every younger request in flight.

Rates
~~~~~

A load whose lanes meet the group rule issues in one cycle, so a stream of such
loads is accepted at one request per cycle. Stores issue one sector per slot,
two stores to one partition issue at least two cycles apart, and store misses
to one tag bank are further limited by their probes (see Misses). Fill
operations take slots ahead of requests, so while fills arrive at one per cycle
no request issues.

Stores
------

.. list-table:: Store hit
   :header-rows: 1

   * - edge
     - work
   * - 2
     - one sector issued with its merged bytes and byte mask
   * - 3, 4
     - lookup and compare as for a load, then the write enters the L2 request queue
   * - 5
     - command with bytes, mask and macro address registered in the partition
   * - 6
     - read of the slices that the store writes partially
   * - 7
     - capture and merge in the merge entry
   * - 8
     - one write-back of every slice that the store touches

A slice whose eight bytes are all written is not read, and it is written at
edge 8 with the others. Writing it at edge 6 would let an older partial store's
write-back at that store's edge 8 overwrite it.

Each group of a store returns its lanes as store done in its own slot at edge
9. By then its write holds its place in the store buffer, which passes writes
to the L2 request queue in the order in which they were decided.

Two stores to one partition issue at least two cycles apart. A store therefore
never reads inside an earlier store's window, and the stores need no bypass
between them.

Write-back reservation. An operation that accesses the macros of partition
``p`` row ``r`` (a load read, a store read or a fill write, each at its edge 6)
does not issue exactly two cycles after a store to partition ``p`` row ``r``,
because its access would fall in that store's write-back. A store is held as
well, whether or not it reads, because the hold is formed from the partition
and row alone. A second store to the same row is therefore issued three cycles
after the first.

No bypass. A load of the store's tag bank is not issued in the three cycles
after the store (see Misses), and the same macro address means the same set
and so the same tag bank. A load issued one cycle after a store to the same
partition row therefore reads another macro address, and a load of the store's
line issues three or more cycles after it and reads the written data from the
macros. The partition has no store-to-load bypass.

.. list-table:: Operation issued after a store to the same partition row
   :header-rows: 1

   * - distance
     - load
     - store
     - fill operation
   * - 1 cycle
     - issued when it is in another tag bank, so it reads another macro address
     - not issued
     - held while a store to the same set and sector is at edges 2 to 4, otherwise issued, and its write falls between the store's read and write-back
   * - 2 cycles
     - held one cycle
     - held one cycle
     - held one cycle
   * - 3 cycles or more
     - reads the written data
     - issued
     - issued

Misses
------

The miss table has 8 entries. An entry holds one physical line (``PA[47:7]``),
its set and way, the sectors requested, a fence bit, a stale bit and a waiting
list for each sector, and whether the fill operation of each sector has been
chosen. A waiting list holds the id, lanes and word selects of each request
that waits. Entries are matched by physical line, so a request through any
synonym set finds the entry.

A load sector that misses is handled in this order:

1. When the entry of its line exists and is not fenced, the load joins the
   waiting list of its sector if the sector is not stale, the list has room
   and the sector's fill operation has not been chosen. A load that joins in
   the cycle in which the fill operation is chosen is still answered by it,
   because the fill chooses its first waiting request in the following cycle.
2. When that entry does not request the sector yet, the load adds the sector
   to it and sends a read.
3. When no entry of its line exists, the load allocates an entry and sends a
   read. A line that is present keeps its way, and a line that is not is
   allocated in a way of the set that no entry holds.
4. Otherwise it waits in the replay queue.

The replay queue issues a request again after the next fill operation that
answers a request or frees an entry, or after the micro-TLB has installed or
dropped the answer that it waits for. Younger requests in flight follow a
request into the queue, so requests leave it in the order in which they were
accepted (section Replay queue of the top pipeline). A replayed request is
translated again at its new lookup, so no translation from before a micro-TLB
flush survives in the queue. A full miss table therefore never holds the
pipeline.

Allocation. A line is allocated when its first miss is taken. The entry
records the way and, when the way still holds the line, its valid sectors. The
tag word is written by the entry's first fill operation that is neither stale
nor fenced, with that sector valid, so the way keeps its old line until then.
The sets of the synonym group that can hold a copy are probed in the same way
as for a store miss (below), and any copy of the same physical line is
invalidated. The shootdown filter bit of the set is raised when the probe
starts, and the entry takes fills only after the probe has ended. A line that
a way still holds needs no probe, and its filter bit is still set from its
first allocation. At most one
copy of a physical line exists in a synonym group, apart from a new allocation
before its probe ends.

Store misses. A store that misses is written through and allocates nothing.
When the entry of its physical line is in flight, the store marks the stored
sector of that entry stale. The store also probes its synonym group, because a
load through another virtual address may hold a copy of the line in another set
(two 4 KB pages that map virtual 0x10000 and 0x21000 to physical 0x40000 place
physical line 0x40080 in set 1 and in set 33). The probe works as follows:

- It reads the sets of the group that can hold a copy, which a filter bit per
  group narrows to the line's own set or the three others (section Miss table
  of the top pipeline), and writes the word of the copy, if it finds one, with
  no sector valid. At most one copy exists.
- Probe jobs of stores and of allocations run one at a time, store jobs first,
  and a job reads one set in each slot in which no operation already issued
  uses the bank. At the earliest a store's job reads the tag macros at edges
  8, 9 and 10 of the store and writes the copy's word at edge 12, and an
  operation whose access would meet that write is held at issue.
- At its compare the store fences the miss-table entry of its physical line
  when that entry lies in another set of the group, so that no later fill
  makes a sector of that copy valid again.
- No load of the store's tag bank issues in the three slots after the store,
  nor while its probe job is queued or running, so that the load's lookup
  follows the probe's write. Stores are not held: a store through the stale
  copy updates it and writes through, and the probe then clears it.

A run of store misses that need three reads each is limited by the probe
engine to one store every four cycles once its four queue places are full.
Operations of other banks are not held, and other sets of the same bank only
in the probe's own slots.

Stale and fenced entries. A fill of a stale sector or of a fenced entry
answers its waiting lanes with the fill data and writes neither the tag word
nor the data row, so the sector stays invalid and the way's old line keeps its
data. No request joins a stale
sector or a fenced entry. Such a request waits in the replay queue and sends a
new read once the entry is freed. A load accepted after a shootdown's
acknowledge therefore never receives a fill that was read before the page
changed.

Fills
-----

Each partition has ``FILL_ENTRIES`` buffer entries of 256 bits (package
parameter, 4), and the merge entry also holds a byte mask. Entries 0 to ``FILL_ENTRIES-2`` are credited fill
entries. Entry ``FILL_ENTRIES-1`` is the store merge entry and is never credited,
so a store hit always finds it, and a fill beat, which comes only against a
credit, always finds a free fill entry.

A fill beat is taken into the top's ``fill_`` input register. The top chooses a
free fill entry of the beat's column from its free list and broadcasts the beat
to the partition, which registers it beside its fill pins and writes it into
that entry at the next edge. A fill
operation then takes an issue slot ahead of requests. It writes the tag word
at edge 3 with the sector valid, and its ``PART_FILL`` command writes the data
row at edge 6 and returns the first waiting request in the same slot. Each
further waiting request takes a slot of its own with command
``PART_FILL_RETURN``. The miss table frees the entry after its last use.

A fill operation writes the tag word that its entry recorded at the compare,
with the sectors filled since then added. Every invalidation of a line that
has an entry in flight (a probe, a walk, ``INVALIDATE``) fences the entry, so a
fill never makes a cleared sector valid again.

The top grants ``FILL_ENTRIES-1`` credits to each column on ``fill_credit`` after
the tag clear, and one more whenever an entry of that column is released.

Credit loop
~~~~~~~~~~~

The loop L is the number of cycles from a credit pulse to the next credit pulse
that the same entry gives back, which is also the spacing of beats into that
entry at the full rate. The stages below count it for a fill whose entry has one
waiting request, so that ``PART_FILL`` is the entry's last use, and whose fill
operation takes the first slot after the beat arrives. Edges count from the
credit.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ``fill_credit`` output register carries the credit
   * - 1
     - the L2 takes the credit
   * - 2
     - the L2 drives the beat from its output register, one cycle of turnaround assumed
   * - 3
     - ``fill_`` input register of the top
   * - 4
     - beat recorded as pending in the top and registered in the partition's fill pin register
   * - 5
     - the partition writes the beat into its entry, and the fill operation is in the issue register (its edge 2)
   * - 8
     - ``PART_FILL`` command registered in the partition (its edge 5)
   * - 9
     - data row written from the entry (its edge 6), and ``fill_credit`` carries the next credit of the entry

L is 9 cycles. The cache's own part, from the ``fill_`` input register to the
next credit, is 6 cycles, so an L2 that drives a beat in the cycle after it
takes a credit sees a loop of 8 cycles. The credit is registered one edge
before the partition reads the entry for the last time (the fill's edge 7), and
even with no turnaround the next beat reaches the entry no earlier than edge
13, so the early credit is safe.

Each credit carries one beat per L cycles, so a column with ``FILL_ENTRIES-1``
credits takes ``(FILL_ENTRIES-1)/L`` beats per cycle, and the four columns
together take ``4 x (FILL_ENTRIES-1)/L``. One fill per cycle across the columns
needs ``4 x (FILL_ENTRIES-1) >= L``. With ``FILL_ENTRIES`` = 4 this is
12 >= 9, which leaves three cycles of loop delay for held slots and
``PART_FILL_RETURN`` slots. ``FILL_ENTRIES`` = 3 would give 8 < 9, so 4 is the
least value that meets the fill rate.

A run of fills to one sector column is taken at ``(FILL_ENTRIES-1)/L``, which is
3/9, one beat every three cycles, or 3/8 from an L2 with no turnaround. The full fill rate needs beats spread evenly
over the four columns and at most one waiting request per fill, since every
further request takes an issue slot.

Progress
~~~~~~~~

Fills need only fill credits, which the cache returns once it has issued the
fill's operations, and fill operations take slots ahead of everything else.
Reads need credits on ``l2req_``, which the L2 grants without waiting for any
action of the cache other than taking fills (Erne-L1D integration notes,
section L2 ports). A full miss table sends requests to the replay queue
instead of holding the pipeline. None of these waits on another, so exhausted
credits on either port with a full miss table cannot deadlock.

Ordering cases
--------------

.. list-table::
   :header-rows: 1

   * - case
     - resolution
   * - A request translated before a shootdown reaches the miss table after the fence.
     - The fence waits until every request translated before the micro-TLB flush has passed the compare. Replayed requests are translated again.
   * - A request translated again after the flush makes a miss entry in the page, with a way's valid sectors recorded, before the walk clears that way.
     - The fence stays up until the acknowledge, so the entry is fenced and its fill leaves every sector invalid.
   * - The tables change between two L2 TLB requests for one page, and both answers are installed.
     - An install invalidates every micro-TLB entry that its page overlaps, so a lookup is translated by one answer.
   * - A fill is in the fill buffer but not yet written when the fence is raised.
     - A fill operation chosen after the fence leaves its sector invalid. One chosen before it writes its tag before the walk reads that row.
   * - A store meets a sector whose fill is in flight.
     - The store marks the sector stale in the entry of its physical line. The fill answers its waiting lanes and leaves the sector invalid.
   * - A load or store reads a row inside a store's read-modify-write window.
     - Store spacing, the write-back reservation and the store's hold of loads in its tag bank settle it (see Stores).
   * - Two fills meet on one line, or a fill and a synonym invalidation on one tag word.
     - The tag bank takes one access per cycle, and fills write from their entry's record. Every invalidation of a line that has an entry fences the entry.
   * - The acknowledge must follow every store accepted before the shootdown.
     - The acknowledge waits until every write of the stores counted at the start has been sent on ``l2req_``. A store in a faulting page has no write.
   * - Credits run out on either L2 port while the miss table is full.
     - Fills, reads and replays wait on independent resources (see Progress).
   * - A load reads the tag just before a fill's tag write and misses after the fill has answered its list.
     - No load joins once the sector's fill operation is chosen. The load replays after the fill.
   * - A micro-TLB answer arrives for a request sent before a flush.
     - Answers owed from before a flush are dropped and asked again. The acknowledge waits until none is owed.
   * - A ``clk_mmu`` reset comes during a walk and a new page follows at once.
     - The core side acknowledges only a request whose rise it saw while idle, and ``mmu_ready`` rises only after the walk.
   * - A store through a synonym address leaves a stale copy in another set.
     - The store miss probes its synonym group before any later request of the group looks up the bank (see Misses).
   * - An older partial store's write-back overwrites a newer full-slice store.
     - Every touched slice is written in the one write-back at edge 8, and stores to one partition are spaced.
   * - A load accepted after the acknowledge joins a fenced miss.
     - No request joins a fenced entry. The load replays and sends a new read once the entry is freed.
   * - The issue stage cannot reserve a data row that depends on the way.
     - The data row is ``set[0]`` (see Memories).
   * - Initial credits are lost when the two sides of an L2 port leave reset in different cycles.
     - The release rule of the L2 ports keeps them (see Resets).
   * - A fill's tag write follows a store to the same sector that looked up the tag before it, so the store misses and the fill makes the old data valid.
     - A fill operation is held while a store to the same set and sector is at edges 2 to 4, so the store marks the sector stale first.
   * - A stale or fenced fill writes its data row under the way's old, still valid line.
     - A fill that leaves its sector invalid writes neither the tag word nor the data row.
   * - A fill of a new allocation makes a sector valid while a copy in a synonym set is still valid.
     - The entry takes fills only after its allocation probe has ended.
   * - A tag word that a probe left with no valid sector is taken as a present line, so a load allocates there without a probe.
     - A tag word with no valid sector matches nothing, in the lookup, in the miss table and in probe and walk reads.

The message model and the pipeline model check these cases (``make model``).
Each counterexample that they find becomes a testbench run, and each decision
that they force is added to this table.

Shootdown
---------

The MMU offers a physical page and its size on ``mmu_``. The ``clk_mmu`` side
holds the page and raises a request level, and the ``clk_core`` side carries out
the steps below and then raises its acknowledge.

.. list-table::
   :header-rows: 1

   * - step
     - work on the ``clk_core`` side
   * - 1
     - capture the page, and the count of stores accepted so far
   * - 2
     - flush the micro-TLB
   * - 3
     - wait until the stages that hold translations from before the flush have drained (a request translated at edge 3 reaches the miss table at edge 4)
   * - 4
     - raise the fence until the acknowledge, which sets the fence bit of every miss-table entry whose line lies in the page, and of every entry made in the page later
   * - 5
     - starting at least two cycles after the fence is raised, walk the 32 rows with the four banks in parallel, visit each set whose filter has the page's bit, and invalidate every way whose tag lies in the page
   * - 6
     - wait until every write of the stores counted in step 1 has been sent on ``l2req_`` and the micro-TLB owes no answer from before the flush
   * - 7
     - raise the acknowledge

The gap after the fence lets a fill operation issued before the fence write its
tag before the walk reads that row.

Filter. Each set has 8 filter bits. On every allocation the bit ``hash(PA)`` of
the set is raised, where bit ``j`` of the hash is the XOR of ``PA[21+j+3k]`` for
``k`` = 0 to 8. The hash uses only bits above the largest page, so a line finds
the same bit for every page size. The reset clear and ``INVALIDATE`` clear the
filter, and nothing else does.

``INVALIDATE`` holds ``req_ready`` low, fences every miss-table entry, and then
clears every tag row and the filter.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - tags
     - ``fakeram_32x46``
     - 16
     - bank ``b`` holds the sets with ``set[1:0]`` = ``b``, one macro per way, row ``set[6:2]``
   * - data
     - ``fakeram_256x64``
     - 32
     - per partition 2 rows by 4 slices, row ``set[0]``, address ``{set[6:1], way[1:0]}``, slice ``k`` holds bytes ``8k`` to ``8k+7`` of the sector

Each macro is used only through its wrapper (``sram_32x46``, ``sram_256x64``).

Data row select. The data row is ``set[0]``, which the issue stage knows from
the virtual address at edge 2. A row selected by ``way[0]`` would be known only
after the compare at edge 4, and the issue stage could not avoid a row that a
store's write-back reserves. The row mux select is also a command bit
registered at edge 5.

Withdrawn shape. The memory release withdraws ``fakeram_256x128``, on which the
data array was first planned as 16 macros. No netlist or view holds an instance
of it. The kit set-up copies the ASAP7 platform into the build folder without
the withdrawn views, and the flow reads that copy.

Rebank. The data array is rebanked on 32 of ``fakeram_256x64`` at the same hit
latency. Each partition holds 8 macros of 16.72 by 42 um in place of 4 of 16.72
by 84 um, with the same capacity, the same read at edge 6 and the same capture
at edge 7. The two rows of a slice are stacked in one column, so the row mux
joins outputs at most 42 um apart, beside the column in the pair channel.

.. list-table:: Data macro timing at edges 5 to 7
   :header-rows: 1

   * - item
     - figure
   * - clock to ``rd_out``, typical view
     - 218 ps
   * - address setup, typical view
     - 50 ps
   * - clock to ``rd_out`` with the 10% derate of a typical-only view
     - 240 ps
   * - left in cycle 6 to 7 for wire, row mux and capture setup
     - 730 ps

The macros have only a typical Liberty view (0.70 V, 25 C), the same for both
shapes. Every figure that rests on it, at any corner, is an estimate. The hit
latency that the testbench measures on the rebanked array is recorded here once
the workload run reports it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - clocks
     - pin
   * - ``clk_core``
     - 1.0 GHz
     - everything but the shootdown port, and the L2 side of both L2 ports
     - south edge, centre line
   * - ``clk_mmu``
     - 400 MHz, asynchronous to ``clk_core``
     - ``mmu_`` port registers and the ``clk_mmu`` half of the handshake
     - east edge, beside the ``mmu_`` pins

Timing is closed at SS 0.63 V 100 C for setup and hold and at FF for hold, with
5% OCV and an uncertainty of 30 ps for setup and 8 ps for hold. The clock root
and the root gates sit in the spine centre.

Resets
~~~~~~

``rst_core_n`` and ``rst_mmu_n`` each pass through one ``reset_sync`` in their own
domain, which asserts at once and releases on the second edge. Its output is the
synchronous reset of the domain's registers, because ASAP7 has no scan
flip-flop with an asynchronous reset. While ``test_mode`` is 1 the output is the
reset port itself, so that the reset is controlled from the port in test. The
top passes the core reset to each partition's ``rst_core_n``, and the partition
registers it once beside its pin. Wide data registers have no reset.

After the core reset is released, the top clears the 32 rows of the four tag
banks in parallel, then raises ``req_ready`` and grants the first fill credits.
The shootdown filter is cleared with the tags. A reset of one domain alone
behaves as the Erne-L1D interface states (section Resets).

The L2 side of both L2 ports is reset by ``rst_core_n`` and synchronizes it
itself. The release rule of the Erne-L1D interface (section L2 ports) keeps
every initial credit. A first credit sent at least 8 cycles after its sender's
release reaches a receiver released at most 4 cycles after the sender, so the
receiver has then been out of reset for at least 4 cycles. The cache's first
fill credits follow the 32-cycle tag clear, well past that bound.

Shootdown handshake
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - driven from
     - taken by
   * - ``shootdown_request``
     - ``clk_mmu`` register, a level, page and size held while it is high
     - ``sync_2ff`` in ``clk_core``, page taken as qualified data
   * - ``core_acknowledge``
     - ``clk_core`` register, a level
     - ``sync_2ff`` in ``clk_mmu``, which pulses ``mmu_ack``
   * - ``core_busy``
     - ``clk_core`` register, high in reset, during the tag clear and during a shootdown
     - ``sync_2ff`` in ``clk_mmu``

The request rises, the acknowledge rises, the request falls and the
acknowledge falls. ``mmu_ready`` is high only while the ``clk_mmu`` side is idle
and both synchronized levels are low. The core side starts only on a request
that it sees rise while idle. A request that falls before the acknowledge
(a ``clk_mmu`` reset) gets none, and the walk in progress is finished first. A
request that is high when the core leaves reset counts as a new rise.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - 100 MHz scan clock on both clock ports

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - registers
   * - ``2p+c``, for ``p`` = 0 to 3 and ``c`` = 0, 1
     - ``scan_in[2p+c]``, ``scan_out[2p+c]``
     - chain ``c`` of ``u_part<p>``
   * - 8 to 10
     - ``scan_in[10:8]``, ``scan_out[10:8]``
     - ``clk_core`` registers of the top
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``clk_mmu`` registers

Chains do not mix clocks. In the RTL each partition ties its ``scan_out`` to
zero and the top ties ``scan_out[11:8]`` to zero. The flow swaps in scan
flip-flops and stitches the chains by location, and no chain ends on the first
stage of a synchronizer.

The kit has no scan flip-flop with an asynchronous set or reset. The 16 registers
of the top that have one, the four stages of the two reset synchronizers and
the twelve enable registers of the root clock gates, keep their flip-flop
(``DFFASRHQNx1``), and the flow puts a mux in front of its data input that takes
the scan input while ``scan_en`` is 1. Their set and reset pins come from the
reset ports, which are held high in shift.

Clock gating
------------

The top has one root clock gate (``clock_gate``) for each partition and one for
each top unit where it pays. All sit near the root. A partition's gate is
enabled from the edge at which the partition registers a command (edge 5) or a
fill beat, through edge 9 of that command, or while reset is asserted. The
extra edge loads zeros into the partition's return registers before the clock
stops, because the top merges the four partitions' returns by OR and a held
value would corrupt them. A top unit's gate is enabled while the unit has work
in flight, or while reset is asserted. Inside the partition each buffer entry
has a gate of its own, enabled while the entry is written. ``test_mode`` opens
every gate.

The root gates receive the clock several hundred picoseconds ahead of the
leaves, so their enables must settle that much earlier than a register's data.
Enables formed by logic in the same cycle missed that time by about 500 ps in
the trial clock tree of the top (run record Top clock tree, trial). Each
enable is therefore taken straight from a register on the free clock, and that
register is loaded one edge ahead. It holds the unit's activity of the
cycle, which closes the gate one edge late, and the conditions that start the
unit's activity at the next edge, such as a request at the lookup stage for a
partition or a taken request for the coalescer. The pins that can change in
any cycle (``req_valid``, ``fill_valid`` and ``l2req_credit``) are registered on
the free clock, and the micro-TLB stays enabled while a request to the L2 TLB
holds a slot, so that its answer finds the clock running. ``rst_core_n`` sets
the enable registers asynchronously, so that a reset opens every gate before
its first edge.

Idle power rests on these gates, and the clock tree balances the gated and free
branches to the skew limit across partitions.

Clock trees
-----------

Each level builds its own tree from its clock pins, with its wires on M5. The
tree builder would give the SRAMs a tree of their own, clocked well before the
registers around them, so their clock pins are set aside while the tree is
built and joined to the register tree afterwards.

In a partition, each data macro's clock comes from a buffer of its own beside
the pin, fed from the net one level above the leaf of the nearest register. The
macro then samples no later than the registers around it, and its clock wire is
short, with a sharp edge. In the routed partition the macros' clocks arrive at
334 to 389 ps at SS, against 321 to 409 ps (mean 357 ps) at the registers. With
the macros on register leaves instead, the partition needed 4,501 hold buffers
after its tree, against 1,381 now, and global routing left setup at -120 ps on
the write-back data, where the hold buffers stood, and hold at -37 ps at the
macro inputs.

At the top, each tag macro's clock pin is driven by a clock buffer of its own
beside the pin, fed one level above the leaf of the nearest register on the
macro's own clock net, so the macro samples about one tree level before the
registers around it. A partition's clock pin is a sink whose insertion delay is
the partition's own tree latency, which its timing view gives, so the top's
tree reaches it earlier by that latency.

The eight spine root gates drive registers spread over the same spine, so the
tree builder gives their trees the same branch points. In the tree of commit
8cabdc0 about 40 third-level buffers of these trees stood within a few microns
of one point, and global routing left 3,201 of its 4,494 overflows in that one
column of routing cells, all on clock nets. Each root gate's tree is therefore
moved as a whole by an offset of its own, in steps of 1.296 um (at most 7.1 um
in x and 1.9 um in y), so that the trees' trunks take tracks of their own; the
top's global route then ends with no overflow (run record Top route).

The tree builder ends its H-tree when a branch point has at most 15 sinks
and joins them to it by one net with no buffer; its buffers every 40 um are
on the H-tree's own segments only. The register tree of the root with no
inferred gate stopped after one level, each half driving its leaf buffers
over about 150 um, and on the global route of 4741a91 its far leaf came
190 ps after the driver at FF, which left hold at -232.5 ps at the
configuration registers before any repair. Each clock net with a sink more
than 45 um from its driver is therefore split once the SRAM clock buffers
are on the tree: its sinks are grouped within 15 um, and every group is
driven through the same number of BUFx12f, one for each 40 um to the
farthest group, laid along the path to the group's centre; the other nets
below the same parent take the same number of stages. On the same global
route without repair this took the registers' clock arrivals from a spread
of 276.6 ps to 169.9 ps at SS (235.1 to 111.3 ps at FF), the port registers
over 50 ps from the mean from 46 to 4, and hold from -232.5 to -52.3 ps,
with 443 buffers (run record Top long clock nets split, judged at global
route).

The top is built on the partition's final views, written from its repaired
routed database. Built on the views of the partition's tree database, so that it
need not wait for the partition's route, the top's grid was made around an
abstract that obstructs about 1 um less of the partition's edge strips than the
routed partition does, which left two shorts of VSS on the partitions' M6
obstructions, and its tree was balanced to a partition latency short of the
routed one. The top registers' mean clock arrival after the tree stage is
844.4 ps at the slow corner on the final views, against 719.5 ps on the
tree-stage views (run record Top sign-off).

Synthesis gives each register enable one inferred clock gate, up to 1,442
registers, which the tree builder hangs four levels above its registers, about
350 ps before the mean arrival. A gate whose enable comes from the request
inputs, which arrive 450 ps into the cycle, then misses its setup, and its
registers are clocked late for the request inputs' hold. Before the tree, each
inferred gate with more than 24 registers is split into copies on the same
clock, enable and test inputs, one for each group of at most 24 registers by
location, at the group's centre. The tree builder takes a gate's clock pin as
a sink and does not balance the gate's registers against the rest, so after the
tree each inferred gate whose registers' mean arrival is more than 15 ps off the
mean arrival is moved to the net of its own root's tree whose arrival brings
them closest to it, counting 1 ps for each micron between the gate and that
net's driver.
Clock nets are routed on M4 to M7, because the tree is timed with M5 wires and
the router otherwise put 58% of the clock wire on M2 and M3.

Floorplan
---------

The die is 330.7 by 291.7 um. Two partitions of 102.2 by 138.8 um stand on
each side of a spine of 124.2 um, and a horizontal channel of 11.75 um separates
the north and south partitions on each side. The plan's 80 um spine came from a
count of 31,000 to 35,000 top cells. The spine is now set by the flow from the
top's synthesized cell area with scan flops (14,343 um2 at the synthesis of
commit 49766a3) and the tag macros' keep-outs at 42% starting utilization, and
the die follows from it. At 50% the spine's global route overflowed along the
partitions' pin edges (runs/top-grt.rst). The channels and 6 um strips of the
spine along the partitions' pin edges are kept clear of the placer's cells, so
that the channels carry the east pins' nets and the strips the nets that leave
the partitions' pins; repair buffers may still stand there. A screen of 50 by
35 um east of tag bank 0's macros lets the placer fill only part of the field
in front of the bank's pins, where the coalescer's lane data select and the tag
nets meet, because at full density the data select's OA33x2 cells could not be
reached on M2 and M3 (runs/top-screen.rst).

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - spine south
     - lane pins, accept registers, coalescer, issue stage, replay queue, return merge and output registers, in lane order
   * - spine centre
     - tag banks as two columns of two banks with their pins facing the compare logic and the micro-TLB between them, clock root and root gates
   * - spine north
     - miss table, L2 request queue, fill input registers and broadcast, ``l2req_`` and ``fill_`` pins
   * - spine east, at the channel
     - ``tlb_`` and ``mmu_`` registers, ``clk_mmu`` domain
   * - partitions
     - one LEF, placed R0 on the east and MY on the west, the same in the north and the south, so that every partition's pins face the spine

A partition's pins lie on its spine-facing edge only, on M4 and M6. Return pins
are at the south end of that edge, fill pins at the north end and command pins
between them. The eight data macros form a block of 90.9 by 86.2 um against the
outer edge. It is two facing pairs of columns, and each column is one slice with
its two rows stacked 2.16 um apart. The gap keeps the wire to a row-1 macro's
lowest output pin, 48 nm above its edge, clear of the wide-metal spacing to the
row-0 macro's M4 obstruction. The columns of a pair turn their pin edges toward a shared
12 um channel, which holds the row muxes and capture registers and opens onto
the logic area. The north pair's returns are merged per lane in the spine beside
their pins and run south as 512 bits on M5 and M7.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - south, spine
     - ``req_`` and ``ret_`` in lane order with lane 0 at the west, ``clk_core`` and ``rst_core_n`` at the centre line
     - M3, M5, M7
   * - north, spine
     - ``l2req_``, ``fill_``, scan ports
     - M3, M5, M7
   * - east, at the channel
     - ``tlb_``, ``mmu_``, ``clk_mmu``, ``rst_mmu_n``
     - M4, M6
   * - partition, spine-facing edge
     - every partition port
     - M4, M6

Power. Partitions carry supply straps on M5 and M6 and have their supply pins on
M6. The top routes supply on M7 down to the partitions and uses M8 and M9 for
supply only. Its M9 straps stand 50 um apart, the bump pitch, and sign-off
feeds each rail over its M9 straps. The spine's strap pairs stand every 5.4 um
on M5 and every 10.8 um on M6 and M7, M7 straps stand every 5.4 um over the
partitions, and M8 pairs of 1.8 um every 6.25 um. Each tag macro draws about
5 mA and has a grid of its own: a pair on M5 and a pair on M7 over its middle,
joined by M6 pads in stacks of square cut arrays, with M7 meeting every M8
strap that crosses the macro. On the routed top's layout, the spine's straps
alone over the tag macros gave 7.6% of drop at a tag macro and this grid gives
1.6% (run record Top IR drop).

Sizes and margins
-----------------

Track pitches are those of the ASAP7 technology LEF and the platform's track
script: 36 nm on M2 and M3, 48 nm on M4 and M5, 64 nm on M6 and M7. The pin
placer keeps pins two tracks apart unless told otherwise, so a pin slot is two
tracks.

.. list-table:: Pin tracks
   :header-rows: 1

   * - edge
     - length
     - pins
     - tracks
     - pins per track
     - pins per two-track slot
   * - south, spine
     - 124.2 um
     - 1,913
     - about 7,100
     - 27%
     - 54%
   * - north, spine
     - 124.2 um
     - 629
     - about 7,100
     - 9%
     - 18%
   * - east, channel
     - 11.75 um
     - 122
     - 428
     - 29%
     - 57%
   * - partition, spine-facing
     - 140 um
     - 1,162
     - 5,103
     - 23%
     - 46%

The south edge count is 1,371 request pins, 539 return pins, ``req_ready``,
``clk_core`` and ``rst_core_n``. Each lane has 118 pins in a 6.3 um share of the
edge. At 66% of the slots the south edge leaves little room, so the pin script
places lane pins on every slot of the three layers in lane order and keeps
supply straps out of the pin rows. The partition edge holds 367 command, 259
fill, 530 output and 6 clock, reset and scan pins. In two-track slots on M4 and
M6 the returns need 29 um of the edge, the commands 20 um and the fill 14 um.

Centre cut. A horizontal cut through the spine at mid-height crosses the tag
columns. The count below places the compare stage and the command registers
south of the cut, the miss table north of it, and the replay queue beside the
issue stage.

.. list-table:: Nets crossing the centre cut (estimate)
   :header-rows: 1

   * - nets
     - count
   * - north pair's returns, merged
     - 512
   * - commands to the north pair (shared word selects, store bytes and mask, and 31 bits each)
     - 398
   * - fill broadcast to the south pair
     - 262
   * - L2 request queue writes beyond the shared store bytes
     - 48
   * - compare results to the miss table
     - 282
   * - fill operations and waiting requests to the issue stage
     - 125
   * - north tag banks (addresses, write data, PPN, results)
     - 222
   * - fence, walk, credits, counters
     - 60
   * - total
     - 1,909

The spine offers 4,800 vertical tracks at the cut: 1,884 on M3 beside the two
6.08 um tag columns (which block M1 to M4), 1,666 on M5 and 1,250 on M7. The
estimate uses 40% of them before supply straps. M5 and M7 alone would be at 65%,
so part of the cut runs on M3. Without the north merge the cut would carry about
2,420 nets. These track counts are for the planned 80 um spine, and the spine of
124.2 um adds about half to each.

.. list-table:: Area
   :header-rows: 1

   * - item
     - area
   * - die, 330.7 by 291.7 um
     - 96,468 um2
   * - partition outline, 102.2 by 138.8 um
     - 14,179 um2
   * - data macros of one partition, 8 of 16.72 by 42 um
     - 5,618 um2, 40% of the outline
   * - standard cells of one partition, 53.7% starting utilization
     - 1,723 um2
   * - macro block, 4 x 16.72 um + 2 x 12 um by 2 x 42 um + 2.16 um
     - 90.9 by 86.2 um
   * - spine and channels
     - 39,755 um2
   * - tag macros, 16 of 6.08 by 11.2 um
     - 1,090 um2

Cells. The requirement estimates about 24,000 cells per partition and 18,000
of the top's own, 114,000 placed cells in all, and a count by unit gave the top
31,000 to 35,000 cells and the partition about 12,000 at four buffer entries.
The first synthesis counts about 92,000 and 14,000 (see Measured size), and the
partition outline is set from its real standard-cell area to give 54%
utilization.

The planned size is corrected to the first synthesis: about 95,000 cells of the
top's own and about 15,500 in each partition, buffers aside. Synthesis may give
twice that (190,000 and 31,000 cells). Since the RTL freeze the outlines are
goals on the die area: at most 14,200 um2 for the partition (102.168 by
138.78 um) and at most 98,000 um2 for the top (330.7 by 291.7 um, 96,468 um2),
which leaves room for the registers of the changes listed under RTL freeze.

IR drop. The static drop limit of 3% per rail is shared as 0.8% inside a
partition and 2.2% at the top. At the typical corner's 0.70 V these are 5.6 mV
and 15.4 mV. For the analysis each data macro counts 3.0 mW and each tag macro
1.2 mW, which is 24 mW of macro power per partition and 19.2 mW at the top.

Port margins. A port budget is the part of the cycle that the outside uses,
and the budgets of each edge are given in the Erne-L1D integration notes
(section Port budgets). After the budget and the 30 ps setup uncertainty, a
``req_`` input keeps 520 ps for its pin, wire and the accept register's setup,
and a ``ret_`` output keeps 470 ps from the clock to its pin. The ``l2req_``,
``fill_`` and ``tlb_`` ports keep 570 ps, and the ``mmu_`` port keeps 1,370 ps of
its 2.5 ns period.

Every register of the top that takes an input pin or drives an output pin
stands within 30 um of that pin. The flow places these registers before global
placement in strips of the spine along the south and north edges, cut into
8 um bins in pin order, and at the east end of the channel, and the floorplan
check holds them to the distance after placement.

Partition split. The top gives a partition input 600 ps of the cycle and takes
600 ps of a partition output. Inside the partition 370 ps remain on either side,
which a register beside the pin needs only a small part of. The top's 600 ps
cover the wire from the compare stage to the command pins and from the north
pair's return pins to the output registers in the spine south.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup and hold
     - met on both clocks in every mode at SS and FF
     - sign-off timing
   * - hit latency
     - at most 10 cycles without bank conflicts
     - testbench workload run
   * - request rate
     - one 16-lane load per cycle with its sectors in distinct banks
     - testbench workload run
   * - fill rate
     - one 32-byte fill per cycle across the four columns
     - testbench workload run
   * - clock skew
     - at most 100 ps per domain across partitions
     - flat timing
   * - threshold voltage
     - SLVT at most 35% of cells
     - cell count of the final netlists
   * - idle power
     - standard-cell power at most 15% of full load
     - power of an idle run against the workload
   * - clock gating
     - at least 90% of flip-flops behind clock gates
     - final netlists
   * - utilization
     - partition starting utilization 54%, channels at most 12 um
     - floorplan check at placement
   * - static IR drop
     - at most 3% per rail, 0.8% partition and 2.2% top
     - sign-off
   * - withdrawn shape
     - zero instances of ``fakeram_256x128``
     - netlists and views

Measured size
-------------

The first synthesis gives the cell count of each level. ``FILL_ENTRIES`` is then
set within 4 to 8 to bring the placed total of the top and four partitions
nearest 114,000 cells, with no logic added to reach a size.

.. list-table:: First synthesis, flow synthesis on commit 984b053, ``FILL_ENTRIES`` = 4
   :header-rows: 1

   * - level
     - cells
     - mapping buffers
     - flip-flops
     - clock gates
     - cell area
   * - top, own cells
     - 100,937
     - 8,803
     - 19,429
     - 1,198
     - 15,302 um2
   * - partition, each
     - 15,513
     - 1,523
     - 2,638
     - 4
     - 7,445 um2

The flow removes the mapping buffers at the floorplan, which leaves 92,134
cells at the top and 13,990 in each partition, about 148,000 in all before
placement. ``FILL_ENTRIES`` stays 4, the least value that keeps one fill per
cycle, because each further entry adds about 300 flip-flops to every partition
and moves the total further above 114,000.

The planned size is corrected to about 92,000 cells of the top's own and about
14,000 per partition (about 16,000 to 19,000 placed, with hold buffers), about
150,000 in all. The top is far above the count by unit (31,000 to 35,000).
The run is recorded in the run record First synthesis and the fill buffer size.
At commit 0fd1aa3, after the retiming for placement, the flow synthesizes the
top to 94,701 cells with 345 clock gates.

RTL freeze
----------

The RTL is frozen at commit 0fd1aa3, on which both levels are placed within
timing at SS. A later change to the RTL needs a reason from a report, a review
or a failing test, and names it.

Changes after the freeze:

- Root clock gate enables taken from registers of their own, loaded one edge
  ahead, with the pins that can change in any cycle registered on the free
  clock (Clock gating, above). Reason: the trial clock tree of the top left
  these enables about 500 ps short of the gates' early clock, and the register
  behind ``l2req_credit`` 182 ps short of hold (run record Top clock tree,
  trial). The bench's sequences are unchanged and pass cycle for cycle.
- The store buffer registers its choice of the next push towards the L2
  request queue, and the queue takes the push one edge later (Top pipeline,
  section Stores). Reason: sign-off of the routed top missed setup by 251 ps
  at SS, and 2,525 endpoints of the queue's places missed by more than 50 ps,
  on the path from the miss table's entry valid bits through the choice and its
  broadcast to the push selects (run record Top sign-off). Reads and writes reach
  ``l2req_`` one cycle later, in the same order.
- The store buffer registers the offered group's bytes and mask at issue and
  writes them into the taken store's slot one edge later, at edge 3 (Top
  pipeline, section Stores). Reason: in the same sign-off, the slots' 1,152
  bytes and mask bits missed by up to 221 ps on the path from the coalescer's
  head select through the byte merge to the slot write. The slot is read first
  at edge 4, so no figure changes.
- The shootdown filter takes an allocation's bit one edge later, from a
  register that the walk reads beside the filter (Translation, shootdown and
  L2 requests, section Filter and walk). Reason: in the same sign-off, the
  filter's 1,024 bits missed by up to 218 ps on the path from the miss table's
  entry valid bits through the probe engine's allocation choice to the set
  enables. The walk sees the same filter in every cycle, so the shootdown
  behaves as before.
- The miss table writes the line of a new entry one edge after its other
  fields, from the bank lines registered at the compare, and its readers take
  the line from those registers in the cycle between (Top pipeline, section
  Miss table). Reason: at the top's tree stage on the final views of 894282f,
  ``entry_line`` had 298 endpoints below -50 ps, on the path from the miss
  table's entry valid bits through the choice of free entries to the line's
  write enable (run record Top tree on the final views). Every reader sees the
  same line in every cycle as before, so nothing changes at the ports.
- The coalescer merges the offered group's lines and store bytes over the lanes
  of both match entries, with the head pointer as a term of each lane's select,
  in place of first selecting the head entry's addresses and data (Coalescer,
  section Group choice). Reason: at the same tree stage, the head pointer still
  reached ``u_store_buffer.group_staged_data`` (239 endpoints below -50 ps) and
  ``issue_line_address`` through its select of every address and data bit of
  the entries (run record Top tree on the final views). Every output is the
  same function of the same registers as before. The top's quick synthesis
  grows by 426 um2 of cell area (3%).
- The probe engine registers a new store job before it compares it with the
  queued jobs, and starts the job from that register when the queue is empty
  (Top pipeline, section Miss table). Reason: at the same tree stage,
  ``u_probe.queue_line`` had 123 endpoints below -50 ps, on the path from the
  compare register's sector valid bits through the store's line and the check
  for a queued job of the same line to the queue's write enables (run record
  Top tree on the final views). A job starts in the same cycle as before and
  holds the same loads. The check now sees the queue one cycle later, so a job
  whose covering job has just left the queue is kept and reads its sets again.
- The miss table writes the miss entry of a new waiting record one edge after
  the record's other fields, and the fill's record match takes it from
  registers loaded at the compare in the cycle between (Top pipeline, section
  Miss table). Reason: at the same tree stage, 72 bits of
  ``u_miss_table.record_miss`` missed by more than 50 ps on the path from the
  compare register's way valid bits through the allocation decision to the
  records (run record Top tree on the final views). The match sees the same
  entry in every cycle as before, so nothing changes at the ports.
- The partition's unread ``cmd_release`` input is removed at both levels, and
  the L2 request queue keeps its fill count only as ``free_slots``. Reason:
  the partition's sign-off found the input unread (structure), and the rtl
  check of the routed top found ``used_count`` and ``free_slots`` merged by
  synthesis into one register that it could not pair. Nothing changes at the
  top's ports.
- The coalescer compares the 120 lane pairs in the request's own cycle, from
  the pins, and loads the 240 line and sector results into the accept register
  with the request. The match stage forms leaders, conflicts and byte winners
  from those registers. Each match entry registers the partitions, tag banks
  and last flag of its following group, decodes those of its held group from
  ``entry_group`` alone, and merges its lines and store bytes before the head
  pointer's select (Coalescer, sections Match stage and Group choice). Reason:
  in the routed top's sign-off, the lane grouping from ``accept_address`` to
  ``entry_group``, ``entry_win`` and ``entry_conflict`` was about 1.0 ns of
  logic at SS (-247.6 ps at ``u_coalescer.entry_group[28]``), and at the tree
  stage the head select still reached the store buffer (run record Top tree on
  the final views). No cycle is added, so the hit latency stays 10 cycles, and
  a Yosys proof finds every output and register equal to those before. In the
  top's synthesis at SS without wires, the grouping goes from 803 to 722 ps
  and the worst path from the coalescer into the store buffer from 870 to
  802 ps (Coalescer, section Logic depth), for 266 more registers and 1.1% more
  cell area.
- The fill input registers the slot holds of each buffer entry one edge
  ahead, against the set that the entry holds after that edge. The holds cover
  the compare-stage write and write-back reservations of the next slot and the
  store then at edge 4. A store entering the issue register is matched from the
  offered group or replay head. The miss table keeps the way of a present line
  apart from its victim choice. The pipeline and miss gate enables take the
  busy fill input in place of the offered fill operation (Top pipeline,
  sections Fills and Clock gating and resets). Reason: the top's placement on
  4ba9bd8 missed setup by up to 71.5 ps on about 200 endpoints, on the path
  from the issue history's store sets through the fill's store hold and the
  fill choice into the issue decision (about 22 levels), and by up to 28 ps on
  about 90 endpoints from ``u_miss_table.victim_pointer`` to the miss table's
  records and the synonym filter. In the synthesized top without wires these
  cones gain 127 to 147 ps (run record Top fill choice and victim cone,
  synthesized). The three units are proved equal at their ports to the RTL
  before the change, so nothing changes at the ports.
- The coalescer registers each lane pair's compare in four parts, bits
  ``[47:34]``, ``[33:20]`` and ``[19:7]`` of the two virtual addresses and
  bits ``[6:5]``, and the match stage joins them: the line bit is the AND of the
  first three, the sector bit the AND of all four (Coalescer, section Match
  stage). Reason: on the routed top of 575c1ac the request inputs to the pair
  compares missed setup by up to 119.2 ps at SS (``accept_sector_pairs``, 120
  endpoints, and ``accept_line_pairs``, 115), and at the tree stage of ff991aa
  the flow's setup repair ended on ``accept_sector_pairs[110]`` at -41.5 ps
  after 94 minutes; the compare of 43 bits took six levels, 281 to 289 ps at
  SS, behind 170 ps of the pins' fan-out (run record Top tree shape and the
  request inputs). In the top's synthesis at SS without wires the input stage
  goes from 789.7 to 705.6 ps and the match stage's worst, to ``entry_group``,
  from 668.1 to 676.0 ps. No cycle is added, so the hit latency stays 10
  cycles; a Yosys proof finds every output of the coalescer equal to that of
  ff991aa in every cycle (``make proof-pair-parts``, which applies ee33cb2's
  zeroed sector bits of idle lanes to ff991aa first), for 240 more registers
  (0.65% more cell area in the top's synthesis).
- Each reset synchronizer gives its reset port in place of its output while
  ``test_mode`` is 1 (Clocks, resets and modes, section Resets). Reason: the
  scan shift simulation of the routed top found the synchronizers' four
  registers and the root gates' twelve enable registers on no chain, because
  the kit has no scan flip-flop with an asynchronous pin. They now shift
  through a mux that the flow adds (Scan), and the bypass keeps the domain's
  reset under the port's control in test, where the synchronizer's stages hold
  scan data. ``test_mode`` is 0 in functional mode, so nothing changes there.
- The shootdown controller holds ``fence_valid`` from the fence until the
  acknowledge, in place of one cycle (Translation, shootdown and L2 requests,
  section Shootdown). Reason: a failing test. A load of a page that stays
  mapped across its shootdown, translated again after the flush, made its miss
  entry after the fence with the way's valid sectors recorded. The walk then
  cleared the way, the entry's fill made the cleared sector valid again, and a
  load after the acknowledge returned data from before the shootdown
  (``test=shootdown``, the rounds of a page that stays mapped). The fence only
  covers more entries during a shootdown, so the hit latency and the rates are
  unchanged.
- The micro-TLB invalidates, at each install, every valid entry whose page
  overlaps the new entry's page (Translation, shootdown and L2 requests,
  section Micro-TLB). Reason: a failing test. When the tables changed between
  two L2 TLB requests for one page, both answers were installed, and the
  lookup ORed their PPNs into a page that neither mapping names
  (``test=tlb``, the rounds of two answers for one page, and the two misses
  in one 2 MB page asked apart, each failing alone). The lookup path is
  unchanged, so the hit latency and the rates are unchanged.
- The issue register resets its store set and partition, and a match entry of
  the coalescer loads the sector bits of a lane outside the request as zero.
  Reason: the four-state check failed on the top's synthesized netlist of
  94e716c with 361 unknown samples and no return beat, because the netlist
  decodes both values together with their inverse ahead of the qualifier under
  which the RTL reads them (Erne-L1D verification, section Four-state
  simulation; run record Four-state check of the top's synthesized netlist).
  Neither value is read where it changed, so nothing changes at the ports. The
  top's synthesis grows by 110 cells (17.7 um2).

.. include:: units/partition.rst

.. include:: units/coalescer.rst

.. include:: units/translation.rst

.. include:: units/pipeline.rst
