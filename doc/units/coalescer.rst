Coalescer, configuration registers and return merge
====================================================

The coalescer (``l1d_coalescer``) sits in the spine south beside the lane pins.
It accepts a request at edge 0 together with the compares of its lanes'
addresses, chooses the first group at edge 1 and offers the issue stage one
group of lanes at a time in the cycle before edge 2.
The configuration registers (``l1d_config``) answer configuration packets, and
the return merge (``l1d_return``) loads the return port's output registers at
edge 9.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - function
   * - ``l1d_coalescer``
     - accept register with the lane-pair compares, two match entries, group offer, ``req_ready``
   * - ``l1d_coalescer_match``
     - sector leaders, conflicts and the byte winners of a store, from the registered lane-pair compares
   * - ``l1d_coalescer_choice``
     - lanes of the next group from the remaining lanes and the conflicts
   * - ``l1d_coalescer_group``
     - line of each partition's sector above its tag bank bits, store bytes and mask of one entry's group
   * - ``l1d_config``
     - configuration registers and counters
   * - ``l1d_return_north``
     - OR of the north pair's returns beside their pins
   * - ``l1d_return``
     - merge of the three return sources and the ``ret_`` registers

Request queue
-------------

The coalescer holds up to three requests: the accept register and two match
entries. The request pins drive the accept register directly, and it is loaded
at an edge at which a request is taken (``req_valid`` and ``req_ready`` high).
The pins also drive the address compares of the 120 lane pairs, whose results
are loaded into the accept register with the request (see Match stage).
The accept register, its valid bit, ``req_ready`` and the store count run on
the free ``clk_core``, because a request can arrive while the coalescer's own
clock is stopped. In the next cycle the match logic
compares the accepted lanes, and at the following edge the request and the
comparison move into an empty match entry. The older of two full entries is the
head, and only the head offers groups. A request that finds the entries empty
moves into one at edge 1 and offers its first group in the cycle before edge 2,
which is what the hit latency assumes.

``req_ready`` is a register. It is loaded at every edge with a 1 unless the
accept register and both match entries will all hold a request after that edge,
or ``accept_enable`` was low in the cycle before the edge, or the domain is in
reset. A request that is accepted while ``req_ready`` is high therefore always
finds the accept register free. In a stream of loads that each issue in one
group, one entry empties at every edge and ``req_ready`` stays high. When the
head needs more than one group or is held by ``grp_ready``, the two requests
behind it fill the other entry and the accept register, ``req_ready`` falls at
the edge that accepts the second of them, and it rises again at the edge at
which the head's last group is taken. No request is dropped or taken twice.

``accept_enable`` is sampled one cycle ahead of ``req_ready``, so a request can
still be accepted at the first edge after ``accept_enable`` falls. Requests
already in the queue are not affected by it and are issued as usual.
``store_accepted`` is high for one cycle after each edge that accepts a store.

Match stage
-----------

Every pair of the 16 lanes is compared in the request's own cycle, from the
pins, and the accept register keeps four bits per pair: the compares of bits
``[47:34]``, ``[33:20]`` and ``[19:7]`` of the two virtual addresses and of
bits ``[6:5]``. Two lanes are in the same line when bits ``[47:7]`` of their
virtual addresses are equal, the AND of the first three bits, and in the same
sector when bits ``[47:5]`` are equal, the AND of all four. The compares take
about a quarter of the cycle behind the pins' fan-out, which the match cycle
cannot spare ahead of the group choice. In four parts, the input cycle holds
an XNOR and a 14-input AND for each part (three levels of AND in the top's
synthesis of 4741a91), and the match cycle one AND. In the match cycle the match logic works from these registered bits and
from bits ``[8:2]`` of each lane's address. Two lanes are on the same word when
they share a sector and bits ``[4:2]``. Each sector has a leader, its
lowest-numbered active lane. Two different sectors conflict in a load when they
share a partition (bits ``[6:5]``), or when they share a tag bank (bits
``[8:7]``) but not a line. In a store any two different sectors conflict. For
every lane the match logic records which leaders below its own sector's leader
conflict with it, so that all lanes of one sector always issue together.

For a store the match logic also resolves the bytes that two lanes on the same
word both enable. Each lane keeps only the enabled bytes that no higher-numbered
lane on that word enables, so at most one lane supplies any byte of a sector.

