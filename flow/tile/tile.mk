TEMPLATE_LEN ?= 40
# the tile's sources are the ones that its sign-off design names
TILE_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/smd_tile.json"))["files"])')
TILE_SDC := constraints/smd_tile_func.sdc
TILE := build/tile

TILE_ENV := \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' \
  SDC=$(TILE_SDC) OUT_DIR=$(TILE)

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-check
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/placed.odb

# synthesis
$(TILE)/synth.hash: FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl flow/abc.script,\
	  $(TEMPLATE_LEN) $(SLOW_LIBS) $(FLOP_LIB) $(DONT_USE) $(SLVT_LIMIT_PCT))

$(TILE)/synth.v: $(TILE)/synth.hash | $(SLOW_LIBS)
	@echo yosys $@
	@DESIGN=smd_tile RTL_FILES='$(TILE_RTL)' PARAMETERS='TEMPLATE_LEN=$(TEMPLATE_LEN)' \
	  SLOW_LIBS='$(SLOW_LIBS)' FLOP_LIB=$(FLOP_LIB) DONT_USE='$(DONT_USE)' \
	  TIE_HIGH='$(TIE_HIGH)' TIE_LOW='$(TIE_LOW)' SYNTH_BUFFER='$(SYNTH_BUFFER)' \
	  ABC_SCRIPT=flow/abc.script \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) OUT_DIR=$(TILE) NETLIST=$@ \
	  $(YOSYS) -q -l $(TILE)/synth.log -c flow/synth.tcl

# floorplan
$(TILE)/floorplan.hash: $(TILE)/synth.v FORCE
	$(call stamp,$(TILE)/synth.v flow/common.tcl flow/tile/floorplan.tcl $(TILE_SDC),\
	  $(TAP_CELL) $(TAP_DISTANCE_UM) $(PLACE_SITE))

$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	@echo openroad $@
	@$(TILE_ENV) NETLIST=$(TILE)/synth.v TAP_CELL=$(TAP_CELL) \
	  TAP_DISTANCE_UM=$(TAP_DISTANCE_UM) PLACE_SITE=$(PLACE_SITE) \
	  $(OPENROAD) -exit -log $(TILE)/floorplan.log flow/tile/floorplan.tcl

# power grid
$(TILE)/pdn.hash: $(TILE)/floorplan.odb FORCE
	$(call stamp,$(TILE)/floorplan.odb flow/common.tcl flow/tile/pdn.tcl)

$(TILE)/pdn.odb: $(TILE)/pdn.hash
	@echo openroad $@
	@$(TILE_ENV) $(OPENROAD) -exit -log $(TILE)/pdn.log flow/tile/pdn.tcl

# placement
$(TILE)/place.hash: $(TILE)/pdn.odb FORCE
	$(call stamp,$(TILE)/pdn.odb flow/common.tcl flow/tile/place.tcl flow/tile/slices.tcl $(TILE_SDC),\
	  $(SCAN_SWAP) $(REPAIR_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(TILE)/placed.odb: $(TILE)/place.hash
	@echo openroad $@
	@$(TILE_ENV) SCAN_SWAP='$(SCAN_SWAP)' REPAIR_DONT_USE='$(REPAIR_DONT_USE)' \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit -log $(TILE)/place.log flow/tile/place.tcl

# floorplan targets
tile-check: $(TILE)/placed.odb
	TILE_DB=$< SLICES=$(TILE)/slices.tsv MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/tile_floorplan.tcl

# timing views and abstract
TT_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/smd_tile_$(corner).lib)
.PHONY: tile-views
tile-views: $(TILE_VIEWS)

$(TILE)/views.hash: $(TILE)/placed.odb FORCE
	$(call stamp,$(TILE)/placed.odb flow/common.tcl flow/tile/views.tcl $(TILE_SDC))

$(TILE)/smd_tile_SS.lib: $(TILE)/views.hash | $(SLOW_LIBS)
	@echo openroad $@
	@$(TILE_ENV) CORNER=SS CORNER_LIBS='$(SLOW_LIBS)' \
	  $(OPENROAD) -exit -log $(TILE)/views_SS.log flow/tile/views.tcl

$(TILE)/smd_tile_TT.lib: $(TILE)/views.hash | $(TT_LIBS)
	@echo openroad $@
	@$(TILE_ENV) CORNER=TT CORNER_LIBS='$(TT_LIBS)' \
	  $(OPENROAD) -exit -log $(TILE)/views_TT.log flow/tile/views.tcl

$(TILE)/smd_tile_FF.lib: $(TILE)/views.hash | $(FAST_LIBS)
	@echo openroad $@
	@$(TILE_ENV) CORNER=FF CORNER_LIBS='$(FAST_LIBS)' \
	  $(OPENROAD) -exit -log $(TILE)/views_FF.log flow/tile/views.tcl

$(TILE)/smd_tile.lef: $(TILE)/smd_tile_SS.lib
