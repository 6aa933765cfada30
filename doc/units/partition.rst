Data partition
==============

The data partition ``erne_l1d_part`` holds one 32-byte sector column of every
line, 16 KB in all, and is placed four times as ``u_part0`` to ``u_part3``. It
contains the data macros with their row muxes and capture register
(``part_bank``), the fill and merge buffer (``part_buffer``) and the 16-lane
word crossbar (``part_crossbar``). Its ports are given in the section Data
partition ports of the Erne-L1D interface. Every input is registered beside its
pin and every output is loaded from a register, so a command registered at
edge 5 returns its lanes from the registers loaded at edge 8.

Data array
----------

Eight ``sram_256x64`` macros form two rows of four slices. ``cmd_row``
(``set[0]``) selects the row, ``cmd_addr`` (``{set[6:1], way[1:0]}``) is the
macro address, and slice ``k`` holds bytes ``8k`` to ``8k+7`` of the sector.
Each row has its own address and write data, so a store's write-back in one row
and a read or a fill write in the other row can fall in the same cycle.

A macro's enable is high only in a cycle in which that macro is read or
written, and its write enable is high only for the slices that are written.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 5
     - command
     - command, fill beat and ``rst_core_n`` registered beside the pins
   * - 6
     - read
     - macros of the row sample address, enables and write data, and a store's bytes and mask enter the merge entry
   * - 7
     - capture
     - macro output, row select and fill entry into the 256-bit capture register
   * - 8
     - crossbar
     - each lane selects its 32-bit word into ``ret_data``, and a store's slices are written back

The capture stage is one cycle of macro clock-to-output followed by one
AND-OR level, which selects row 0 or row 1 for each slice and ORs in the fill
entry's data. The entry's data is zero unless a fill command selects its entry.
The selects are registered at edge 6, so nothing but the AND-OR level follows
the macro.

Commands
--------

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - macro access at edge 6
     - macro write at edge 8
     - returned words
   * - ``PART_LOAD``
     - read of the four slices
     - none
     - from the row
   * - ``PART_STORE``
     - read of the slices that the mask writes partially
     - every slice with a mask bit set
     - none
   * - ``PART_FILL``
     - write of the entry's 32 bytes to the four slices
     - none
     - from the entry
   * - ``PART_FILL_RETURN``
     - none
     - none
     - from the entry

Lane ``i`` returns the word that ``cmd_lane_word`` selects for it when
``cmd_lane_valid[i]`` is set, and zero otherwise. A store returns no lane.
``ret_lane_valid`` repeats ``cmd_lane_valid`` of a load or fill command and is
zero for a store.

Store merge
-----------

A store's bytes and mask wait in the merge entry, entry ``FILL_ENTRIES-1`` of
the buffer, from edge 6 until the write-back. At edge 6 the row reads only the
slices that the mask writes partially. After edge 7 each byte is taken from the
merge entry where its mask bit is set and from the capture register otherwise,
and every slice with a mask bit set is written at edge 8 in one write. A fully
written slice is not read, and all of its bytes come from the merge entry. A
store with an empty mask accesses no macro.

Stores to one partition are issued at least two cycles apart, so the merge
entry is loaded again no earlier than the edge of the write-back that uses it.

Write-back cycle
----------------

The partition has no store-to-load bypass. The top never issues a load of a
macro address in the three cycles after a store to it, and never issues a
load, a store or a fill to the same row two cycles after a store, since that
access would fall in the store's write-back. The partition has no arbitration
for that case. The write-back drives the row's address and write data, so the
other access would use the store's address.

Fill buffer
-----------

Entries 0 to ``FILL_ENTRIES-2`` hold fill data with no mask. A beat on
``fill_`` is registered beside its pins and written, all 256 bits, into entry
``fill_entry`` at the next edge. A ``PART_FILL`` reads the entry after its
edge 5 for the write data of the four slices, and both fill commands read it
after their edge 6 for the capture register. This gives two timing rules for the
top.

- A command that reads an entry is presented at the partition at least one
  cycle after the fill beat that writes the entry.
- A fill beat into an entry is presented at least one cycle after the command
  that releases the entry.

The partition has no release input, because the top keeps the free list of
the fill entries.

Each fill entry and the merge entry is clocked through its own ``clock_gate``,
which is enabled in the cycle in which the entry is written, or while reset is
asserted. ``test_mode`` opens these gates.

Reset and idle
--------------

``rst_core_n`` is registered once beside its pin, and that register is the
reset of the partition's control registers: the command and fill valid
registers and the lane and write-back registers of each stage. The data
registers, the buffer and the macros are not reset, so a command in flight is
dropped. ``ret_lane_valid`` is zero from the first edge after the reset register
goes low, and ``ret_data`` from the second.

The return registers load zeros at the edge after the last return, edge 9 of
the last command. The partition's root clock gate must pass that edge, because
the top merges the returns of the four partitions by OR. For a fill beat it must
pass the edge after the beat is registered, at which the beat is written into
its entry.

Scan
----

``scan_out`` is tied to zero in the RTL, and the flow stitches the partition's
two chains. ``scan_en`` and ``scan_in`` have no function in the RTL.
