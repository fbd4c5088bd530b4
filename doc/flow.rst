=====================
Implementation flow
=====================

The flow takes a block from SystemVerilog to GDS on ASAP7. ORFS runs
synthesis, and the project's own OpenROAD stages in ``flow/`` run everything
after it. The stages and the technology set-up are generic. Everything that
belongs to one block stands in its settings file, ``flow/blocks/BLOCK.mk``,
which the Makefile selects with ``BLOCK`` (default ``prd``). The build goes
to ``build/BLOCK`` and the technology set-up to ``build/tech``.

1 Stages
========

Each stage reads the database of the one before it from the build folder
and writes its own. A stage reruns when a content hash of its scripts,
settings files and constraints changes (``HASH_stage`` and ``VARS_stage`` in
the Makefile). The block settings file is in the hash of every stage that
reads it, which is every stage from synthesis to GDS.

The table below lists the stages with their main settings. Run times are
those of run 017, the release run (``make signoff NUM_CORES=8`` on a clean
checkout of commit ``0d33df4``, eight threads, detailed route and ECO route
on ``CORES_route`` = 8). Each time runs from the last write of the previous
stage's log to the last write of the stage's own, and synthesis from the
start of make at 12:03:27. Make was stopped after the GDS, and the steps of
``make signoff`` then ran by the same commands from 16:54:26, the views and
the gate-level checks beside the sign-off command. From synthesis to the
end of the flow targets the stages took 323 minutes. Peak memory is given
for the two detailed routing steps, as their logs report it. The
estimate's resistance factor of ``d9ad0da`` (section 2.3) came after this
run; run 018 ran placement to global route with it beside run 017, on
four to seven cores, so its times are not comparable.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 30 16

   * - stage
     - inputs
     - output
     - main settings
     - run time, run 017
   * - synthesis (``make synth``)
     - RTL of ``design.json``, ``constraints/func.sdc``, ``tech.mk``
     - ``1_synth.v``, ``1_synth.odb``
     - ``SYNTH_HIERARCHICAL``, ``SYNTH_ARGS``, ``ADDER_MAP_FILE``,
       ``SYNTH_MEMORY_MAX_BITS``, ``DONT_USE_CELLS``
     - 6.0 min
   * - floorplan: die and rows (``floorplan.tcl``)
     - ``1_synth.odb``
     - ``2_1_floorplan.odb``, ``reports/floorplan.txt``
     - ``DIE_WIDTH``, ``DIE_HEIGHT``, ``DIE_AREA_GOAL``, ``CORE_MARGIN``
     - 13 s
   * - floorplan: scan flops (``scan_swap.tcl``)
     - ``2_1_floorplan.odb``, ``1_synth.v``
     - ``2_2_scan.odb``
     - ``SYNC_MODULE``
     - 13 s
   * - floorplan: SRAM slices (``macros.tcl``)
     - ``2_2_scan.odb``
     - ``2_3_macros.odb``
     - ``MACRO_MASTER``, ``MACRO_SLICE_KEY``, ``MACRO_PAIR_KEY``,
       ``MACRO_HALO``, ``SRAM_CHANNEL_USE``, ``MIN_ROW_WIDTH``
     - 1 s
   * - floorplan: pins (``pins.tcl``)
     - ``2_3_macros.odb``
     - ``2_4_pins.odb``
     - ``PINS_WEST``, ``PINS_EAST``, ``PINS_NORTH``, ``PINS_SOUTH``,
       ``PINS_NORTH_SHARE``, ``PINS_SOUTH_WIDTH``
     - 3 s
   * - floorplan: taps (``tapcell.tcl``)
     - ``2_4_pins.odb``
     - ``2_5_tapcell.odb``
     - ``TAP_DISTANCE``
     - 4 s
   * - floorplan: power grid (``pdn.tcl``)
     - ``2_5_tapcell.odb``
     - ``2_floorplan.odb``
     - ``PDN_M7_WIDTH`` to ``PDN_M9_PITCH``
     - 1.7 min
   * - global placement (``global_place.tcl``)
     - ``2_floorplan.odb``
     - ``3_1_global_place.odb``
     - ``PLACE_DENSITY``, ``CLOCK_LEAF_*``, ``CLOCK_INSERTION_PS``,
       ``CLOCK_COMMON_PS``, ``CLOCK_DERATE_PCT``, ``SRAM_CLOCK_LEAD_PS``,
       ``GPL_TIMING_DRIVEN``, ``PLACE_LANE_SEED``
     - 26.7 min
   * - placement (``place.tcl``)
     - ``3_1_global_place.odb``
     - ``3_place.odb``
     - ``PLACE_SETUP_MARGIN_PS``
     - 6.1 min
   * - scan (``scan_chains.tcl``)
     - ``3_place.odb``
     - ``4_1_scan.odb``, ``4_1_scan.v``
     - ``CLOCKS``, ``SCAN_CHAINS``
     - 9 s
   * - clock tree (``cts.tcl``)
     - ``4_1_scan.odb``
     - ``4_cts.odb``, ``4_cts.sdc``
     - ``CTS_SETUP_MARGIN_PS``, ``HOLD_MARGIN_PS``, ``CLOCK_GATE_CELL``,
       ``CLOCK_GATE_MIN_SINKS``, ``CLOCK_MAX_WIRE_UM``,
       ``CLOCK_DELAY_CHAIN_MAX``, ``CLOCK_LEAF_SLEW_PS``, ``PORT_CLOCK_BAND_PS``,
       ``PORT_REGISTER_PORTS``, ``SRAM_CLOCK_LEAD_PS``,
       ``SRAM_CLOCK_GATE_CELL``, ``SRAM_CLOCK_GATE_DELAY_PS``
     - 18.0 min
   * - global route (``global_route.tcl``)
     - ``4_cts.odb``
     - ``5_1_grt.odb``
     - ``GRT_SETUP_MARGIN_PS``, ``GRT_ADJUST_M2``, ``GRT_ADJUST_M3``,
       ``GRT_ADJUST_UP``, ``GRT_SLEW_MARGIN_PCT``,
       ``WEAK_DRIVER_SLEW_MARGIN_PCT``, ``WEAK_DRIVER_SPAN_UM``
     - 23.9 min
   * - detailed route (``detail_route.tcl``)
     - ``5_1_grt.odb``
     - ``5_route.odb``
     - ``DRT_ITERATIONS``, ``ANTENNA_ITERATIONS``, ``CORES_route``
     - 77.3 min, peak 42.1 GB
   * - ECO (``eco.sh``: ``extract.tcl``, ``eco.tcl``, ``eco_route.tcl``
       in one or two rounds, then ``extract.tcl`` and ``eco.tcl`` on the
       routed result)
     - ``5_route.odb``
     - ``5_eco.odb``, ``objects/5_eco.spef``
     - ``ECO_SETUP_MARGIN_PS``, ``ECO_HOLD_MARGIN_PS``,
       ``ECO_SLEW_MARGIN_PCT``, ``WEAK_DRIVER_SLEW_MARGIN_PCT``,
       ``WEAK_DRIVER_SPAN_UM``, ``ECO_ROUTE_SCOPE``, ``ECO_ROUTE_STEPS``,
       ``ECO_NEIGHBOUR_SITES``, ``ECO_OVER_CELL_LEVEL``, ``ECO_ROUTE_ROUNDS``,
       ``ECO_REPAIR_ROUNDS``, ``CORES_eco``
     - run 017 (full route): 128.3 min, peak 41.1 GB
   * - final (``final.tcl``)
     - ``5_eco.odb``
     - ``6_final.odb``, ``.v``, ``.def``, ``.sdc``, routed picture
     - filler cells of the kit, ``UNITS``, ``UNIT_LABELS``
     - 1.0 min
   * - GDS (``gds.py``)
     - ``6_final.def``
     - ``6_final.gds``
     - kit GDS and LEF
     - 1.2 min
   * - views (``make views``)
     - ``6_final.odb``, ``6_final.gds``
     - abstract, netlists, SPEF, mode SDC, Liberty at SS, TT and FF
     - ``CORES_views``, ``VIEW_PORT_GROUPS``, ``RESET_PORTS``
     - 18.9 min, beside the sign-off command
   * - sign-off (``make signoff``)
     - final views and GDS
     - ``signoff/BLOCK.toml`` run, ``runs/signoff.csv``, gate-level checks,
       ``scripts/targets.py``
     - ``NUM_CORES``
     - 31.9 min: sign-off command 29.9, gate-level checks
       7.0 beside it, targets 2.0 after it

