# Settings of the clock tree stage and later (flow/config.mk includes this file).

# clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/clock_after.tcl
# Margins over the flow's estimates. The hold margin is measured (runs/022_release_1_1.rst,
# runs/probes/margin): each endpoint's hold slack at FF on the clock tree database, on the
# placement estimates that its repair reads, against the same endpoint on the final database
# with extracted parasitics. Of the endpoints under 30 ps at the tree, where the margin
# decides, routing took at most 11.1 ps on run 018's databases (0.1% of them more than 5.8 ps)
# and 9.6 ps with the chains stitched by clock group. 15 ps covers the worst with 3.9 ps to
# spare, about the 4 ps that the ECO stage keeps at FF, which a block leaves for flat timing
# at the top. The ECO stage only swaps flavours and cannot slow a path that has no logic cell,
# such as a register's QN into the next one's SI, so the margin is not set below that change.
# Endpoints with more slack at the tree lost up to 36 ps where the estimate overstates a long
# wire (a scan input port's wire to its chain's first register, 41 ps estimated and 21 ps
# extracted); the repair at global route catches those, and no endpoint came under 7.8 ps at
# FF. Setup: after routing, extraction read up to 1.8 ps worse than the global-route estimate.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 5
# The tree builder grows only below the clock gates and the ungated buffers that
# flow/clock_trunk.tcl hangs on the trunk's taps, of SLVT buffers, which are about 15% faster
# than LVT ones. The root keeps no non-default rule, because repair after the tree can stop
# on it (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL -apply_ndr none

# global routing
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_after.tcl

# ECO trial on the routed database, slack margins in ps over the extracted parasitics
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN  = 4
