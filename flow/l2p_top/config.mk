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
export PLACE_DENSITY         = 0.60

include $(dir $(DESIGN_CONFIG))../common/stages.mk

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis, so the mesh layers get their values first.
export PRE_FINAL_REPORT_TCL   = $(dir $(DESIGN_CONFIG))mesh_rc.tcl
