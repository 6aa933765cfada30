Top long clock nets split, judged at global route
=================================================

Probes on the top of 4741a91 (flow of a47a84a, the same files for every
stage up to global route), built on the partition's final views. None of
them was routed in detail, so no figure here is a sign-off figure.

Cause
-----

The tree builder ends its H-tree when a branch point has at most 15 sinks,
and joins those sinks to the branch point by one net with no buffer. On the
register tree of the root gate with no inferred gate:

.. code-block:: text

    [INFO CTS-0027] Generating H-Tree topology for net clk_core_regs.
    [INFO CTS-0028]  Total number of sinks: 252.
    [INFO CTS-0019]  Total number of sinks after clustering: 14.
     Level 1
        Sinks per sub-region: 7
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

Each half of that tree drove its seven or eight leaf buffers over 145 and
159 um. The flow's buffers every 40 um (``-distance_between_buffers``) are on
the H-tree's own segments and not on these nets. On the trial's global route
of 4741a91 (``make flow-erne_l1d-grt``, runs record Top tree shape and the
request inputs at the tree stage), the net ``clknet_1_0_0_clk_core_regs`` had
380 um of route guides, and at FF its far leaf's input came 190.4 ps after
the driver with a 572 ps slew (global route parasitics, an OpenROAD session
of its own). The stage's first report gave hold -161.6 ps, at
``u_config.scratch[27]`` from ``cfg_write_data[27]``, against -23.6 ps after
the tree stage's hold repair on placement parasitics:

.. code-block:: text

    route: before repair, setup -212.2 ps, hold -161.6 ps

40 clock nets of that tree spread over more than 60 um; 12 over 90 um.

Probes
------

On copies of the trial's placement, the tree stage was run as the flow runs
it (ORFS ``do-4_1_cts`` with the top's configuration and hooks), with the
hook's timing repair replaced by a stub, as in the runs record Top tree shape
and the request inputs at the tree stage: the tree, the SRAM clock buffers,
the gates on the mean arrival and the input chains ran, the setup and hold
repairs did not (about 10 minutes at 3 threads). Each was then routed by the
flow's global route stage with ``SKIP_INCREMENTAL_REPAIR=1`` (no repair;
about 35 minutes at 3 threads), and timed in two OpenROAD sessions, one
corner each, with the functional sign-off constraints and the global route's
parasitics.

- s0: the flow as it is.
- s1: each clock net with a sink more than 45 um from its driver split into
  groups of sinks within 15 um, each group driven through one BUFx12f (LVT)
  for every 40 um to the farthest group, laid along the path from the driver
  to the group's centre; the other nets below the same parent take the same
  number of stages. Run right after the tree, before the SRAM clock pins were
  joined to it.
- s2: as s1, run after the SRAM clock pins are joined and before the inferred
  gates are put on the mean arrival (``flow/erne_l1d/split_clocks.tcl``, as
  the flow now runs it).
- s3: as s2, and every clock net at the same level below the same root (a
  net that the clock port or a gate drives; levels counted in tree buffers
  other than the tree builder's delay buffers) takes the stages of the most
  that any of them needs.

.. list-table:: Global route parasitics, no repair
   :header-rows: 1

   * - probe
     - registers' clock arrival, SS / FF
     - port registers over 50 ps from the mean, SS / FF
     - hold at FF
     - setup at SS (TNS)
     - overflow
     - buffers added
   * - s0
     - 663.1 to 939.7 ps (276.6) / 399.0 to 634.1 ps (235.1)
     - 46 / 46 (worst +95.8 ps, ``u_utlb.offered_slot[5]``)
     - -232.5 ps (``u_config.scratch``)
     - -313.8 ps (-63.4 ns)
     - 43
     - --
   * - s1
     - 704.4 to 874.0 ps (169.6) / 421.0 to 532.9 ps (111.9)
     - 7 / 4 (worst +94.5 ps, ``fill_credit[0]``)
     - -58.4 ps
     - -435.7 ps (-91.7 ns)
     - 51
     - 382 on 63 nets
   * - s2
     - 707.1 to 877.0 ps (169.9) / 422.9 to 534.2 ps (111.3)
     - 4 / 4 (worst +94.6 ps, ``fill_credit[2]``)
     - -52.3 ps
     - -415.5 ps (-90.1 ns)
     - 49
     - 443 on 84 nets
   * - s3
     - 808.9 to 1,326.9 ps (518.0) / 481.8 to 808.9 ps (327.1)
     - 356 / 168 (worst -388.3 ps, ``return_enable``)
     - -265.7 ps
     - -684.6 ps (-635.5 ns)
     - 49
     - 2,166 on 513 nets

Hold misses of s0 at FF by endpoint group (worst, count): ``u_config.scratch``
-232.5 ps (40), ``u_config.load_hits`` -184.3 ps (39), ``load_misses``
-171.5 ps (41), all on the leaves of ``clk_core_regs``; ``tlb_ppn`` -100.8 ps
(147) and ``u_utlb.miss_page`` -97.2 ps (145).

Setup without repair is worst at the partitions' store data in every probe
(``u_part3/cmd_store_data`` from ``compare_store_slot``: s0 -294.3 ps, s1
-435.7 ps). Those nets are buffered by the global route stage's
``repair_design`` under the slew limit set on every pin, which the probes
left out; the classes behind them (``u_compare.cmd_lane_gate`` from
``tlb_ppn``, -183.0 ps in s0 and -208.3 ps in s1) are those that the stage's
setup repair takes on.

With s2, hold at FF is worst at ``issue_page`` from ``probe_page``
(-52.3 ps, 36 endpoints), then ``u_store_buffer.group_staged_data``
(-48.9 ps, 106); no endpoint of ``u_config`` is among the misses over 30 ps.

Decision
--------

s2 is the flow's since the commit that adds it (``flow/erne_l1d/split_clocks.tcl``,
run by ``flow/erne_l1d/post_cts.tcl`` before the inferred gates are put on
the mean arrival; settings in ``flow/erne_l1d/cts.mk``). Against s0 on the
same global route without repair it takes the registers' spread from 276.6
to 169.9 ps at SS and from 235.1 to 111.3 ps at FF, the port registers over
50 ps from the mean from 46 to 4 at each corner, and hold from -232.5 to
-52.3 ps, with 443 buffers and overflow 49 against 43.

What it leaves or costs:

- Setup without repair is worse: -415.5 ps and TNS -90.1 ns against
  -313.8 ps and -63.4 ns. The worst class, the partitions' store data from
  ``compare_store_slot``, is one that the stage's ``repair_design`` buffers;
  in s1, ``compare_store_slot[1]`` was clocked at 868.6 ps against 763.2 ps
  in s0, 90 ps after the mean, below a parent whose other child needed more
  stages. The stages are the same for the nets below one parent, not for the
  whole tree, so a split subtree runs late against its cousins.
- The spread is still over the 100 ps of skew allowed across partitions, and
  four port registers stay over 50 ps from the mean (``fill_credit``).
- s3, which makes the stages the same over each level of a root's tree,
  added 2,166 buffers, moved the mean to 1,197.3 ps at SS and spread the
  registers over 518.0 ps; it is rejected.

Not done: the flow's tree stage with its repairs, global route with repair,
detailed route and sign-off of a layout with the split nets. The figures
above are of global route parasitics; sign-off's extraction of routed clock
nets gave three to four times the estimated wire delay on the far leaves of
c2b306e (runs record Sign-off of the routed top of c2b306e before its repair stage).