Placement times ideal clocks with a clock model (``flow/clock_model.tcl``).
The tree builder balances the register groups of the clock gates against
each other, so every register is timed at the ideal edge. Each gate's CLK
pin leads its own registers by its leaf depth, ``CLOCK_LEAF_BASE_PS`` plus
``CLOCK_LEAF_DOUBLING_PS`` for each doubling of its register count and
``CLOCK_LEAF_WIRE_PS_PER_UM`` for each um of their spread (half perimeter),
which over the 225 gates of run 019's tree was within 7 ps rms of the
built depth. Every latency carries the 5% derate of the constraints on its
insertion below the root buffer, early for capture and late for launch,
because sign-off removes the common path only above that point. The gates'
own arrivals after the tree (213 to 350 ps in run 019) follow the delay
buffers that the builder adds for balance, not their distance from the
clock port, and the register groups still differ by 25 ps rms (347 to
490 ps); this rest is left to the tree. On run 019's placement, against its
own tree as reference, the endpoints more optimistic than the 80 ps margin
fell from 50 to 21 of 2,598 with this model, and the median skew term of
the optimistic ones from 80.8 ps to 0.0 ps (``runs/correlation.rst``,
section 6.7). No whole run has used the model yet.

The tree stage takes the SRAM clock pins off the clock nets and upsizes
every clock gate with ``CLOCK_GATE_MIN_SINKS`` registers or more to
``CLOCK_GATE_CELL``, since a gate drives the root buffer of its own
subtree. The tree builder then builds the tree and balances the gated
branches with delay buffers. A delay buffer is removed again where the
mean arrival of the registers below it lies more than half its own delay
after the latest branch that no delay buffer precedes, because the builder
counts each at the root buffer's delay and the wire between them adds to
it. Every delay buffer with ``CLOCK_DELAY_CHAIN_MAX`` or more delay buffers
above it is removed as well, the specification's limit of three in series
(section 7.1); in a trial on run 019's scan database this met the limit
and narrowed the spread of the register groups from 26.3 to 20.5 ps
(``runs/019_incremental_eco.rst``, section 8). Clock wires longer than
``CLOCK_MAX_WIRE_UM`` are buffered. The scan
chains are reordered by clock leaf, leaf nets with too much slew are split,
and the port registers of the main clock are brought within
``PORT_CLOCK_BAND_PS`` of its mean arrival. Each SRAM is then clocked by its
own copy of the clock gate that drives its clock in the netlist (same
enable and test enable, ``SRAM_CLOCK_GATE_CELL``) and a ``BUFx6f``, beside
its clock pin, tapped from the ungated tree where the SRAM leads the
registers behind the original gate by ``SRAM_CLOCK_LEAD_PS``. The tap is
chosen for ``SRAM_CLOCK_GATE_DELAY_PS`` through copy and buffer first, and
again for the delay as placed. Setup and hold repair follow.

