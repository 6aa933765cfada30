Hand-off views and their check
==============================

These runs wrote the hand-off views of the routed partition of eae1a00
(repaired, eco variant) and of the routed top of 49766a3 (flow cc3fc4d), each
with its full sign-off run, and then timed the top with the partition's Liberty
view against flat timing with the partition's netlist and parasitics. The top
was built on the partition's tree-stage views, and it is timed here with the
final ones, so its figures differ from those of its own sign-off run, which
read the tree-stage views. All runs used two threads. Every figure through the
data macros rests on their typical view, and every figure of the model session
rests on the partition's Liberty view, so both are estimates.

Views
-----

``make views NUM_CORES=2`` (flow of a5a0c6c) took 8 min 53 s for both levels,
of which about 1 min 10 s for the partition and the rest for the top's three
timing views, its abstract and its two mode SDCs. Both full sign-off runs had read the same final databases, so the
netlists and SPEF are their export and extraction, and no extraction was run.
The partition's three Liberty views and its LEF came out the same, byte for
byte, as those that ``flow-erne_l1d_part-abstract`` wrote from the same
database. The top's func SDC names the same reference register for the port
budgets as sign-off read at SS (``fill_credit[2]$_SDFF_PN0_/CLK``), and differs
from sign-off's own copy only in its time unit. The top's model has 1,700 setup
and 1,700 hold arcs and 932 clock-to-output arcs.

Model against flat
------------------

``make check-views NUM_CORES=2`` (1c767bc) ran two sessions for each mode and
corner in 12 min 26 s, each in 1 min 20 s to 2 min. On 289ea01 it had taken
30 min 5 s, most of it in shift, where every clock gate held open by SE was
set apart and the constants were propagated again before the next was read
(4 min 40 s a model session and 7 min 30 s a flat one); both runs gave the same
slack at every port. It failed:

.. code-block:: text

    views: FAIL erne_l1d with the Liberty view of erne_l1d_part against flat, largest
    difference (model minus flat) +124.9 ps (u_part3/fill_data[31], setup in func at SS),
    25609 of 36544 port checks over 10 ps

The worst slack of each port group in func, over the four partitions, with the
median and largest difference per port (model minus flat):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - ports
     - model
     - flat
     - median difference
     - largest difference
   * - SS
     - setup
     - ``cmd_`` (1,464)
     - -68.2 ps
     - -129.6 ps
     - +34.7 ps
     - +98.7 ps
   * - SS
     - setup
     - ``fill_`` (1,036)
     - +178.3 ps
     - +133.0 ps
     - +41.7 ps
     - +124.9 ps
   * - SS
     - setup
     - ``ret_`` (2,048)
     - +164.8 ps
     - +137.8 ps
     - +35.5 ps
     - +104.2 ps
   * - SS
     - setup
     - ``scan_out`` (8)
     - -44.9 ps
     - -78.5 ps
     - +35.0 ps
     - +59.7 ps
   * - SS
     - hold
     - ``cmd_``
     - +34.3 ps
     - +8.1 ps
     - +14.6 ps
     - -78.7 ps
   * - SS
     - hold
     - ``fill_``
     - +9.5 ps
     - -27.0 ps
     - +8.1 ps
     - -69.3 ps
   * - SS
     - hold
     - ``ret_``
     - +122.7 ps
     - +130.6 ps
     - -11.3 ps
     - -58.0 ps
   * - FF
     - setup
     - ``cmd_``
     - +391.1 ps
     - +325.4 ps
     - +17.7 ps
     - +65.8 ps
   * - FF
     - setup
     - ``ret_``
     - +551.3 ps
     - +535.9 ps
     - +15.8 ps
     - +71.8 ps
   * - FF
     - hold
     - ``cmd_``
     - -7.1 ps
     - -21.5 ps
     - +6.6 ps
     - -46.6 ps
   * - FF
     - hold
     - ``fill_``
     - -30.7 ps
     - -53.3 ps
     - -0.1 ps
     - -48.2 ps
   * - FF
     - hold
     - ``ret_``
     - +35.2 ps
     - +45.0 ps
     - -1.9 ps
     - -31.0 ps

``rst_core_n`` differs by up to 43 ps and the scan ports by up to 63 ps. In
shift the hold figures at the partition ports are those of func except at the
scan ports, the setup slack is larger by the longer period, and the
differences are the same. ``test_mode`` and
``scan_en`` carry no timed path in either mode.

The model reads setup better than flat at 4,524 of the 4,568 ports at SS, by a
median of 35 ps. It also hides hold misses at FF: -7.1 ps at ``cmd_`` against
-21.5 ps flat, and -30.7 ps at ``fill_`` against -53.3 ps. The top's sign-off
reads the partition through this model, so its figures at the partition ports
are optimistic by that much.

