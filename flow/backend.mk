# ============================================================================
# backend.mk  Clock tree, routing and final settings, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The hook runs before the tree (SRAM and forwarded-clock pins taken off)
# and after it (pins hung back, SDC read with the tree built, repair).
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RXDSP_SDC              = $(PROJECT_ROOT)/constraints/rxdsp_flow.sdc

# One buffer cell for every level of all three trees. The cluster size is
# the one the tree builder picks for clk_rx. Left to choose, it took 10 for
# the divided trees, a level deeper than at 30.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -buf_list $(CTS_BUFFER) -root_buf $(CTS_BUFFER) -apply_ndr root_only

# Latest clock arrival (ps, slow corner, as predicted for the routed design)
# that leaf-net delays give the clk_rx crossing flops: the insertion limit
# of 350 ps less 5. The skew limit above the earliest clk_rx sink usually
# binds first (cts_balance.tcl).
export CTS_CROSSING_LATE = 345

# Delay of one leaf-net buffer at the crossing flops (ps, slow corner, as
# measured in the tree stage of runs 9 and 10)
export CTS_DELAY_STEP = 29

# Largest distance (um) between the divided crossing groups that share one
# early region buffer
export CTS_EARLY_REGION = 40

# Hold is repaired with both corners loaded, which already overstates the
# fast corner's crossings into the divided clocks, so the margin is small.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7, so the PLL keep-out blockage covers every
# routing layer. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER            = M2
export MAX_ROUTING_LAYER            = M7
export PRE_GLOBAL_ROUTE_TCL         = $(PROJECT_ROOT)/flow/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
