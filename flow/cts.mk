# Clock tree settings
# cts_pre.tcl takes the macro clock pins off the clock nets, cts_post.tcl hangs
# them on the register tree, reads the constraints again against the tree and
# repairs timing.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# BUFx12 drives the trunk. cts_post.tcl balances the gated branches.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DSTC_FLOW_SDC = $(SDC_FILE)

# Timing corners
# Setup is repaired at SS and hold at both corners. The macros have only a
# typical view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Sign-off's extracted hold at FF came out 11 ps under the flow's estimate
# with a margin of 15, on registers of a gated branch with a 140 ps clock
# slew. A margin of 20 put 9,928 endpoints under repair and added 10,903
# buffers, most of them on scan links within one leaf, so the margin stays 15.
export HOLD_SLACK_MARGIN = 15

# Electrical limits
# cts_post.tcl and grt_pre.tcl set them before each repair_design, in ps. The
# Liberty limit is 320 ps, and extraction adds to the global-route estimate.
export DSTC_MAX_FANOUT = 32
export DSTC_MAX_TRANSITION = 250

# Reports
# stage_report.tcl writes each stage's summary by corner. The flow's own metric
# reports take minutes a stage at two corners, so they are left out.
export SKIP_REPORT_METRICS = 1
