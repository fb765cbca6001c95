# ============================================================================
# settings.mk : stock-flow settings of the 1.3 runs
# ============================================================================

# The slices' outputs reach the east strip's queues across up to 330 um of
# wire, and the top's first new runs left a few of those paths up to 33 ps
# short, different ones each run. Repair at the top keeps 20 ps in hand,
# and the routed top moves the late paths' cells to a faster threshold
# voltage after the slice clock trim.
V13_TOP_SETTINGS := SETUP_SLACK_MARGIN=20 POST_DETAIL_ROUTE_TCL=$(abspath flow/v1.3/route_vt.tcl)

# The slice's SRAM clock buffers stay at BUFx8, as in the released slice, to
# keep the static drop at the data macros' pins within the slice's share.
V13_SLICE_SETTINGS := POST_CTS_TCL=$(abspath flow/v1.3/cts_repair.tcl)
