Erne-L1D interface
==================

Erne-L1D is the 64 KB level-one data cache of one shader core. It is virtually
indexed and physically tagged, write-through and no-write-allocate. This
document gives what the load-store unit, the L2, the L2 TLB and the MMU see at
the ports of ``erne_l1d``, and the ports of the hardened data partition
``erne_l1d_part``. It is written to be verified from.

Conventions
-----------

A transfer happens at a rising edge of the port's clock at which its valid (and
ready, where there is one) is high. Every ``req_``, ``ret_``, ``l2req_``,
``fill_`` and ``tlb_`` signal is in the ``clk_core`` domain. Every ``mmu_``
signal is in the ``clk_mmu`` domain. Multi-lane fields are packed with lane 0 in
the low bits, so lane ``i`` of ``req_addr`` is ``req_addr[48*i+47:48*i]``.

Addresses are byte addresses. Virtual and physical addresses are 48 bits wide.

.. list-table:: Address fields
   :header-rows: 1

   * - field
     - bits
     - use
   * - byte in sector
     - ``[4:0]``
     - ``[4:2]`` selects the 32-bit word of a lane
   * - sector
     - ``[6:5]``
     - sector of the 128-byte line, and the partition that holds it
   * - set
     - ``[13:7]``
     - taken from the virtual address
   * - tag bank
     - ``[8:7]``
     - ``set[1:0]``
   * - page number
     - ``[47:12]``
     - VPN or PPN of a 4 KB page

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - 1.0 GHz core and memory-fabric clock
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous assertion, low active, for the ``clk_core`` domain
   * - ``clk_mmu``
     - in
     - 1
     - 400 MHz clock of the shootdown port, asynchronous to ``clk_core``
   * - ``rst_mmu_n``
     - in
     - 1
     - asynchronous assertion, low active, for the ``clk_mmu`` domain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate open and gives each reset port in place of its synchronizer's output, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - chain outputs

Request port (south)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``req_valid``
     - in
     - 1
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - the cache takes the request at this edge; driven from a register
   * - ``req_id``
     - in
     - 8
     - returned with every beat of the request
   * - ``req_op``
     - in
     - 2
     - 0 load, 1 store, 2 configuration read, 3 configuration write
   * - ``req_lane_valid``
     - in
     - 16
     - active lanes; a request with no active lane is not allowed
   * - ``req_addr``
     - in
     - 16 x 48
     - virtual byte address per lane
   * - ``req_data``
     - in
     - 16 x 32
     - store data per lane, aligned to the 32-bit word of the address
   * - ``req_mask``
     - in
     - 16 x 4
     - store byte enables per lane within that word; ignored for loads

Return port (south)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ret_valid``
     - out
     - 1
     - a beat is returned; the load-store unit takes it at this edge, and the port has no ready
   * - ``ret_id``
     - out
     - 8
     - the request's ``req_id``
   * - ``ret_kind``
     - out
     - 2
     - 0 load data, 1 store done, 2 configuration reply, 3 fault
   * - ``ret_lane_valid``
     - out
     - 16
     - lanes that this beat completes
   * - ``ret_data``
     - out
     - 16 x 32
     - load data per completed lane and the reply in lane 0 of a configuration reply; zero on every other lane

L2 request port (north)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2req_valid``
     - out
     - 1
     - one request; sent only against a credit
   * - ``l2req_op``
     - out
     - 1
     - 0 read sector, 1 write sector
   * - ``l2req_addr``
     - out
     - 43
     - physical address bits ``[47:5]`` of the sector
   * - ``l2req_mask``
     - out
     - 32
     - byte enables of a write; zero for a read
   * - ``l2req_data``
     - out
     - 256
     - write data, byte ``k`` in bits ``[8k+7:8k]``; zero for a read
   * - ``l2req_entry``
     - out
     - 3
     - miss-table entry of a read, returned with its fill; zero for a write
   * - ``l2req_credit``
     - in
     - 1
     - one credit for one request per cycle in which it is high

Fill port (north)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fill_valid``
     - in
     - 1
     - one 32-byte fill beat; sent only against a credit of its sector column
   * - ``fill_entry``
     - in
     - 3
     - ``l2req_entry`` of the read that the beat answers
   * - ``fill_sector``
     - in
     - 2
     - sector of the line, equal to bits ``[6:5]`` of the read's address
   * - ``fill_data``
     - in
     - 256
     - sector data, byte ``k`` in bits ``[8k+7:8k]``
   * - ``fill_credit``
     - out
     - 4
     - bit ``s`` grants one fill credit of sector column ``s`` per cycle in which it is high

