Top of 4741a91 routed in detail, before its repair stage
========================================================

The top of 4741a91 with the lane-pair compares in four parts, whose tree stage
and global route are in the runs record Top tree shape and the request inputs
at the tree stage, was routed in detail and streamed in a clean worktree of
a47a84a, whose flow files are those of 4741a91 for every stage (the build
folder's stage stamps hash their inputs' content). Its repair stage and its
sign-off have not run, so no figure here is a sign-off figure.

Route and stream
----------------

- ``make flow-erne_l1d-route NUM_CORES=12``: detailed route 4 h 25 min 55 s,
  80,398 violations after the first pass, 48 from the 15th to the 17th pass,
  3 from the 27th and none after the 32nd; peak memory 48.8 GB with the 24 GB
  swap file; 1,812,680 um of wire and 1,873,902 vias (575c1ac: 2 h 00 min, 20
  passes, 1,823,162 um, 1,882,458 vias).
- ``make flow-erne_l1d-final NUM_CORES=8``: fill, report and stream in about
  7 minutes; ``scripts/check_withdrawn.sh`` found no withdrawn macro in its 28
  files.
- ``make flow-erne_l1d-route-parasitics NUM_CORES=8`` (``signoff run -D
  variant=base --only parasitics``): sign-off's extraction at SS, TT and FF,
  533 s, for the repair stage.
- The layout picture ``erne_l1d_routed.png`` in this folder was of this
  database (``flow/picture.tcl``, reduced to 560 pixels) until the route of
  ee33cb2 with the density screen replaced it (runs record Top of ee33cb2
  with the density screen: detailed route and repair stage).

Timing with sign-off's extraction
---------------------------------

Timed in two OpenROAD sessions, one corner each, on the final database with
sign-off's SPEF of that corner (read before and after the functional sign-off
constraints) and the partition's final views. This is the project's own
probe, not sign-off's timing.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - FF
   * - registers' clock arrival (mean)
     - 706.3 to 952.4 ps (758.9)
     - 423.3 to 629.3 ps (456.8)
   * - port registers over 50 ps from the mean
     - 45 of 3,105 (worst +82.8 ps, ``u_utlb.offered_slot[5]``)
     - 46 (worst +87.5 ps, same register)
   * - setup
     - -91.2 ps, TNS -14.6 ns, 178 endpoint groups short
     - met (+124.5 ps)
   * - hold
     - -136.3 ps
     - -162.9 ps, 24 endpoint groups short

Setup at SS by endpoint group (worst, endpoints, worst start):
``u_part3/scan_in`` -101.4 ps (1, the ``scan_in`` port),
``u_coalescer.accept_pair_parts`` -95.7 ps (292, ``req_addr``),
``u_fill_input.offered_match`` -91.2 ps (12, ``u_coalescer.entry_step``), the
partitions' store masks -66.8 ps (``compare_store_slot``),
``u_coalescer.entry_group`` -53.6 ps (19), ``issue_line_address`` -51.1 ps
(50), the store buffer's staged groups -50.7 ps.

Hold at FF: ``u_config.scratch`` -162.8 ps (36, from ``cfg_write_data``),
``u_config.load_hits`` -150.7 ps (38), ``load_misses`` -133.5 ps (38), all
below the long unbuffered nets of ``clk_core_regs`` (runs record Top long
clock nets split, judged at global route); then the uTLB, -78.6 ps at
``u_utlb.slot_stale`` (11) and -63.5 ps at ``tlb_ppn`` (144).

Repair stage, started twice
---------------------------

``make flow-erne_l1d-eco NUM_CORES=6`` in the worktree of a47a84a read
sign-off's extraction and the constraints and gave the figures of the table
above in its first report:

.. code-block:: text

    eco signoff: slow min slack -136.3 ps at u_config.scratch[31]$_SDFFE_PN0P_/D
    eco signoff: slow max slack -91.2 ps at u_fill_input.offered_match[0]$_SDFF_PN0_/D
    eco signoff: slow 73 endpoints short of hold
    eco signoff: fast min slack -162.8 ps at u_config.scratch[31]$_SDFFE_PN0P_/D
    eco signoff: fast 369 endpoints short of hold

It then stopped in its slew step (``invalid command name "NULL"``): the
violator ``u_part0/cmd_lane_word[6]``, a bus pin of the partition's timing
view, matched no pin by its escaped name, and the script took it for a port.
f227a05 finds such a pin by its bus index and stops with the violator's name
where neither matches; checked in an OpenROAD session on this database with
five violators of the report and a name that is neither, which stopped with
FLW-0963. Run again by hand as the stage's command with that script, the
stage put a buffer on 238 of the nets over the slew limit, in the order of
its report, and stopped on the 239th:

.. code-block:: text

    eco: slew buffer 239 on port_buffer_net_83542721, driven by port_buffer_83542725/Y (BUFx4_ASAP7_75t_R)
    [ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net port_buffer_net_83542721

The net is driven by a buffer that the flow keeps at a port. Since 80c16dd the
new buffer takes the loads of such a net instead, and the kept buffer stays
as it is; checked in an OpenROAD session on this database, where the 16 loads
of ``port_buffer_net_83542721`` moved to the new buffer's net. Run again by
hand with that script (80c16dd), the stage got through its repairs before the
session ended; its routing had not ended and the repaired layout has no
extraction or sign-off figures:

.. code-block:: text

    eco: 5 buffers at the inputs
    [INFO RSZ-0046] Found 492 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4283 hold buffers.
    eco repaired: slow min slack 35.1 ps at u_store_buffer.data[92]$_DFFE_PP_/SI
    eco repaired: slow max slack -91.2 ps at u_fill_input.offered_match[0]$_SDFF_PN0_/D
    eco repaired: fast min slack 8.0 ps at u_l2req_queue.queue_data[2][129]$_DFFE_PP_/SI
    eco: 6400 nets routed again

with 263 slew buffers, two of them before the loads of kept port buffers.
These slacks time the new cells' nets by placement, the others by sign-off's
extraction. Setup is not repaired by new cells in this stage.

Next
----

- The slew step of the repair stage on the nets of the kept port buffers,
  then the repair stage on this database (``make flow-erne_l1d-eco``, which
  reads the extraction above), then ``signoff run`` of the top in a clean worktree
  of a47a84a, with the partition's sign-off of the same commit (SIGNOFF PASS,
  29 checks, runs record Partition sign-off on fa8628b, section Run again on
  a47a84a).
- The next top layout is built with the long clock nets split, which leaves
  this layout's flow.
