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
	$(call stamp,$(TILE_RTL) flow/synth.tcl flow/reset_map.v flow/abc.script,\
	  $(TEMPLATE_LEN) $(SLOW_LIBS) $(FLOP_LIB) $(DONT_USE) $(SLVT_LIMIT_PCT))

ifneq ($(LAYOUT),committed)
$(TILE)/synth.v: $(TILE)/synth.hash | $(SLOW_LIBS)
	@echo yosys $@
	@rm -f $(TILE)/committed.hash
	@DESIGN=smd_tile RTL_FILES='$(TILE_RTL)' PARAMETERS='TEMPLATE_LEN=$(TEMPLATE_LEN)' \
	  SLOW_LIBS='$(SLOW_LIBS)' FLOP_LIB=$(FLOP_LIB) DONT_USE='$(DONT_USE)' \
	  TIE_HIGH='$(TIE_HIGH)' TIE_LOW='$(TIE_LOW)' SYNTH_BUFFER='$(SYNTH_BUFFER)' \
	  ABC_SCRIPT=flow/abc.script RESET_MAP=flow/reset_map.v \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) OUT_DIR=$(TILE) NETLIST=$@ \
	  $(YOSYS) -q -l $(TILE)/synth.log -c flow/synth.tcl
endif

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
# Every port but the clock and scan_en gets this buffer at its pin.
TILE_PORT_BUFFER := BUFx2_ASAP7_75t_L

$(TILE)/place.hash: $(TILE)/pdn.odb FORCE
	$(call stamp,$(TILE)/pdn.odb flow/common.tcl flow/scan.tcl flow/tile/place.tcl flow/tile/slices.tcl flow/mirror.tcl $(TILE_SDC),\
	  $(SCAN_SWAP) $(REPAIR_DONT_USE) $(TILE_PORT_BUFFER) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(TILE)/placed.odb: $(TILE)/place.hash
	@echo openroad $@
	@$(TILE_ENV) SCAN_SWAP='$(SCAN_SWAP)' REPAIR_DONT_USE='$(REPAIR_DONT_USE)' PORT_BUFFER=$(TILE_PORT_BUFFER) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit -log $(TILE)/place.log flow/tile/place.tcl
	@$(TILE_ENV) DATABASE=$@ $(OPENROAD) -exit -log $(TILE)/place_mirror.log flow/mirror.tcl

ifneq ($(LAYOUT),committed)
$(TILE)/chains.tsv $(TILE)/slices.tsv: $(TILE)/placed.odb
endif

# floorplan targets
tile-check: $(TILE)/placed.odb
	TILE_DB=$< SLICES=$(TILE)/slices.tsv MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/tile_floorplan.tcl

# corners
TT_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)

# clock tree
CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
MIN_CLOCK_LAYER := M4
SETUP_MARGIN := 10
HOLD_MARGIN := 10
# The kit's delay cells are freed for hold repair, which takes the buffer
# with the most delay for its area.
HOLD_BUFFERS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
TILE_CORNERS_ENV := FAST_LIBS='$(FAST_LIBS)' MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) \
  REPAIR_DONT_USE='$(REPAIR_DONT_USE)' HOLD_BUFFERS='$(HOLD_BUFFERS)' \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

.PHONY: tile-cts tile-route tile-eco tile-final tile-final-check
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/routed.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.gds

