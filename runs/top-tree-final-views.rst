Top tree on the final views
===========================

These runs rebuilt the top from its floorplan on the partition's final views
(``make flow-erne_l1d-cts NUM_CORES=8``), with the doubled M5 to M8 straps of
6f78983, and judged each change at the tree stage with placement parasitics
(slow corner for setup, fast for hold). Global routing followed where noted.
None of them was routed in detail.

Final views, RTL 49766a3
------------------------

Placement ended at -0.98 ps (1,092 endpoints, TNS -14.4 ns), against -55.6 ps
on the tree-stage views (top-route.rst). The top registers' mean clock arrival
after the tree is 844.4 ps at the slow corner, against 719.5 ps on the
tree-stage views: the routed partition's latency is that much longer.

.. code-block:: text

    port clocks: _162666_, 1338 port registers of 1346 at +32.5 ps, hung 1 delay buffers higher, -0.2 ps left
        final |  0 | 1163 | 49 | 3 | 37 | +0.0% | -151.477 | -27496.5 | -257052.6 | 4896 | _162666_/ENA
        final |  0 | 4799 |  0 | +0.5% | -39.599 | -23142.426 | accepted_last$_SDFF_PN0_/D

Setup went from -173.8 to -151.5 ps and hold from -80.6 to -39.6 ps against the
tree on the tree-stage views. The worst endpoint is the enable of the gate of
the request-input registers. A probe of the tree database shows why:

.. code-block:: text

                        450.00 1283.65 ^ input external delay
     1   15.34  124.47   68.44 1352.08 ^ req_valid (in)
     1   11.14  140.83   65.66 1474.96 ^ _154882_/Y (INVx1_ASAP7_75t_L)
                143.94   12.07 1487.03 ^ _162666_/ENA (ICGx1_ASAP7_75t_R)
                 14.52    1.80 1489.73 ^ _162666_/CLK (ICGx1_ASAP7_75t_R)
                        -84.47 1375.26   library setup time
                               -111.77   slack (VIOLATED)

The gate heads a tree of four levels over 1,338 registers, so it is clocked
about 350 ps before the mean arrival, while its enable comes from ``req_valid``
450 ps into the cycle. Gates of that size were then split by location before
the tree (b71531d).

The global route of this tree, with clock nets on M4 to M7, ended with no
overflow after about 26 extra iterations in 35 min 24 s (10 min 9 s before, with
half the straps and the clock on any layer); 1,948,125 um of wire:

.. code-block:: text

    M2  972524  484677  49.84%      M5  945889  525292  55.53%
    M3 1294454  827596  63.93%      M6  657260  341318  51.93%
    M4 1017728  511730  50.28%      M7  585068  204544  34.96%

RTL 894282f, split gates
------------------------

The RTL with the three registered cones placed at -182.3 ps (1,341 endpoints,
worst ``u_coalescer.entry_group[31]``), against -0.98 ps for 49766a3 on the same
flow; the placement changed more than the three cones gained. 111 inferred
gates were split into 685 more copies of at most 24 registers, and the mean
arrival after the tree fell from 844.4 to 768.4 ps.

The first tree left the copies' enable nets, up to 60 gates each, to the
timing repair, which started at -882.5 ps at one such enable and was stopped.
With the enable nets buffered before the tree (142 buffers in 44 nets, ae0c1d0):

.. code-block:: text

        final |  4 | 1691 | 51 | 4 | 64 | +0.0% | -256.107 | -70125.2 | -146363.9 | 2173 | u_coalescer.accept_address[355]$_DFFE_PP_/D
        final |  0 | 7227 |  0 | +0.7% | -95.329 | -39481.191 | u_coalescer.accept_address[107]$_DFFE_PP_/D

The request-input registers now sat from 146 ps before the reference register
to 90 ps after it. The tree builder takes a gate's clock pin as a sink and
balances nothing below it, and the copies stood on trees of different depth.
The worst setup path also runs 470 ps through six repeaters from
``req_addr[371]`` to its register: 118 of the 1,339 request-input registers
lie more than 60 um from the south edge, where their pins are, and 17 of them
more than 270 um.

Inferred gates moved to the tree net that brings their registers' mean arrival
closest to the mean (ae0c1d0; 456 moved, 125 buffers left without a load
removed, the moved gates' registers within -53 to +26 ps of the mean, median
-17 ps):

.. code-block:: text

        final |  5 | 1861 | 33 | 2 | 65 | +0.0% | -254.756 | -69716.8 | -185354.5 | 2423 | u_coalescer.accept_address[355]$_DFFE_PP_/D
        final |  0 | 7699 |  0 | +0.7% | -90.437 | -37389.602 | u_coalescer.entry_valid[1]$_SDFF_PN0_/SI

Of the 2,419 endpoints below -50 ps (median -70 ps), ``entry_line`` has 298,
the new ``u_store_buffer.group_staged_data`` 239 (the coalescer's head select
still reaches it), the coalescer's ``entry_conflict`` and ``entry_win`` 260,
``issue_line_address`` 156, ``tlb_ppn`` 144 and ``u_probe.queue_line`` 123; the
request-input registers have 24. Of the hold misses, 848 are request-input
registers and 259 ``part_fill_data``.

.. list-table::
   :header-rows: 1

   * - tree
     - RTL
     - setup
     - endpoints
     - hold after repair
     - hold buffers
   * - tree-stage views (top-route.rst)
     - 49766a3
     - -173.8 ps
     - 6,423
     - -80.6 ps
     - 838
   * - final views
     - 49766a3
     - -151.5 ps
     - 4,896
     - -39.6 ps
     - 4,799
   * - final views, split gates, port gates hung higher
     - 894282f
     - -256.1 ps
     - 2,173
     - -95.3 ps
     - 7,227
   * - final views, split gates, gates moved to the mean
     - 894282f
     - -254.8 ps
     - 2,423
     - -90.4 ps
     - 7,699

Global routing of this last tree (``make flow-erne_l1d-grt NUM_CORES=8``, on a
machine shared with sign-off and test runs) had not removed its overflow after
27 of its 30 extra iterations and about two hours at this hand-off; its
outcome is not known.

Four further RTL changes for these misses (efd7afe, 893a21a, 04267ef, 5b41d46:
the miss table's line and record writes one edge late behind a bypass, the
coalescer's group merge over both entries, the probe engine's registered store
job) pass the bench, mutants and coverage and have not been through the flow.

Not settled: the setup figures mix the new placement with the tree changes, and
no run separates them. The next steps are placement bounds that keep the
request-input and return registers by their pins, the coalescer's lane
grouping (``accept_address`` to ``entry_group``, ``entry_win`` and
``entry_conflict``, about 1.0 ns of logic in the routed top) and its head select
into the store buffer's new register, which need RTL work without a cycle more
of hit latency.
