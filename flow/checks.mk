# ---------------------------------------------------------------------------
# checks.mk : the project's own checks of the routed levels
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD      ?= build
STAGE      ?= 6_final
LEVEL      ?= enc_top
THREADS    ?= 1
CHECK_DIR  ?= build/checks
REPORT_DIR ?= runs
CORNERS    ?= slow fast
MODES      ?= func shift

# Inputs of the flat sessions, one level alone or every level under the top
CHECK_LEVELS = $(if $(filter enc_top,$(LEVEL)),enc_top enc_slice enc_term,$(LEVEL))
FLAT_INPUTS  = $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/$(STAGE).v $(BUILD)/$(level)/$(STAGE).spef)
CHECK_ENV    = LEVEL=$(LEVEL) BUILD=$(BUILD) STAGE=$(STAGE) THREADS=$(THREADS) REPORT_DIR=$(REPORT_DIR)

.PHONY: checks flat-timing clock-check layout-check checks-bad \
        flat-timing-bad clock-check-bad layout-check-bad bad-inputs port-budgets estimate

checks: flat-timing clock-check layout-check

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Every session runs, so that the table gets all its rows, and the target
# fails if any of them failed.
flat-timing:
	@mkdir -p $(CHECK_DIR)/logs
	status=0; \
	for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	        $(CHECK_ENV) SIGNOFF_MODE=$$mode CORNER=$$corner \
	            sta -no_init -exit flow/scripts/flat_timing.tcl \
	            2>&1 | tee $(CHECK_DIR)/logs/flat_timing_$(LEVEL)_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

clock-check:
	@mkdir -p $(CHECK_DIR)/logs
	status=0; \
	for corner in $(CORNERS); do \
	    $(CHECK_ENV) CORNER=$$corner sta -no_init -exit flow/scripts/clock_check.tcl \
	        2>&1 | tee $(CHECK_DIR)/logs/clock_check_$(LEVEL)_$$corner.log || status=1; \
	done; \
	exit $$status

# Estimates before routing: the clock check and flat timing in mode func on
# the top's clock tree or global route database (ESTIMATE_STAGE), with its
# estimated parasitics (flow/scripts/stage_views.tcl) and the partitions'
# final netlists and SPEF. Tables and logs stay in ESTIMATE_DIR; they are
# marked as development inputs and are no sign-off result.
ESTIMATE_STAGE ?= 6_1_cts
TOP_BUILD      ?= build/enc_top
ESTIMATE_DIR   ?= $(TOP_BUILD)/estimate/$(ESTIMATE_STAGE)
ESTIMATE_ENV    = LEVEL=enc_top BUILD=$(ESTIMATE_DIR) STAGE=$(ESTIMATE_STAGE) THREADS=$(THREADS) \
                  REPORT_DIR=$(ESTIMATE_DIR)/runs LOG_DIR=$(ESTIMATE_DIR)/logs
estimate:
	@mkdir -p $(ESTIMATE_DIR)/enc_slice $(ESTIMATE_DIR)/enc_term $(ESTIMATE_DIR)/runs $(ESTIMATE_DIR)/logs
	for level in enc_slice enc_term; do \
	    for kind in v spef; do \
	        test -r build/$$level/6_final.$$kind || { echo "missing build/$$level/6_final.$$kind"; exit 1; }; \
	        ln -sf $(abspath build)/$$level/6_final.$$kind $(ESTIMATE_DIR)/$$level/$(ESTIMATE_STAGE).$$kind; \
	    done; \
	done
	$(MAKE) --no-print-directory -f flow/level.mk LEVEL=enc_top BUILD_DIR=$(TOP_BUILD) \
	    ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_DIR=$(abspath $(ESTIMATE_DIR)) THREADS=$(THREADS) stage-views
	status=0; \
	for corner in $(CORNERS); do \
	    $(ESTIMATE_ENV) CORNER=$$corner sta -no_init -exit flow/scripts/clock_check.tcl \
	        2>&1 | tee $(ESTIMATE_DIR)/logs/clock_check_$$corner.log || status=1; \
	    $(ESTIMATE_ENV) SIGNOFF_MODE=func CORNER=$$corner sta -no_init -exit flow/scripts/flat_timing.tcl \
	        2>&1 | tee $(ESTIMATE_DIR)/logs/flat_timing_func_$$corner.log || status=1; \
	done; \
	exit $$status

layout-check:
	@mkdir -p $(CHECK_DIR)/logs
	BUILD=$(BUILD) STAGE=$(STAGE) REPORT_DIR=$(REPORT_DIR) \
	    openroad -no_init -threads $(THREADS) -exit flow/scripts/layout_check.tcl \
	    2>&1 | tee $(CHECK_DIR)/logs/layout_check.log