Group choice
------------

A sector joins the group when no remaining sector with a lower leader conflicts
with it. The group then holds at most one sector per partition and at most one
line per tag bank for a load, and exactly one sector for a store. The sector of
the lowest remaining lane always joins, so every group makes progress, and a
lane leaves the request once its group is taken, so every lane issues exactly
once. A load whose lanes all fit the rule issues in one group. The rule
decides every sector in one pass, so a sector can wait behind a lower sector
that waits itself, and a request can take more groups than the fewest
possible.

A configuration request issues lane 0 alone in one group and touches no
partition. Its other lanes are ignored. A request with no active lane, which
the interface does not allow, issues one empty group.

The first group of a request is chosen in the match cycle, from the match
logic's outputs, and is registered in the match entry with the request. While
an entry offers a group, it also chooses the group that follows and registers
it. When a group other than the last is taken, the entry offers the registered
following group in the next cycle, and when ``grp_ready`` is low the offered
group stays unchanged. The offered group is therefore decoded from registers
alone, and ``grp_ready`` steers only the entry flags, the head pointer, one
flag per entry that marks a taken group, and ``req_ready``.

The lines of the partitions and the store bytes are merged in each entry, and
the head pointer selects one of the two merged results last. The head register
therefore drives one select per output bit at the end of the path, and neither
the lane selects nor the address and data bits of the entries.

The issue decision reads the partitions of the offered group, the tag bank of
each (bits ``[1:0]`` of ``grp_sector_line``) and whether the group is the last.
For the group that an entry holds in ``entry_group`` these are decoded from that
register alone. For the following group they are registered with it when the
entry chooses it. ``entry_step`` then only selects between two ready values,
and only the crossbar's lanes, the lines above the tag bank bits and the store
bytes are decoded from the offered group's lanes.

.. list-table:: Group outputs
   :header-rows: 1

   * - signal
     - value
   * - ``grp_lane_valid``
     - lanes of the group
   * - ``grp_last``
     - the group completes the request
   * - ``grp_lane_sector``, ``grp_lane_word``
     - bits ``[6:5]`` and ``[4:2]`` of every lane's address
   * - ``grp_sector_valid[p]``
     - the group reads or writes partition ``p``; zero for configuration
   * - ``grp_sector_line[p]``
     - bits ``[47:7]`` of the line of partition ``p``'s sector
   * - ``grp_store_data``, ``grp_store_mask``
     - bytes of the store's sector, byte ``k`` in bits ``[8k+7:8k]``; zero for other operations
   * - ``grp_cfg_offset``, ``grp_cfg_data``
     - bits ``[7:2]`` of lane 0's address and lane 0's data

As an example, take a load whose lanes fall in four sectors: A in line 1
partition 0, B in line 1 partition 1, C in line 2 partition 0, and D in line 3
partition 0 and another bank. The first group holds A and B, which share a line
and use different partitions. C conflicts with A in partition 0 and goes in the
second group. D conflicts with A and with C, and goes in the third.

Rates
-----

A load that issues in one group takes one cycle of the coalescer, so such loads
are accepted at one request per cycle. A request that needs ``n`` groups holds
the queue for ``n`` cycles. A store takes one group per sector that it touches,
so a coalesced 64-byte store takes two cycles. The issue stage can hold a group
with ``grp_ready`` for any number of cycles.

Logic depth
-----------

The table gives the worst path of each stage in the top's synthesis (``make
flow-erne_l1d-synth``) on e74bdf1 and on e1f3cc0, timed by OpenSTA at SS without
wires, with the functional constraints and ideal clocks. Levels count the cells
after the launching register or pin, and the arrival includes the register's
clock-to-output delay or the request inputs' 450 ps. A register's required
time is about 940 ps. ABC maps the top for a 1,000 ps target and spends the
slack of shorter paths on area, so the figures give the depth that the flow
builds and not the least that the logic allows. No path in the table passes
through a macro or the partition's model.