L2 TLB port (east)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tlb_req_valid``
     - out
     - 1
     - a translation is requested
   * - ``tlb_req_ready``
     - in
     - 1
     - the L2 TLB takes the request
   * - ``tlb_req_vpn``
     - out
     - 36
     - virtual address bits ``[47:12]``
   * - ``tlb_resp_valid``
     - in
     - 1
     - an answer is offered
   * - ``tlb_resp_ready``
     - out
     - 1
     - the cache takes the answer
   * - ``tlb_resp_ppn``
     - in
     - 36
     - physical address bits ``[47:12]``; the bits inside a large page are ignored
   * - ``tlb_resp_size``
     - in
     - 2
     - 0 4 KB, 1 64 KB, 2 2 MB
   * - ``tlb_resp_fault``
     - in
     - 1
     - the page has no valid mapping

Shootdown port (east, ``clk_mmu``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``mmu_valid``
     - in
     - 1
     - a shootdown is offered
   * - ``mmu_ready``
     - out
     - 1
     - the cache takes the shootdown
   * - ``mmu_ppn``
     - in
     - 36
     - physical page to remove, bits ``[47:12]``; the bits inside a large page are ignored
   * - ``mmu_size``
     - in
     - 2
     - 0 4 KB, 1 64 KB, 2 2 MB
   * - ``mmu_ack``
     - out
     - 1
     - high for one ``clk_mmu`` cycle when the shootdown has taken effect

Requests and returns
--------------------

Every active lane of an accepted request is completed by exactly one return
beat. A beat carries the request's id and completes the lanes set in
``ret_lane_valid``. A request can be completed by several beats, and beats of
different requests can interleave in any order. The load-store unit keeps its
ids unique among the requests that it has outstanding.

A load lane returns the aligned 32-bit word that holds its address, in the
same byte order as memory. Bits ``[1:0]`` of a load address are ignored. Two
lanes of one request may name the same word, and both get it.

A store lane writes the bytes of its aligned word that ``req_mask`` enables.
Where two lanes of one store write the same byte through the same virtual
address, the higher-numbered lane wins. Two lanes that reach the same physical
byte through different virtual addresses (synonyms) are applied in an order
that is not specified. A store lane with an empty mask writes nothing and is
still completed. Every store is written through to the L2 as one write per
touched sector of its virtual addresses. A sector that only lanes with an empty
mask touch may be sent as a write with an empty mask, which the L2 takes and
applies as no change. A
store lane whose page faults is completed as fault and sends nothing to the L2,
so a sector in a faulting page is never written. A store hit also updates the
cached copy. A store miss allocates nothing. The
lanes of each touched sector are returned as store done in a beat of their
own, once that sector's write has taken its place in the order of requests to
the L2.

Memory order
~~~~~~~~~~~~

A load returns, for every byte, the value of the last store to that physical
byte accepted before the load, or the L2's value where the cache has accepted
no such store since its last reset. Requests are accepted in order at
``req_``, and this holds whatever the cache does with them afterwards,
including the cases below.

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1

   * - case
     - outcome
   * - load one cycle after a store hit to the same partition row
     - issued only when the load is in another tag bank, so it reads another line. A load of the store's tag bank is held for three cycles and reads the written data.
   * - load, store or fill two cycles after a store to the same partition row
     - held at issue for one cycle, because that cycle is the store's write-back
   * - fill of a sector whose store is at most three cycles ahead of it
     - the fill is held until the store has looked up its tag, so the store marks the fill stale and the sector stays invalid
   * - two stores to one partition
     - issued at least two cycles apart, so one store never reads inside another's window
   * - store to a sector whose fill is in flight
     - the store is written through and the fill is marked stale; the fill still answers the loads waiting for it, which were accepted before the store, and leaves the sector invalid
   * - load to a sector with a miss in flight
     - joins the waiting list of that sector, unless the entry is fenced or stale, the list is full, or the fill operation has already issued; then it waits in the replay queue and issues again after the next fill
   * - several requests waiting on one sector
     - each gets its own return beat when the fill arrives; the order of those beats is free
   * - fill and synonym invalidation on one tag word
     - the tag bank takes one access per cycle; the later access sees the earlier one's result
   * - configuration packet during traffic
     - takes its own issue slot in request order and is answered ten cycles after acceptance when it is not held. It is held while an earlier request is in its issue, lookup or compare register, so a packet accepted one, two or three cycles after a request is answered 13, 12 or 11 cycles after its acceptance.
   * - load or store against a micro-TLB miss
     - waits in the replay queue for the answer; a fault answer completes its lanes as fault
   * - store through one virtual address to a line cached through a synonym address
     - the copy is invalidated before a later load of that tag bank looks the line up. A later store that meets the copy first updates it and is written through as well.
   * - two lines of one request in one tag bank, or two sectors in one partition
     - the request is split over several cycles. The coalescer holds up to three requests and lowers ``req_ready`` only while all three places are taken.

Hit latency
~~~~~~~~~~~

Edges are counted on ``clk_core`` from the edge that accepts the request
(edge 0). A load whose sectors all hit, that issues in one cycle and that meets
no held issue slot is returned in the beat that the load-store unit takes at
edge 10. Its hit latency is 10 cycles.

Rates
~~~~~

A load whose active lanes fall in at most one sector of each partition and at
most one line of each tag bank issues in one cycle, so a stream of such loads
is accepted at one request per cycle. Stores issue one sector per cycle, and
two stores to one partition issue at least two cycles apart. A store that misses
reads up to three synonym sets of its line, one set per cycle and one store at
a time, so a long run of store misses whose lines need three reads issues at
most one store every four cycles. A load is not issued in the three cycles
after a store to its tag bank, nor while that store's synonym reads are waiting
or running. A fill beat can be
taken in every cycle over the four sector columns. A run of fills to one
sector column is taken at ``(FILL_ENTRIES - 1) / L`` beats per cycle, where
``L`` is the credit loop given in the plan.

Misses
~~~~~~

A load miss sends one read sector request on ``l2req_`` and waits for its fill.
A miss allocates a line when the set's way chosen for it is free. The read
names the entry of the miss table that waits for it. When the fill arrives, the
line's sector becomes valid unless the entry was fenced by a shootdown or
marked stale by a store, and every waiting request receives its words in a
return beat of its own.

L2 ports
--------

``l2req_`` carries reads and writes in the order that the cache issues them.
The L2 must apply them in that order, so that a read after a write to the same
bytes returns the written data. Each beat uses one credit, and the L2 never
has more than 16 credits granted and not yet used. The cache holds no
credit after a reset of ``clk_core`` and sends nothing until the L2 grants one.

The L2 returns one fill beat for each read, with the read's entry and sector.
Fills can return in any order. The L2 sends a fill to sector column ``s`` only
against a credit from ``fill_credit[s]``. The cache grants
``FILL_ENTRIES - 1`` credits to each column after the tag clear that follows
its reset, and one more whenever a fill buffer entry of that column is freed.

The L2 grants ``l2req_credit`` and delivers fills without waiting for any
action of the cache other than taking fills, which the cache does in every
cycle.

Both ports' L2 sides are in the ``clk_core`` domain and are reset by
``rst_core_n``. Each side synchronizes that reset itself. The two releases may
differ by up to 4 cycles, so each side sends its first credit no earlier than
8 cycles after its own release.

L2 TLB port
-----------

The cache sends one request per page that misses in its micro-TLB. A miss is
merged with a request for the same page number whose answer is not yet
installed, and with another miss to that number in the same cycle. A lookup
that misses in the cycle in which its page's answer is installed sends a new
request, which can leave after every request that needed the page has
completed. An installed answer replaces every entry whose page overlaps its
own, so each lookup is translated by one answer. The L2 TLB answers each
request exactly once, in the order of the requests, and sends no answer without a
request. At most 4 requests are
outstanding. A fault answer installs an entry of the page size that
``tlb_resp_size`` gives. That entry completes the lanes that use it as fault,
until the entry is flushed or an answer whose page overlaps it replaces it. The L2 TLB's side of the port
is in the ``clk_core`` domain and is reset by ``rst_core_n``, so that no answer
to a request from before a reset arrives after it.

Shootdown port
--------------

The MMU changes its page tables first and then offers the shootdown of the old
physical page on ``mmu_``. After the transfer, ``mmu_ready`` stays low until
``mmu_ack``. The cache acknowledges when all of the following hold.

- No line of the page is valid in the cache.
- The micro-TLB has been flushed, and every L2 TLB answer to a request sent
  before the flush has been dropped.
- Every miss in flight to the page is fenced, so that its fill answers its
  waiting lanes and allocates nothing. A request that meets a fenced entry
  waits for it to be freed and then sends a new read.
- Every store accepted before the shootdown's transfer has been sent on
  ``l2req_``.

The L2 TLB answers every request that it receives after the shootdown is
offered from the new page tables. Requests accepted after ``mmu_ack`` see only
mappings and data from after the shootdown. Requests accepted between the transfer and the acknowledge may see
either.

Configuration
-------------

A configuration request has lane 0 alone active. Bits ``[7:2]`` of lane 0's
address select the register, and a write takes lane 0's data. The other address
bits are ignored and never translated. The reply is one beat of
kind configuration reply that completes lane 0, with the register's value in
lane 0's data for a read and zero for a write.

.. list-table:: Configuration registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - read
     - 0x454C3144
     - identifies the block
   * - 0x04
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``INVALIDATE`` clears every line when written with 1. Requests accepted after the write's reply find no line from before the clear. A request accepted before the reply can still hit such a line. This bit reads 0. Bit 1 ``TLB_FLUSH``, written with 1, empties the micro-TLB before the write's reply and drops the answers owed to requests sent before it, so requests accepted after the write use only later answers. It reads 0.
   * - 0x08
     - ``LOAD_HITS``
     - read, write
     - 0
     - load sectors that hit. Each load sector is counted once, here when it hits and in ``LOAD_MISSES`` when it takes a miss entry. A sector that waits in the replay queue is counted when it issues again, and a faulting sector is counted in neither. Any write clears it.
   * - 0x0C
     - ``LOAD_MISSES``
     - read, write
     - 0
     - load sectors that take a miss entry (allocate, add a read or join). Any write clears it.
   * - 0x10
     - ``SCRATCH``
     - read, write
     - 0
     - 32 bits of storage for software

Other offsets read as zero and ignore writes.

Resets
------

``rst_core_n`` resets the ``clk_core`` domain alone. The cache drops every
request in flight, including the L2 writes of stores already returned as store
done. It clears every tag row, empties the micro-TLB, frees the miss table and
the fill buffers, and forgets its L2 credits. ``req_ready`` stays low until the
tag clear is done, and the first request can be accepted at the first edge at
which ``req_ready`` is high. ``mmu_ready`` can be high at up to four
``clk_mmu`` edges after ``rst_core_n`` is asserted, and is then low until the
tag clear is done. A shootdown that was pending during the reset, or taken at
one of those edges, is acknowledged after the tag clear.

``rst_mmu_n`` resets the ``clk_mmu`` domain alone and returns the shootdown
handshake to idle. A shootdown that was transferred and not yet acknowledged
gets no acknowledge. The cache side finishes any walk in progress, and
``mmu_ready`` rises only once that walk is finished, so that the next
shootdown starts a walk of its own.

In shift mode both resets are held high, because the registers of the reset
synchronizers and the enable registers of the root clock gates are on the
chains and are reset or set asynchronously. While ``test_mode`` is 1, each reset
port takes the place of its synchronizer's output, so that a test resets the
domain from the port.

No port takes a transfer while the logic behind it is in reset. From the
second rising edge of its clock after a reset is asserted, ``req_ready``,
``tlb_resp_ready`` and ``mmu_ready`` are low, and ``ret_valid``,
``l2req_valid``, ``tlb_req_valid``, ``fill_credit`` and ``mmu_ack`` are low.

Data partition ports
--------------------

``erne_l1d_part`` holds one sector column. Every port is registered inside the
partition beside its pin. The top gives a partition input 600 ps of the cycle
and takes 600 ps of a partition output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - clock from the partition's root clock gate
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, low active
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the partition's chains
   * - ``cmd_valid``
     - in
     - 1
     - a command, registered at edge 5
   * - ``cmd_op``
     - in
     - 2
     - 0 load, 1 store, 2 fill, 3 fill return
   * - ``cmd_row``
     - in
     - 1
     - macro row, ``set[0]``
   * - ``cmd_addr``
     - in
     - 8
     - macro address, ``{set[6:1], way[1:0]}``
   * - ``cmd_entry``
     - in
     - ``ENTRY_BITS``
     - fill buffer entry of a fill or fill return
   * - ``cmd_lane_valid``
     - in
     - 16
     - lanes that this command returns
   * - ``cmd_lane_word``
     - in
     - 16 x 3
     - word of the sector for each lane
   * - ``cmd_store_data``
     - in
     - 256
     - store bytes of the sector
   * - ``cmd_store_mask``
     - in
     - 32
     - store byte enables of the sector
   * - ``fill_valid``
     - in
     - 1
     - a fill beat for buffer entry ``fill_entry``
   * - ``fill_entry``
     - in
     - ``ENTRY_BITS``
     - a free, credited entry chosen by the top
   * - ``fill_data``
     - in
     - 256
     - sector data
   * - ``ret_lane_valid``
     - out
     - 16
     - lanes returned by the command, registered at edge 8
   * - ``ret_data``
     - out
     - 16 x 32
     - words for those lanes, zero on the other lanes
