Top clock tree, trial
=====================

The third placement of the top (bdf9b8c, top-place-3.rst) was taken through the
clock tree in a build folder of its own, with the flow scripts of that commit
and the fixes below, while the fourth placement ran on the newer RTL. Three
attempts were made. None reached global route.

First attempt. The tag macros' clock pins were joined to the leaf that clocks
most registers behind their address pins. All sixteen went onto one leaf of an
inferred clock gate (13 of 47 registers), which would have stopped the macros
whenever that gate was closed. The script now takes only leaves that the macro's
own clock net reaches through buffers (932a059); the second attempt put each
macro on a ``clk_pipeline`` leaf (3 or 4 of the 10 registers in its cone).

Second attempt. Repair after the tree started from -848 ps at scan-enable pins:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -848.230 |  -285292.6 |  -761194.7 |  12210 | shootdown_ppn\[11\]$_DFFE_PP_/SE

The flow constraints timed ``scan_en`` and ``test_mode`` at the functional
clock with the whole cycle, and their trees reach every flop and clock gate. They
now get the shift cycle in the flow constraints (87aa0fa).

Third attempt, with repair after the tree bounded to 300 moves on the worst
endpoint:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -637.071 |  -282807.9 |  -380249.8 |   7019 | u_gate_utlb.u_icg/ENA
      final |       1 |    1610 |        2 |      0 |    17 |    +0.0% | -477.443 |  -170675.5 |  -376864.9 |   7151 | u_gate_utlb.u_icg/ENA
   [INFO RSZ-0046] Found 4332 endpoints with hold violations.
         320 |       0 |    1187 |            0 |    +0.1% | -181.884 | -183309.734 | credit_last$_DFF_P_/D

The worst setup paths end at the enables of the root clock gates (``u_gate_utlb``,
``u_gate_miss``). The gates sit at the clock root, so their clock arrives a
whole subtree before the registers whose outputs form their enables, and some
enables take port inputs with their 400 ps budgets. Hold repair met 4,332
endpoints and was stopped after 320 passes at -182 ps on the register behind
``l2req_credit``, whose clock arrives that much after the registers' mean
arrival, to which the port budgets refer. The run was ended there.

Next: each root gate's enable from a register of its own, computed a cycle
ahead, with port inputs registered on the free clock first, and the top's tree
balanced so that the registers at its ports sit near the mean arrival.
