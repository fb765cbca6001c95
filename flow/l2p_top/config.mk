# ============================================================================
# config.mk : l2p_top layout settings
# ============================================================================

export DESIGN_NAME     = l2p_top
export DESIGN_NICKNAME = l2p_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

# The slices come in as the routed slice's views, one timing view a
# corner, and its GDS is merged into the top's.
export SLICE_VIEWS_DIR = $(WORK_HOME)/../l2p_slice/views
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS_DIR)/l2p_slice_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS_DIR)/l2p_slice.lef
export ADDITIONAL_GDS  = $(SLICE_VIEWS_DIR)/l2p_slice.gds

export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS_DIR)/l2p_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS_DIR)/l2p_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SLICE_VIEWS_DIR)/l2p_slice_typical.lib
export ADDER_MAP_FILE  =

export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four slices in a column with 10 um channels, strips of about 30 um on
# the west and east sides.
export DIE_AREA             = 0 0 308.88 585.36
export CORE_AREA            = 2.16 2.16 306.72 583.20

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

export PRE_FLOORPLAN_TCL    = $(dir $(DESIGN_CONFIG))../common/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(dir $(DESIGN_CONFIG))../common/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(dir $(DESIGN_CONFIG))macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(dir $(DESIGN_CONFIG))pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))../common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))../common/place_repair.tcl
export PLACE_DENSITY         = 0.60
export TNS_END_PERCENT       = 100
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 20

# The port buffer step leaves out ports whose outside the constraints give
# unless both directions are named, and sign-off wants a buffer at each.
export BUFFER_PORTS_ARGS     = -inputs -outputs

# Slew and load are repaired to 80 % of their limits, since sign-off's
# extraction read slews up to 0.369 ns against the 0.32 ns limit on nets
# that the flow had left within it.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree balances each slice's clock pin against the top's registers by
# the insertion delay in the slice's view, so the pin is reached early.
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# so that the port budgets follow the tree.
export PRE_CTS_TCL            = $(dir $(DESIGN_CONFIG))../common/cts_prepare.tcl
export POST_CTS_TCL           = $(dir $(DESIGN_CONFIG))../common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUFFERS            = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {$(CTS_BUFFERS)} $(CTS_TOOL_ARGS)

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis, so the mesh layers get their values first.
export PRE_FINAL_REPORT_TCL   = $(dir $(DESIGN_CONFIG))mesh_rc.tcl
export POST_GLOBAL_ROUTE_TCL  = $(dir $(DESIGN_CONFIG))../common/grt_repair.tcl
export SKIP_REPORT_METRICS    = 1