The ECO (``flow/eco.sh``) repairs setup, hold, slew and capacitance on the
extraction of the first route. Unchanged cells are locked while the new and
resized cells are legalized, and ``reports/eco_round1_moves.txt`` gives
how far each of those moved from where the repair put it. A cell on a
clock net keeps its master, because new pins would need its clock wires
routed again, and a rerouted leaf moves the arrival at every flop on it.
The ECO route then frees the nets of the new and resized cells and of every
cell within ``ECO_NEIGHBOUR_SITES`` sites and one row of them, and with
``ECO_ROUTE_SCOPE = incremental`` no other net. It lists them in ``reports/5_eco_unrouted_round1.txt`` and fails on a
clock net or on a net that reaches no cell of the set. The router is
stepped in ripup mode INCR (``ECO_ROUTE_SCOPE = incremental``), in which it
routes only the nets that had no wires when it read the design and never
rips up the others, for at most ``ECO_ROUTE_STEPS`` steps: the first on
boxes of 7 gcells at the offset of its first iteration, the later ones on
boxes of 14 gcells at offsets 0 and -7 in turn, so that every edge of one
step lies inside a box of the next, and every edge lies on the first
step's grid. The stage fails when a kept wire
changed or a violation is left. With the router's own schedule the
incremental route had stopped with DRT-1231 in each of three rounds in run
013, in its second iteration at the offset of -2 gcells, on scan pins of
flops that the ECO had not touched; a DRT-1231 on a clock pin or outside
the set still fails the stage. After the route the design is extracted and
timed again. Where setup at SS or hold at FF falls below the ECO's margin, a
second round can repair and route in the same way (``ECO_REPAIR_ROUNDS =
2``), and a violation left after the last round fails the stage
(``reports/eco_routed.txt``). The default is one round: a full-scope ECO
route moves hold by about as much as the repair margin (run 017: +10.0 ps
after the repair, +0.7 ps at sign-off), so a second full route of about
two hours cannot secure the margin either. In run 019 the stepped
route raised no DRT-1231 but left 6,503 and then 2,875 violations after
its first two steps (33.6 and 24.2 minutes, each step building every
worker of the die), and was stopped, so ``ECO_ROUTE_SCOPE = full`` stays
the default: it routes every signal net but the clock nets again, as
releases up to 1.0 did (124 minutes in run 017), with the same checks on
the nets it frees. In run 021 it took 156.8 minutes, and hold at FF went
from +10.0 ps after the repair to +8.1 ps on the routed extraction and at
sign-off.

