Top placement with setup repair
===============================

Two changes came out of the second placement (top-place-2.rst). A trial of
``repair_timing -setup`` on its placed database (commit d9f1774, functional
constraints, SS, placement parasitics) took WNS from -308 ps to -27 ps in 2,560
moves, mostly resizing, in about 12 minutes:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -308.355 |  -176489.9 | -1042861.6 |   7474
       1430* |       0 |    1263 |       51 |     23 |    99 |    +0.0% |  -53.951 |   -31417.2 |  -196692.0 |   7474
       2550* |       2 |    2193 |      133 |     63 |   181 |    +0.0% |  -27.402 |   -19986.0 |   -39423.2 |   7474

The paths had been sized by the placer's repair for slew and load only, and most
of their cells were x1. The flow now repairs setup once after the placer's
resizing (``flow/erne_l1d/resize.tcl``), against the flow constraints with ideal
clocks and a 20 ps margin. Commit bdf9b8c also registers the micro-TLB's
selected PPN at edge 3 and masks the partition command lanes with a registered
hit after the compare register.

The top was then synthesized (97,755 cells) and placed on bdf9b8c by
``make flow-erne_l1d-place NUM_CORES=8``. The repair stopped at -80 ps on the
flow constraints, and the functional constraints read:

.. code-block:: text

   tns max -108258.27
   wns max -76.08
   worst slack min 19.77
   Design area 74692 um^2 85% utilization.

The remaining misses were clock gate enables. Of the 1,199 clock gates that
synthesis inferred, 1,019 missed setup at their enable pins, and 1,007 of those
gated a single flop each: every bit of the shootdown filter (128 sets of 8 bits)
had an enable of its own, which included the page hash of the allocating line.
The other twelve gated the synonym probe's waiting state and the probe and walk
fields of the issue register, whose enables come from the issue decision, at
-67 to -80 ps.

.. list-table::
   :header-rows: 1

   * - placement
     - RTL
     - WNS
     - TNS
     - violating endpoints
   * - second
     - d9f1774
     - -308 ps
     - -1,043 ns
     - 7,291
   * - second, repair trial
     - d9f1774
     - -27 ps
     - -39 ns
     - not counted
   * - third
     - bdf9b8c
     - -76 ps
     - -108 ns
     - 4,292 (flow constraints)

Fixes for the next placement: the shootdown filter writes a set's byte as a
whole, so its eight bits share one gate whose enable leaves out the hash, and
synthesis keeps a mux enable on the registers of the probe's waiting state and
the issue register's probe and walk fields (``SYNTH_LATE_ENABLES`` in the top's
configuration). The issue stage's store hazards, the miss table's free entries
and busy ways, and the hit and miss counters were also retimed (abdd316); on the
quick synthesis without wires, the worst slack went from -445 to -171 ps.

This placement was taken on through the clock tree as the first full pass of
the top, in a build folder of its own, while the changes above went into the
next synthesis.
