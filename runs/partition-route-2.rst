Partition to GDS
================

The first detailed route of the partition (partition-route.rst) held 4 metal
spacing markers on M4 from its tenth iteration on. The router's report named
them:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_bank.g_row\[0\].g_slice\[1\].u_sram.u_macro net:u_bank.g_row\[1\].g_slice\[1\].u_sram.read_data\[0\]
       bbox = (38.9280, 67.9200) - (38.9520, 67.9680) on Layer M4

Cause. The two rows of a slice were stacked with no gap. The lowest output pin
of a row-1 macro lies 48 nm above its bottom edge, and the wire to it then ran
beside the row-0 macro's M4 obstruction, which the wide-metal spacing rule
forbids. Fix: the rows stand 2.16 um apart (one step of the common pitch of the
rows and the M4 tracks).

The rebuilt partition then showed two further faults before detailed routing,
both in its clocking. The data macros' clock pins were on register leaves, and
hold repair after the tree took 4,501 buffers, most of them in the macros' data
and address cones. At global route the write-back data missed setup by 120 ps:
one select register drove the write-data muxes of all four slices of a row
(64 loads through three placement buffers) and five hold buffers followed the
mux. Hold at the macro inputs was -37 ps, because the leaf wire to each macro's
clock pin had 49 ps of delay and a 129 ps edge.

.. code-block:: text

   [INFO FLW-0009] Clock clk_core slack -120.687
   capture_write_back[1]$_SDFF_PN0_/QN ... place3971 ... place3967 ... place3966 ... _14557_/Y (OA222x2)
   hold9042 hold5181 ... hold9043 hold7215 hold9044 hold5182 hold7216 ... u_sram.u_macro/wd_in[50]

Fixes (commit eae1a00). The write-back select is a register per row and slice,
loaded only for the slices that the store touches. Each data macro's clock comes
from a buffer of its own beside the pin, fed from the net one level above the
nearest register's leaf (``flow/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers after the tree
     - setup, global route
     - hold, global route
     - detailed route
   * - macros on register leaves
     - 4,501
     - -120.7 ps
     - -36.6 ps after repair
     - stopped at its start
   * - macro clock buffers, select per slice
     - 1,381
     - +11.7 ps
     - -9.6 ps (one scan input)
     - 0 violations at iteration 8, 49 minutes on 6 threads

The final report of the flow gave setup +1.2 ps at SS with the flow
constraints, and the partition reached GDS. In the routed layout the macros'
clocks arrive at 334 to 389 ps at SS, against 321 to 409 ps at the registers.

Sign-off of that layout (``signoff run signoff/erne_l1d_part.toml``) passed DRC,
LVS, routing, IR drop, power, the bench on the final netlist, coverage and
mutants, and failed on:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
   * - slack
     - hold -21.9 ps at SS, -14.6 ps at FF, 220 endpoints, inputs to their first registers
     - the registers beside the pins are clocked up to 52 ps after the mean, to which the 40 ps earliest input arrival refers, and the flow's estimate had met its 10 ps margin
   * - electrical
     - 16 pins over the 320 ps slew limit, up to 381 ps
     - four x1 scan flops driving wide nets; the flow keeps scan flops from the resizer
   * - equiv, rtl
     - scan outputs and every register's next state differ
     - no ``[[inserted]]`` entry for the scan that the flow adds
   * - structure
     - ``cmd_release`` is an input that nothing reads
     - the port has no function and is to be removed
   * - record
     - no row in runs/signoff.csv
     - first full run

The hold and slew misses go to the repair on the routed database
(``flow/eco.tcl``), and the scan entries to the sign-off configuration.

With the scan entries in the configuration, the same layout ran through
sign-off again (``signoff run signoff/erne_l1d_part.toml --record``, 04:53 UTC,
commit 0ac7f2f):

.. code-block:: text

   SIGNOFF OPEN erne_l1d_part (not signed off): 24 passed; open: structure, slack, electrical

Equivalence with the synthesized netlist and with the RTL, DRC, LVS, routing,
the gate-level bench, coverage, mutants, power (39.9 mW on the workload, an
estimate with the typical-only macro view) and IR drop (0.46%, 3.2 mV) passed.
The open items are the unread ``cmd_release``, hold at the inputs and the 16
slew pins. Its figures are in runs/signoff.csv, which sign-off wrote. The
project's scan shift simulation shifted 64 bits through both chains of the
routed netlist (2,635 registers).