Causes
------

The view gives each input a scalar setup and hold constraint, and each output
a clock-to-output table over load alone, all taken at the sharp edges of the
abstract session, which has no driver at the ports and an ideal clock edge at
``clk_core``. In the top the partition pins see real slews. ``fill_data[31]`` of
``u_part3`` is driven over a 105 fF net with a slew of 1,020 ps (the top's
slew misses, erne_l1d:electrical), and flat the partition's first port buffer
then takes 509 ps with the wire, where the model applies its constraint of
-162.9 ps unchanged:

.. code-block:: text

    model   1019.8  343.9 1309.5 ^ u_part3/fill_data[31] (erne_l1d_part)
                   162.9 1664.1   library setup time
                          354.6   slack (MET)
    flat     48.8  509.1 1474.6 ^ u_part3/eco_port_hold_3677771/Y (BUFx2_ASAP7_75t_R)
                   -33.0 1772.3   library setup time
                          229.8   slack (MET)

The clock reaches ``clk_core`` of ``u_part3`` from its root gate with a slew of
222 ps at SS, so the partition's first clock buffer is slower than in the
abstract session and its registers are clocked later than the view assumes.
The median setup difference at SS grows with the slew at the pin:

.. list-table::
   :header-rows: 1

   * - slew at the pin
     - ports
     - median difference
     - largest difference
   * - below 60 ps
     - 818
     - +35.1 ps
     - +85.9 ps
   * - 60 to 120 ps
     - 1,048
     - +27.0 ps
     - +86.8 ps
   * - 120 to 200 ps
     - 1,042
     - +31.7 ps
     - +82.2 ps
   * - 200 to 320 ps
     - 920
     - +44.0 ps
     - +104.2 ps
   * - over 320 ps
     - 740
     - +60.3 ps
     - +124.9 ps

The view also carries no derate. Flat, the 5% derates of the top's constraints
apply to every cell and net inside the partition and 10% to the data macros,
while the model's check arcs are not derated at all. The same check with every
derate set to 1 after the constraints (func only, a diagnostic that is not
committed) lowered the median setup difference at SS from +34.7 to +13.7 ps
at ``cmd_`` and from +41.7 to +21.5 ps at ``fill_``, and left +33.7 ps at
``ret_``; the largest difference fell from +124.9 to +97.8 ps. The rest comes
from the slews.

Tree-stage views
----------------

The top's own sign-off read the partition's tree-stage views. A model session
with those views, on the same top and constraints, gives at SS worst setup
slack of -119.1 ps at ``cmd_`` and +271.7 ps at ``ret_`` (final views -68.2 and
+164.8 ps, flat -129.6 and +137.8 ps), and at FF worst hold of +50.8 ps at
``cmd_`` and +25.9 ps at ``fill_`` (final views -7.1 and -30.7 ps, flat -21.5
and -53.3 ps). The routed partition clocks its registers later than its tree
stage did, so inputs lose about 50 ps of setup and gain as much hold, and
outputs the reverse by about 100 ps. These differences are expected, because
the top was balanced to the tree-stage views.

Bad input
---------

``make checks-bad-views NUM_CORES=2`` links the views with the partition's fast
Liberty view standing as its slow one, and runs the check in func at SS. It
failed as it must, in 2 min 57 s:

.. code-block:: text

    views: func SS ret setup: worst slack model +466.1 ps, flat +137.8 ps; largest
    difference +400.2 ps at u_part3/ret_data[174]; 2048 of 2048 ports over 10 ps
    views: FAIL erne_l1d with the Liberty view of erne_l1d_part against flat, largest
    difference (model minus flat) +400.2 ps (u_part3/ret_data[174], setup in func at SS),
    8467 of 9136 port checks over 10 ps

Flat timing
-----------

The check shares its loading of the flat design with ``scripts/flat_timing.tcl``.
``make check-flat-timing NUM_CORES=2`` on 788ce79 gave the figures listed with
the sign-off configuration again (func setup -251.4 ps at SS, hold -89.6,
-93.2 and -93.5 ps at SS, TT and FF; shift hold -88.5, -93.2 and -93.5 ps) in
13 min 19 s.

Not run
-------

The branch that runs a ``signoff run --only parasitics`` of its own was run
once on the partition, with the folder of sign-off runs pointed at an empty one
(``make views-erne_l1d_part VIEWS_SIGNOFF=...``): 2 min 27 s, and every view the
same as from the full run, SPEF aside from its date. It was not run on the top.
TT was not compared. The views were not written with slews at the ports and at
the clock pin, and the top has not been timed flat for its own sign-off of the
partition ports.
