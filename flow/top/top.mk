TOP := build/top

# the top's sources are the ones that its sign-off design names, less the
# tile, which enters as a black box
TOP_RTL ?= $(filter-out rtl/smd_tile.v,\
  $(shell python3 -c 'import json; print(*json.load(open("designs/hailar_smd.json"))["files"])'))
TOP_PERIOD_PS := 909
TOP_SDC := constraints/hailar_smd_func.sdc
TOP_SHIFT_SDC := constraints/hailar_smd_shift.sdc

# hardened tile views, written by the tile flow
TILE_LEF ?= build/tile/smd_tile.lef
TILE_SLOW_LIB ?= build/tile/smd_tile_SS.lib

# SRAM macro, typical view only
SRAM_LEF := $(KIT_LEF_DIR)/fakeram_256x128.lef
SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x128.lib

TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7

TOP_ENV := \
  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)' \
  SLOW_LIBS='$(SLOW_LIBS) $(TILE_SLOW_LIB) $(SRAM_LIB)' \
  SDC=$(TOP_SDC) OUT_DIR=$(TOP)

.PHONY: top-synth top-floorplan top-pdn top-place top-check
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb

# synthesis
$(TOP)/synth.hash: $(TILE_SLOW_LIB) FORCE
	$(call stamp,$(TOP_RTL) $(TILE_SLOW_LIB) flow/top/synth.tcl flow/synth.tcl flow/abc.script,\
	  $(TEMPLATE_LEN) $(TOP_PERIOD_PS) $(SLOW_LIBS) $(SRAM_LIB) $(FLOP_LIB) $(DONT_USE) $(SLVT_LIMIT_PCT))

$(TOP)/synth.v: $(TOP)/synth.hash | $(SLOW_LIBS)
	DESIGN=hailar_smd RTL_FILES='$(TOP_RTL)' PARAMETERS='TEMPLATE_LEN=$(TEMPLATE_LEN)' \
	  TILE_LIB=$(TILE_SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	  SLOW_LIBS='$(SLOW_LIBS)' FLOP_LIB=$(FLOP_LIB) DONT_USE='$(DONT_USE)' \
	  TIE_HIGH='$(TIE_HIGH)' TIE_LOW='$(TIE_LOW)' SYNTH_BUFFER='$(SYNTH_BUFFER)' \
	  ABC_SCRIPT=flow/abc.script CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) OUT_DIR=$(TOP) NETLIST=$@ \
	  $(YOSYS) -q -l $(TOP)/synth.log -c flow/top/synth.tcl

# floorplan
$(TOP)/floorplan.hash: $(TOP)/synth.v $(TILE_LEF) FORCE
	$(call stamp,$(TOP)/synth.v $(TILE_LEF) $(TILE_SLOW_LIB) flow/common.tcl flow/top/floorplan.tcl $(TOP_SDC),\
	  $(SRAM_LEF) $(SRAM_LIB) $(TAP_CELL) $(TAP_DISTANCE_UM) $(PLACE_SITE))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_ENV) NETLIST=$(TOP)/synth.v TAP_CELL=$(TAP_CELL) \
	  TAP_DISTANCE_UM=$(TAP_DISTANCE_UM) PLACE_SITE=$(PLACE_SITE) \
	  $(OPENROAD) -exit -log $(TOP)/floorplan.log flow/top/floorplan.tcl

# power grid and bumps
$(TOP)/pdn.hash: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb flow/common.tcl flow/top/pdn.tcl)

$(TOP)/pdn.odb $(TOP)/bumps.toml &: $(TOP)/pdn.hash
	$(TOP_ENV) $(OPENROAD) -exit -log $(TOP)/pdn.log flow/top/pdn.tcl

# placement
$(TOP)/place.hash: $(TOP)/pdn.odb FORCE
	$(call stamp,$(TOP)/pdn.odb flow/common.tcl flow/top/place.tcl flow/top/mode.tcl $(TOP_SDC) $(TOP_SHIFT_SDC),\
	  $(SCAN_SWAP) $(SLVT_LIMIT_PCT) $(TIE_LOW) $(TIE_HIGH) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER))

$(TOP)/placed.odb: $(TOP)/place.hash
	$(TOP_ENV) SCAN_SWAP='$(SCAN_SWAP)' SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  TIE_LOW_PORT=$(subst $() ,/,$(TIE_LOW)) TIE_HIGH_PORT=$(subst $() ,/,$(TIE_HIGH)) \
	  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -log $(TOP)/place.log flow/top/place.tcl
	$(TOP_ENV) DATABASE=$@ SDC=$(TOP_SHIFT_SDC) \
	  $(OPENROAD) -exit -log $(TOP)/place_shift.log flow/top/mode.tcl

# floorplan targets
top-check: $(TOP)/placed.odb
	TOP_DB=$< MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/top_floorplan.tcl
