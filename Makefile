SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

# build/ is a plain folder in a fresh checkout
$(shell test -e build || mkdir build)

include flow/settings.mk
include flow/tile/tile.mk
-include flow/top/top.mk
include flow/handoff.mk
include checks/checks.mk

# tests
# The sign-off's function checks at both levels, the early constraint checks
# on each level's placed database, the floorplan and scan checks, the
# clock-gate checks of both benches, and the top's bench at a second
# template length. The first three parts are independent and run side by
# side.
SIGNOFF_JOBS := 8
.PHONY: test test-tile test-top test-early test-length
test:
	$(MAKE) -j3 --output-sync=target test-tile test-top test-early
	$(MAKE) tile-check top-check TOP=$(TOP_EARLY) TILE_VIEW_DIR=$(TILE_EARLY)
	$(MAKE) gating
	$(MAKE) test-length

test-tile:
	signoff run signoff/smd_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/smd_tile.function

test-top:
	signoff run signoff/hailar_smd.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/hailar_smd.function

# The sign-off's bench builds the design with its default parameters, so the
# top at TEMPLATE_LEN = 32 runs here, on the cases made for that length.
TEST_LENGTH := 32

test-length: cell-models
	THREADS=$(THREADS) tb/length/run.sh $(TEST_LENGTH) $(CHECKS_WORK) $(CELL_MODELS)

# CI stops at placement, so the top's early flow is built in a folder of its
# own from tile views of the placed tile, with estimated wires and ideal
# clocks.
TILE_EARLY := $(TILE)/early
TOP_EARLY := build/top_early
TILE_EARLY_VIEWS := $(foreach corner,SS TT FF,$(TILE_EARLY)/smd_tile_$(corner).lib)

test-early: $(TILE)/placed.odb $(TILE_EARLY_VIEWS)
	$(MAKE) top-place TOP=$(TOP_EARLY) TILE_VIEW_DIR=$(TILE_EARLY)
	signoff run signoff/smd_tile.toml --early $(TILE)/placed.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/hailar_smd.toml --early $(TOP_EARLY)/placed.odb -D tile_views=$(TILE_EARLY) \
	  -j $(SIGNOFF_JOBS)

$(TILE_EARLY)/views.hash: $(TILE)/placed.odb FORCE
	$(call stamp,$(TILE)/placed.odb flow/common.tcl flow/tile/early_views.tcl $(TILE_SDC))

define early_view
$(TILE_EARLY)/smd_tile_$(1).lib: $(TILE_EARLY)/views.hash | $(2)
	@echo openroad $$@
	@$$(TILE_ENV) CORNER=$(1) CORNER_LIBS='$(2)' VIEW_DIR=$(TILE_EARLY) \
	  $$(OPENROAD) -exit -log $(TILE_EARLY)/views_$(1).log flow/tile/early_views.tcl
endef
$(eval $(call early_view,SS,$(SLOW_LIBS)))
$(eval $(call early_view,TT,$(TT_LIBS)))
$(eval $(call early_view,FF,$(FAST_LIBS)))

$(TILE_EARLY)/smd_tile.lef: $(TILE_EARLY)/smd_tile_SS.lib

# sign-off
# make signoff judges the committed layout: each level's final database,
# netlists and chain lists are unpacked from views/, and the GDS,
# parasitics, Liberty, abstract and constraints are written from them, so
# that no synthesis, placement or routing runs. make rebuild builds both
# levels from the RTL into the build folder instead and judges that build
# in the same way.
#
# The sign-off runs whole at each level. The tile's sign-off runs beside
# the top's views, and the project's own checks beside the top's sign-off,
# each sign-off with its output in build/signoff_LEVEL.log, printed when it
# ends. The hand-off folders and the committed copies are then compared
# with the committed manifests. Every part runs even when an earlier one
# fails, and the target fails at the end if any did. SIGNOFF OPEN, where
# every miss is listed as pending, counts as run. SIGNOFF_ARGS passes
# options to both sign-off runs, such as --release.
SIGNOFF_ARGS ?=
TOP_SIGNOFF_JOBS := 11
.PHONY: signoff rebuild judge
signoff:
	@$(MAKE) --no-print-directory judge LAYOUT=committed

rebuild:
	@$(MAKE) --no-print-directory judge LAYOUT=flow

judge:
	@status=0; \
	$(MAKE) handoff-tile || status=1; \
	signoff run signoff/smd_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_smd_tile.log 2>&1 & tile=$$!; \
	$(MAKE) handoff-top || status=1; \
	wait $$tile || status=1; \
	cat build/signoff_smd_tile.log; \
	signoff run signoff/hailar_smd.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_hailar_smd.log 2>&1 & top=$$!; \
	$(MAKE) checks || status=1; \
	wait $$top || status=1; \
	cat build/signoff_hailar_smd.log; \
	$(MAKE) --no-print-directory handoff-compare || status=1; \
	exit $$status

# pictures for the run records
.PHONY: pictures
pictures: $(TILE)/placed.odb $(TOP)/placed.odb
	@mkdir -p runs/img
	DATABASE=$(TOP)/placed.odb RESOLUTION=0.25 IMAGE=runs/img/top_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
	DATABASE=$(TILE)/placed.odb RESOLUTION=0.2 IMAGE=runs/img/tile_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl

# the corner at the core_clk pin after routing, where the west edge's
# input registers, their clock branch and their hold buffers sit
.PHONY: picture-west
picture-west: $(TOP)/routed.odb
	@mkdir -p runs/img
	DATABASE=$(TOP)/routed.odb RESOLUTION=0.04 AREA='0 75 70 128' IMAGE=runs/img/top_west_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl

.PHONY: pictures-final
pictures-final: $(TILE)/final.odb $(TOP)/final.odb
	@mkdir -p runs/img
	DATABASE=$(TILE)/final.odb RESOLUTION=0.2 IMAGE=runs/img/tile_final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
	DATABASE=$(TOP)/final.odb RESOLUTION=0.25 IMAGE=runs/img/top_final.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
