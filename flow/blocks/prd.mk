# =============================================================================
# prd.mk: block settings of prd
# =============================================================================

# Every value is plain text, without make references or brackets, because
# the stages read it through the ORFS variable file (vars.tcl), the
# technology generator and scripts/targets.py as well as through make.

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = prd
export DESIGN_NICKNAME = prd

# RTL file list and functional constraints, relative to the project root
DESIGN_JSON = design.json
BLOCK_SDC   = constraints/func.sdc

# Clock ports, each with the SDC clock of the same name. The first is the
# main clock, whose port registers are balanced after the tree.
export CLOCKS = core_clk apb_clk

# Asynchronous reset ports, which carry no function data
export RESET_PORTS = core_rst_n apb_rst_n

# Wrapper modules that stages find by name in the synthesized netlist. The
# first stage of every synchronizer stays off the scan chains.
export SYNC_MODULE       = prd_sync
export RESET_SYNC_MODULE = prd_reset_sync

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 1000

# The largest inferred array is a sequence table of the DMRS generator
# (5,632 bits), a constant that maps to logic, not a memory.
export SYNTH_MEMORY_MAX_BITS = 8192

# The stock adder map (FAx1, HAxp5) and the coarse ABC pass leave the
# multipliers far short of 1 ns at this size, so both are turned off.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# -----------------------------------------------------------------------------
# Stage margins
# -----------------------------------------------------------------------------

# The technology generator checks these against 8% of the period and writes
# them to tech.mk, which the stages read.
#
# Placement times ideal clocks, so its margin holds what the tree brings
# later: leaf skew (30 ps), the 5% derate on the unshared part of about
# 300 ps of insertion (15 ps), detours on the 280 um lane crossings (10 ps)
# and the cells that legalization and hold repair add (15 ps), 70 ps in
# all. Run 014 measured more: skew between gated branches of a lane, which
# ideal clocks do not show, left 114 of the 1,000 worst sign-off endpoints
# optimistic at placement with 70 ps, and 41 with the same slacks at 80 ps
# (runs/correlation.rst, section 6.2). The margin is therefore 80 ps, the
# most that the specification allows (8%). After the tree only the wire
# estimate and the hold buffers are left, at about 20 ps each. Setup on
# this kit comes out 20 to 45 ps better after detailed routing than at
# global route, so that margin covers single nets that detour.
export CLOCK_PERIOD_PS       = 1000
export PLACE_SETUP_MARGIN_PS = 80
export CTS_SETUP_MARGIN_PS   = 40
export GRT_SETUP_MARGIN_PS   = 20

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# One SRAM master, from the platform's own LEF and Liberty
export MACRO_MASTER = fakeram_256x128

# Each slice holds the two SRAMs of one lane, antenna 0 mirrored to the
# west of a routing channel and antenna 1 to its east. The lane and antenna
# numbers are the first numbers after each key in the instance path
# (g_lane[3].lane/accum/antenna[1].sram/macro is lane 3, antenna 1).
export MACRO_SLICE_KEY  = lane
export MACRO_PAIR_KEY   = ant
export MACRO_HALO       = 2.16
export SRAM_CHANNEL_USE = 0.6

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

