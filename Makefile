# ---------------------------------------------------------------------------
# Makefile : build of the Adamant-FEC encoder levels
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PARTITIONS := enc_slice enc_term
LEVELS     := $(PARTITIONS) enc_top
STAGES     := synth floorplan pdn scan place cts route final gds check constraints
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
# final database changes. The top's stages after synthesis read them.
.PHONY: views
views:
	for partition in $(PARTITIONS); do \
	    $(MAKE) --no-print-directory -f flow/enc_top/views.mk PARTITION=$$partition THREADS=$(THREADS) views; \
	done

$(addprefix enc_top-,floorplan pdn scan place cts route final gds check constraints): views
views: $(addsuffix -gds,$(PARTITIONS))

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
