Erne-L1D protocol models
========================

The ordering and replay rules of Erne-L1D are checked by two Murphi models in
``model/``. The message model follows the transfers between the cache, the L2,
the L2 TLB and the MMU, and treats any message that arrives in a state that
does not expect it as an error. The pipeline model follows the tag and data
pipelines one ``clk_core`` cycle at a time, with the miss table, the replay
queue, the fill buffers, the merge entry and the shootdown walk. Its holds at
issue are those of the Erne-L1D specification or weaker ones, so that it covers
every schedule that the specification allows (see Findings and decisions).
Both models are built at the smallest size at which requests collide. They check
ownership, data, order and progress. They follow the specification, not the
RTL.

Running
-------

.. list-table::
   :header-rows: 1

   * - command
     - work
   * - ``make model``
     - builds and runs both models and the message model with the RTL's handshake rule (section Handshake rule of the RTL), and fails on any error, on a run past 300 s and on a log without a verdict
   * - ``make -C model faults``
     - builds every variant with one fix switched off, and the RTL's handshake rule without ``FALL_SEEN``, and fails unless each variant reports an error
   * - ``make -C model fault-pipeline-FIX_STALE``
     - one such variant, named by model and switch

The checker is rumur 2025.02.02 (Debian package ``rumur``). Its C output is
compiled with ``cc -std=c11 -O2 -mcx16`` (GCC 12.4). The models run with 3
threads, and each variant with one thread, so that a variant gives the same
counterexample on every run. Deadlock detection is ``stuck``: a state in which
no rule can fire is an error unless it is a finished scenario. Every output
goes to ``$(BUILD)/model``. The models are not run in CI.

Fields that a state does not use are undefined (``undefine``), for example a
free request, an idle miss-table entry and the empty places of each queue, so
that states which differ only in stale contents are counted once.

Message model
-------------

``model/erne_l1d_messages.m`` holds one virtual page that maps to one of two
physical pages. Each physical page is one sector, and its contents are a
version number, raised by every write. A shootdown moves the virtual page to
the other physical page and removes the old one, whose new owner may write it
once the acknowledge has been given.

.. list-table:: Parts and sizes
   :header-rows: 1

   * - part
     - held as
   * - load-store unit
     - 2 request ids, each one lane of one sector, load or store, accepted in order
   * - request path
     - accept queue, one place for the lookup and compare stages, replay queue
   * - micro-TLB and L2 TLB port
     - one entry, up to 2 requests outstanding, answers in request order
   * - cache
     - one line of either page, with its version
   * - miss table
     - 2 entries with fence and stale bits and a waiting list of ids
   * - L2 request port
     - queue of 2, one credit, the L2 applies reads and writes in order
   * - fill port
     - one credit and one fill buffer entry
   * - shootdown
     - ``clk_mmu`` port, each synchronizer sample as a move of its own, core sequence of start, fence after the drain, walk, wait and acknowledge
   * - resets
     - ``rst_core_n`` with the cache and the L2 side released up to 4 cycles apart in either order, ``rst_mmu_n``

The model starts in one of three scenarios.

.. list-table:: Scenarios
   :header-rows: 1

   * - scenario
     - contents
   * - handshake
     - two shootdowns, one ``rst_mmu_n`` and one ``rst_core_n`` at any point, no requests
   * - traffic
     - loads, up to 3 writes of the cache and of a removed page's new owner, two shootdowns
   * - restart
     - loads, up to 2 writes, released from reset with each skew of 0 to 4 cycles in either order, and one more ``rst_core_n`` at any point with any skew

.. list-table:: Checks
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - one miss-table entry per line, a waiting request listed once, credits of both L2 ports neither lost nor made, a fill beat always finds a free fill entry
   * - unexpected message
     - a return beat, fill beat, L2 TLB answer or acknowledge that no state waits for
   * - data
     - a load returns the last store to its physical page accepted before it, or a write of the page's new owner made after the load was accepted
   * - order
     - no load returns ahead of an older store to its address, no store leaves on ``l2req_`` after its page's acknowledge, no line of the page is valid and no fill allocates it after the acknowledge, and no request accepted after an acknowledge uses the removed page
   * - progress
     - no stuck state, and from every state a state with every request answered and every shootdown finished can be reached (a ``liveness`` property)

Pipeline model
--------------

