# =============================================================================
# backend.mk: placement start, clock tree and routing stage settings
# =============================================================================

# -----------------------------------------------------------------------------
# Placement start
# -----------------------------------------------------------------------------

# 1 starts global placement from each lane's cells over its SRAM slice
# (flow/lane_seed.tcl) instead of the placer's own initial placement; a
# block sets it in its own settings
export PLACE_LANE_SEED ?= 0

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock gates with at least this many registers are upsized to this cell
# ahead of the tree
export CLOCK_GATE_CELL      = ICGx2_ASAP7_75t_R
export CLOCK_GATE_MIN_SINKS = 8

# Clock wires longer than this are buffered after the tree (um)
export CLOCK_MAX_WIRE_UM = 60

# Delay buffers in series on any path from the root, the specification's
# limit. The trim after the tree removes every one beyond it, whether or not
# its branch is late (run 019's tree kept a chain of four).
export CLOCK_DELAY_CHAIN_MAX = 3

# Each SRAM is clocked by its own copy of its clock gate and a buffer. The
# first tap is chosen for this delay of both into one SRAM clock pin at the
# slow corner, the second for the delay as placed.
export SRAM_CLOCK_GATE_CELL     = ICGx2_ASAP7_75t_R
export SRAM_CLOCK_GATE_DELAY_PS = 60

# Hold is repaired to this margin at both corners after the tree and again
# after global routing.
export HOLD_MARGIN_PS = 10

# Leaf nets whose sinks see more slew than this at the slow corner, on
# placement parasitics, are split (the typical-corner limit is 60 ps)
export CLOCK_LEAF_SLEW_PS = 58

# Groups of registers on core_clk port paths are brought within this band
# of the mean arrival at the flops (the limit is 50 ps either side)
export PORT_CLOCK_BAND_PS = 25

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router
export GRT_ADJUST_M2 = 0.5
export GRT_ADJUST_M3 = 0.4
export GRT_ADJUST_UP = 0.2

# Slew and capacitance are repaired on global-route parasitics to this share
# below their limits. In run 012 a lane output read 318 ps here and 323.5 ps
# at sign-off, against the limit of 320.
export GRT_SLEW_MARGIN_PCT = 10

# Nets of x1 drivers whose pins span at least WEAK_DRIVER_SPAN_UM are held
# this share below the slew limit, at global route and in the ECO
# (flow/weak_drivers.tcl). The driver takes the next drive of its cell, or
# a BUFx2 where the flow has none. A weak driver's slew follows the
# capacitance of its wire, and on a long wire that depends on the neighbours
# that each route happens to lay. In run 014 nets over 40 um extracted at
# 0.07 to 0.27 fF/um against 0.15 to 0.19 in the global-route estimate, and
# the sign-off slew of x1-driven nets over 40 um reached 1.52 times the
# estimate (1.44 times the first route's extraction); over 20 to 40 um it
# reached 1.23 times. 1 - 1/1.52 = 34%, rounded up.
export WEAK_DRIVER_SLEW_MARGIN_PCT = 35
export WEAK_DRIVER_SPAN_UM         = 20

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# Threads of the detailed router, fixed so that its result repeats
CORES_route = 8

export DRT_ITERATIONS     = 64
export ANTENNA_ITERATIONS = 5

# -----------------------------------------------------------------------------
# Routed ECO
# -----------------------------------------------------------------------------

# Setup and hold are repaired on extracted parasitics to these margins.
# After the ECO route they are timed again on its own extraction, and a
# second round repairs and routes where either falls below them
# (flow/eco.sh). Run 011 repaired hold to 5 ps and missed it at sign-off by
# 9.2 ps on one endpoint.
CORES_eco = $(CORES_route)

export ECO_SETUP_MARGIN_PS = 5
export ECO_HOLD_MARGIN_PS  = 10

# Repair rounds. A full-scope ECO route routes every signal net again and
# moves hold by about as much as the repair margin (run 017: +10.0 ps after
# the repair, +0.7 ps at sign-off after the route), so a second round of
# another two hours cannot secure the margin either. With 1 the ECO route's
# result goes to the routed check, which fails on any violation; 2 repairs
# and routes once more where a margin is missed there.
export ECO_REPAIR_ROUNDS = 1

# Slew and capacitance are repaired to this share below their limits; run
# 011 repaired to 5% and missed the slew limit on two pins at sign-off
export ECO_SLEW_MARGIN_PCT = 10

# The nets of every cell within this many sites of a changed cell, in its
# own row and the rows above and below, are routed again with the ECO's own
# nets. No other net may lose its wires, and no clock net ever does.
export ECO_NEIGHBOUR_SITES = 4

# Which signal nets the ECO routes again: incremental (the changed cells'
# nets and their neighbours', every other wire kept) or full (every signal
# net but the clock nets, along the ECO's global route). The incremental
# route runs the router step by step in ripup mode INCR, which never rips up
# a wire that it read, on worker boxes at the first iteration's offset
# (flow/eco_route.tcl); run 013's incremental route with the router's own
# schedule stopped with DRT-1231 in its second iteration each time. In run
# 019 the stepped route raised no DRT-1231 but left 6,503 and then 2,875
# violations after its first two steps of 34 and 24 minutes; in run 020,
# with boxes at alternating offsets and the nets over changed cells freed,
# the count stayed near 1,370 after the third step, 1,319 of them naming
# only kept wires, all but one with a clock net. So the full route, which has finished in every
# run since 012, stays the default.
export ECO_ROUTE_SCOPE = full
export ECO_ROUTE_STEPS = 8

# With incremental scope, the nets whose wires cross a changed cell's
# outline on this routing level and below (vias by their lower layer) are
# freed too: the cells' pins are on M1 and reached from M2, and in ripup
# mode INCR the router moves no kept wire off them. Clock nets are never
# freed. Run 020 freed 145 more nets by it (runs/020_release_1_1.rst).
export ECO_OVER_CELL_LEVEL = 2

# Routing rounds in new sessions. A round that stops with DRT-1231 on a
# cell of the set frees that cell's nets for the next.
export ECO_ROUTE_ROUNDS = 3
