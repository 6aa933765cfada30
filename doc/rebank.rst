Erne-L1D rebank note
====================

Erne-L1D keeps its 64 KB data array in the data partition ``erne_l1d_part``,
which is placed four times as ``u_part0`` to ``u_part3``. Each copy holds one
32-byte sector column of every line, 512 sectors or 16 KB. The chip plan
counted 16 ``fakeram_256x128`` macros for this array, four in each partition.
The memory release withdraws that shape. Each partition now holds eight
``fakeram_256x64`` macros, 32 in all, with the same capacity and the same hit
latency of 10 cycles. The macro read, its row mux and the capture register
still fit in one cycle, from edge 6 to edge 7 of the load pipeline.

No level is signed off. The partition's layout of RTL eae1a00 passes every
sign-off check that applies to it but one, the unread input ``cmd_release``.
Commit e74bdf1 removes that input at both levels, and no layout has been made
from it yet. The top's figures come from the routed top of RTL 49766a3, which
is being rebuilt. The runs that the figures come from are listed in the section
Runs. The data macros have a typical Liberty view only (0.70 V, 25 C), so every
timing and power figure through them is an estimate, at every corner.

Withdrawn shape
---------------

The ASAP7 platform of OpenROAD-flow-scripts holds three views of
``fakeram_256x128``: its LEF (16.72 by 84 um), its typical Liberty view and its
Verilog model. No other file of the installed platform names it.

The flow never reads the installed platform. ``make flow-kit`` runs
``flow/kit/make_platform.sh``, which copies the platform into
``build/kit/asap7`` and drops the withdrawn shape on the way:

1. Every file whose name contains ``fakeram_256x128`` is left out of the copy.
2. Every line that names the shape is deleted from the copied text files, so
   no configuration or map file can refer to it.
3. Every compressed file of the copy is searched, and the script stops if one
   names the shape.
4. The script stops if the name is still found in any file name or text file
   of the copy.

Every flow stage then reads the copy (``PLATFORM_DIR``), and the synthesis
stage writes the views that it used into ``views.txt`` beside each level's
results. The stage is redone only when the script or the installed platform
changes.

Organization
------------

.. list-table::
   :header-rows: 1

   * - item
     - chip plan
     - rebank
   * - macro
     - ``fakeram_256x128``
     - ``fakeram_256x64``
   * - words by bits
     - 256 by 128
     - 256 by 64
   * - size
     - 16.72 by 84 um
     - 16.72 by 42 um
   * - data macros in a partition
     - 4
     - 8, in 2 rows of 4 slices
   * - data macros in the block
     - 16
     - 32
   * - all macros in the block, with the 16 tag macros
     - 32
     - 48

A partition's eight macros form two rows of four slices. Slice ``k`` holds
bytes ``8k`` to ``8k+7`` of the sector, and a row holds all 32 bytes of 256
sectors.

.. list-table:: Data array addressing in a partition
   :header-rows: 1

   * - field
     - bits
     - partition port
   * - row
     - ``set[0]``
     - ``cmd_row``
   * - macro address
     - ``{set[6:1], way[1:0]}``
     - ``cmd_addr[7:0]``
   * - slice
     - byte ``[4:3]`` of the sector
     - none, the slices of a row share the address

The row is ``set[0]`` because the issue stage knows it from the virtual address
at edge 2. A row chosen by a way bit would be known only after the compare at
edge 4, too late for the issue stage to keep a read or a fill out of a store's
write-back cycle. Each row has its own address and write data. A store's
write-back in one row and a read or a fill in the other row can therefore fall
in the same cycle. A macro is enabled only in a cycle in which it is read or
written, and its write enable is set only for the slices that are written.

The macros are named ``u_bank.g_row[r].g_slice[k].u_sram.u_macro`` and are
instantiated only through the wrapper ``sram_256x64``. The Erne-L1D
specification (sections Memories and Data partition) gives the commands and
the store merge.

Placement
---------