In ripup mode INCR each step rips up and routes again every freed net in
each worker box (the router's source, ``FlexDR``'s worker set-up, leaves
out only the nets that it read with wires), so a violation between a freed
net and a kept wire can only be cleared by the freed net. A kept wire of
another net that crosses a new or resized cell on M1 or M2 blocks that
cell's pin access and stays. With incremental scope the stage therefore
also frees every non-clock net with a wire or via on routing level
``ECO_OVER_CELL_LEVEL`` (2, M2) or below inside a changed cell's outline,
marks it, and accepts it in the check of the freed set; clock nets there
keep their wires and are reported. ``tests/checks/eco_checks.tcl`` (case
``over_cell``) shows an M2 wire across a changed flop freed and an M4 wire
and a clock wire kept, and fails with the level set to 1. Run 019's later steps all used boxes of 7 and 14 gcells at offset 0,
whose edges at every 14th gcell were edges in each step; a worker sees the
wires beyond its box as fixed, so a violation on such an edge could not be
cleared, which fits the slow fall of its count. Run 020 ran both
(runs/020_release_1_1.rst, section 5): 145 more nets were freed, and the
count fell from 6,323 to 1,451 in three steps and then stayed near 1,370
for five more, after 124 minutes in all. ``scripts/eco_violations.py``
shows 1,319 of the 1,378 left naming only kept wires (all but one with a clock net), and
``drt::check_drc`` reports 1,149 violations of its own on the clean
routed database of the same run read back into a new session, none of
them the same: the router's count on re-read wires is not the count that
ended its route with none, and the stage's rule of no violation left
cannot be met with every kept wire in place. ``ECO_ROUTE_SCOPE = full``
therefore stays the default.

Global route and the ECO repair slew and capacitance 10% below their
limits. Nets driven by a cell of drive x1 whose pins span 20 um or more are
held 35% below the slew limit instead (``flow/weak_drivers.tcl``): the
driver takes the next drive of its cell, or a ``BUFx2`` follows it where
the flow has no larger drive (scan flops, ``AOI21``, ``OAI21``). The slew of
such a driver follows the capacitance of its wire, which changes with the
neighbours that each route lays, and the 35% covers the largest growth seen
on these nets from global route to sign-off in run 014
(``flow/backend.mk``, runs/014_release_candidate.rst section 8.1).

CI runs the flow through global placement only (``make ci-place
GPL_TIMING_DRIVEN=0``), followed by ``scripts/check_floorplan.tcl`` on the
placed database.

2 Technology set-up
===================

``make tech`` runs ``flow/tech/gen_tech.tcl``, which reads the installed
ASAP7 platform and the block settings and writes ``build/tech``. Nothing of
the kit is copied into the repository. ``scripts/check_tech.tcl`` checks the
result against the rules of this section, and CI runs it on every commit.

