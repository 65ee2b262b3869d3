# pulse_sequencer clock tree, routing and finishing

# Clock tree
# clock_trunk.tcl builds the core clock trunk and names the nets that get
# local trees. Repair runs in post_cts.tcl, once the SDC has been read again
# against the tree; SDC_FILE is unset by then, so the path is passed here.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(FLOW_DIR)/constraints/flow.sdc

# Setup repair after the tree works on every failing endpoint. At 10 % it
# took one of six gate enable endpoints and left -46 ps at SS.
export CTS_TNS_END_PERCENT    = 100
export CTS_REPAIR_PASSES      = 20

# A sink farther than this (um, Manhattan) from its leaf buffer moves to a
# nearer leaf of its tree
export CTS_SINK_DISTANCE      = 40

# Branch balancing
export CTS_DELAY_BUFFER       = BUFx4f_ASAP7_75t_SL
export CTS_BALANCE_STEP       = 12
export CTS_BALANCE_ROUNDS     = 8

# Reports
# The stock metrics reports take several minutes a stage at this size, and
# the project's own reports cover what they show.
export SKIP_REPORT_METRICS = 1

# Detailed routing
# The router stops after 20 iterations with what it has left, so that a
# marker it cannot remove shows up in the routing check rather than keeping
# the run going for hours.
export DETAILED_ROUTE_END_ITERATION = 20

# Timing ECO on the routed design
# The flow's extraction read 11 ps of setup and 13 ps of hold short on the
# routed design of run C, so the ECO repairs to a margin above that gap.
export ECO_SETUP_MARGIN  = 10
export ECO_HOLD_MARGIN   = 10
export ECO_REPAIR_PASSES = 10
# Sign-off found 24 pins of run C over the 320 ps slew limit at SS, up to
# 379 ps, on nets that the placement estimate had passed.
export ECO_SLEW_MARGIN   = 10
