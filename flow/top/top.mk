TOP ?= build/top

# the top's sources are the ones that its sign-off design names, less the
# tile, which enters as a black box
TOP_RTL ?= $(filter-out rtl/smd_tile.v,\
  $(shell python3 -c 'import json; print(*json.load(open("designs/hailar_smd.json"))["files"])'))
TOP_PERIOD_PS := 909
TOP_SDC := constraints/hailar_smd_func.sdc
TOP_SHIFT_SDC := constraints/hailar_smd_shift.sdc

# hardened tile views, written by the tile flow
TILE_VIEW_DIR ?= build/tile
TILE_LEF ?= $(TILE_VIEW_DIR)/smd_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEW_DIR)/smd_tile_SS.lib
TILE_TYPICAL_LIB ?= $(TILE_VIEW_DIR)/smd_tile_TT.lib
TILE_FAST_LIB ?= $(TILE_VIEW_DIR)/smd_tile_FF.lib
TILE_GDS ?= $(TILE_VIEW_DIR)/final.gds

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
top-place: $(TOP)/placed.odb $(TOP)/place_shift.ok

# synthesis
# TOP_NETLIST names a netlist (plain or gzipped) that the flow starts from
# instead of synthesizing the RTL, to take another synthesis result through
# the layout stages.
TOP_NETLIST ?=
ifneq ($(TOP_NETLIST),)
$(TOP)/synth.hash: FORCE
	$(call stamp,$(TOP_NETLIST),given netlist)

$(TOP)/synth.v: $(TOP)/synth.hash
	gunzip -cf $(TOP_NETLIST) > $@.tmp && mv $@.tmp $@
else
$(TOP)/synth.hash: $(TILE_SLOW_LIB) FORCE
	$(call stamp,$(TOP_RTL) rtl/smd_tile.v $(TILE_SLOW_LIB) flow/top/synth.tcl flow/synth.tcl flow/reset_map.v flow/abc.script,\
	  $(TEMPLATE_LEN) $(TOP_PERIOD_PS) $(SLOW_LIBS) $(SRAM_LIB) $(FLOP_LIB) $(DONT_USE) $(SLVT_LIMIT_PCT))

ifneq ($(LAYOUT),committed)
$(TOP)/synth.v: $(TOP)/synth.hash | $(SLOW_LIBS)
	@rm -f $(TOP)/committed.hash
	DESIGN=hailar_smd RTL_FILES='$(TOP_RTL)' PARAMETERS='TEMPLATE_LEN=$(TEMPLATE_LEN)' \
	  TILE_LIB=$(TILE_SLOW_LIB) TILE_RTL=rtl/smd_tile.v HARD_BLOCK=smd_tile SRAM_LIB=$(SRAM_LIB) \
	  SLOW_LIBS='$(SLOW_LIBS)' FLOP_LIB=$(FLOP_LIB) DONT_USE='$(DONT_USE)' \
	  TIE_HIGH='$(TIE_HIGH)' TIE_LOW='$(TIE_LOW)' SYNTH_BUFFER='$(SYNTH_BUFFER)' \
	  ABC_SCRIPT=flow/abc.script RESET_MAP=flow/reset_map.v CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) OUT_DIR=$(TOP) NETLIST=$@ \
	  $(YOSYS) -q -l $(TOP)/synth.log -c flow/top/synth.tcl
endif
endif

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
# The synchronizer stages stay plain flops and out of the chains.
TOP_SCAN_PLAIN := *u_sync_*.meta_q_reg* *u_sync_*.sync_q_reg* *u_sync_*.q_reg*
PORT_BUFFER := BUFx2_ASAP7_75t_R

$(TOP)/place.hash: $(TOP)/pdn.odb FORCE
	$(call stamp,$(TOP)/pdn.odb flow/common.tcl flow/top/place.tcl flow/mirror.tcl $(TOP_SDC),\
	  $(SCAN_SWAP) $(TOP_SCAN_PLAIN) $(PORT_BUFFER) $(SLVT_LIMIT_PCT) $(TIE_LOW) $(TIE_HIGH) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER))

$(TOP)/placed.odb: $(TOP)/place.hash
	$(TOP_ENV) SCAN_SWAP='$(SCAN_SWAP)' SCAN_PLAIN='$(TOP_SCAN_PLAIN)' PORT_BUFFER=$(PORT_BUFFER) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  TIE_LOW_PORT=$(subst $() ,/,$(TIE_LOW)) TIE_HIGH_PORT=$(subst $() ,/,$(TIE_HIGH)) \
	  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -log $(TOP)/place.log flow/top/place.tcl
	$(TOP_ENV) DATABASE=$@ $(OPENROAD) -exit -log $(TOP)/place_mirror.log flow/mirror.tcl