$(TILE)/cts.hash: $(TILE)/placed.odb FORCE
	$(call stamp,$(TILE)/placed.odb flow/common.tcl flow/tile/cts.tcl flow/mirror.tcl $(TILE_SDC),\
	  $(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFERS) $(MIN_CLOCK_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	  $(REPAIR_DONT_USE) $(HOLD_BUFFERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(TILE)/cts.odb: $(TILE)/cts.hash | $(SLOW_LIBS) $(FAST_LIBS)
	@echo openroad $@
	@$(TILE_ENV) $(TILE_CORNERS_ENV) \
	  CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) CLOCK_BUFFERS='$(CLOCK_BUFFERS)' \
	  $(OPENROAD) -exit -log $(TILE)/cts.log flow/tile/cts.tcl
	@$(TILE_ENV) DATABASE=$@ $(OPENROAD) -exit -log $(TILE)/cts_mirror.log flow/mirror.tcl

# routing
# The platform's own adjustment of a quarter of every layer's tracks.
ROUTE_ADJUSTMENT := 0.25
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

$(TILE)/route.hash: $(TILE)/cts.odb FORCE
	$(call stamp,$(TILE)/cts.odb flow/common.tcl flow/tile/route.tcl $(TILE_SDC) $(RCX_RULES),\
	  $(ROUTE_ADJUSTMENT) $(MIN_CLOCK_LAYER) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	  $(REPAIR_DONT_USE) $(HOLD_BUFFERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(TILE)/routed.odb: $(TILE)/route.hash | $(SLOW_LIBS) $(FAST_LIBS)
	@echo openroad $@
	@$(TILE_ENV) $(TILE_CORNERS_ENV) ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_THREADS=$(TILE_ROUTE_THREADS) \
	  RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) -exit -log $(TILE)/route.log flow/tile/route.tcl

$(TILE)/routed.spef: $(TILE)/routed.odb

# engineering change
# The last setup, hold and slew misses of the routed database are repaired
# in place, and the changed nets routed again.
$(TILE)/eco.hash: $(TILE)/routed.odb FORCE
	$(call stamp,$(TILE)/routed.odb $(TILE)/routed.spef flow/common.tcl flow/router.tcl flow/tile/eco.tcl flow/extract.tcl $(TILE_SDC),\
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(REPAIR_DONT_USE) $(HOLD_BUFFERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(TILE)/eco.odb: $(TILE)/eco.hash | $(SLOW_LIBS) $(FAST_LIBS)
	@echo openroad $@
	@$(TILE_ENV) $(TILE_CORNERS_ENV) RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) -exit -log $(TILE)/eco.log flow/tile/eco.tcl

# fill and stream
# Only the plain fillers are used, because decap cells placed after routing
# can break spacing to the wires above them. Each Vt needs its own, since a
# gap is filled to match the implant of the cells beside it.
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

$(TILE)/final.hash: $(TILE)/eco.odb FORCE
	$(call stamp,$(TILE)/eco.odb flow/common.tcl flow/final_db.tcl flow/tile/final.tcl,$(FILL_CELLS))

ifneq ($(LAYOUT),committed)
$(TILE)/final.odb: $(TILE)/final.hash
	@echo openroad $@
	@rm -f $(TILE)/committed.hash
	@$(TILE_ENV) FILL_CELLS='$(FILL_CELLS)' \
	  $(OPENROAD) -exit -log $(TILE)/final.log flow/tile/final.tcl

$(TILE)/final.def $(TILE)/final.v: $(TILE)/final.odb
endif

# The technology file is written with the LEF paths counted from the DEF's
# folder, because KLayout reads them from there and otherwise streams the
# wires without their vias.
$(TILE)/final.lyt: $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/final.lyt $(CELL_GDS)
	@echo klayout $@
	@$(KLAYOUT) -zz -rd design_name=smd_tile -rd in_def=$(TILE)/final.def \
	  -rd in_files='$(CELL_GDS)' -rd tech_file=$(TILE)/final.lyt -rd layer_map= \
	  -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/final_gds.log 2>&1 || \
	  { tail -20 $(TILE)/final_gds.log; rm -f $@; exit 1; }

tile-final-check: $(TILE)/final.odb
	TILE_DB=$< SLICES=$(TILE)/slices.tsv MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/tile_floorplan.tcl

# hand-off views
# Each corner's Liberty, parasitics and insertion delay come from the final
# database in a session of its own. The views are written from the
# functional SDC without its driving cells.
TILE_VIEWS := $(foreach corner,SS TT FF,$(TILE)/smd_tile_$(corner).lib)
TILE_VIEW_SDC := $(TILE)/smd_tile_view.sdc
.PHONY: tile-views tile-handoff
tile-views: $(TILE_VIEWS)
tile-handoff: $(TILE_VIEWS) $(TILE)/smd_tile.lef $(TILE)/final.gds $(TILE)/final.v \
  $(TILE)/smd_tile_func.sdc $(TILE)/smd_tile_shift.sdc

$(TILE_VIEW_SDC): $(TILE_SDC)
	grep -v '^set_driving_cell' $< > $@

$(TILE)/smd_tile_%.sdc: constraints/smd_tile_%.sdc
	cp $< $@

$(TILE)/views.hash: $(TILE)/final.odb FORCE
	$(call stamp,$(TILE)/final.odb flow/common.tcl flow/views/model.tcl flow/tile/views.tcl $(TILE_SDC) $(RCX_RULES))

define tile_view
$(TILE)/smd_tile_$(1).lib: $(TILE)/views.hash $(TILE_VIEW_SDC) | $(2)
	@echo openroad $$@
	@$$(TILE_ENV) CORNER=$(1) CORNER_LIBS='$(2)' VIEW_SDC=$(TILE_VIEW_SDC) RCX_RULES=$(RCX_RULES) \
	  $$(OPENROAD) -exit -log $(TILE)/views_$(1).log flow/tile/views.tcl
endef
$(eval $(call tile_view,SS,$(SLOW_LIBS)))
$(eval $(call tile_view,TT,$(TT_LIBS)))
$(eval $(call tile_view,FF,$(FAST_LIBS)))

$(TILE)/smd_tile.lef: $(TILE)/smd_tile_SS.lib