2.1 Production cell list
------------------------

The cell list is taken from the slow-corner Liberty of the LVT, RVT and SLVT
flavours (606 cells). The following cells are barred and written to
``DONT_USE_CELLS`` and ``dont_use.txt`` (255 in all):

* every cell of the platform's own ``DONT_USE_CELLS``,
* every fractional drive, whose drive strength holds a ``p`` (``xp33``,
  ``x1p5``), and
* ``DFFHQx4``, which has no scan twin.

Clock nets carry only buffers (``BUFx*``), clock inverters (``CKINVDCx*``)
and clock gates (``ICGx*``) of integer drive, listed in ``clock_cells.txt``
(78 cells). The tree builder uses the LVT buffers of drive 4 and above and
the LVT clock inverters. The hold buffer is ``BUFx2_ASAP7_75t_R``.

2.2 SLVT limit
--------------

SLVT cells may be at most 35% of the standard cells, fill and taps aside
(``SLVT_MAX_PERCENT``). The limit is not enforced by the cell list. It is
checked on the final database by ``scripts/targets.py`` (32.54% in run 017).

2.3 Layer R and C
-----------------

The per-layer values below are used for estimated wires at placement and
for global-route parasitics, written to ``layer_rc.tcl``. Estimated signal
wires take the mean of M2 and M4 (horizontal) and of M3 and M5 (vertical),
with the resistance scaled as described below; clock wires take the mean
of M4 and M5, unscaled.

.. list-table::
   :header-rows: 1

   * - layer
     - R (kohm/um)
     - C (fF/um)
     - source
   * - M2
     - 4.62311e-02
     - 0.167600
     - fit of run 014 (kit 0.184542, 10.1% high)
   * - M3
     - 3.63251e-02
     - 0.153955
     - kit
   * - M4
     - 2.03083e-02
     - 0.189434
     - kit
   * - M5
     - 1.93005e-02
     - 0.171593
     - kit
   * - M6
     - 1.18619e-02
     - 0.176146
     - kit
   * - M7
     - 1.25311e-02
     - 0.1675
     - R from the kit, C fitted to run 012
   * - M8
     - 8.44656e-03
     - 0.2352
     - RCX rules, grid only
   * - M9
     - 8.89465e-03
     - 0.2358
     - RCX rules, grid only

M2 to M6 keep the kit's values, which lay within 10% of sign-off extraction
of this block in run 012. The M7 capacitance is the least-squares fit of run
012's extracted nets over 20 um (0.1675 fF/um), against which the kit's
0.1470 fF/um was 12.2% low. In run 014 M7 met at +0.3%, and M2 missed at
+10.1%; its capacitance is run 014's fit from commit ``7a24077``, and in
run 017 every layer M2 to M7 met (M2 +2.6%, M4 +9.1% the largest). The kit gives M8 and M9 no values, so they come
from the first row of the RCX rules at minimum width and spacing. The fit and
its method are in ``runs/correlation.rst``. The table is part of the
technology set-up, not of the block settings, because it describes the
kit's layer stack. A next block checks it with the layer capacitance target
of ``scripts/targets.py`` and refits a layer that misses.

The estimate of placement and of the tree stage builds a Steiner tree for
each net. The routed tree reaches its sinks over longer and more resistive
paths, with a via at each bend, the more so the more sinks a net has.
``scripts/wire_fit.py`` compares the Elmore wire delay from the driver to
each sink under the estimate with sign-off's extraction, on the same
routed database. On run 016's final netlist the summed delay of all
301,628 sinks was 1.46 times the estimate's (1.00 to 1.16 at one to seven
sinks, 1.35 to 1.85 above), while net capacitance agreed within 4%. The
set-up therefore scales the resistance of estimated signal wires by
``signal_r_scale`` = 1.46 (``SIGNAL_R_SCALE`` in ``tech.mk``), from commit
``d9ad0da``, and writes ``set_wire_rc -signal`` with explicit horizontal
and vertical values: R 4.857e-02 and 4.061e-02 kohm/um, C 0.1785 and
0.1628 fF/um. A single factor cannot follow the fanout: nets with few sinks
are now estimated slower than routed and nets with many sinks still
faster. With explicit values, OpenROAD's estimator (as read in its source)
joins each pin to the tree through the mean resistance of the cut layers
between the routing layers instead of through V1 alone, a few ohms less
a pin. ``scripts/check_tech.tcl``
checks the written values against the layer table and the factor. A next
block runs ``scripts/wire_fit.py`` on its first routed database and sets
the factor from its ratio. The effect on the endpoint correlation is in
``runs/correlation.rst``, section 6.4.

