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
# on each level's placed database, and the floorplan and scan checks.
SIGNOFF_JOBS := 8
.PHONY: test test-function test-early
test: test-function test-early tile-check top-check

test-function:
	signoff run signoff/smd_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/smd_tile.function
	signoff run signoff/hailar_smd.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/hailar_smd.function

test-early: $(TILE)/placed.odb $(TOP)/placed.odb
	signoff run signoff/smd_tile.toml --early $(TILE)/placed.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/hailar_smd.toml --early $(TOP)/placed.odb -j $(SIGNOFF_JOBS)
