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

# The slices come in as the placed slice's abstract, one view a corner.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(WORK_HOME)/../l2p_slice/abstract/l2p_slice_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(WORK_HOME)/../l2p_slice/abstract/l2p_slice.lef

export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(WORK_HOME)/../l2p_slice/abstract/l2p_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(WORK_HOME)/../l2p_slice/abstract/l2p_slice_fast.lib
export ADDER_MAP_FILE  =

export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four slices in a column with 10 um channels, strips of about 30 um on
# the west and east sides.
export DIE_AREA             = 0 0 308.88 568.08
export CORE_AREA            = 2.16 2.16 306.72 565.92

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
export HOLD_SLACK_MARGIN     = 10