``model/erne_l1d_pipeline.m`` advances every stage at one rising edge per
rule. The issue stage takes a fill operation, then the head of the replay
queue, then the offered request, and applies the holds of the specification
(section Issue): the write-back reservation, the store spacing, the tag bank
use of probes and the walk, and the hold of loads after a store in their synonym
group. A fill operation takes its first waiting request in the cycle after its
issue, and writes the tag word when it is the entry's first fill that is
neither stale nor fenced. A probe or walk clears a copy by writing its word
with no sector valid.

.. list-table:: Parts and sizes
   :header-rows: 1

   * - part
     - held as
   * - sets
     - X and Y, synonyms in tag bank 0 and data row 0, and B in tag bank 1 and data row 1, one way each
   * - lines
     - L, which lives in X or Y, and M and N, which compete for the way of B
   * - sectors
     - 2, in partitions 0 and 1
   * - data
     - sector 0 of line L as two slices, one with partial and one with full stores
   * - stages
     - issue register to edge 7, the write-back at edge 8, and the tag bank 0 schedule 10 cycles ahead
   * - requests
     - 3 ids, at most 2 stores in a scenario
   * - miss table
     - 2 entries, with fence and stale bits, the sector state (reading, buffered, chosen) and a waiting list per sector
   * - fill buffers
     - one credited entry per partition and the merge entry
   * - replay queue
     - 3 places, woken by a fill choice or a freed entry
   * - shootdown
     - flush, drain, fence, walk of X and Y, acknowledge, and a new owner who then rewrites the page

.. list-table:: Scenarios
   :header-rows: 1

   * - scenario
     - contents
   * - data
     - L cached in X and M in B, 5 requests, partial and full stores to X, loads of X and B
   * - miss
     - nothing cached, 4 requests, loads of both sectors of L and of M and N, one store
   * - synonym
     - L cached in X, 4 requests, loads through X and Y, two stores through X or Y
   * - shootdown
     - L cached in X or not, 4 loads, one shootdown of the page of L

.. list-table:: Checks
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - one access per tag bank and per data row in a cycle, at most one valid copy of a line in a synonym group, one store in the merge entry, no fill buffer entry read after its release, no fill operation without a waiting request, no beat without a credit or a free entry
   * - data and order
     - every load of line L sector 0 returns, slice by slice, the last store accepted before it, or after a shootdown either the old or the new owner's data when it was accepted before the acknowledge
   * - shootdown
     - at the acknowledge no line of the page is valid and every miss of the page is fenced
   * - replay
     - a replayed request keeps its place at the head of the queue
   * - progress
     - from every state a state with every request answered can be reached (a ``liveness`` property)

Results
-------

.. list-table:: ``make model``, 3 threads, on the 15-core build machine
   :header-rows: 1

   * - model
     - states
     - rules fired
     - wall time
     - result
   * - message
     - 2,082,340
     - 6,932,384
     - 51 to 61 s
     - no error
   * - pipeline
     - 432,934
     - 745,374
     - 41 to 51 s
     - no error
   * - message, RTL's handshake rule
     - 2,076,232
     - 6,906,399
     - 36 s
     - no error

Each run is under the 300 s limit. ``make model`` took about 2.7 minutes with
the compilation of the first two models, and 2 min 16 s with all three on
commit 9cb8610, where the first two gave the state counts above again. The state counts are the same on every run, and the
times vary with the load of the machine. No model had to be cut down for time.

Planted faults
--------------

Every fix that a model holds is a constant ``FIX_...`` in the model, and
``make -C model faults`` builds one variant per constant with that fix
switched off. Each of the 28 variants was seen to fail, with the first error
below, in one run of ``make -k -j3 -C model faults`` (6.4 minutes, three
variants at a time with one thread each). On commit 594f51d the same command
caught all 28 again with the same first errors, and also the RTL's handshake
rule without ``FALL_SEEN`` (section Handshake rule of the RTL).