# Each partition crossing against the partition's port budgets, the top's
# side in the flat top and the partition's side alone. It is a report for
# the specification's budgets, not a check: late figures at SS in func,
# early ones at FF in both modes.
port-budgets:
	@mkdir -p $(CHECK_DIR)/logs
	for level in enc_top enc_slice enc_term; do \
	    for session in "func slow" "func fast" "shift fast"; do \
	        set -- $$session; \
	        LEVEL=$$level BUILD=$(BUILD) STAGE=$(STAGE) THREADS=$(THREADS) REPORT_DIR=$(REPORT_DIR) \
	            SIGNOFF_MODE=$$1 CORNER=$$2 sta -no_init -exit flow/scripts/port_budgets.tcl \
	            2>&1 | tee $(CHECK_DIR)/logs/port_budgets_$${level}_$$1_$$2.log; \
	    done; \
	done

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# Each check must fail on one bad input, for the expected reason. The cases
# run on a partition, whose inputs must be whole first, so that the failure
# comes from the bad input alone.
BAD_LEVEL := enc_term
BAD_DIR   := $(CHECK_DIR)/bad
BAD_ENV    = LEVEL=$(BAD_LEVEL) BUILD=$(BUILD) STAGE=$(STAGE) THREADS=$(THREADS) REPORT_DIR=$(BAD_DIR) \
             LOG_DIR=$(BAD_DIR)/logs CORNER=slow

checks-bad: flat-timing-bad clock-check-bad layout-check-bad
	@echo "checks-bad: every check failed on its bad input"

# expect_failure: log, pattern, what was run
define expect_failure
	grep -q '$(2)' $(1) || { echo "$(3) failed, but not with '$(2)' (see $(1))"; exit 1; }
	@echo "$(3) failed as expected"
endef

bad-inputs:
	@mkdir -p $(BAD_DIR)/logs
	for file in $(BUILD)/$(BAD_LEVEL)/$(STAGE).v $(BUILD)/$(BAD_LEVEL)/$(STAGE).spef $(BUILD)/$(BAD_LEVEL)/$(STAGE).odb; do \
	    test -r $$file || { echo "the bad cases need the whole $$file"; exit 1; }; \
	done

# Flat timing with the word period cut, which must cost over 100 ps of
# setup slack, and with the partition's SPEF gone
flat-timing-bad: bad-inputs
	if $(BAD_ENV) SIGNOFF_MODE=func GOOD_SDC=flow/sdc/$(BAD_LEVEL).sdc SDC=tests/cases/flat_timing_bad.sdc \
	    sta -no_init -exit flow/scripts/flat_timing.tcl > $(BAD_DIR)/logs/flat_timing_period.log 2>&1; then \
	    echo "flat timing passed with the word period cut"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/logs/flat_timing_period.log,^FAIL setup: WNS -[1-9][0-9][0-9],flat timing with the period cut)
	rm -rf $(BAD_DIR)/no_spef
	mkdir -p $(BAD_DIR)/no_spef/$(BAD_LEVEL)
	ln -s $(abspath $(BUILD)/$(BAD_LEVEL)/$(STAGE).v) $(BAD_DIR)/no_spef/$(BAD_LEVEL)/$(STAGE).v
	if $(BAD_ENV) BUILD=$(BAD_DIR)/no_spef SIGNOFF_MODE=func \
	    sta -no_init -exit flow/scripts/flat_timing.tcl > $(BAD_DIR)/logs/flat_timing_no_spef.log 2>&1; then \
	    echo "flat timing passed without a SPEF"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/logs/flat_timing_no_spef.log,^FAIL input: missing .*$(STAGE).spef,flat timing without the SPEF)

# Clock check with the skew limit lowered below any tree's
clock-check-bad: bad-inputs
	if $(BAD_ENV) SKEW_LIMIT=5 sta -no_init -exit flow/scripts/clock_check.tcl \
	    > $(BAD_DIR)/logs/clock_check_skew.log 2>&1; then \
	    echo "clock check passed with a skew limit of 5 ps"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/logs/clock_check_skew.log,^FAIL skew: .* over the limit of 5 ps,clock check with the skew limit lowered)

# Layout check of a copy with a third of the cells moved to SLVT
layout-check-bad: bad-inputs
	rm -rf $(BAD_DIR)/slvt
	mkdir -p $(BAD_DIR)/slvt/$(BAD_LEVEL)
	GOOD_DB=$(BUILD)/$(BAD_LEVEL)/$(STAGE).odb BAD_DB=$(BAD_DIR)/slvt/$(BAD_LEVEL)/$(STAGE).odb \
	    openroad -no_init -threads $(THREADS) -exit tests/cases/layout_bad.tcl > $(BAD_DIR)/logs/layout_bad.log 2>&1
	if LEVELS=$(BAD_LEVEL) BUILD=$(BAD_DIR)/slvt STAGE=$(STAGE) REPORT_DIR=$(BAD_DIR) \
	    openroad -no_init -threads $(THREADS) -exit flow/scripts/layout_check.tcl > $(BAD_DIR)/logs/layout_check_slvt.log 2>&1; then \
	    echo "layout check passed with a third of the cells in SLVT"; exit 1; fi
	$(call expect_failure,$(BAD_DIR)/logs/layout_check_slvt.log,^FAIL slvt: $(BAD_LEVEL): 3[0-9.]*% of,layout check with SLVT cells)