The factor makes nets of one to three sinks 38 to 46% slower than routed,
which is optimistic for hold: with it, run 018 gave hold +5.5 ps after
the tree against +8.2 ps without, and 372 hold buffers at global route
against 313. The tree stage therefore repairs and reports hold with the
layers' own resistance, the set-up's line divided by ``SIGNAL_R_SCALE``
(``flow/wire_rc.tcl``, from commit ``f4bedcc``), and setup with
the fitted one. ``tests/checks/wire_rc.tcl`` checks the division on the
set-up's own line and fails on a line without a number. Placement reports
hold with the fitted resistance, and repairs none; global route and the ECO
time hold on routed and extracted wires, which the factor does not touch.

2.4 Stage margins
-----------------

Each pre-route stage repairs setup to a margin that covers what the later
stages lose. The margins are block settings, because they follow the
block's period, clock tree and wire lengths. The generator fails when one
lies outside 0 to 8% of the period, and writes them to ``tech.mk``.

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - margin (ps)
     - share of 1,000 ps
   * - placement
     - ``PLACE_SETUP_MARGIN_PS``
     - 80
     - 8%
   * - clock tree
     - ``CTS_SETUP_MARGIN_PS``
     - 40
     - 4%
   * - global route
     - ``GRT_SETUP_MARGIN_PS``
     - 20
     - 2%

For this block, placement times ideal clocks, so its margin holds what the
tree brings later: leaf skew (30 ps), the 5% derate on the unshared part of
about 300 ps of insertion (15 ps), detours on the 280 um lane crossings
(10 ps), and the cells that legalization and hold repair add (15 ps), 70 ps
in all. Skew between the gated branches of a lane, which ideal clocks do
not show, proved larger: with run 014's stage slacks, 114 of the 1,000
worst sign-off endpoints were optimistic at 70 ps and 41 at 80 ps, so the
margin is 80 ps from commit ``e00cd1d``, the most that the specification
allows. After the tree only the wire estimate and the hold buffers are left, at about
20 ps each. On this kit, setup after detailed routing comes out 20 to 45 ps
better than at global route, so the global-route margin covers single nets
that detour. Run 014 measured how many of the 1,000 worst sign-off
endpoints each stage saw as more optimistic than sign-off: 11.4% at
placement, 0.1% after the tree and 0% at global route (run 012, before the
clock model and one-level gating: 37.0%, 1.8% and 0.1%), with a placement
margin of 70 ps. The placement miss of run 014 lies in lane registers only, with no clock-gate enable or
port register among them (``runs/correlation.rst``). Run 017, with the
80 ps margin, measured 25.9% at placement, 17.3% after the tree and 0.0% at
global route. After the tree the clock matched sign-off and the miss was
the estimate's wire delay, which section 2.3's resistance factor corrects
from commit ``d9ad0da``; at placement skew between gated branches (83.3 ps
median) and the wire delay (42.3 ps) both count.

3 Block settings
================