The eight macros form one block against the partition's outer edge, which is
the east edge of the LEF as drawn. Each slice is one column with row 0 below
row 1, and the rows are 2.16 um apart. Slices 0 and 1 form the west pair and
slices 2 and 3 the east pair. The left column of each pair is mirrored (MY), so
that both columns turn their pins toward a 12 um channel between them. The row
muxes and the capture register are meant to stand in those channels. The script
is ``flow/erne_l1d_part/macros.tcl``.

.. list-table:: Macro origins in the final partition layout (partition layout run)
   :header-rows: 1

   * - slice
     - x
     - row 0, y
     - row 1, y
     - orientation
   * - 0
     - 10.208 um
     - 23.760 um
     - 67.920 um
     - MY
   * - 1
     - 38.928 um
     - 23.760 um
     - 67.920 um
     - R0
   * - 2
     - 55.648 um
     - 23.760 um
     - 67.920 um
     - MY
   * - 3
     - 84.368 um
     - 23.760 um
     - 67.920 um
     - R0

The block spans 90.88 by 86.16 um of the 102.168 by 138.78 um outline. The
channels lie at x = 26.928 to 38.928 um and 72.368 to 84.368 um. The
partition's pins are on its west edge (x = 0), where the return registers
stand.

A macro's 64 outputs lie along 18.2 um of its channel-facing edge. The two
outputs that the row mux joins for one bit belong to the two macros of one
column, so they are 44.16 um apart. Each slice's 64 bits then go to its
quarter of the 256-bit capture register. The placer put 161 of the 256
capture flops in the two channels, 76 north of the macro block, 18 in the strip
between the block and the pin edge and one south of the block. Measured in the
final layout's placement, from the farther of a bit's two macro outputs to its
capture flop along x and y, the read spreads up to 109.2 um (66.3 um on average
over the 256 bits). This is a placement distance and not a routed length.

Data read timing
----------------

A command is registered beside the partition's pins at edge 5. The macros of
the row sample address, enables and write data at edge 6. The read data leaves
the macro, passes the row mux and is taken by the capture register at edge 7.
The row selects and the fill entry's select are registered at edge 6, so only
the mux follows the macro. The mux is two gates deep. In the final netlist 199
of the 256 capture bits take this form:

.. code-block:: text

   rd_out of row 0 and of row 1   INVx1 beside each macro pin
   OA222x2                        both rows' bits with their row selects, and one fill entry's bit
   NAND2x1                        with an OA22x2 of the other fill entries' bits
   capture_data[k]                SDFHx1

The other 57 bits have further cells on the way. The macro's clock to
``rd_out`` is 218 ps in its typical view. The constraints derate the view by
10% either way, because it covers one corner only, so the read is timed at
240 ps for setup and 196 ps for hold at every corner.

The partition's sign-off times every endpoint at SS (0.63 V, 100 C), TT and
FF in both modes, with extracted parasitics, 5% OCV and the uncertainties of the
specification (30 ps for setup, 8 ps for hold). Its tables keep one line for
each endpoint, with the worst path's startpoint. The figures below are the
functional mode's (partition sign-off run). All of them are estimates, because
the paths start or end at a macro.

.. list-table:: Slack at the data array, functional mode
   :header-rows: 1

   * - endpoints
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - macro address, 64 pins
     - +357.6 ps
     - +614.4 ps
     - +108.5 ps
     - +13.8 ps
   * - macro enable, 8 pins
     - +340.0 ps
     - +570.7 ps
     - +128.6 ps
     - +20.5 ps
   * - macro write enable, 8 pins
     - +306.8 ps
     - +594.6 ps
     - +153.6 ps
     - +27.4 ps
   * - macro write data, 512 pins
     - +57.2 ps
     - +445.4 ps
     - +71.4 ps
     - +7.8 ps
   * - capture register, 256 bits, worst path of any start
     - +193.2 ps
     - +498.2 ps
     - +51.2 ps
     - +7.0 ps
   * - capture register bits whose worst path starts at a macro
     - 18 bits, +399.6 to +478.2 ps
     - 179 bits, +558.5 to +662.1 ps
     - none
     - none

