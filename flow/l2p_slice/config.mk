# ============================================================================
# config.mk : l2p_slice layout settings
# ============================================================================

export DESIGN_NAME     = l2p_slice
export DESIGN_NICKNAME = l2p_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# The macros have a typical view only, so every corner reads it. The
# typical corner serves the abstract's timing view alone.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDER_MAP_FILE  =

export NUM_CORES       = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline at 63 % of the core for cells after the scan swap and macros.
export DIE_AREA             = 0 0 244.296 135.000
export CORE_AREA            = 2.16 2.16 242.136 132.840

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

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
export PLACE_DENSITY         = 0.65

include $(dir $(DESIGN_CONFIG))../common/stages.mk
