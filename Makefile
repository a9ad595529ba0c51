SHELL := /bin/bash
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

# build/ is a plain folder in a fresh checkout
$(shell test -e build || mkdir build)

include flow/settings.mk
include flow/tile/tile.mk
-include flow/top/top.mk

# tests
# The sign-off's function checks at both levels, the early constraint checks
# on each level's placed database, and the floorplan and scan checks. The
# three parts are independent and run side by side.
SIGNOFF_JOBS := 8
.PHONY: test test-tile test-top test-early
test:
	$(MAKE) -j3 --output-sync=target test-tile test-top test-early
	$(MAKE) tile-check top-check

test-tile:
	signoff run signoff/smd_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/smd_tile.function

test-top:
	signoff run signoff/hailar_smd.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/hailar_smd.function

test-early: $(TILE)/placed.odb $(TILE_VIEWS) $(TOP)/placed.odb
	signoff run signoff/smd_tile.toml --early $(TILE)/placed.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/hailar_smd.toml --early $(TOP)/placed.odb -j $(SIGNOFF_JOBS)

# pictures for the run records
.PHONY: pictures
pictures: $(TILE)/placed.odb $(TOP)/placed.odb
	@mkdir -p runs/img
	DATABASE=$(TOP)/placed.odb RESOLUTION=0.25 IMAGE=runs/img/top_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
	DATABASE=$(TILE)/placed.odb RESOLUTION=0.2 IMAGE=runs/img/tile_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl
