# =============================================================================
# Makefile: implementation flow of one block
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BLOCK     ?= prd
BUILD     ?= build/$(BLOCK)
TECH      ?= build/tech

export NUM_CORES BLOCK

# CI sets 0: global placement without timing
GPL_TIMING_DRIVEN ?= 1
export GPL_TIMING_DRIVEN

ROOT     := $(CURDIR)
CONFIG   := $(ROOT)/flow/config.mk
REPORTS  := $(BUILD)/reports
LOGS     := $(BUILD)/logs
TECH_MK  := $(TECH)/tech.mk
BLOCK_MK := flow/blocks/$(BLOCK).mk

.PHONY: all tech synth floorplan place cts grt route eco final gds signoff ci-place check-floorplan lane-density clean FORCE

all: place

# -----------------------------------------------------------------------------
# Technology set-up
# -----------------------------------------------------------------------------

# The block gives the clock period and the stage margins
ifneq ($(wildcard flow/tech/gen_tech.tcl),)
$(TECH_MK): flow/tech/gen_tech.tcl $(BLOCK_MK)
	tclsh flow/tech/gen_tech.tcl $(TECH) $(BLOCK_MK)
endif

tech: $(TECH_MK)

include $(BLOCK_MK)
-include $(TECH_MK)
include flow/backend.mk

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list goes on the command line.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
DONT_USE_CELLS += DFFHQx4_ASAP7*

# -----------------------------------------------------------------------------
# ORFS invocation
# -----------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) \
	WORK_HOME=$(ROOT)/$(BUILD)/orfs \
	RESULTS_DIR=$(ROOT)/$(BUILD) \
	REPORTS_DIR=$(ROOT)/$(REPORTS) \
	LOG_DIR=$(ROOT)/$(LOGS) \
	OBJECTS_DIR=$(ROOT)/$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)") \
	SDC_FILE=$(abspath $(SDC_FILE))

SDC_FILE ?= $(BLOCK_SDC)

