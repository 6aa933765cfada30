Partition sign-off on fa8628b
=============================

The partition was signed off after the removal of its unread ``cmd_release``
input (e74bdf1) and a change to the repair on its routed database. The run
was made in a clean worktree of commit fa8628b:

.. code-block:: text

    signoff run signoff/erne_l1d_part.toml -j 4 --record --out build/signoff/erne_l1d_part
    SIGNOFF PASS erne_l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its layout is the partition of e74bdf1 (flow through detailed route,
``make signoff-part NUM_CORES=6``), repaired by the eco stage of ccfa415.

Slew
----

The first sign-off of e74bdf1's layout failed on two items besides the
``cmd_release`` row, which was then removed:

.. code-block:: text

    fail slew/func/SS: 2 pins over; worst ret_data[115]$_SDFF_PN0_/SE 0.3202 ns (at most 0.32)

The repair on the routed database buffers only the nets that its own timing
finds over the library's 320 ps, and the router then moved these two scan
enable pins 0.2 ps over it. The repair was given a limit of 300 ps
(``ECO_SLEW_LIMIT``). Its first run put a BUFx4 after the BUFx5 that drives
the scan enable net, and sign-off then found 21 pins over, the worst at
344.7 ps. A net that a buffer drives now gets a stronger driver instead
(``ECO_SLEW_DRIVER``, BUFx12f), and the run above passed electrical, 13 of 13
items.

The other item was ``record``: the bench's ``ack_writes_max`` figure was 53
against the 37 recorded, after the shootdown test was lengthened (Erne-L1D
verification, section Mutants). The run above recorded the new figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - eae1a00, flow 5fe724f
     - fa8628b
   * - verdict
     - OPEN (structure)
     - PASS, 28 checks
   * - setup at SS
     - +37.1 ps
     - +40.4 ps
   * - hold at FF
     - +1.5 ps
     - +2.2 ps
   * - pins over the slew limit at SS
     - 0 (before e74bdf1's route)
     - 0
   * - static IR drop
     - 0.49%
     - 0.32% (2.26 mV, estimate)
   * - power
     - 40.6 mW
     - 40.67 mW (estimate)
   * - cells (synthesis)
     - 15,343
     - 15,343

The data macros have a typical view only, so every path and power figure
through them is an estimate. The stages from the floorplan to the route were
run again on fa8628b's scan scripts and gave byte-identical databases up to
global placement (the same SHA-1 in every stage log), and their stamps were
then recorded; a second worktree rebuilt the partition's stages up to global
route at eight threads before the stage hashes were made independent of the
checkout's path (fa8628b), and those files are not read by sign-off.

Run again on a23eae3
--------------------

After the build machine was replaced, the partition was rebuilt from an empty
build folder in a clean worktree (``make flow-erne_l1d_part-abstract
NUM_CORES=8``, synthesis to abstract in about 90 minutes) and
``signoff run signoff/erne_l1d_part.toml -j 4 --record`` was run on commit
a23eae3, whose partition files are those of fa8628b:

.. code-block:: text

    SIGNOFF PASS erne_l1d_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 26 recorded figures are the same as on fa8628b (setup +40.4 ps at SS, hold
+2.2 ps at FF, power 40.672 mW), so runs/signoff.csv is unchanged.

Run again on 71cbef7
--------------------

The build machine was replaced again. The partition was rebuilt from an empty
build folder in a clean worktree of 71cbef7 (``make
flow-erne_l1d_part-abstract NUM_CORES=8``, synthesis to abstract in about
50 minutes with the tree stage run again after the LVT trial, detailed route
16 of them), and ``signoff run
signoff/erne_l1d_part.toml -j 4`` was run in a second clean worktree of the same
commit on that build (17 minutes):

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of fa8628b and a23eae3 (setup +40.4 ps at SS, hold
+2.2 ps at FF, power 40.672 mW, 12,792 timed endpoints), so runs/signoff.csv
is unchanged. A trial of this commit's parent with the tree on LVT buffers
(5e1dbb3) is in the top's record of the same day (runs/top-tree-lvt.rst).

Run again on ff991aa
--------------------

The build machine was replaced again, with an empty build folder. The
partition was rebuilt in the main checkout at commit ff991aa (``make
flow-erne_l1d_part-abstract NUM_CORES=10``, synthesis to abstract in 38
minutes: detailed route 15 minutes, one violation left after its first
iterations and none at its end; 1,738 hold buffers after the tree) and
``signoff run signoff/erne_l1d_part.toml -j 4 --out build/signoff/erne_l1d_part``
was run in the same clean checkout (771 s):

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of fa8628b, a23eae3 and 71cbef7 (setup +40.4 ps at SS,
hold +2.2 ps at FF, power 40.672 mW, 12,792 timed endpoints, die 14,179 um2),
so runs/signoff.csv is unchanged; the partition's flow and RTL files are those
of 2c633fd.

Run again on a47a84a
--------------------

On the same build folder as ff991aa's (the partition's flow and RTL files
unchanged, every stage up to date by its content stamps),
``signoff run signoff/erne_l1d_part.toml -j 4 --out build/signoff/erne_l1d_part``
in a clean worktree of a47a84a, beside the top's detailed route:

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (setup 40.434 ps, hold 2.246 ps, 40.672 mW, 12,792
timed endpoints).