The capture register's worst setup path starts at ``read_return_select``, the
register that selects the fill entry's data, and not at a macro. Sign-off keeps
only the worst path of each endpoint. The macro's own path to the 238 bits
whose worst path starts elsewhere (77 at FF) is therefore not reported, and its
slack is known only to be no less than that endpoint's worst, so at least
+193.2 ps at SS. The lines of the partition's timing table for the two kinds of
endpoint:

.. code-block:: text

   slack  max  setup  0  0.193209  capture_data[246]$_DFF_P_/D  read_return_select[1]$_DFF_P_/QN
   slack  max  setup  0  0.399591  capture_data[22]$_DFF_P_/D   u_bank.g_row[0].g_slice[0].u_sram.u_macro/rd_out[22]

No capture bit's worst hold path starts at a macro. The least hold slack at the
capture register, +7.0 ps at FF, comes from the fill entry. The entry's
registers are clocked through their own clock gate at 168.9 ps, and the
capture flop at 216.1 ps:

.. code-block:: text

   Startpoint: u_buffer.g_entry[1].data[14]$_DFF_P_
   Endpoint: capture_data[14]$_DFF_P_
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
        1    2.4509    0.0175    0.0145    0.0758 ^ u_buffer.g_entry[1].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                       0.0138    0.0026    0.1689 ^ u_buffer.g_entry[1].data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        3    1.9527    0.0207    0.0403    0.2093 ^ u_buffer.g_entry[1].data[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1    0.7643    0.0060    0.0160    0.2253 ^ _15328_/Y (OA22x2_ASAP7_75t_R)
        1    2.2474    0.0133    0.0080    0.2332 v _15329_/Y (NAND2x1_ASAP7_75t_R)
                       0.0135    0.0007    0.2340 v capture_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                           0.2340   data arrival time

                       0.0153    0.0015    0.2161 ^ capture_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2241   clock uncertainty
                                 0.0028    0.2269   library hold time
                                           0.0070   slack (MET)

The least setup slack at a macro input, +57.2 ps at SS, is on the write data,
from ``command_valid`` through the write data select. The capture flops are
clocked at 299.8 to 379.4 ps at SS and 159.8 to 231.0 ps at FF. In the routed
partition before its repair the macros' clocks arrived at 334 to 389 ps at SS
(partition route run).

Hit latency and rates
---------------------

The testbench counts the hit latency at the ports, from the edge that accepts
a request to the edge at which the load-store unit takes its last return beat
(Erne-L1D verification, section Runs). ``test=workload`` prints it as
``hit_latency_cycles``, the largest over 512 hit loads offered in consecutive
cycles, and fails above 10 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - top sign-off (RTL 49766a3)
     - partition sign-off (RTL 894282f)
   * - ``hit_latency_cycles``
     - at most 10
     - 10
     - 10
   * - ``request_rate_pct``, 16-lane loads with sectors in distinct banks
     - 100
     - 100
     - 100
   * - ``fill_rate_pct``, 32-byte fills over the four columns
     - 100
     - 100
     - 100
   * - ``single_column_fill_rate_pct``
     - at least 33
     - 37
     - 37
   * - ``credit_loop_cycles``, with the testbench's L2
     - at most 12
     - 8
     - 8
   * - ``store_rate_pct``
     - none
     - 40
     - 40

The bench runs on the RTL. The same twelve runs pass on the synthesized and on
the final netlists in sign-off's gate-level check, in both runs above, and the
workload run fails there as on the RTL if a hit takes more than 10 cycles. The
runs have not been made on the RTL of e74bdf1, which removes ``cmd_release``.

Area, macro count and power
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - chip plan
     - rebank
     - run
   * - data macro area, one partition
     - 5,618 um2 (4 of 16.72 by 84 um)
     - 5,618 um2 (8 of 16.72 by 42 um)
     - LEF sizes
   * - data macro area, block
     - 22,472 um2
     - 22,472 um2
     - LEF sizes
   * - data macros, block
     - 16
     - 32
     - partition layout
   * - partition outline
     - not laid out
     - 102.168 by 138.78 um, 14,179 um2
     - partition sign-off
   * - standard cells, one partition
     - not laid out
     - 2,484 um2, 19,599 placed cells
     - partition sign-off
   * - data macro power, one partition, workload at TT (estimate)
     - not measured
     - 36.70 mW
     - partition sign-off
   * - partition power, workload at TT (estimate)
     - not measured
     - 40.62 mW
     - partition sign-off
   * - data macro power, block (estimate)
     - not measured
     - 146.8 mW, four partitions
     - partition sign-off

Sign-off counts each data macro as its typical Liberty view gives it (about
1.59 mW on the workload, 1.45 mW of it internal power) plus the 3.0 mW that
the configuration names for an active ``fakeram_256x64``. Both figures are
estimates. The old organization was never synthesized or laid out, so no
power was measured for it. The kit's typical views give both shapes the same
leakage (128.9 uW) and the same internal power tables. By those views alone,
the array's macro leakage goes from 2.06 mW for 16 macros to 4.12 mW for 32.

Zero instances of the withdrawn shape
-------------------------------------

``scripts/check_withdrawn.sh`` searches the folders that it is given for the
name ``fakeram_256x128`` in every netlist (``.v``), Yosys netlist
(``.rtlil``), database (``.odb``), DEF, LEF, Liberty view, GDS stream and list
of views (``views.txt``). It fails on a missing folder, on a folder with none
of these files, and on any file that names the shape. The flow runs it on the
level's build folder after synthesis, the floorplan, placement, the final
stage and the repair on the routed database, and after the top's quick
synthesis. ``make check-withdrawn`` runs it on both levels' build and sign-off
folders.

.. list-table::
   :header-rows: 1

   * - run
     - folders
     - result
   * - ``make check-withdrawn`` on the routed levels (flow cc3fc4d, run record Top route)
     - build and sign-off folders of both levels
     - ``check_withdrawn: 143 files, none names fakeram_256x128``
   * - final stage of the top (same flow run)
     - the top's build folder
     - ``check_withdrawn: 28 files, none names fakeram_256x128``
   * - final stage and repair of the partition, rebuilt from a clean build (same record)
     - the partition's build folder
     - ``check_withdrawn: 32 files`` after the final stage and ``39 files`` after the repair, none names ``fakeram_256x128``

Its two bad inputs are run by ``make flow-checks-bad``, which requires both to
fail: ``tests/cases/flow_withdrawn/erne_l1d_part.v``, a netlist that
instantiates the shape, and a GDS stream with a cell of that name that the
target writes with KLayout. ``make flow-checks-bad`` is not part of ``make
test`` or ``make checks``, and no log of a run of it is kept. The script does
not search SPEF, SDC or compressed files. The kit set-up searches its own
copy, compressed files included.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - record
     - commit
   * - partition layout
     - flow to GDS and repair on the routed database, final views
     - Partition repair on the routed database
     - RTL eae1a00, flow 5fe724f
   * - partition route
     - flow to GDS before the repair
     - Partition to GDS
     - RTL eae1a00
   * - partition sign-off
     - ``signoff run signoff/erne_l1d_part.toml`` on the partition layout, run again after the store buffer and shootdown changes (26 passed, structure open)
     - Partition repair on the routed database
     - figures recorded at 5fe724f and 79f4551, bench on RTL 894282f
   * - top sign-off
     - ``signoff run signoff/erne_l1d.toml`` on the routed top, full run
     - Top sign-off
     - RTL 49766a3, flow cc3fc4d, figures recorded at 79f4551

Not measured
------------

- The slack of the macro's own read path to the capture bits whose worst path
  starts elsewhere.
- The routed length of the read nets. The spread above is a placement
  distance.
- Any figure of the chip plan's organization on ``fakeram_256x128``, which was
  never built.
- The data array's power on a view of the slow or fast corner, which the
  release does not provide.
- The hit latency and rates on the RTL of e74bdf1, and the data read timing of
  a partition laid out from it.