# Content hashes, so that a stage reruns only when an input really changed.
# A back-end stage hashes the values of its own settings (VARS_stage) rather
# than the whole of backend.mk.
$(BUILD)/hash/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(HASH_$*) > $@.new 2>/dev/null || { echo "missing input of $*: $(HASH_$*)"; exit 1; }
	@echo "$(DONT_USE_CELLS) $(or $(CORES_$*),$(NUM_CORES))" >> $@.new
	@$(if $(VARS_$*),echo "$(foreach v,$(VARS_$*),$(v)=$($(v)))" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAGE_ENV = env BUILD_DIR=$(ROOT)/$(BUILD) TECH_DIR=$(ROOT)/$(TECH) \
	ORFS_VARS=$(ROOT)/$(BUILD)/objects/vars.tcl SDC_FILE=$(abspath $(SDC_FILE)) \
	QT_QPA_PLATFORM=offscreen

STAGE = $(STAGE_ENV) openroad -exit -no_init -threads $(NUM_CORES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
HASH_synth = $(or $(VERILOG_FILES),$(DESIGN_FILES)) flow/config.mk $(BLOCK_MK) $(wildcard $(TECH_MK))

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(BUILD)/hash/synth.md5
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $@
	tclsh flow/cell_count.tcl $@ $(DESIGN_NAME) $(MACRO_MASTER) | tee $(REPORTS)/synth_cells.txt

# ORFS settings as Tcl, for the project's own stages
$(BUILD)/objects/vars.tcl: flow/config.mk $(BLOCK_MK) $(wildcard $(TECH_MK))
	$(ORFS) vars

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

FLOORPLAN_STEPS = floorplan scan_swap macros pins tapcell pdn
HASH_floorplan  = flow/common.tcl flow/netlist.tcl $(addprefix flow/,$(addsuffix .tcl,$(FLOORPLAN_STEPS))) flow/config.mk $(BLOCK_MK) $(TECH_MK) $(SDC_FILE)

floorplan: $(BUILD)/2_floorplan.odb

# vars.tcl is order-only: its inputs, config.mk, the block settings and
# tech.mk, are in the hash.
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/hash/floorplan.md5 | $(BUILD)/objects/vars.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	for step in $(FLOORPLAN_STEPS); do \
		$(STAGE) flow/$$step.tcl 2>&1 | tee $(LOGS)/2_$$step.log; \
	done
	cp $(BUILD)/2_6_pdn.odb $@

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

VARS_place = PLACE_LANE_SEED
HASH_place = flow/common.tcl flow/global_place.tcl flow/lane_seed.tcl flow/place.tcl flow/clock_model.tcl flow/config.mk $(BLOCK_MK) $(SDC_FILE) $(wildcard $(TECH)/layer_rc.tcl)

$(BUILD)/3_1_global_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/hash/place.md5
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_global_place.log

$(BUILD)/3_place.odb: $(BUILD)/3_1_global_place.odb
	$(STAGE) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

place: $(BUILD)/3_place.odb

# -----------------------------------------------------------------------------
# Scan chains and clock tree
# -----------------------------------------------------------------------------

HASH_scan = flow/common.tcl flow/scan_chains.tcl $(BLOCK_MK)
HASH_cts  = flow/common.tcl flow/cts.tcl flow/wire_rc.tcl flow/clock_model.tcl flow/scan_reorder.tcl flow/clock_balance.tcl $(BLOCK_MK) $(SDC_FILE) $(TECH_MK)
VARS_cts  = HOLD_MARGIN_PS CLOCK_LEAF_SLEW_PS PORT_CLOCK_BAND_PS SRAM_CLOCK_LEAD_PS \
            CLOCK_GATE_CELL CLOCK_GATE_MIN_SINKS CLOCK_MAX_WIRE_UM CLOCK_DELAY_CHAIN_MAX SRAM_CLOCK_GATE_CELL SRAM_CLOCK_GATE_DELAY_PS

$(BUILD)/4_1_scan.odb: $(BUILD)/3_place.odb $(BUILD)/hash/scan.md5
	$(STAGE) flow/scan_chains.tcl 2>&1 | tee $(LOGS)/4_1_scan.log

$(BUILD)/4_cts.odb: $(BUILD)/4_1_scan.odb $(BUILD)/hash/cts.md5
	$(STAGE) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

cts: $(BUILD)/4_cts.odb

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

HASH_grt   = flow/common.tcl flow/global_route.tcl flow/weak_drivers.tcl flow/config.mk $(BLOCK_MK) $(SDC_FILE) $(TECH_MK)
VARS_grt   = HOLD_MARGIN_PS GRT_SLEW_MARGIN_PCT WEAK_DRIVER_SLEW_MARGIN_PCT WEAK_DRIVER_SPAN_UM GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UP ANTENNA_ITERATIONS
HASH_route = flow/common.tcl flow/detail_route.tcl flow/routing.tcl flow/config.mk $(BLOCK_MK)
VARS_route = DRT_ITERATIONS ANTENNA_ITERATIONS

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/hash/grt.md5
	$(STAGE) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/hash/route.md5
	$(STAGE_ENV) openroad -exit -no_init -threads $(CORES_route) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_route.log

HASH_eco = flow/common.tcl flow/extract.tcl flow/eco.sh flow/eco.tcl flow/eco_nets.tcl flow/weak_drivers.tcl flow/eco_route.tcl flow/routing.tcl flow/config.mk $(BLOCK_MK) $(SDC_FILE) $(TECH_MK)
VARS_eco = ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_REPAIR_ROUNDS ECO_SLEW_MARGIN_PCT WEAK_DRIVER_SLEW_MARGIN_PCT WEAK_DRIVER_SPAN_UM ECO_NEIGHBOUR_SITES ECO_OVER_CELL_LEVEL ECO_ROUTE_ROUNDS ECO_ROUTE_SCOPE ECO_ROUTE_STEPS DRT_ITERATIONS ANTENNA_ITERATIONS

$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(BUILD)/hash/eco.md5
	$(STAGE_ENV) ECO_CORES=$(CORES_eco) bash flow/eco.sh

grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

PYTHON_EXE ?= python3

HASH_final = flow/common.tcl flow/final.tcl flow/picture.py flow/units.py flow/config.mk $(BLOCK_MK) $(SDC_FILE) $(wildcard $(TECH)/layer_rc.tcl)
HASH_gds   = flow/gds.py flow/config.mk $(BLOCK_MK)

# The stage writes its database first, so a failure later on removes it to
# have the stage run again.
$(BUILD)/6_final.odb: $(BUILD)/5_eco.odb $(BUILD)/hash/final.md5
	$(STAGE) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log || { rm -f $@; exit 1; }

$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.sdc: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/hash/gds.md5
	export FLOW_HOME=$(FLOW_HOME) && source $(BUILD)/objects/vars.sh && \
		$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log

final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

.PHONY: views views-check

VIEWS        ?= $(BUILD)/views
VIEW_MODES   := func shift
VIEW_CORNERS := ss tt ff

VIEW_NAME  := $(VIEWS)/$(DESIGN_NAME)
VIEW_FILES := $(addprefix $(VIEW_NAME),.gds .lef .v _pg.v .spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_func_$(corner).lib)
VIEW_PORTS := $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/views_ports_$(corner).txt)

HASH_views = flow/common.tcl $(wildcard flow/views*.tcl) $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc)

