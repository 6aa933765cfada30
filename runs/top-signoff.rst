Top sign-off
============

The routed top of top-route.rst (RTL 49766a3, flow cc3fc4d, built on the
partition's tree-stage views) went through ``signoff run signoff/erne_l1d.toml
-j 8 --record`` to its end in 4,557 s. The checkout changed while the run was in
progress: the shift constraints at about 23:00 (683ed7d) and the store buffer
and shootdown RTL at about 00:05 (9702440 to 894282f). The exceptions check
read the old constraints for its paths and took its comments from the new file,
two lines lower, and the level check saw the new RTL; both are run again on the
committed files below.

.. code-block:: text

    SIGNOFF FAIL erne_l1d (not signed off): 18 passed; failed: rtl, clocks,
    exceptions, levels; open: size, macros, routing, ir, lvs, slack, electrical

Passed: lock, placement, structure, design, grid, coverage, bench, crossings,
equiv, parasitics, gatesim, corners, power, mutants, drc (3 of 3), constrained,
sdc and goals. The figures went to runs/signoff.csv.

Timing
------

.. code-block:: text

    fail setup/func/SS: -0.25136 ns, entry_valid[4]$_SDFFE_PN0P_/QN to
         u_l2req_queue.queue_mask[5][14]$_DFFE_PP_/D; 7072 of 42807 endpoints miss
    fail hold/func/FF: -0.10188 ns, req_data[55] to u_coalescer.accept_data[55]$_DFFE_PP_/D
    fail hold/shift/SS: -0.65943 ns, shootdown_ppn[31]$_DFFE_PP_/QN to fence_ppn[31]$_DFFE_PP_/D
    fail port_skew/func/SS/clk_core: 0.088966 ns (at most 0.05), ret_data[483]$_DFF_P_/CLK
         at 0.8162, mean 0.7273; 1703 of 2617 port registers over

The setup misses are not mostly at the inferred clock gates, as the run record
of the route had it: 243 of the 7,072 endpoints are gate enables. Of the
endpoints below -50 ps, 2,525 run from the miss table's ``entry_valid`` into
the L2 request queue, 1,152 from ``u_coalescer.head`` into the store buffer's
slots and 1,024 from ``entry_valid`` into the shootdown filter. Each path
broadcasts one late signal: the worst takes 440 ps from ``entry_valid[4]`` to
the store buffer's ``write_go`` and 667 ps more through its four-level buffer
tree (fanouts 2, 8, 14 and 28) and the push selects into a queue place, 1.1 ns
of data path against a 1.0 ns cycle. With the registers' clock arrivals taken
out, 3,754 of the 6,761 paths whose both ends are registers would still miss by
more than 100 ps, so the clock tree is not the cause. The three cones were
given a register stage each (9702440, 1c015a6, 894282f); a synthesis without
wires put the queue's places from +124 to +577 ps, the store slots from +36 to
+843 ps and the filter from -33 to +477 ps.

The shift-mode hold miss is a gap in the shift constraints: in shift every clock
gate's output carries the generated clock ``clk_core_gated``, which clocks the
registers that take the page and size, and the crossing's false paths named
``clk_core`` only. 683ed7d adds ``clk_core_gated`` to both directions.

The request-input registers sit behind one inferred gate of 1,338 registers.
In the tree stage's timing (placement parasitics, slow corner) they came 27 ps
after the mean arrival; in sign-off's timing of the routed top, 58 ps at SS
and 93 ps at FF. The router had put 58% of the clock wire on M2 and M3
(15,049 and 20,095 um of about 60,000 um read from the routed DEF), while the
tree stage times clock wires as M5.

IR drop
-------

.. code-block:: text

    fail drop/VDD: 7.5907 % (at most 2.2), 53.1 mV at g_bank[1].u_tag_bank.g_way[1].u_macro.u_macro
    fail drop/VSS: 6.5266 % (at most 2.2), 45.7 mV at the same macro
    Total power      : 2.42e-01 W
    Average IR drop  : 4.45e-03 V
    Maximum current  : 5.25e-03 A

The drop is local: 188 of 265,500 instances exceed 2.2%, 16 of them the tag
macros. The segment currents (ir/VSS.current.csv) show each column of four tag
macros feeding about 4.5 mA through single M5 to M6 via stacks at the M6
straps, 10.8 um apart, and 2.9 mA along the M7 strap above. 6f78983 doubles the
M5 to M8 straps (M5 pairs every 2.7 um, M6 and M7 every 5.4 um, M8 every
12.5 um).

Layout and logic
----------------

- routing: two shorts of VSS on the M6 obstructions of ``u_part2`` and
  ``u_part3``, and lvs: one short of VSS into ``u_part2``, with macros: 10
  obstruction differences between the tree-stage LEF and the final one. All
  three come from building the top's grid and placement on the tree-stage
  abstract; the top is built on the final views since fe4ce66.
- electrical: 163 pins over the 320 ps slew limit at SS (worst 409 ps).
- rtl: 5,326 of 18,699 registers and 112 of 3,400 tag macro inputs not proved
  equal to the RTL. 68 are proved different, all in the fill input's credit and
  buffer logic, and 5,258 are unmatched. 336 registers of the RTL and 277 of the
  netlist have no partner, most of them in pairs that carry the same name on
  both sides (``u_fill_input.state``, ``u_l2req_queue.used_count``, ``bank_write``,
  ``u_utlb.slot_vpn``). Yosys finds FSMs only in ``u_clear`` and
  ``u_mmu_port``, so state recoding is not the cause. The bench passes on the
  RTL and on both netlists and the netlists are proved equal. At least one
  unpaired register is a merge by synthesis: ``u_l2req_queue.used_count[0]``
  and ``free_slots[0]`` both take bit 0 of the queue's next fill count, and the
  netlist keeps ``free_slots[0]`` only; the queue's ``read_index``,
  ``used_count`` and ``credit_count`` then stay unpaired. Whether merges explain
  every unpaired register was not checked.
- size: 85,976 cells against 54,000 (the lock's 36,000 planned).

Own checks
----------

``scripts/idle_power.sh`` ran to its end for the first time, on copies of this
run's final netlists of both levels and their typical parasitics (24 minutes,
peak 7.3 GB): idle standard cells 2.959 mW against 47.044 mW at full load,
6.3%, PASS (limit 15%), with the activity of every one of 668,614 pins from the
simulation. On its bad input, the partitions' root gates held open, it fails
with 36.2%.

``make check-ir-sum`` on the two sign-off reports:

.. code-block:: text

    ir_sum: VDD erne_l1d_part 0.45% + erne_l1d 7.59% = 8.05%
    ir_sum: VSS erne_l1d_part 0.49% + erne_l1d 6.53% = 7.02%
    ir_sum: FAIL worst rail VDD 8.05% of the supply, partition and top added (limit 3%)

Shift constraints, run again
----------------------------

In shift, synthesis's one gate of clk_mmu registers (``_162556_``, in front of
``shootdown_ppn`` and ``shootdown_size``) had been given ``clk_core_gated``,
so the page crossing's registers on both sides were timed on one clock. The
shift constraints now give each gate the copy of the clock that reaches its
clock pin (``clk_core_gated`` or ``clk_mmu_gated``, 344 and 1 gates) and name
both copies in the crossing's exceptions (ce65c24, 7cadad4). ``signoff run
--only exceptions,slack,clocks`` on the same layout:

.. list-table::
   :header-rows: 1

   * - shift, SS
     - before
     - after
   * - hold
     - -659.4 ps (1,045 endpoints)
     - -88.5 ps (1,006), ``probe_page`` to ``issue_page``
   * - setup
     - met
     - met

The project's flat timing read -608.3 ps of shift hold at SS before and after
the change: plain OpenSTA passes no clock edge through a clock gate whose SE is
held at 1, so the gated copies of the clocks had no source latency there. The
flat script now times such gates with SE at 0 and no enable check (35cf3db),
and reads -88.5 ps at SS and -93.5 ps at FF, as sign-off does. Its bad input
was not run again after that change.
