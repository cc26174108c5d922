# ---------------------------------------------------------------------------
# views.mk : abstract and timing views of one placed partition
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ifeq ($(PARTITION),)
$(error PARTITION is not set)
endif
include flow/$(PARTITION)/config.mk

THREADS   ?= 4
VIEWS_DIR ?= build/views
# The top's floorplan and placement read early views from the partition's
# global route (EARLY=1), its clock tree and later stages the final ones.
EARLY     ?= 0
ifeq ($(EARLY),1)
VIEWS_DIR := $(VIEWS_DIR)/early
ROUTED    := build/$(PARTITION)/6_2_groute.odb
PARASITICS :=
else
ROUTED    := build/$(PARTITION)/6_final.odb
PARASITICS := build/$(PARTITION)/6_final.spef
endif
CORNERS   := slow typical fast
TIME      := /usr/bin/time -f 'elapsed %e s, peak %M kB'

export PARTITION VIEWS_DIR ROUTED EARLY ASAP7_USE_VT ADDITIONAL_LIBS
export QT_QPA_PLATFORM := offscreen

define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW=$(1) $(TIME) openroad -no_init -threads $(THREADS) -exit flow/enc_top/views.tcl \
	    2>&1 | tee $(VIEWS_DIR)/logs/$(PARTITION)_$(1).log
endef

.PHONY: views
views: $(VIEWS_DIR)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(PARTITION)_$(corner).lib) \
       $(VIEWS_DIR)/$(PARTITION)_scan_chains.txt

# The abstract is the same at every corner.
$(VIEWS_DIR)/$(PARTITION).lef: $(ROUTED) flow/enc_top/views.tcl
	$(call view_session,abstract)

# Each corner in a session of its own, since a model written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
$(VIEWS_DIR)/$(PARTITION)_%.lib: $(ROUTED) $(PARASITICS) flow/enc_top/views.tcl flow/sdc/$(PARTITION).sdc
	$(call view_session,$*)

# Chain lengths, from which the top's own segments are sized
$(VIEWS_DIR)/$(PARTITION)_scan_chains.txt: $(ROUTED)
	cp build/$(PARTITION)/scan_chains.txt $@
