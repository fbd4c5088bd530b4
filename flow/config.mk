# =============================================================================
# config.mk: ORFS settings of the flow
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The block's own settings
BLOCK ?= prd
include $(PROJECT_DIR)/flow/blocks/$(BLOCK).mk

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM = asap7

DESIGN_FILES := $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/$(DESIGN_JSON)'))['files']))")

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/$(BLOCK_SDC)

# -----------------------------------------------------------------------------
# Macros and corners
# -----------------------------------------------------------------------------

SRAM_DIR = $(PLATFORM_DIR)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(MACRO_MASTER).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/NLDM/$(MACRO_MASTER).lib

# Synthesis maps against the slow corner. The platform default is the fast one.
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The first Vt named here gives the flip-flops and clock buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export MIN_ROW_WIDTH = 14
export TAP_DISTANCE  = 25

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signals on M2 to M7, and M8 and M9 for the grid only
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export TOP_SUPPLY_LAYER      = M9
