# ---------------------------------------------------------------------------
# Makefile : build of the Adamant-FEC encoder levels
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PARTITIONS := enc_slice enc_term
LEVELS     := $(PARTITIONS) enc_top
STAGES     := synth floorplan pdn scan place cts groute route eco post_eco final gds check constraints
THREADS    ?= 4

LEVEL_TARGETS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

.PHONY: all place $(LEVEL_TARGETS) check-floorplan-bad ci-place

all: place

# Both partitions up to placement, one OpenROAD run of each at a time.
place: $(addsuffix -place,$(PARTITIONS))

# ---------------------------------------------------------------------------
# Stages of one level (enc_slice-synth ... enc_term-place)
# ---------------------------------------------------------------------------

$(LEVEL_TARGETS):
	$(MAKE) --no-print-directory -f flow/level.mk \
	    LEVEL=$(firstword $(subst -, ,$@)) THREADS=$(THREADS) $(lastword $(subst -, ,$@))

# ---------------------------------------------------------------------------
# Partition views for the top
# ---------------------------------------------------------------------------

# Abstract and timing model of each routed partition, remade when its
# final database changes, and early ones from its global route. The top's
# floorplan and placement read the early views, its later stages the final,
# so every top stage after placement needs both: from a clean build its
# stage runs the top's floorplan too. A partition's route starts from the
# global route that the early views were read from, so that with make -j
# no two makes build one level at once, and the top's placement runs
# beside the partitions' routes.
.PHONY: views views-early
views:
	for partition in $(PARTITIONS); do \
	    $(MAKE) --no-print-directory -f flow/enc_top/views.mk PARTITION=$$partition THREADS=$(THREADS) views; \
	done

views-early:
	for partition in $(PARTITIONS); do \
	    $(MAKE) --no-print-directory -f flow/enc_top/views.mk PARTITION=$$partition THREADS=$(THREADS) EARLY=1 views; \
	done

$(addprefix enc_top-,floorplan pdn scan place): views-early
$(addprefix enc_top-,cts groute route eco post_eco final gds check constraints): enc_top-place views
views-early: $(addsuffix -groute,$(PARTITIONS))
views: $(addsuffix -gds,$(PARTITIONS))
$(foreach level,$(PARTITIONS),$(eval $(addprefix $(level)-,route eco post_eco final gds): $(level)-groute))

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------

# Every level to GDS, the sign-off command on each, then the project's own
# checks and their bad inputs. Every step runs, and every check within a
# step (make -k), and the target fails at the end if any of them failed.
SIGNOFF_STEPS := \
    "signoff run signoff/enc_slice.toml -j $(THREADS)" \
    "signoff run signoff/enc_term.toml -j $(THREADS)" \
    "signoff run signoff/enc_top.toml -j $(THREADS)" \
    "$(MAKE) -k --no-print-directory -f flow/checks.mk checks LEVEL=enc_top THREADS=$(THREADS)" \
    "$(MAKE) -k --no-print-directory -f flow/checks.mk flat-timing clock-check LEVEL=enc_slice" \
    "$(MAKE) -k --no-print-directory -f flow/checks.mk flat-timing clock-check LEVEL=enc_term" \
    "$(MAKE) --no-print-directory -f flow/checks.mk checks-bad" \
    "tests/scan/run.sh enc_slice build/enc_slice/6_final.v" \
    "tests/scan/run.sh enc_term build/enc_term/6_final.v" \
    "tests/scan/run.sh enc_top build/enc_top/6_final.v build/enc_slice/6_final.v build/enc_term/6_final.v" \
    "tests/scan/run_fault.sh" \
    "tests/fourstate/run.sh" \
    "tests/fourstate/run_fault.sh"

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory enc_top-gds THREADS=$(THREADS)
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    eval "$$step" || { echo "FAILED: $$step"; failed=1; }; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Hand-off views for chip integration
# ---------------------------------------------------------------------------

# GDS, abstracts, Liberty, netlists, SPEF and SDC of the built levels, with
# a manifest. The run of each level is named on the command line:
#   make handoff RUN_enc_top="top 12r" RUN_enc_slice="slice 9e" RUN_enc_term="term 8"
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk THREADS=$(THREADS) handoff

# ---------------------------------------------------------------------------
# Self-test of the floorplan check
# ---------------------------------------------------------------------------

# The check must reject each placed partition after a script has damaged it.
check-floorplan-bad:
	for level in $(PARTITIONS); do \
	    $(MAKE) --no-print-directory -f flow/level.mk LEVEL=$$level THREADS=$(THREADS) check-bad || exit 1; \
	done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# enc_slice from a clean build of its own through placement, then the
# floorplan and constraint checks.
CI_DIR := build/ci

ci-place:
	rm -rf $(CI_DIR)/enc_slice
	/usr/bin/time -f 'ci-place: elapsed %e s' \
	    $(MAKE) --no-print-directory -f flow/level.mk LEVEL=enc_slice THREADS=$(THREADS) \
	    BUILD_DIR=$(CI_DIR)/enc_slice PICTURE=$(CI_DIR)/enc_slice_place.png check constraints

# ---------------------------------------------------------------------------
# Test command
# ---------------------------------------------------------------------------

include flow/ci.mk
