# ---------------------------------------------------------------------------
# level.mk : stages of one level from synthesis to placement
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif
include flow/$(LEVEL)/config.mk

THREADS      ?= 4
SIGNOFF_MODE ?= func
BUILD_DIR    ?= build/$(LEVEL)
ORFS_WORK    := $(abspath $(BUILD_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
TIME         := /usr/bin/time -f 'elapsed %e s, peak %M kB'

# DFFHQx4 has no scan twin, and SDF* and ICG* are the platform's own bars.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The scan flops are placed by the flow, so OpenROAD may size them.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFHQN*
export LEVEL BUILD_DIR VIEWS_DIR SCAN_CHAINS_DIR SIGNOFF_MODE ASAP7_USE_VT ADDITIONAL_LEFS ADDITIONAL_LIBS SYNTH_PARAMETERS
export SLOW_CORNER_LIBS FAST_CORNER_LIBS PICTURE ROUTE_PICTURE
export SCAN_EN_FREE ?= 1
export QT_QPA_PLATFORM := offscreen

SETUP_TCL := flow/scripts/setup.tcl flow/$(LEVEL)/settings.tcl
SCAN_CHAINS_DIR := $(VIEWS_DIR)

# The top is floorplanned and placed on the partitions' early views, and
# its clock tree and later stages read the final ones.
ifeq ($(LEVEL),enc_top)
EARLY_STAGES     := $(addprefix $(BUILD_DIR)/,2_floorplan.odb 3_pdn.odb 4_scan.odb 5_place.odb)
FINAL_VIEWS      := $(FLOORPLAN_INPUTS)
FLOORPLAN_INPUTS := $(subst $(VIEWS_DIR)/,$(VIEWS_DIR)/early/,$(FLOORPLAN_INPUTS))
$(EARLY_STAGES): SLOW_CORNER_LIBS := $(subst $(VIEWS_DIR)/,$(VIEWS_DIR)/early/,$(SLOW_CORNER_LIBS))
$(EARLY_STAGES): FAST_CORNER_LIBS := $(subst $(VIEWS_DIR)/,$(VIEWS_DIR)/early/,$(FAST_CORNER_LIBS))
$(EARLY_STAGES): SCAN_CHAINS_DIR := $(VIEWS_DIR)/early
$(EARLY_STAGES): ADDITIONAL_LEFS := $(subst $(VIEWS_DIR)/,$(VIEWS_DIR)/early/,$(ADDITIONAL_LEFS))
endif

# A stage repeats exactly only at a fixed thread count, so each level's
# config.mk pins the counts at which its runs of record were made
# (RUN_THREADS, and RUN_THREADS_<script> for a stage that differs). They
# take precedence over THREADS in synthesis and in every script run by the
# openroad macro below; THREADS sets the constraint checks and probes.
stage_threads = $(or $(RUN_THREADS_$(1)),$(RUN_THREADS),$(THREADS))

# Script, then log name, then thread count (THREADS if not given)
openroad_log = $(TIME) openroad -no_init -threads $(or $(3),$(THREADS)) -exit $(1) 2>&1 | tee $(BUILD_DIR)/logs/$(2).log

define openroad
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_log,flow/scripts/$(1).tcl,$(1),$(call stage_threads,$(1)))
endef

.PHONY: synth floorplan pdn scan place cts groute route eco post_eco final gds check constraints check-bad constraints-bad
synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/4_scan.odb
place:     $(BUILD_DIR)/5_place.odb
cts:       $(BUILD_DIR)/6_1_cts.odb
groute:    $(BUILD_DIR)/6_2_groute.odb
route:     $(BUILD_DIR)/6_3_route.odb
eco:       $(BUILD_DIR)/6_4_eco.odb
final:     $(BUILD_DIR)/6_final.odb
gds:       $(BUILD_DIR)/6_final.gds

# ---------------------------------------------------------------------------
# Synthesis by ORFS
# ---------------------------------------------------------------------------

# The netlist is remade whenever the RTL, the tables or the settings change.
# Tables that the level's RTL includes; the termination partition has no
# slice inside.
SYNTH_TABLES := tables/enc_code.vh $(if $(filter enc_term,$(LEVEL)),,tables/slice_terms.vh)

$(BUILD_DIR)/1_synth.v: $(VERILOG_FILES) $(SYNTH_TABLES) flow/$(LEVEL)/config.mk flow/scripts/synth_params.tcl
	@mkdir -p $(BUILD_DIR)/logs
	rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(ORFS_RESULTS)/1_2_yosys.v
	$(TIME) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(call stage_threads,synth) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	    $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD_DIR)/logs/synth.log
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# ---------------------------------------------------------------------------
# OpenROAD stages
# ---------------------------------------------------------------------------

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/$(LEVEL)/floorplan.tcl flow/scripts/grid.tcl $(SETUP_TCL) $(FLOORPLAN_INPUTS)
	$(call openroad,floorplan)

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/scripts/pdn.tcl flow/scripts/grid.tcl $(wildcard flow/$(LEVEL)/pdn.tcl) $(SETUP_TCL)
	$(call openroad,pdn)

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/3_pdn.odb flow/scripts/scan.tcl $(SETUP_TCL)
	$(call openroad,scan)

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_scan.odb flow/scripts/place.tcl $(wildcard flow/$(LEVEL)/place.tcl) flow/scripts/stitch.tcl flow/sdc/$(LEVEL).sdc $(SETUP_TCL)
	$(call openroad,place)