# shift mode checks
# The shift constraints are read on the placed and on the stitched
# database. The check gates the next stage but does not change its
# database, so a change to the shift constraints places nothing again.
define shift_check
$(TOP)/$(1)_shift.hash: $(TOP)/$(2) FORCE
	$$(call stamp,$(TOP)/$(2) flow/common.tcl flow/top/mode.tcl $(TOP_SHIFT_SDC))

$(TOP)/$(1)_shift.ok: $(TOP)/$(1)_shift.hash
	$$(TOP_ENV) DATABASE=$(TOP)/$(2) SDC=$(TOP_SHIFT_SDC) \
	  $$(OPENROAD) -exit -log $(TOP)/$(1)_shift.log flow/top/mode.tcl
	touch $$@
endef
$(eval $(call shift_check,place,placed.odb))
$(eval $(call shift_check,scan,scan.odb))

# floorplan targets
top-check: $(TOP)/placed.odb
	TOP_DB=$< MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/top_floorplan.tcl

# scan chains
SCAN_LOCKUP := DLLx1_ASAP7_75t_L
SCAN_GATE := AND2x2_ASAP7_75t_R
.PHONY: top-scan top-cts top-route top-eco top-final top-views
top-scan: $(TOP)/scan.odb $(TOP)/scan_shift.ok

$(TOP)/scan.hash: $(TOP)/placed.odb FORCE
	$(call stamp,$(TOP)/placed.odb flow/common.tcl flow/scan.tcl flow/top/scan.tcl $(TOP_SDC),\
	  $(SCAN_LOCKUP) $(SCAN_GATE) $(PORT_BUFFER))

ifneq ($(LAYOUT),committed)
$(TOP)/scan.odb $(TOP)/chains.tsv &: $(TOP)/scan.hash | $(TOP)/place_shift.ok
	$(TOP_ENV) SCAN_LOCKUP=$(SCAN_LOCKUP) SCAN_GATE=$(SCAN_GATE) SCAN_BUFFER=$(PORT_BUFFER) \
	  $(OPENROAD) -exit -log $(TOP)/scan.log flow/top/scan.tcl
endif

# clock trees
# Both corners are loaded from here on, each with the tile's and the SRAM's
# views.
TOP_FAST_LIBS := $(FAST_LIBS) $(TILE_FAST_LIB) $(SRAM_LIB)
TOP_CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CLOCK_BUFFERS := BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_DELAY_BUFFER := BUFx4f_ASAP7_75t_L
TOP_CLOCK_BRANCH_BUFFER := BUFx4f_ASAP7_75t_SL
TOP_MIN_CLOCK_LAYER := M4
TOP_SETUP_MARGIN := 0
TOP_HOLD_MARGIN := 10
TOP_CORNERS_ENV := FAST_LIBS='$(TOP_FAST_LIBS)' SRAM_MASTER=fakeram_256x128 \
  TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
  MIN_CLOCK_LAYER=$(TOP_MIN_CLOCK_LAYER) REPAIR_DONT_USE='$(REPAIR_DONT_USE)' \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
TOP_CORNERS_TEXT := $(TOP_FAST_LIBS) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) \
  $(REPAIR_DONT_USE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN)
top-cts: $(TOP)/cts.odb

$(TOP)/cts.hash: $(TOP)/scan.odb FORCE
	$(call stamp,$(TOP)/scan.odb $(TILE_SLOW_LIB) $(TILE_FAST_LIB) flow/common.tcl flow/top/corners.tcl flow/top/leaves.tcl flow/top/cts.tcl flow/top/cts_mirror.tcl $(TOP_SDC),\
	  $(TOP_CORNERS_TEXT) $(TOP_CLOCK_ROOT_BUFFER) $(TOP_CLOCK_BUFFERS) $(TOP_CLOCK_DELAY_BUFFER) $(TOP_CLOCK_BRANCH_BUFFER))

$(TOP)/cts.odb: $(TOP)/cts.hash | $(SLOW_LIBS) $(FAST_LIBS) $(TOP)/scan_shift.ok
	$(TOP_ENV) $(TOP_CORNERS_ENV) \
	  CLOCK_ROOT_BUFFER=$(TOP_CLOCK_ROOT_BUFFER) CLOCK_BUFFERS='$(TOP_CLOCK_BUFFERS)' \
	  CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) CLOCK_BRANCH_BUFFER=$(TOP_CLOCK_BRANCH_BUFFER) \
	  $(OPENROAD) -exit -log $(TOP)/cts.log flow/top/cts.tcl
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(OPENROAD) -exit -log $(TOP)/cts_mirror.log flow/top/cts_mirror.tcl