# Ports by name prefix. West and east take the logic band above the SRAM
# row, north a centred share of its edge, south a centred width in um.
#
# core_clk sits on the north edge beside the APB ports, over the logic
# band, rather than on the south edge in the SRAM row. From the south edge
# the port's driver (BUFx2, the specification's driver of every port) drove
# 85 um of wire over the SRAMs before the first standard-cell row, and the
# tree's root buffer saw 72.7 to 100.9 ps of arrival and up to 149 ps of
# slew (run 015, section 2), which every register's insertion delay carries.
export PINS_WEST        = re_ term_
export PINS_EAST        = sym_ crc_
export PINS_NORTH       = apb_ core_clk irq
export PINS_SOUTH       = core_rst_n scan_
export PINS_NORTH_SHARE = 0.5
export PINS_SOUTH_WIDTH = 60

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M8 and M9 pitch. The logic band draws up to 1.9 W/mm2, 2.7 mA per 1,000 um2
# at 0.7 V, so a feed point every 50 um of each rail carries 6.8 mA. Under a
# 16 um pad an 8 um pitch puts two straps of each rail, 1.7 mA each, which
# drop 1.7 mA x 0.25 ohm/um x 17 um / 2 = 3.6 mV (0.5%) on 1.6 um of M9 at
# 0.4 ohm a square. That leaves 2.5% of the 3% for M8 down to the rails.
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 10.8
export PDN_M8_WIDTH = 1.6
export PDN_M8_PITCH = 8.0
export PDN_M9_WIDTH = 1.6
export PDN_M9_PITCH = 8.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# Clock model before the tree (flow/clock_model.tcl). The tree builder
# balances the register groups of the gates against each other, so every
# register is timed at the ideal edge, and each gate's CLK pin leads its own
# registers by its leaf depth: the gate and the gated net's root buffer, a
# level of leaf buffers per 20 registers (one cluster), and the wire across
# the registers. At SS with the late derate, a gate of 16 registers (one
# cluster) in a 10 um spread takes
#
#   ICGx1 CLK to GCLK, into the root buffer         30 to 36 ps
#   root buffer BUFx24, into the leaf buffers       30 ps
#   leaf buffer BUFx24 or BUFx12, 8 to 16 flops     26 to 34 ps
#
# less the root buffer's share that the registers' own leaf level also
# spends, about 90 ps. A cluster level of 26 to 34 ps per 20-fold count is
# 6 to 8 ps per doubling, and the wire of a leaf trunk on M5 with its
# buffers about 0.2 ps per um. Fitted over the 225 gates of run 019's tree,
# the depth is 66 ps + 4.8 ps per doubling + 0.23 ps per um of spread (half
# perimeter), 7 ps rms and 88 to 179 ps in all; the constant term takes the
# root buffer and the first leaf level together. The gates' own arrivals
# are not predicted by their distance from the clock port (31.6 ps rms):
# the tree builder sets them by the delay buffers that balance the groups.
export CLOCK_LEAF_BASE_PS        = 66
export CLOCK_LEAF_DOUBLING_PS    = 4.8
export CLOCK_LEAF_WIRE_PS_PER_UM = 0.23

# The derate of the constraints (5%) counts at sign-off on the insertion
# below the last point that launch and capture share. Across gates that is
# the root buffer's output, which run 019's tree reaches at about 50 ps
# (CRPR of 5.3 ps on its worst path), and the registers sit at a mean of
# 400 ps, so each register carries 5% of 350 ps, late for launch and early
# for capture. Registers behind one gate share more, and are seen up to
# 30 ps pessimistic at placement.
export CLOCK_INSERTION_PS = 400
export CLOCK_COMMON_PS    = 50
export CLOCK_DERATE_PCT   = 5

# The tree stage taps each SRAM this far ahead of its lane registers
export SRAM_CLOCK_LEAD_PS = 60

# -----------------------------------------------------------------------------
# Scan and clock tree
# -----------------------------------------------------------------------------

# Chains of each clock of CLOCKS, numbered in that order: chains 0 to 6 on
# core_clk and chain 7 on apb_clk, on ports scan_in[N] and scan_out[N]
export SCAN_CHAINS = 7 1

# Ports whose registers are held within PORT_CLOCK_BAND_PS of the main
# clock's mean arrival. The scan ports of the main clock's chains are added
# by the stage.
export PORT_REGISTER_PORTS = re_* crc_* term_* sym_*

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Top-level instances by unit, for the layout picture and the endpoint
# breakdown of the targets. Instances joined by + form one unit. A unit
# whose instance is an array (g_lane[N]) is split by index, and its label
# takes the index. Labels use _ for a space. The picture colours the units
# in this order from a fixed palette.
export UNITS       = ingress g_lane egress track regs+cdc+core_reset_sync+apb_reset_sync
export UNIT_LABELS = ingress lane egress tracking_and_ranking registers_and_crossings

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Port groups of the views' port timing table, in row order
export VIEW_PORT_GROUPS = re crc apb term sym irq