$(BUILD_DIR)/6_1_cts.odb: $(BUILD_DIR)/5_place.odb $(FINAL_VIEWS) flow/scripts/cts.tcl $(wildcard flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/cts_taps.tcl) flow/sdc/$(LEVEL).sdc $(SETUP_TCL)
	$(call openroad,cts)

$(BUILD_DIR)/6_2_groute.odb: $(BUILD_DIR)/6_1_cts.odb flow/scripts/groute.tcl $(wildcard flow/$(LEVEL)/groute.tcl flow/$(LEVEL)/corner_repair.tcl) flow/sdc/$(LEVEL).sdc $(SETUP_TCL)
	$(call openroad,groute)

$(BUILD_DIR)/6_3_route.odb: $(BUILD_DIR)/6_2_groute.odb flow/scripts/droute.tcl $(SETUP_TCL)
	$(call openroad,droute)

$(BUILD_DIR)/6_4_eco.odb: $(BUILD_DIR)/6_3_route.odb flow/scripts/eco.tcl flow/scripts/reroute.tcl flow/scripts/vt_swap.tcl $(wildcard flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/corner_repair.tcl) flow/scripts/droute.tcl flow/sdc/$(LEVEL).sdc $(SETUP_TCL)
	$(call openroad,eco)

# A level with settings for it (flow/LEVEL/post_eco.tcl) gets a post-route
# ECO on the ECO's extracted wires, at the ECO's thread count, and its final
# stage reads that.
POST_ECO := $(wildcard flow/$(LEVEL)/post_eco.tcl)
ifneq ($(POST_ECO),)
FINAL_INPUT := 6_5_post_eco
RUN_THREADS_post_eco ?= $(RUN_THREADS_eco)
$(BUILD_DIR)/6_5_post_eco.odb: $(BUILD_DIR)/6_4_eco.odb flow/scripts/post_eco.tcl $(POST_ECO) flow/scripts/reroute.tcl flow/scripts/vt_swap.tcl flow/sdc/$(LEVEL).sdc $(SETUP_TCL)
	$(call openroad,post_eco)
else
FINAL_INPUT := 6_4_eco
endif
post_eco: $(BUILD_DIR)/$(FINAL_INPUT).odb

$(BUILD_DIR)/6_final.odb: export FINAL_INPUT := $(FINAL_INPUT)
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/$(FINAL_INPUT).odb flow/scripts/final.tcl flow/sdc/$(LEVEL).sdc $(SETUP_TCL)
	$(call openroad,final)

# ---------------------------------------------------------------------------
# GDS by KLayout
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT_TAGS      := $(subst VT,,$(ASAP7_USE_VT))
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS     := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

GDS_ALLOW_EMPTY := fakeram.*|serdes_tx
ifeq ($(LEVEL),enc_top)
ADDITIONAL_GDS  := build/enc_slice/6_final.gds build/enc_term/6_final.gds
endif