.. list-table::
   :header-rows: 1

   * - model
     - switch
     - case
     - first error
   * - message
     - ``FIX_CREDIT_WAIT``
     - R5, a credit sent while the other side is in reset
     - credits of ``l2req_`` lost
   * - message
     - ``FIX_DROP_OLD_ANSWERS``
     - L4, an L2 TLB answer to a request sent before the flush
     - a store accepted after the acknowledge goes to the removed page
   * - message
     - ``FIX_FENCED_NO_JOIN``
     - R3, a load joins a fenced miss
     - load misses the last store
   * - message
     - ``FIX_ACK_WAITS_STORES``
     - acknowledge before an earlier store has left
     - store leaves on ``l2req_`` after its page's acknowledge
   * - message
     - ``FIX_DRAIN``
     - a request translated before the flush reaches the miss table after the fence
     - line of the page valid at the acknowledge
   * - message
     - ``FIX_MMU_READY``
     - L5, ``rst_mmu_n`` during a walk and a new page at once
     - acknowledge taken for another page
   * - message
     - ``FIX_BUSY_WHILE_SEEN``
     - L5, the same
     - acknowledge taken for another page
   * - message
     - ``FIX_STALE``
     - a store meets a sector whose fill is in flight
     - load misses the last store
   * - message
     - ``FIX_REPLAY_ORDER``
     - a younger request passes an older one in the replay queue
     - load returns ahead of an older store
   * - message
     - ``FIX_REPLAY_QUEUE``
     - L1, a miss that can neither join nor allocate holds the pipeline
     - deadlock
   * - message
     - ``FIX_TLB_PORT_RESET``
     - the L2 TLB side kept through ``rst_core_n``
     - L2 TLB answer that no request waits for
   * - pipeline
     - ``FIX_ROW_BY_SET``
     - R4, the data row taken from the way
     - two accesses to one data row
   * - pipeline
     - ``FIX_RESERVATION``
     - O1, the write-back reservation
     - two accesses to one data row
   * - pipeline
     - ``FIX_STORE_WRITE_BACK``
     - R2, a full slice written at edge 6
     - load misses the last store
   * - pipeline
     - ``FIX_BYPASS``
     - O1, the load bypass of the model's wider schedule
     - load misses the last store
   * - pipeline
     - ``FIX_STORE_PROBE``
     - R1, no synonym probe on a store miss
     - load misses the last store
   * - pipeline
     - ``FIX_SYNONYM_HOLD``
     - R1, no hold of loads of the synonym sets after a store
     - load misses the last store
   * - pipeline
     - ``FIX_PROBE_FENCE``
     - a fill and a synonym invalidation on one tag word, the probe does not fence the copy's entry
     - load misses the last store
   * - pipeline
     - ``FIX_STALE``
     - a store meets a sector whose fill is in flight
     - load misses the last store
   * - pipeline
     - ``FIX_FILL_AFTER_STORE``
     - a fill issued one cycle after a store
     - load misses the last store
   * - pipeline
     - ``FIX_FILL_AFTER_PROBE``
     - a fill before the allocation probe ends
     - two valid copies in a synonym group
   * - pipeline
     - ``FIX_JOIN_CHOSEN``
     - O3, the fill takes its first record at issue and misses a load that joins in that cycle
     - fill buffer entry read after its release
   * - pipeline
     - ``FIX_FENCED_NO_JOIN``
     - R3
     - load misses the last store
   * - pipeline
     - ``FIX_FENCED_FILL``
     - a fill in the buffer when the fence is raised
     - load misses the last store
   * - pipeline
     - ``FIX_DRAIN``
     - a request translated before the flush reaches the miss table after the fence
     - miss of the page not fenced at the acknowledge
   * - pipeline
     - ``FIX_REPLAY_ORDER``
     - a younger request passes an older one in the replay queue
     - load misses the last store
   * - pipeline
     - ``FIX_STALE_NO_ROW``
     - a stale fill writes the data row
     - load misses the last store
   * - pipeline
     - ``FIX_EMPTY_TAG``
     - a tag word with no valid sector taken as holding its line
     - two valid copies in a synonym group

Findings and decisions
----------------------

The models found the cases below, which the specification did not settle, or
settled differently in two places, when the models were first run. Some have
since been taken into the specification. Each counterexample is kept in
``tests/cases`` and is to be repeated by a testbench run.