# routing
# Hold is repaired at global route with 30 ps of margin, because the
# extracted layout read 30 ps worse at SS and 10 ps at FF than the global
# route's estimate, and an ECO round costs a full pass of the detailed
# router.
TOP_ROUTE_SETUP_MARGIN := 10
TOP_ROUTE_HOLD_MARGIN := 30
TOP_ROUTE_ENV := ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) RCX_RULES=$(RCX_RULES) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  CLOCK_DELAY_BUFFER=$(TOP_CLOCK_DELAY_BUFFER) CLOCK_BUFFERS='$(TOP_CLOCK_BUFFERS)' \
  SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN)
top-route: $(TOP)/routed.odb

$(TOP)/route.hash: $(TOP)/cts.odb FORCE
	$(call stamp,$(TOP)/cts.odb $(TILE_SLOW_LIB) $(TILE_FAST_LIB) flow/common.tcl flow/top/corners.tcl flow/top/leaves.tcl flow/top/balance.tcl flow/top/clock_root.tcl \
	  flow/top/guard.tcl flow/top/route.tcl $(TOP_SDC) $(RCX_RULES),\
	  $(TOP_CORNERS_TEXT) $(ROUTE_ADJUSTMENT) $(TOP_ROUTE_SETUP_MARGIN) $(TOP_ROUTE_HOLD_MARGIN) $(TOP_CLOCK_DELAY_BUFFER) \
	  $(TOP_CLOCK_BUFFERS))

$(TOP)/routed.odb $(TOP)/routed.spef &: $(TOP)/route.hash | $(SLOW_LIBS) $(FAST_LIBS)
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_ENV) \
	  $(OPENROAD) -exit -log $(TOP)/balance.log flow/top/balance.tcl
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_ENV) \
	  $(OPENROAD) -exit -log $(TOP)/route.log flow/top/route.tcl

# The trunk balance as it was before the clock nets were routed in detail,
# with the incremental global route and every clock rule kept, on a
# clock-stage database, for the tool item balance_clock_root. Another
# build's database and tile views can be given as INCREMENTAL_INPUT and
# TILE_VIEW_DIR.
INCREMENTAL_INPUT ?= $(TOP)/cts.odb
.PHONY: top-balance-incremental
top-balance-incremental: | $(SLOW_LIBS) $(FAST_LIBS)
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_ENV) INPUT=$(INCREMENTAL_INPUT) \
	  $(OPENROAD) -exit -log $(TOP)/balance_incremental.log flow/top/balance_incremental.tcl

# The router's stop on a pin without an access point (DRT-1231), which
# the ECOs guard against: an incremental route of a routed database with
# no edit, by default the final one. Another build's
# database can be given as RETRY_INPUT.
RETRY_INPUT ?= $(TOP)/final.odb
.PHONY: top-route-retry
top-route-retry:
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_ENV) INPUT=$(RETRY_INPUT) REPORT=$(TOP)/route_retry_drc.rpt \
	  $(OPENROAD) -exit -log $(TOP)/route_retry.log flow/top/route_retry.tcl

# the routed clock root of the final database, for the integration notes
CLOCK_ROOT_INPUT ?= $(TOP)/final.odb
.PHONY: top-clock-root
top-clock-root:
	DATABASE=$(CLOCK_ROOT_INPUT) REPORT=$(TOP)/clock_root.txt \
	  $(OPENROAD) -exit -log $(TOP)/clock_root.log flow/top/clock_root_report.tcl

# eco on the routed database
# The extracted layout needs no allowance for a later estimate, so hold is
# repaired to the clock stage's margin. The route stage's 30 ps asked for
# 545 hold buffers where no hold path missed (run top-08).
top-eco: $(TOP)/eco.odb

$(TOP)/eco.hash: $(TOP)/routed.odb FORCE
	$(call stamp,$(TOP)/routed.odb $(TOP)/routed.spef flow/common.tcl flow/top/corners.tcl flow/top/leaves.tcl flow/router.tcl flow/top/guard.tcl flow/top/eco.tcl $(TOP_SDC),\
	  $(TOP_CORNERS_TEXT) $(ROUTE_ADJUSTMENT) $(TOP_ROUTE_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_CLOCK_DELAY_BUFFER) \
	  $(TOP_CLOCK_BUFFERS))

