Top fill choice and victim cone, synthesized
============================================

The top's placement on 4ba9bd8 missed setup, after the placer's repair, on two
cones of the issue stage. The first runs from the store sets of the issue
history through the fill input's store hold and the fill choice into the issue
decision. The second runs from ``u_miss_table.victim_pointer`` to the records,
requested and pending bits and the synonym filter. The RTL of 453bf24 registers
the fill holds one edge ahead per buffer entry and keeps the way of a present
line apart from the victim choice (Erne-L1D top pipeline, sections Fills and
Clock gating and resets).

Both RTL versions were synthesized with ``make flow-erne_l1d-synth NUM_CORES=4``
and their netlists (``1_2_yosys.v``) timed in OpenSTA without wires at SS: the
``SLOW_LIB_FILES`` of ``views.txt``, the partition's slow Liberty of the
eae1a00 abstract, ``flow/constraints/erne_l1d_func.sdc`` and ideal clocks.
Figures through the partitions and the tag macros rest on their models and are
estimates. Slack is the worst of each group of endpoints, and levels count the
cells of its path.

.. list-table:: Setup at SS without wires
   :header-rows: 1

   * - endpoints
     - count
     - 2ae7595
     - 453bf24
   * - ``issue_page``, ``issue_page_size``
     - 38
     - +81.2 ps, 21 levels
     - +216.7 ps, 17 levels
   * - ``u_miss_table.issued``
     - 32
     - +75.1 ps, 20 levels
     - +215.5 ps, 17 levels
   * - ``entry_valid_mask``
     - 32
     - +90.5 ps, 19 levels
     - +217.5 ps, 16 levels
   * - tag banks, from the fill choice
     - 24
     - +75.7 ps, 19 levels
     - +222.3 ps, 16 levels
   * - ``bank_write``
     - 16
     - +88.3 ps, 20 levels
     - +229.2 ps, 16 levels
   * - ``u_probe`` wait list and ``active_remaining``
     - 32
     - +75.5 ps, 21 levels
     - +208.2 ps, 17 levels
   * - ``issue_probe``, ``issue_probe_bank``, ``issue_probe_last``
     - 4
     - +90.7 ps, 20 levels
     - +222.0 ps, 17 levels
   * - enables of the inferred clock gates
     - 387
     - +49.0 ps, 21 levels
     - +193.2 ps, 17 levels
   * - enable registers of the root gates
     - 14
     - +122.5 ps, 19 levels
     - +394.5 ps, 4 levels
   * - records, requested, pending, synonym filter, from ``victim_pointer``
     - 128
     - +90.9 ps, 18 levels
     - no path
   * - the same endpoints, from any register
     - 128
     - +89.4 ps, 19 levels
     - +217.0 ps, 17 levels
   * - every endpoint
     - --
     - +49.0 ps
     - +136.3 ps

Before the change the worst path started at the issue history's store set
(netlist register ``store_hold_set``) and spent 194 ps in the set compare
before the hold reached the fill choice. After it, the fill cones start at the
fill input's ``active_sector`` (netlist register ``fill_op_record``), whose
record match decides whether a further return takes the slot. The worst
endpoint of the top is now the tag write data, from the miss table's staged
line write (``u_miss_table.staged_write``) to ``wd_in`` of a tag macro, which
the change does not touch.

.. code-block:: text

    2ae7595   store_hold_set[2]$_DFFE_PP_/QN    95.0
              _096061_/Y (XOR2x2)              175.2
              _096065_/Y (OR5x1)               288.8
              _096077_/Y (AND3x1)              325.1
              ...                              859.3   _177125_/ENA (ICGx1)   slack 49.0
    453bf24   fill_op_record[3]$_DFFE_PP_/QN   101.6
              _096656_/Y (OR5x1)               451.6
              ...                              723.4   issue_page_size[1]/D   slack 216.7

The synthesized top has 103,290 cells and 14,603.8 um2 of standard-cell area,
against 102,465 cells and 14,548.4 um2 on 2ae7595, with 17 more flip-flops.
The bench, mutants and coverage pass on 453bf24 (``make bench``). The
issue stage, fill input and miss table were proved equal at their ports to
those of 2ae7595 (``make proof-unchanged-ports``). Not run: placement, the
clock tree and routing of the changed RTL.
