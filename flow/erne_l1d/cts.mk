# clock tree
# SRAM clock pins are hung on the register tree once it is built, each on a
# buffer of its own, as in the partition, and the port budgets follow the tree,
# so the constraints are read again after that and repair runs last. Joined to
# a leaf net directly, all 16 tag macros went onto one leaf (232 fF), whose
# 1.15 ns slew clocked them 512 ps after the leaf's registers. The top's own
# script also gives the root gates a stronger cell, and moves each root gate's
# tree by an offset of its own, so that the trees' trunks do not share tracks.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/erne_l1d/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/erne_l1d/post_cts.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export FLOW_SDC_FILE = $(PROJECT_ROOT)/flow/constraints/erne_l1d_flow.sdc
export HOLD_SLACK_MARGIN = 10

# Setup after the tree is repaired over every failing endpoint, with no bound.
# Placed to a margin of 80 ps, 964 endpoints missed after the tree of 84e62d6;
# the repair took 27 minutes and left 368 (TNS -6.8 ns), where the earlier bound
# of the worst path's 300 moves left 998 (TNS -31 ns) in two minutes.
export FLOW_REPAIR_ARGS =
# Hold repair after the tree runs in a call of its own, unbounded, with the
# hold buffers allowed (flow/erne_l1d/post_cts.tcl). Every data macro input
# needs about 50 ps of hold at every corner, so it may take more buffers than
# the resizer's default share.
export FLOW_HOLD_REPAIR_ARGS = -max_buffer_percent 40
export HOLD_BUFFER_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The stage reports of the top took longer than its tree after the first
# attempts, and the final report still runs.
export SKIP_REPORT_METRICS = 1

# The tree builder picked BUFx24 of the first threshold voltage (RVT). At SS the
# LVT buffer drives the same load about 23% faster (52 against 68 ps into 60 fF),
# and the derates take a share of every diverged clock path, so the tree is built
# of LVT buffers. About 2,000 of them add some 30 uW of leakage at TT.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_L

# tree shape
# On the routed top of c2b306e the tree builder's H-tree for the registers on
# no inferred gate (clk_core_regs) stopped at ten sink clusters a region of
# 69 x 71 um and joined them from one BUFx24 over a 292.7 um route: the far
# leaf's input came 156.3 ps after the driver in sign-off's extraction against
# 43.4 ps estimated, and u_config's registers 190 ps late, which gave hold
# -117.9 ps at FF, port skew 112.5 ps at SS and a 94 ps clock slew at TT
# (runs/top-signoff-2.rst). Smaller sink clusters make more of the H-tree's
# levels, and buffers along its wires every 40 um keep each net short. (A
# trial with clusters of at most ten sinks within 20 um stopped in its setup
# repair on a port net kept dont_touch, and was not repeated.)
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 40

# long clock nets (flow/erne_l1d/split_clocks.tcl)
# Each clock net with a sink more than 45 um from its driver is split into
# groups of sinks within 15 um, each driven through one buffer for every 40 um
# to the farthest group, and the other nets below the same parent take the same
# stages.
export CLOCK_SPLIT_DISTANCE = 45
export CLOCK_SPLIT_RADIUS = 15
export CLOCK_SPLIT_STEP = 40
export CLOCK_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_SPLIT_SIBLINGS = 1