.. list-table::
   :header-rows: 1

   * - case
     - counterexample
     - decision
   * - A fill operation issues one cycle after a store to the same set and sector. The store's lookup precedes the fill's tag write, so it misses and marks the entry stale one edge after the fill has chosen to write its tag. The sector becomes valid with the data from before the store.
     - ``model_fill_after_store.txt``
     - A fill that writes is not issued in the slot after a store to its partition. The table of operations issued after a store (section Stores) says that such a fill issues, while the top pipeline holds it (no store to the same set and sector at edges 2 to 4), and the hold is the rule.
   * - A stale fill writes its data row. A load through a synonym set has added a sector to the entry of a line whose way still holds that sector valid, and a store hit has marked it stale. The stale fill writes old data under the valid tag.
     - ``model_stale_fill_row.txt``
     - A fill that writes no tag writes no data row, and its first slot is ``PART_FILL_RETURN``.
   * - A fill of a new allocation writes its tag before the allocation's probe has cleared the copy in the synonym set, and two valid copies exist.
     - ``model_fill_after_probe.txt``
     - An entry takes fill operations only after its allocation probe has ended.
   * - A probe or walk leaves a tag word that names the line with no valid sector. If a lookup takes that word as holding the line, a load through that set makes an entry for the way without a probe and fills it, while its synonym set holds a valid copy.
     - ``model_empty_tag.txt``
     - A tag word with no valid sector holds no line for lookups, probes and the walk, so such a miss allocates and probes. Under this rule the walk cannot find a new allocation, and the drain before the fence is what fences it.
   * - After ``rst_mmu_n`` the ``clk_mmu`` side sees a stale low ``core_busy`` and takes a new page while the core still runs the sequence of the old one, whose fall it has not seen. The old sequence's acknowledge is taken for the new page.
     - ``model_mmu_ready.txt``
     - After its reset and after each ``mmu_ack``, ``mmu_ready`` stays low until both synchronized levels have been sampled again since then.
   * - The core sees the request and starts a cycle after ``rst_mmu_n``, and in between the ``clk_mmu`` side samples ``core_busy`` low and takes a new page, with the same result.
     - ``model_core_busy.txt``
     - ``core_busy`` is high also while the core's synchronized request is high.

The following points were decided for the models where the specification
leaves a choice, or where it changed while the models were written.

- ``core_busy`` is high while ``rst_core_n`` is asserted, as the section
  Shootdown handshake states. With this rule the core needs no further
  condition on a request that was high before its reset, and the model holds
  none.
- The tag word of a new allocation is written by the entry's first fill that
  is neither stale nor fenced, and the way keeps its old line until then (the
  section Misses, Allocation). Only the data of line L is followed, so for the
  old line of set B the model checks the tag bank and data row conflicts but
  not the data.
- A fill operation takes its first waiting request in the cycle after its
  issue, so a load that joins in the cycle of the choice is answered, and no
  load joins after it (review case O3).
- A probe or walk matches only a tag word with a valid sector, as the top
  pipeline states, and leaves the word with its tag and no sector valid.
- Loads of the other sets of a synonym group are held in the two slots after
  a store and until a store miss's probe has ended, and stores are not held.
  The specification holds every load of the store's tag bank for three slots
  and until its probe ends, and the partition has no store-to-load bypass. The
  model's hold is weaker, and its partition keeps the bypass for loads of the
  store's own set, so it covers every schedule that the specification allows
  and more. ``FIX_BYPASS`` is a planted fault of this wider model.
- The replay queue sends a younger request after an older waiting one when
  they share a sector and one of them is a store. The top pipeline sends every
  younger request after it, which only removes cases.
- A probe takes the first free slot of the tag bank two cycles after its
  store's or allocation's compare. The top pipeline reads at edges 8 to 10 of
  the store at the earliest, later than the model. Loads of the bank wait for
  the probe's end in both, and the later start was not checked.

Handshake rule of the RTL
-------------------------

The RTL reaches the outcome of ``FIX_MMU_READY`` and ``FIX_BUSY_WHILE_SEEN``
by another rule. Its ``clk_mmu`` side keeps both synchronizers running through
``rst_mmu_n`` and raises ``mmu_ready`` whenever it is idle and both synchronized
levels are low, with no fresh sample. After ``mmu_ack`` it waits in a release
state until both levels are low. Its ``core_busy`` follows the core's sequence
and the tag clear, not the synchronized request. The core side marks a walk as
abandoned when it sees the request fall, and starts only on a request that it
has seen low since its last start.

The constant ``RTL_HANDSHAKE`` switches the message model to this rule, and
``make model`` runs it as the configuration ``messages_rtl``. The core's
synchronizer then also runs while the core is in reset. Because each
synchronizer sample is a move of its own, either side can lag the other
without bound in the model, and the rule alone fails. With ``FALL_SEEN`` off
the model finds the case of ``model_core_busy.txt`` again: the core sees the
request and starts, ``rst_mmu_n`` drops the request, and the ``clk_mmu`` side,
whose copy of ``core_busy`` is still low, takes a new page before the core has
seen the fall, so that the old walk's acknowledge is taken for the new page.