# The second pass repairs what the first left, on its extracted layout and
# without touching the clock (see flow/top/eco.tcl).
$(TOP)/eco.odb: $(TOP)/eco.hash | $(SLOW_LIBS) $(FAST_LIBS)
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  INPUT=$(TOP)/routed.odb SPEF=$(TOP)/routed.spef OUTPUT=$(TOP)/eco_first.odb CLOCK_TRIM=1 \
	  $(OPENROAD) -exit -log $(TOP)/eco.log flow/top/eco.tcl
	$(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  INPUT=$(TOP)/eco_first.odb SPEF=$(TOP)/eco_first.spef OUTPUT=$(TOP)/eco.odb CLOCK_TRIM=0 \
	  $(OPENROAD) -exit -log $(TOP)/eco_second.log flow/top/eco.tcl

# threshold swaps
# Paths that still miss setup in functional mode after the ECO take faster
# flavours of their cells, and hold misses of the shift mode slower ones,
# on the routed layout: the flavours share outline and pins.
TOP_SETUP_TARGET := 3
TOP_HOLD_TARGET := 3
TOP_KEEP_TARGET := 5
TOP_SWAP_ROUNDS := 40
TOP_SWAP_TEXT := $(TOP_CORNERS_TEXT) $(TOP_SETUP_TARGET) $(TOP_HOLD_TARGET) $(TOP_KEEP_TARGET) $(TOP_SWAP_ROUNDS)
top-swap: $(TOP)/swapped.odb

$(TOP)/swap.hash: $(TOP)/eco.odb FORCE
	$(call stamp,$(TOP)/eco.odb $(TOP)/eco.spef flow/common.tcl flow/top/corners.tcl flow/top/guard.tcl flow/top/swap.tcl $(TOP_SDC),$(TOP_SWAP_TEXT))

$(TOP)/swapped_func.odb: $(TOP)/swap.hash | $(SLOW_LIBS) $(FAST_LIBS)
	$(TOP_ENV) $(TOP_CORNERS_ENV) SWAP_SIDE=setup SWAP_TARGET=$(TOP_SETUP_TARGET) KEEP_TARGET=$(TOP_KEEP_TARGET) \
	  SWAP_ROUNDS=$(TOP_SWAP_ROUNDS) INPUT=$(TOP)/eco.odb OUTPUT=$@ REPORT=$(TOP)/swap_func.txt \
	  $(OPENROAD) -exit -log $(TOP)/swap_func.log flow/top/swap.tcl

$(TOP)/swap_shift.hash: $(TOP)/swapped_func.odb FORCE
	$(call stamp,$(TOP)/swapped_func.odb $(TOP)/eco.spef flow/common.tcl flow/top/corners.tcl flow/top/guard.tcl flow/top/swap.tcl $(TOP_SHIFT_SDC),$(TOP_SWAP_TEXT))

$(TOP)/swapped.odb: $(TOP)/swap_shift.hash | $(SLOW_LIBS) $(FAST_LIBS)
	$(TOP_ENV) $(TOP_CORNERS_ENV) SDC=$(TOP_SHIFT_SDC) SWAP_SIDE=hold SWAP_TARGET=$(TOP_HOLD_TARGET) \
	  KEEP_TARGET=$(TOP_KEEP_TARGET) SWAP_ROUNDS=$(TOP_SWAP_ROUNDS) INPUT=$(TOP)/swapped_func.odb OUTPUT=$@ \
	  REPORT=$(TOP)/swap_shift.txt $(OPENROAD) -exit -log $(TOP)/swap_shift.log flow/top/swap.tcl

# fill and stream
# The SRAM is the kit's fakeram, which has no layout, so its cell stays
# empty in the stream. The tile's own stream is merged in.
top-final: $(TOP)/final.gds

$(TOP)/final.hash: $(TOP)/swapped.odb FORCE
	$(call stamp,$(TOP)/swapped.odb flow/common.tcl flow/final_db.tcl flow/top/final.tcl,$(FILL_CELLS))

ifneq ($(LAYOUT),committed)
$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/final.hash
	@rm -f $(TOP)/committed.hash
	$(TOP_ENV) FILL_CELLS='$(FILL_CELLS)' \
	  $(OPENROAD) -exit -log $(TOP)/final.log flow/top/final.tcl
endif

$(TOP)/final.lyt: $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) $(TILE_LEF) $(SRAM_LEF) --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.def $(TOP)/final.lyt $(CELL_GDS) $(TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram_256x128' $(KLAYOUT) -zz -rd design_name=hailar_smd -rd in_def=$(TOP)/final.def \
	  -rd in_files='$(CELL_GDS) $(TILE_GDS)' -rd tech_file=$(TOP)/final.lyt -rd layer_map= \
	  -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/final_gds.log 2>&1 || \
	  { tail -20 $(TOP)/final_gds.log; rm -f $@; exit 1; }

# hand-off views
# Liberty, SPEF and the abstract come from the final database, one corner
# in each session.
TOP_VIEWS := $(foreach corner,SS TT FF,$(TOP)/hailar_smd_$(corner).lib)
top-views: $(TOP_VIEWS) $(TOP)/final.gds

$(TOP)/views.hash: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.odb $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB) flow/common.tcl flow/views/model.tcl flow/top/views.tcl $(TOP_SDC) $(RCX_RULES),\
	  $(FILL_CELLS) $(TAP_CELL))

