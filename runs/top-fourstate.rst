Four-state check of the top's synthesized netlist
=================================================

Both levels were synthesized by the project's flow (``make
flow-erne_l1d_part-synth`` and ``make flow-erne_l1d-synth``, ``NUM_CORES=4``)
on the RTL of 94e716c and then of ee33cb2, and ``make check-fourstate`` was run
on the partition's RTL and on the top's netlist with the partition's. The
check fails on any unknown sample of a control output after reset and on a
missing return beat. Since 1b1052a it had passed a netlist whose four-state
run had unknown samples when runs with every flop and latch starting at 0 and
at 1 had none and agreed. 46bf4b0 removes those runs.

Cause
-----

On 94e716c the four-state run of the top failed from 49.7 ns on:

.. code-block:: text

   FOURSTATE unknown at 49.7 ns: req_ready=1 ret_valid=0 ret_id=xx ret_kind=xx ret_lane_valid=0000000000000000
   FOURSTATE   tlb_req_valid=x tlb_req_vpn=xxxxxxxxx tlb_resp_ready=1 mmu_ready=0 mmu_ack=0
   fourstate: FAIL erne_l1d netlist: 361 unknown samples, 0 return beats of 2

The unknowns were traced back through the netlist from a dump of the run, and
each source was confirmed by forcing its register known in a copy of the
bench. Two sources were found, and with both forced the run passed.

- ``lookup_store_set[0]``, loaded in every cycle from the issue register's
  ``issue_store_set``, which had no reset and stayed unknown until the first
  request. Cells ``AO221x1`` ``_156933_`` and ``_156932_`` take the bit and its
  inverse, and the unknown reached ``u_coalescer.head``, ``issue_request`` and
  ``config_spacing`` at the edge of 47.5 ns and the micro-TLB's gate enable
  one edge later.
  The RTL reads the set only while ``lookup_store`` is high.
- ``u_coalescer.entry_address`` bits 4 and 3 of lane 1 in entry 1, loaded from
  the request pins of a lane outside the load (the bench drives those
  unknown). The netlist decodes both bits into the partition selects ahead of
  the lane's group bit, and the unknown reached ``issue_line_valid[0]`` at
  49.5 ns and then the micro-TLB's miss state. The RTL reads these bits only
  for lanes in the group. With the store set forced and the request
  addresses driven 0, the run passed, and so it did with only bits 4 and 3 of
  lanes 1 to 15 forced 0, in the accept register or in both entries.

Fix
---

ee33cb2 resets ``issue_store_set`` and ``issue_store_partition`` in the issue
stage's synchronous style, loaded as before from the offered group or replay
head, and loads the sector bits of a lane outside the request's lanes into a
match entry as zero. The set is read only with ``issue_store`` and the sector
bits only for lanes in the group, so the ports see the same values in every
cycle, and the bench passes
(``signoff run signoff/erne_l1d.toml --only lock,design,bench -j 4``: 16 of 16,
hit latency 10 cycles, SIGNOFF PARTIAL), as does coverage (``--only
lock,design,coverage``: lines 100% of 2,045, branches 747 of 748).

.. code-block:: text

   fourstate: PASS erne_l1d_part rtl: 0 unknown samples of ret_lane_valid in 100 cycles after reset, 2 return beats
   FOURSTATE return id 1 kind 2 lanes 0001 at 54.7 ns
   FOURSTATE return id 2 kind 0 lanes 0001 at 80.7 ns
   fourstate: PASS erne_l1d netlist: 0 unknown samples of the control outputs in 400 cycles after reset, 2 return beats (req_ready=1 mmu_ready=1)

.. list-table::
   :header-rows: 1

   * - top, synthesized netlist
     - 94e716c
     - ee33cb2
   * - unknown control-output samples in 400 cycles
     - 361
     - 0
   * - return beats
     - 0 of 2
     - 2 of 2
   * - cells (Yosys)
     - 104,621
     - 104,731
   * - cell area
     - 15,844.0 um2
     - 15,861.8 um2

Both bad inputs of ``make checks-bad-fourstate`` fail on ee33cb2: the
partition's RTL without the reset of its returned lane valid bits with 1
unknown sample, and the top's netlist with both flops of the ``clk_mmu`` reset
synchronizer held released with 359 unknown samples and 1 return beat. Since
99c6159 names the second flop ``u_reset_mmu.synchronized``, the second bad
input had changed only the first flop and passed; 46bf4b0 matches both and
stops the target when it does not find two.

Not run: mutants, the gate-level bench and every flow stage after synthesis
on ee33cb2. ``make proof-unchanged-ports`` and ``make proof-pair-parts``, which
name earlier commits, fail on ee33cb2 on exactly the registers changed here
(9 and 64 bits) and pass on 94e716c.
