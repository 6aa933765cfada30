Top of the port-buffer and tree flow: tree stage
=================================================

The flow of e28e50d and its fixes (a kept buffer at every port, the slew limit
and setup repair at global route, a tree of 30 um clusters with buffers every
40 um) was run on the top of the frozen RTL from placement on, with the
floorplan and global placement of c2b306e (their inputs unchanged, stages up
to date), in a worktree of each commit named, ``make flow-erne_l1d-grt
NUM_CORES=8`` (the tree stage at 4 threads in the first attempts). No run of
this flow has reached global route yet. The data macros have a typical view
only, so every figure through them is an estimate.

Placement
---------

The placement stage buffered 1,698 inputs and 925 outputs at their pins and
found every port net meeting only its buffer (``resize: 0 ports meet
anything but their buffer``). Its setup repair (margin 80 ps, ideal clocks)
ended at +27.3 ps with 599 endpoints under the margin, against +43.6 ps and
265 on c2b306e: the buffer at each input with up to four loads and at each
output costs the ports' paths about one buffer delay.

Attempts and what stopped them
------------------------------

.. list-table::
   :header-rows: 1

   * - commit (tree)
     - what stopped the stage
     - fix
   * - e28e50d with the port nets dont_touch (clusters 30 um, and a trial of
       clusters of ten within 20 um)
     - setup repair after the tree: ODB-0373, a connection to the kept net
       req_ready, then req_addr[511]
     - only the buffers are kept, not the ports' nets (5c3570a)
   * - 5c3570a
     - the tree stage's hold repair: RSZ-3009 on l2req_credit, whose net
       meets only its kept buffer
     - the hold repair leaves the ports' nets alone too, and a repair that
       stops no longer stops the stage (2307d14)
   * - 2307d14
     - before the hold repair: STA-0100, get_nets -of_objects given a port
     - the nets are found from the buffers' pins, checked in a session of its
       own on the placed database (3,396 nets found and kept, then freed)
       (ae7bd42)

Tree stage figures before the stop
----------------------------------

On 2307d14 the tree stage's setup repair (flow's corners, placement
parasitics, unbounded) ran 81 minutes (4,868 s) and ended at -41.5 ps with
34 endpoints short (TNS -0.44 ns), the request inputs to the pair compares
worst; on c2b306e it ended at -40.2 ps with 52 endpoints. The input chains
took 1,807, 1,555, 249 and 1 delay cells in their four rounds. The mean
arrival of clk_core at SS after the tree was 716 to 717 ps in every attempt
(731.8 ps on c2b306e). Whether the smaller clusters and the buffers every
40 um shorten the tree's long nets as routed is to be read at global route,
with its parasitics, as on c2b306e (runs record Sign-off of the routed top of
c2b306e before its repair stage).
