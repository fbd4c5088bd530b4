# =============================================================================
# config.mk: ORFS settings of the prd block
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = prd
export DESIGN_NICKNAME = prd
export PLATFORM        = asap7

DESIGN_FILES := $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/func.sdc

# -----------------------------------------------------------------------------
# Macros and corners
# -----------------------------------------------------------------------------

SRAM_DIR = $(PLATFORM_DIR)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib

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
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The largest inferred array is a sequence table of the DMRS generator
# (5,632 bits), a constant that maps to logic, not a memory.
export SYNTH_MEMORY_MAX_BITS   = 8192

# The stock adder map (FAx1, HAxp5) and the coarse ABC pass leave the
# multipliers far short of 1 ns at this size, so both are turned off.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# The first Vt named here gives the flip-flops and clock buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from 53% starting utilization. The
# stage snaps it to the site and row grid and fails if the snapped die
# exceeds the specification's die area goal.
export DIE_WIDTH         = 341.8
export DIE_HEIGHT        = 170.9
export DIE_AREA_GOAL     = 58421
export CORE_MARGIN       = 2.16
export START_UTILIZATION = 53
export SRAM_CHANNEL_USE  = 0.6
export MIN_ROW_WIDTH     = 14
export MACRO_HALO        = 2.16
export TAP_DISTANCE      = 25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8
export PDN_M8_WIDTH = 1.6
export PDN_M8_PITCH = 8.0
export PDN_M9_WIDTH = 1.6
export PDN_M9_PITCH = 8.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The placement setup margin (PLACE_SETUP_MARGIN_PS) comes from the
# technology set-up in build/tech/tech.mk.
export PLACE_DENSITY = 0.62

# -----------------------------------------------------------------------------
# Clock model before the tree
# -----------------------------------------------------------------------------

# A clock gate's CLK pin leads the registers behind it by its leaf subtree.
# The tree builder gives each gated net a root buffer and a leaf level.
# Cell delays at SS with the late derate, from run 012's tree for a gate of
# 32 registers (the median fanout of its 198 gates that drive registers):
#
#   ICGx1 CLK to GCLK, into the root buffer         30 to 36 ps
#   root buffer BUFx24, into the leaf buffers       30 ps
#   leaf buffer BUFx24 or BUFx12, 8 to 16 flops     26 to 34 ps
#   leaf wire and spread across the leaf nets       about 10 ps
#
# The sum is about 100 ps. Run 012 measured 104 ps from a gate's CLK pin to
# the mean arrival at its registers (median of 198 gates, 94 to 156 ps).
export CLOCK_GATE_LEAD_PS = 100

# The tree stage taps each SRAM this far ahead of its lane registers
export SRAM_CLOCK_LEAD_PS = 60

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export TOP_SUPPLY_LAYER      = M9