TOP_VIEWS_ENV := $(TOP_ENV) RCX_RULES=$(RCX_RULES) FILL_CELLS='$(FILL_CELLS)' TAP_CELL=$(TAP_CELL)

$(TOP)/hailar_smd_SS.lib $(TOP)/hailar_smd_SS_latency.txt $(TOP)/hailar_smd.lef $(TOP)/final.v $(TOP)/hailar_smd.sdc &: $(TOP)/views.hash | $(SLOW_LIBS)
	$(TOP_VIEWS_ENV) CORNER=SS CORNER_LIBS='$(SLOW_LIBS) $(TILE_SLOW_LIB) $(SRAM_LIB)' \
	  $(OPENROAD) -exit -log $(TOP)/views_SS.log flow/top/views.tcl

$(TOP)/hailar_smd_TT.lib $(TOP)/hailar_smd_TT_latency.txt &: $(TOP)/views.hash | $(TT_LIBS)
	$(TOP_VIEWS_ENV) CORNER=TT CORNER_LIBS='$(TT_LIBS) $(TILE_TYPICAL_LIB) $(SRAM_LIB)' \
	  $(OPENROAD) -exit -log $(TOP)/views_TT.log flow/top/views.tcl

$(TOP)/hailar_smd_FF.lib $(TOP)/hailar_smd_FF_latency.txt &: $(TOP)/views.hash | $(FAST_LIBS)
	$(TOP_VIEWS_ENV) CORNER=FF CORNER_LIBS='$(FAST_LIBS) $(TILE_FAST_LIB) $(SRAM_LIB)' \
	  $(OPENROAD) -exit -log $(TOP)/views_FF.log flow/top/views.tcl

# port registers by edge at each corner, on the views' parasitics
TOP_PORT_SPREAD := $(foreach corner,SS TT FF,$(TOP)/port_spread_$(corner).txt)
.PHONY: top-port-spread
top-port-spread: $(TOP_PORT_SPREAD)

$(TOP)/port_spread_SS.txt: $(TOP)/hailar_smd_SS.lib flow/top/port_spread.tcl flow/top/leaves.tcl
	$(TOP_ENV) CORNER=SS CORNER_LIBS='$(SLOW_LIBS) $(TILE_SLOW_LIB) $(SRAM_LIB)' \
	  $(OPENROAD) -exit -log $(TOP)/port_spread_SS.log flow/top/port_spread.tcl

$(TOP)/port_spread_TT.txt: $(TOP)/hailar_smd_TT.lib flow/top/port_spread.tcl flow/top/leaves.tcl
	$(TOP_ENV) CORNER=TT CORNER_LIBS='$(TT_LIBS) $(TILE_TYPICAL_LIB) $(SRAM_LIB)' \
	  $(OPENROAD) -exit -log $(TOP)/port_spread_TT.log flow/top/port_spread.tcl

$(TOP)/port_spread_FF.txt: $(TOP)/hailar_smd_FF.lib flow/top/port_spread.tcl flow/top/leaves.tcl
	$(TOP_ENV) CORNER=FF CORNER_LIBS='$(FAST_LIBS) $(TILE_FAST_LIB) $(SRAM_LIB)' \
	  $(OPENROAD) -exit -log $(TOP)/port_spread_FF.log flow/top/port_spread.tcl

# floorplan targets on the final database
.PHONY: top-final-check
top-final-check: $(TOP)/final.odb
	TOP_DB=$< MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/top_floorplan.tcl

# hand-off, as make signoff calls it
.PHONY: top-handoff
top-handoff: top-views top-final-check top-port-spread