The RTL rests on the clock ratio at this point. After ``mmu_ack`` the next
rise is at least two ``clk_mmu`` cycles (5 ns) away, through the release state
and the registered ``mmu_ready``. After ``rst_mmu_n`` the reset synchronizer
lets ``mmu_ready`` rise at the fourth ``clk_mmu`` edge after the fall at the
earliest, from a copy of ``core_busy`` taken at least 5 ns after the request
rose. The core sees a fall within three ``clk_core`` cycles (3 ns), and a walk
started on a rise has raised ``core_busy`` within 3 ns of it. ``FALL_SEEN``
states this in the model: after each fall the core sees the fall and the
``clk_mmu`` side samples both levels before the request can rise again. With
it the RTL's rule passes.

The model's own rule is kept as its main configuration, since it needs no
assumption on the clock ratio. The RTL's rule is run beside it, and the
time that it rests on is exercised at the ports by the testbench at the
specified clocks (Erne-L1D verification, section Model counterexamples).

Coverage of the ordering cases
------------------------------

The cases of the specification (section Ordering cases) and of the design
review are covered as follows.

.. list-table::
   :header-rows: 1

   * - case
     - model
     - switches
   * - request translated before the shootdown reaches the miss table after the fence
     - both
     - ``FIX_DRAIN``
   * - fill in the fill buffer when the fence is raised
     - pipeline
     - ``FIX_FENCED_FILL``
   * - store to a sector whose fill is in flight
     - both
     - ``FIX_STALE``, ``FIX_FILL_AFTER_STORE``, ``FIX_STALE_NO_ROW``
   * - access inside a store's read-modify-write window (O1, O2)
     - pipeline
     - ``FIX_RESERVATION``, ``FIX_BYPASS``, ``FIX_STORE_WRITE_BACK``
   * - two fills on one line, or a fill and a synonym invalidation on one tag word
     - pipeline
     - ``FIX_PROBE_FENCE``, ``FIX_FILL_AFTER_PROBE``, ``FIX_EMPTY_TAG``
   * - acknowledge after every store accepted before the shootdown
     - message
     - ``FIX_ACK_WAITS_STORES``
   * - credits exhausted on either L2 port with the miss table full (L1, L2)
     - message
     - ``FIX_REPLAY_QUEUE``, progress check
   * - load reads the tag just before a fill's tag write (O3)
     - pipeline
     - ``FIX_JOIN_CHOSEN``
   * - L2 TLB answer to a request sent before a flush (L4)
     - message
     - ``FIX_DROP_OLD_ANSWERS``
   * - ``rst_mmu_n`` during a walk and a new page at once (L5)
     - message
     - ``FIX_MMU_READY``, ``FIX_BUSY_WHILE_SEEN``
   * - store through a synonym address leaves a stale copy (R1)
     - pipeline
     - ``FIX_STORE_PROBE``, ``FIX_SYNONYM_HOLD``
   * - older partial write-back over a newer full-slice store (R2)
     - pipeline
     - ``FIX_STORE_WRITE_BACK``
   * - load after the acknowledge joins a fenced miss (R3)
     - both
     - ``FIX_FENCED_NO_JOIN``
   * - row of every access known at issue (R4)
     - pipeline
     - ``FIX_ROW_BY_SET``
   * - initial credits across a skewed reset release (R5)
     - message
     - ``FIX_CREDIT_WAIT``
   * - ``rst_core_n`` in mid-traffic, with the L2 sides reset by it (L3)
     - message
     - ``FIX_TLB_PORT_RESET`` for the L2 TLB side, and no switch for the L2 side of the L2 ports

The message model reaches a full miss table with no credit left on either L2
port, which a run with an extra invariant showed, and it makes progress from
there.

What the models leave out
-------------------------

Neither model was cut down for time. They leave out the following, which is
left to the testbench.

- Message model: bytes and sectors within a page, more than one cached line,
  page sizes and fault answers, the filter and the walk's rows, configuration
  packets and ``INVALIDATE``, the clock ratio of ``clk_core`` to ``clk_mmu``
  (every order of synchronizer samples is allowed, which is stricter than the
  hardware, and the RTL's handshake rule needs ``FALL_SEEN`` in its place), the
  tag clear after ``rst_core_n``, and a ``clk_mmu`` reset during traffic.
- Pipeline model: the coalescer and request splitting, the micro-TLB (a
  request translated after the flush no longer addresses the page), the L2
  (a read is answered in any later cycle, and a write takes effect at the
  store's compare), the L2 request queue and the store buffer, sectors 2 and 3,
  more than one way per set and the replacement order, data other than sector
  0 of line L, more than one credited fill entry per partition and the
  credit loop's timing, the limit of 8 waiting records per sector column, the
  probe queue and its later start, the shootdown filter, resets, the tag clear, ``INVALIDATE`` and configuration packets.