.. list-table:: Worst paths at SS without wires
   :header-rows: 1

   * - edge
     - path
     - e74bdf1
     - e1f3cc0
   * - 0
     - request pins to the accept register
     - 3 levels, 528 ps
     - 8 levels, 790 ps (pair compares)
   * - 1
     - accept register to ``entry_group``
     - 17 levels, 803 ps
     - 15 levels, 722 ps
   * - 1
     - accept register to ``entry_conflict``
     - 15 levels, 726 ps
     - 11 levels, 599 ps
   * - 1
     - accept register to ``entry_win``
     - 15 levels, 652 ps
     - 9 levels, 483 ps
   * - 2
     - coalescer registers to the following group (``entry_after`` and its decision)
     - 9 levels, 460 ps
     - 13 levels, 702 ps
   * - 2
     - coalescer registers through ``grp_ready`` to ``head``, ``entry_valid`` and ``entry_step``
     - 18 levels, 817 ps
     - 15 levels, 775 ps
   * - 2
     - coalescer registers to the issue registers
     - 17 levels, 789 ps
     - 14 levels, 717 ps
   * - 2
     - coalescer registers through the issue decision to the store buffer's slot allocation
     - 20 levels, 870 ps
     - 17 levels, 802 ps
   * - 2
     - ``head`` to the store buffer
     - 19 levels, 847 ps
     - 16 levels, 689 ps
   * - 2
     - coalescer registers to the store buffer's registered group bytes
     - 15 levels, 710 ps
     - 13 levels, 601 ps

The compares in four parts (4741a91, the RTL since) were timed the same way
in the top's synthesis of that commit, against that of ff991aa with one line
and one sector bit a pair: the request pins to the accept register go from 8
levels and 789.7 ps to 6 levels and 705.6 ps, the accept register to
``entry_group`` from 14 levels and 668.1 ps to 15 levels and 676.0 ps, to
``entry_conflict`` from 12 levels and 562.8 ps to 12 levels and 609.4 ps, and
to ``entry_win`` from 9 levels and 415.4 ps to 12 levels and 535.7 ps (levels
count the cells after the launching register or pin;
``scripts/logic_depth.tcl`` in OpenROAD on each commit's ``1_synth.odb``).

Configuration registers
-----------------------

The issue stage presents a configuration group on ``cfg_valid``,
``cfg_write``, ``cfg_offset`` (bits ``[7:2]`` of the address) and
``cfg_write_data``. The register file updates at the next edge and loads
``cfg_read_data`` at that edge with the register's value for a read, or zero for
a write. ``cfg_read_data`` holds its value until the next configuration group.

.. list-table:: Register behaviour
   :header-rows: 1

   * - register
     - behaviour
   * - ``ID``
     - constant 0x454C3144; writes are ignored
   * - ``CONTROL``
     - a write with bit 0 set pulses ``invalidate_request`` for one cycle; a write with bit 1 set pulses ``tlb_flush_request`` for one cycle; bit 0 reads 1 from the edge after the write until ``invalidate_busy`` has been high and falls again; every other bit reads 0
   * - ``LOAD_HITS``, ``LOAD_MISSES``
     - 32-bit counters that add ``load_hit_sectors`` and ``load_miss_sectors`` (0 to 4) one edge after the compare reports them and wrap; a write sets the counter to the count that it would have added, so no reported sector is lost
   * - ``SCRATCH``
     - 32 bits, written with the write data

Other offsets read as zero and ignore writes. A reset of ``clk_core`` clears
every register and the pending ``INVALIDATE`` bit.

Return merge
------------

The north pair's returns are merged by OR beside the north partitions
(``l1d_return_north``), so the return merge takes three 512-bit inputs that are
the partitions' edge-8 output registers. Every partition drives zero on the
lanes that it does not return, so load data is the OR of the three inputs. At
edge 9 the output registers take the slot that reached edge 8.

.. list-table:: Return registers
   :header-rows: 1

   * - output
     - value loaded at edge 9
   * - ``ret_valid``
     - the slot is valid; 0 in reset
   * - ``ret_id``, ``ret_kind``, ``ret_lane_valid``
     - the slot's id, kind and lanes
   * - ``ret_data``
     - for load data, the OR of the three inputs; for a configuration reply, the reply value in lane 0 and zero elsewhere; zero for a store done, a fault or an empty slot

Each output bit is one OR and one AND in front of its register, and lane 0 adds a
select for the configuration reply.
