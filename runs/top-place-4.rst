Top placement within the cycle
==============================

The fourth placement took the fixes that the third one called for
(top-place-3.rst): the shootdown filter written a set's byte at a time, mux
enables in place of clock gates on the probe's waiting state and the issue
register's probe and walk fields, and the retimed issue stage, miss table and
counters. Synthesis of 0fd1aa3 gave 94,701 cells with 345 clock gates (1,199
before). The flow (87aa0fa, which gives scan_en and test_mode the shift cycle
in the flow constraints) set the spine to 98.28 um and the die to 304.776 by
290.220 um, and placed the top with ``make flow-erne_l1d-place NUM_CORES=6``.

The repair at placement started from -248 ps on the flow constraints and ended
at -7.6 ps over 1,647 endpoints:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -248.122 |   -56889.0 |  -722453.6 |   6731
      final |       1 |    2750 |       72 |     26 |    93 |    +0.0% |   -7.613 |   -14448.2 |     -111.0 |   1647

With the functional constraints, at SS for setup and FF for hold, and ideal
clocks (``flow/report_placed.tcl``):

.. code-block:: text

   tns max -39.52
   wns max -6.83
   worst slack min 5.06   (FF)
   Design area 74177 um^2 85% utilization.

Twenty-one endpoints miss, the worst by 6.8 ps at a clock gate's enable in the
micro-TLB's request slots. Two clock gates miss setup at their enables, against
1,019 in the third placement.

.. list-table::
   :header-rows: 1

   * - placement
     - RTL
     - WNS
     - TNS
     - violating endpoints
   * - third
     - bdf9b8c
     - -76 ps
     - -108 ns
     - 4,292 (flow constraints)
   * - fourth
     - 0fd1aa3
     - -6.8 ps
     - -0.04 ns
     - 21

Both levels are now placed within 5% of the period at SS: the partition of
eae1a00 with WNS 0 (worst +76.5 ps, hold +8.1 ps at FF) and the top with -6.8
ps. The placement does not include the clock tree. A trial tree on the third
placement showed the top's root clock gates missing setup at their enables by
about 500 ps once the tree's latency is in, since the gates sit at the root and
their enables come from registers at the leaves.