# The technology's LEF paths are written relative to the DEF's folder, where
# KLayout looks for them.
$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(CELL_LEFS) $(ADDITIONAL_LEFS) --reference-dir $(abspath $(BUILD_DIR))

# SRAMs and the serializer have no layout in the kit or the project, so
# their cells stay empty (GDS_ALLOW_EMPTY).
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt $(ADDITIONAL_GDS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIME) klayout -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(CELL_GDS) $(ADDITIONAL_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/gds.log
	! grep -q "^\[ERROR\]" $(BUILD_DIR)/logs/gds.log

# ---------------------------------------------------------------------------
# Checks of the placed level
# ---------------------------------------------------------------------------

check: $(BUILD_DIR)/5_place.odb
	$(call openroad,check_floorplan)

# Mode func as sign-off reads it. In mode shift scan_en stays free, because
# OpenSTA passes no edge through a clock gate whose SE is held at 1 and would
# leave the gated registers unclocked.
constraints: $(BUILD_DIR)/5_place.odb
	SIGNOFF_MODE=func SCAN_EN_FREE=0 $(call openroad_log,flow/scripts/check_constraints.tcl,check_constraints_func)
	SIGNOFF_MODE=shift SCAN_EN_FREE=1 $(call openroad_log,flow/scripts/check_constraints.tcl,check_constraints_shift)

# The constraint check must reject the level's SDC with a query that
# matches nothing.
constraints-bad: $(BUILD_DIR)/5_place.odb tests/cases/constraints_bad.sdc
	if GOOD_SDC=$(SDC_FILE) CHECK_SDC=tests/cases/constraints_bad.sdc SIGNOFF_MODE=func SCAN_EN_FREE=0 \
	    $(call openroad_log,flow/scripts/check_constraints.tcl,check_constraints_bad); then \
	    echo "check_constraints accepted an SDC with a query that matches nothing"; exit 1; fi
	grep -q "^FAIL sdc: STA-" $(BUILD_DIR)/logs/check_constraints_bad.log
	@echo "check_constraints rejected the bad SDC as expected"

# The check must reject a copy of the placed level with one fault of each
# kind, and name every fault.
BAD_CASE := tests/cases/floorplan_bad
check-bad: $(BUILD_DIR)/5_place.odb $(BAD_CASE).tcl $(BAD_CASE)_$(LEVEL).expect
	@mkdir -p $(BUILD_DIR)/bad
	BAD_DB=$(BUILD_DIR)/bad/5_place.odb $(call openroad_log,$(BAD_CASE).tcl,floorplan_bad)
	if CHECK_DB=$(BUILD_DIR)/bad/5_place.odb $(call openroad_log,flow/scripts/check_floorplan.tcl,check_floorplan_bad); then \
	    echo "check_floorplan passed a damaged database"; exit 1; fi
	while read -r expected; do \
	    grep -q "^$$expected" $(BUILD_DIR)/logs/check_floorplan_bad.log || { echo "not reported: $$expected"; exit 1; }; \
	done < $(BAD_CASE)_$(LEVEL).expect
	@echo "check_floorplan rejected the damaged $(LEVEL) as expected"

# ---------------------------------------------------------------------------
# Diagnostics
# ---------------------------------------------------------------------------

# The netlist and estimated parasitics of a stage before routing, for the
# estimates of the clock check and flat timing (flow/checks.mk estimate)
.PHONY: stage-views
# The stage's database is read as it stands, never rebuilt here.
stage-views:
	@test -r $(BUILD_DIR)/$(ESTIMATE_STAGE).odb || { echo "missing $(BUILD_DIR)/$(ESTIMATE_STAGE).odb"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_DIR=$(ESTIMATE_DIR) \
	    $(call openroad_log,flow/scripts/stage_views.tcl,stage_views)

# A diagnostic script run in the level's environment, for a look at a stage's
# database: make -f flow/level.mk LEVEL=... probe PROBE=script.tcl
.PHONY: probe
probe:
	@mkdir -p $(BUILD_DIR)/logs
	$(call openroad_log,$(PROBE),probe)