Run again on 00af0b0
--------------------

The build machine had been replaced, so the partition was rebuilt from an
empty build folder (``make flow-erne_l1d_part-abstract NUM_CORES=8``, 52
minutes from synthesis to the views, with f227a05's and 80c16dd's repair
stage) and signed off on 00af0b0, whose partition files are unchanged since
then (``signoff run signoff/erne_l1d_part.toml -j 4 --out
build/signoff/erne_l1d_part``, 22 minutes):

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (setup 40.434 ps, hold 2.246 ps, 40.672 mW, 12,792
timed endpoints). The later commits of this round change only the top's RTL.

Run again on 2e29801
--------------------

2e29801 changed the repair stage's threshold voltage script, an input of the
partition's repair stage, so that stage and the views ran again
(``make flow-erne_l1d_part-abstract NUM_CORES=8``, beside the top's detailed
route). With its default step (RVT to LVT) the stage gave the same database,
netlist, LEF and Liberty views byte for byte, the GDS the same apart from its
library and structure dates, and the SPEF apart from its date line. The
sign-off was run on that GDS in a clean worktree of 2e29801
(``signoff run signoff/erne_l1d_part.toml -j 3``, 22 minutes):

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (setup 40.434 ps, hold 2.246 ps, 40.672 mW, 12,792
timed endpoints).

Rebuilt and signed off on 9ae25b6 and 7bb4890
---------------------------------------------

The build machine was replaced, so the partition was built again from an
empty build folder (``make flow-erne_l1d_part-abstract NUM_CORES=10``, 36
minutes from synthesis to the views; detailed route 15 min 19 s, no
violation after its fifth pass). 9ae25b6 changed only the count of the
repair stage's threshold voltage step (one entry per cell); that step
swapped 2 cells from RVT to LVT, taking the one path under its 5 ps margin
(``ret_data[489]``, -3.7 ps in the flow's timing) to +28.8 ps. The sign-off
was run in a clean worktree of 9ae25b6 on that build (``signoff run
signoff/erne_l1d_part.toml -j 3``, 17 minutes, beside the top's tree stage):

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as before (setup 40.434 ps, hold 2.246 ps, 40.672 mW,
12,792 timed endpoints).

7bb4890 changed the threshold voltage step again (cells on hold paths given
back their flavour after each round; record Partition repair on the routed
database, section Threshold voltage step: hold given back per round). The
repair stage and the views ran again on the same build (``make
flow-erne_l1d_part-abstract NUM_CORES=10``, 11 minutes, beside the top's tree
stage): the step swapped the same 2 cells and gave none back, and the
repaired database, netlist, LEF and Liberty views came out the same byte for
byte (the SPEF apart from its date line, the GDS apart from its dates). The
sign-off in a clean worktree of 7bb4890 (``signoff run
signoff/erne_l1d_part.toml -j 3``, 21 minutes):

.. code-block:: text

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS erne_l1d_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures.