# The view sessions are mostly single-threaded
CORES_views = 2

VIEWS_ENV = $(STAGE_ENV) VIEWS_DIR=$(abspath $(VIEWS))
OPENROAD  = openroad -exit -no_init -threads $(CORES_views)

views: $(VIEWS)/checked $(VIEW_PORTS)

# The kit set-up has no metal fill rules, so the GDS is the final one as is
$(VIEW_NAME).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).spef: $(BUILD)/6_final.odb $(BUILD)/hash/views.md5
	@mkdir -p $(@D) $(LOGS)
	$(VIEWS_ENV) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views.log

$(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_pg.v: $(VIEW_NAME).spef

$(VIEW_NAME)_%.sdc: $(VIEW_NAME).spef
	$(VIEWS_ENV) VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/7_views_sdc_$*.log

$(VIEW_NAME)_func_%.lib: $(VIEW_NAME)_func.sdc
	$(VIEWS_ENV) VIEWS_CORNER=$* $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(LOGS)/7_views_timing_$*.log

$(REPORTS)/views_ports_%.txt: $(VIEW_NAME)_func_%.lib
	$(VIEWS_ENV) VIEWS_CORNER=$* $(OPENROAD) flow/views_ports.tcl 2>&1 | tee $(LOGS)/7_views_ports_$*.log

$(VIEWS)/checked: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check
	touch $@

# Each view read back by the tool that uses it; any warning fails
views-check:
	@mkdir -p $(LOGS)
	$(VIEWS_ENV) $(OPENROAD) flow/views_check_lef.tcl 2>&1 | tee $(LOGS)/7_views_check_lef.log
	$(VIEWS_ENV) sta -no_init -no_splash -exit -threads $(CORES_views) flow/views_check.tcl 2>&1 | tee $(LOGS)/7_views_check.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The hand-off views are written first. The sign-off command then judges the
# routed design in both modes and records its figures, and the project's own
# checks follow on the final netlist. Every step runs, and the target fails if
# any of them failed.
TARGETS = BUILD_DIR=$(ROOT)/$(BUILD) TECH_DIR=$(ROOT)/$(TECH) $(PYTHON_EXE) scripts/targets.py --jobs $(NUM_CORES)

signoff: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/$(BLOCK).toml -j $(NUM_CORES) --record 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	bash tests/checks/run_gate.sh $(BUILD)/6_final.v 2>&1 | tee $(LOGS)/gate.log || status=1; \
	$(TARGETS) 2>&1 | tee $(LOGS)/targets.log || status=1; \
	exit $$status

ci-place: $(BUILD)/3_1_global_place.odb
	$(MAKE) --no-print-directory check-floorplan ODB=$<

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

ODB ?= $(BUILD)/3_place.odb

check-floorplan:
	env BUILD_DIR=$(ROOT)/$(BUILD) ORFS_VARS=$(ROOT)/$(BUILD)/objects/vars.tcl CHECK_ODB=$(abspath $(ODB)) \
		openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl 2>&1 \
		| tee $(LOGS)/check_floorplan.log

# Placement density over each SRAM slice column, on the final database
# unless ODB is given. The default ODB above is the placed database of the
# floorplan check, so it is passed over here.
DENSITY_ODB = $(if $(filter file,$(origin ODB)),$(BUILD)/6_final.odb,$(ODB))

lane-density:
	env DB=$(abspath $(DENSITY_ODB)) MACRO_HALO=$(MACRO_HALO) \
		MACRO_MASTER=$(MACRO_MASTER) MACRO_SLICE_KEY=$(MACRO_SLICE_KEY) \
		openroad -exit -no_init -threads 1 scripts/lane_density.tcl 2>&1 \
		| tee $(REPORTS)/lane_density.txt
	grep -q "^Placement density by $(MACRO_SLICE_KEY) column" $(REPORTS)/lane_density.txt

# Changed RTL against the frozen RTL, by proof and in lockstep
CHANGED_RTL ?= rtl

.PHONY: check-frozen
check-frozen:
	status=0; \
	bash scripts/equiv_frozen.sh $(CHANGED_RTL) build/equiv || status=1; \
	bash scripts/lockstep.sh $(CHANGED_RTL) build/lockstep || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