A next block copies ``flow/blocks/prd.mk`` to its own name, sets every
value in it and runs make with ``BLOCK`` set to that name. Every value is
plain text without make references or brackets, because the stages read the
file through the ORFS variable file, the technology generator,
``scripts/targets.py`` and make alike. The table lists the settings with
their values for ``prd``.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - setting
     - prd
     - meaning
   * - ``DESIGN_NAME``, ``DESIGN_NICKNAME``
     - ``prd``
     - top module and build name
   * - ``DESIGN_JSON``
     - ``design.json``
     - RTL file list (key ``files``)
   * - ``BLOCK_SDC``
     - ``constraints/func.sdc``
     - functional constraints of every stage
   * - ``CLOCKS``
     - ``core_clk apb_clk``
     - clock ports, each with the SDC clock of the same name; the first is
       the main clock
   * - ``RESET_PORTS``
     - ``core_rst_n apb_rst_n``
     - asynchronous reset ports, which are not data ports (section 3.1)
   * - ``SYNC_MODULE``, ``RESET_SYNC_MODULE``
     - ``prd_sync``, ``prd_reset_sync``
     - synchronizer wrappers, whose first stage stays off the chains
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 1000
     - synthesis clock period
   * - ``SYNTH_MEMORY_MAX_BITS``, ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - 8192, empty, ``-noabc``
     - synthesis options chosen for this block's tables and multipliers
   * - ``CLOCK_PERIOD_PS``
     - 1000
     - period against which the stage margins are checked
   * - ``PLACE_SETUP_MARGIN_PS``, ``CTS_SETUP_MARGIN_PS``,
       ``GRT_SETUP_MARGIN_PS``
     - 80, 40, 20
     - stage margins (section 2.4)
   * - ``MACRO_MASTER``
     - ``fakeram_256x128``
     - SRAM master, LEF and Liberty from the platform
   * - ``MACRO_SLICE_KEY``, ``MACRO_PAIR_KEY``
     - ``lane``, ``ant``
     - the slice and the side of a macro are the numbers after these keys in
       its instance path; ``make lane-density`` reports one column for each
       slice
   * - ``MACRO_HALO``
     - 2.16
     - macro halo (um)
   * - ``SRAM_CHANNEL_USE``
     - 0.6
     - usable share of the vertical tracks in a slice channel
   * - ``DIE_WIDTH``, ``DIE_HEIGHT``
     - 341.8, 170.9
     - outline (um), snapped to the row and site grid
   * - ``DIE_AREA_GOAL``
     - 58421
     - the floorplan stage fails above this die area (um2)
   * - ``CORE_MARGIN``
     - 2.16
     - core to die (um)
   * - ``START_UTILIZATION``
     - 53
     - target of the floorplan report and check (percent, within 1)
   * - ``PINS_WEST``, ``PINS_EAST``, ``PINS_NORTH``, ``PINS_SOUTH``
     - ``re_ term_``, ``sym_ crc_``, ``apb_ core_clk irq``,
       ``core_rst_n scan_``
     - port name prefixes of each edge, tried west, east, north, south; a
       port that matches none stops the stage. ``core_clk`` sits on the north
       edge over the logic band, so that the tree's root is a few um from
       the port rather than 85 um of wire over the SRAM row away
   * - ``PINS_NORTH_SHARE``, ``PINS_SOUTH_WIDTH``
     - 0.5, 60
     - centred share of the north edge, centred width of the south pins (um)
   * - ``PDN_M7_WIDTH`` to ``PDN_M9_PITCH``
     - 0.544 / 10.8, 1.6 / 8.0, 1.6 / 8.0
     - upper power straps (um), sized for the block's power density
   * - ``PLACE_DENSITY``
     - 0.62
     - global placement density
   * - ``PLACE_LANE_SEED``
     - 0 (``flow/backend.mk``)
     - 1 moves each lane's cells onto its SRAM column between the initial
       and the main global placement (``flow/lane_seed.tcl``); off, since
       in run 020's trial setup after placement fell from -23.3 to -75.0 ps
   * - ``CLOCK_LEAF_BASE_PS``, ``CLOCK_LEAF_DOUBLING_PS``,
       ``CLOCK_LEAF_WIRE_PS_PER_UM``
     - 66, 4.8, 0.23
     - clock model before the tree: a gate's lead over its registers from
       their count and spread
   * - ``CLOCK_INSERTION_PS``, ``CLOCK_COMMON_PS``, ``CLOCK_DERATE_PCT``
     - 400, 50, 5
     - clock model: derate on the insertion below the shared root
   * - ``SRAM_CLOCK_LEAD_PS``
     - 60
     - clock model and tree: lead of each SRAM over its lane registers
   * - ``SCAN_CHAINS``
     - ``7 1``
     - chains for each clock of ``CLOCKS``, numbered in that order
   * - ``PORT_REGISTER_PORTS``
     - ``re_* crc_* term_* sym_*``
     - ports whose registers the tree holds near the main clock's mean
       arrival
   * - ``UNITS``, ``UNIT_LABELS``
     - see the file
     - top-level instances by unit and their labels, for the routed picture
       and the endpoint breakdown of ``scripts/targets.py``; the picture
       colours the units in this order from a fixed palette and stops on a
       unit without cells
   * - ``VIEW_PORT_GROUPS``
     - ``re crc apb term sym irq``
     - rows of the port timing table of ``make views``; a group takes the
       data ports named ``GROUP`` or ``GROUP_*``, and a port that fits two
       groups goes to the longer name

