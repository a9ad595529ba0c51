# hand-off views
HANDOFF_LEVELS := smd_tile hailar_smd

# RUN names the run in the manifests, by default the commit. TILE_RUN and
# TOP_RUN name the levels' runs where they differ.
HANDOFF := build/handoff
RUN ?= $(shell git rev-parse --short HEAD)
TILE_RUN ?= $(RUN)
TOP_RUN ?= $(RUN)

# The commit gets -dirty when files outside views/ differ from it.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git --no-optional-locks status --porcelain -- . ':(exclude)views'),-dirty)

HANDOFF_ENV := THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS

# $(call handoff_level,DESIGN,BUILD,RUN,GENERATOR,SLOW_LIBS)
# Each mode's constraints are read on the final database at SS and written
# back as plain commands, with every port budget's reference register
# named.
define handoff_level
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)_*
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	tclsh flow/handoff/collect.tcl $(1) $(2) $(HANDOFF)/$(1) $(4)
	$(HANDOFF_ENV) MODE=func CORNER_LIBS='$(5)' DATABASE=$(2)/final.odb SPEF=$(2)/$(1)_SS.spef \
	  SDC=constraints/$(1)_func.sdc OUTPUT=$(HANDOFF)/$(1)/$(1)_func.sdc \
	  $(OPENROAD) -exit -log $(HANDOFF)/logs/$(1)_func.log flow/handoff/constraints.tcl
	$(HANDOFF_ENV) MODE=shift CORNER_LIBS='$(5)' DATABASE=$(2)/final.odb SPEF=$(2)/$(1)_SS.spef \
	  SDC=constraints/$(1)_shift.sdc OUTPUT=$(HANDOFF)/$(1)/$(1)_shift.sdc \
	  $(OPENROAD) -exit -log $(HANDOFF)/logs/$(1)_shift.log flow/handoff/constraints.tcl
	DATABASE=$(2)/final.odb OUTPUT=$(HANDOFF)/$(1)/$(1)_pg.v \
	  $(OPENROAD) -exit -log $(HANDOFF)/logs/$(1)_pg.log flow/handoff/netlist.tcl
	tclsh flow/handoff/manifest.tcl $(1) $(HANDOFF)/$(1) '$(3)' $(HANDOFF_COMMIT)
endef

.PHONY: handoff handoff-tile handoff-top handoff-views
handoff: handoff-tile handoff-top

handoff-tile: tile-handoff
	$(call handoff_level,smd_tile,$(TILE),$(TILE_RUN),flow/tile/views.tcl,$(SLOW_LIBS))

handoff-top: top-handoff
	$(call handoff_level,hailar_smd,$(TOP),$(TOP_RUN),flow/top/views.tcl,$(SLOW_LIBS) $(TILE_SLOW_LIB) $(SRAM_LIB))

# committed copies
# Abstracts, timing models, constraints and manifests are copied into
# views/ to be committed, and sign-off compares the next build with them.
# Layout, netlists and parasitics stay in the build, with their sums in
# the manifests.
HANDOFF_COMMITTED := views
handoff-views:
	for design in $(or $(LEVELS),$(HANDOFF_LEVELS)); do \
	  views=$$(tclsh flow/handoff/views.tcl $$design | grep -E '\.(lef|lib|sdc)$$') || exit 1; \
	  rm -rf $(HANDOFF_COMMITTED)/$$design && mkdir -p $(HANDOFF_COMMITTED)/$$design && \
	  for name in $$views manifest.tsv; do \
	    cp $(HANDOFF)/$$design/$$name $(HANDOFF_COMMITTED)/$$design/ || exit 1; \
	  done; \
	done

# comparison with the committed manifests
# Every file of each level's hand-off folder is judged by size and sum
# against views/LEVEL/manifest.tsv. Nothing is rebuilt.
.PHONY: handoff-compare handoff-compare-selftest
handoff-compare:
	@tclsh flow/handoff/compare.tcl $(HANDOFF) $(HANDOFF_COMMITTED) $(or $(LEVELS),$(HANDOFF_LEVELS))

# The self-test copies a hand-off folder and its own manifest, and the
# comparison must pass on the copy and fail on each damaged one.
HANDOFF_SELFTEST := $(HANDOFF)_work/selftest
HANDOFF_SELFTEST_SOURCE ?= $(HANDOFF)/smd_tile
handoff-compare-selftest:
	@MAKE='$(MAKE)' checks/handoff_selftest.sh $(HANDOFF_SELFTEST_SOURCE) $(HANDOFF_SELFTEST)