The Makefile exports ``BLOCK``. Run by hand, ``scripts/targets.py`` takes
it from the environment or from ``--block``, and ``.ci/run`` from the
environment or else from the default in ``flow/config.mk``. The block's
outputs go to ``build/BLOCK``, ``build/targets/BLOCK`` and
``build/signoff/BLOCK``, and the sign-off configuration is
``signoff/BLOCK.toml``, which names the block's own build files.

The following settings stay in ``flow/config.mk`` and ``flow/backend.mk``
because they follow the kit or the specification's technology set-up rather
than the block: the corners, the routing layers (signals on M2 to M7, M8 and
M9 for the grid), ``MIN_ROW_WIDTH``, ``TAP_DISTANCE``, and the clock tree,
routing and ECO settings.

3.1 Conventions of the stages
-----------------------------

Some names are fixed in the stages and must be kept by a next block:

* The scan ports are ``scan_en``, ``scan_in[N]`` and ``scan_out[N]``, and the
  RTL ties every ``scan_out`` low until the scan stage drives it. Every
  port named ``scan_*`` is a test port.
* Data ports are every signal port except the test ports, the sources of
  the SDC clocks and ``RESET_PORTS``. The targets find the port registers
  behind them, and the views' port timing table must place each of them in
  a group of ``VIEW_PORT_GROUPS``, or it stops.
* The modes are ``func`` and ``shift``, constrained by
  ``constraints/func.sdc`` and ``constraints/shift.sdc``. The views write a
  plain SDC of each.
* The stages set the Tcl variable ``::prd_flow_sdc`` before they read the
  constraints, which test it to tell the flow's reading from sign-off's. A
  next block's constraints test the same variable.
* Each SRAM has its clock on pin ``clk``, and every clock gate is a kit
  ``ICGx*`` cell with pins ``CLK``, ``ENA``, ``SE`` and ``GCLK``.
* Each slice holds two SRAMs facing a shared routing channel, side 0
  mirrored (``MY``) and side 1 unmirrored (``R0``), in one row along the
  south edge. A block with another macro arrangement replaces
  ``flow/macros.tcl``.
* Kit cell names in the stages (tree root and tap buffers, scan buffers,
  ``DFFHQNx``/``SDFHx`` for the scan swap) are kit names, not block names.

4 Scripts of this block alone
=============================

The stages, the technology generator, ``scripts/targets.*``, the routed
picture, the hand-off views, ``make lane-density`` and the flow steps of
``.ci/run`` take every block name from the settings file or from
``BLOCK``. The following scripts still hold names or figures of this block
(its clocks, reset ports, modules, unit paths, SRAM model or period),
because they check this block's RTL, netlists, records or specification
rather than run the flow. A next block writes its own:

* the model, case, table and tracking-loop steps of ``.ci/run``
  (``model/``, ``rtl/prd_tables_pkg.sv``, ``tests/checks/run_track.sh``),
* the check of the technology set-up (``scripts/check_tech.tcl``), which
  holds the block's period of 1,000 ps,
* the scan and gate-level checks (``scripts/trace_chains.tcl``,
  ``scripts/scan_shift.sh``, ``scripts/xprop.sh``,
  ``tests/checks/run_gate.sh``),
* the frozen-RTL comparison (``scripts/equiv_frozen.*``,
  ``scripts/lockstep.sh``) and the checks on bad inputs
  (``tests/checks/run.sh``, ``tests/checks/bad_floorplan.tcl``), and
* the reports behind the integration notes and the correlation record
  (``scripts/integration.tcl``, ``scripts/endpoint_skew.tcl``, the units
  by lane path of ``scripts/endpoint_delta.py`` and the default folders of
  ``scripts/wire_fit.py``, which take others as arguments and
  ``BUILD_DIR``).
