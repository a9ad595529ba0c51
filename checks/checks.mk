CHECKS := build/checks
CHECKS_PARTS = $(CHECKS)/parts
CHECKS_WORK = $(CHECKS)/work

# inputs
# Every check reads the final databases, netlists, parasitics and chain
# lists of both levels. Each can be pointed elsewhere from make's command
# line.
CHECK_TILE_DB ?= $(TILE)/final.odb
CHECK_TOP_DB ?= $(TOP)/final.odb
CHECK_TILE_SLICES ?= $(TILE)/slices.tsv
CHECK_TILE_SYNTH ?= $(TILE)/synth.v
CHECK_TOP_SYNTH ?= $(TOP)/synth.v
CHECK_TILE_NETLIST ?= $(TILE)/final.v
CHECK_TOP_NETLIST ?= $(TOP)/final.v
CHECK_TILE_CHAINS ?= $(TILE)/chains.tsv
CHECK_TOP_CHAINS ?= $(TOP)/chains.tsv
CHECK_TILE_SPEF_SS ?= $(TILE)/smd_tile_SS.spef
CHECK_TILE_SPEF_FF ?= $(TILE)/smd_tile_FF.spef
CHECK_TOP_SPEF_SS ?= $(TOP)/hailar_smd_SS.spef
CHECK_TOP_SPEF_FF ?= $(TOP)/hailar_smd_FF.spef
CHECK_TOP_SDC ?= $(TOP_SDC)

SKEW_LIMIT_PS := 100
CHAINS_PER_LEVEL := 4
SRAM_MODEL := tb/fakeram_256x128.v
ALL_RTL = $(sort $(TOP_RTL) $(TILE_RTL))
STA = sta -no_init -no_splash -threads $(THREADS)

# $(call part,NAME,COMMAND) runs COMMAND into a part of a report and ends the
# part with the command's exit status.
define part
@$(2) > $(CHECKS_PARTS)/$(1).txt 2>&1; echo "status $$?" >> $(CHECKS_PARTS)/$(1).txt

endef

.PHONY: checks checks-prepare cell-models flat-sessions flat-timing flat-skew floorplan-checks \
  slvt-share scan-chains scan-shift four-state reset-fold gating checks-selftest

# all checks
# Every group runs even after another has failed, and the umbrella fails at
# the end if any did. The comparison of the views with flat timing, the
# longest group, runs beside the others.
CHECK_GROUPS := floorplan-checks slvt-share scan-chains four-state reset-fold gating scan-shift "flat-timing flat-skew"
checks:
	@status=0; mkdir -p $(CHECKS); \
	$(MAKE) --no-print-directory -k view-compare > $(CHECKS)/view_compare.log 2>&1 & compare=$$!; \
	for group in $(CHECK_GROUPS); do \
	  $(MAKE) --no-print-directory -k $$group || status=1; \
	done; \
	wait $$compare || status=1; \
	cat $(CHECKS)/view_compare.log; \
	grep -h -E '^[A-Za-z_]+: (pass|FAIL)$$' $(CHECKS)/*.txt; \
	exit $$status

checks-prepare:
	@mkdir -p $(CHECKS_PARTS) $(CHECKS_WORK)

# floorplan targets
floorplan-checks: checks-prepare
	@rm -f $(CHECKS_PARTS)/tile_floorplan.txt $(CHECKS_PARTS)/top_floorplan.txt
	$(call part,tile_floorplan,TILE_DB=$(CHECK_TILE_DB) SLICES=$(CHECK_TILE_SLICES) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD) -exit checks/tile_floorplan.tcl)
	$(call part,top_floorplan,TOP_DB=$(CHECK_TOP_DB) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	  $(OPENROAD) -exit checks/top_floorplan.tcl)
	@status=0; \
	checks/collect.sh $(CHECKS)/tile_floorplan.txt $(CHECKS_PARTS)/tile_floorplan.txt || status=1; \
	checks/collect.sh $(CHECKS)/top_floorplan.txt $(CHECKS_PARTS)/top_floorplan.txt || status=1; \
	exit $$status

slvt-share: checks-prepare
	@rm -f $(CHECKS_PARTS)/slvt_share_*.txt
	$(call part,slvt_share_tile,DATABASE=$(CHECK_TILE_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD) -exit checks/slvt_share.tcl)
	$(call part,slvt_share_top,DATABASE=$(CHECK_TOP_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(OPENROAD) -exit checks/slvt_share.tcl)
	@checks/collect.sh $(CHECKS)/slvt_share.txt $(CHECKS_PARTS)/slvt_share_tile.txt $(CHECKS_PARTS)/slvt_share_top.txt

# scan chains
scan-chains: checks-prepare
	@rm -f $(CHECKS_PARTS)/scan_chains_*.txt
	$(call part,scan_chains_tile,DATABASE=$(CHECK_TILE_DB) CHAINS=$(CHECK_TILE_CHAINS) \
	  CHAINS_PER_LEVEL=$(CHAINS_PER_LEVEL) $(OPENROAD) -exit checks/scan_chains.tcl)
	$(call part,scan_chains_top,DATABASE=$(CHECK_TOP_DB) CHAINS=$(CHECK_TOP_CHAINS) \
	  CHAINS_PER_LEVEL=$(CHAINS_PER_LEVEL) $(OPENROAD) -exit checks/scan_chains.tcl)
	@checks/collect.sh $(CHECKS)/scan_chains.txt $(CHECKS_PARTS)/scan_chains_tile.txt $(CHECKS_PARTS)/scan_chains_top.txt

# cell models
# Written afresh for the netlists at hand, and for the clock gate that the
# RTL instantiates.
CELL_MODELS = $(CHECKS_WORK)/cells.v
MODEL_NETLISTS = rtl/smd_clock_gate.v $(wildcard $(CHECK_TILE_SYNTH) $(CHECK_TOP_SYNTH) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))

cell-models: checks-prepare | $(SLOW_LIBS)
	@python3 checks/cell_models.py --liberty $(SLOW_LIBS) --netlist $(MODEL_NETLISTS) --output $(CELL_MODELS)

# four-state reset simulation
FOUR_STATE_RUNS := tile_rtl tile_synth tile_final top_rtl top_synth top_final
FOUR_STATE_TILE = -s four_state_tile_tb tb/four_state/tile_tb.v $(CELL_MODELS)
FOUR_STATE_TOP = -s four_state_top_tb tb/four_state/top_tb.v $(CELL_MODELS) $(SRAM_MODEL)
four_state_tile_rtl = $(FOUR_STATE_TILE) $(TILE_RTL)
four_state_tile_synth = $(FOUR_STATE_TILE) $(CHECK_TILE_SYNTH)
four_state_tile_final = $(FOUR_STATE_TILE) $(CHECK_TILE_NETLIST)
four_state_top_rtl = $(FOUR_STATE_TOP) $(ALL_RTL)
four_state_top_synth = $(FOUR_STATE_TOP) $(CHECK_TOP_SYNTH) $(CHECK_TILE_SYNTH)
four_state_top_final = $(FOUR_STATE_TOP) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

four-state: cell-models
	@rm -f $(CHECKS_PARTS)/four_state_*.txt
	$(foreach run,$(FOUR_STATE_RUNS),$(call part,four_state_$(run),checks/run_bench.sh four_state_$(run) $(CHECKS_WORK) $(four_state_$(run))))
	@checks/collect.sh $(CHECKS)/four_state.txt $(foreach run,$(FOUR_STATE_RUNS),$(CHECKS_PARTS)/four_state_$(run).txt)

# reset folding
# One rising edge in reset, with every other input and every flop off the
# reset path unknown, must bring each reset flop of a netlist to its RTL
# value. The top runs with its tiles as blocks of unknown outputs.
RESET_FOLD_LEVELS := tile top
reset_fold_tile = --top smd_tile --reset rst_n --rtl $(TILE_RTL) --models $(CELL_MODELS) \
  --bench tb/four_state/reset_fold_tile.v --netlist synth=$(CHECK_TILE_SYNTH) final=$(CHECK_TILE_NETLIST)
reset_fold_top = --top hailar_smd --reset core_rst_n presetn --rtl $(TOP_RTL) --models $(CELL_MODELS) $(SRAM_MODEL) \
  --stub smd_tile=rtl/smd_tile.v --bench tb/four_state/reset_fold_top.v \
  --netlist synth=$(CHECK_TOP_SYNTH) final=$(CHECK_TOP_NETLIST)

reset-fold: cell-models
	@rm -f $(CHECKS_PARTS)/reset_fold_*.txt
	$(foreach level,$(RESET_FOLD_LEVELS),$(call part,reset_fold_$(level),python3 checks/reset_fold.py --name reset_fold_$(level) $(reset_fold_$(level)) --work $(CHECKS_WORK)/reset_fold_$(level)))
	@checks/collect.sh $(CHECKS)/reset_fold.txt $(foreach level,$(RESET_FOLD_LEVELS),$(CHECKS_PARTS)/reset_fold_$(level).txt)

# clock gates
# Every run of both benches is repeated on the RTL with a checker bound to
# each clock gate, which fails where a gate's enable is high in a cycle in
# which its block has nothing to do, and prints the share of gated cycles.
# The sign-off's benches may not look inside the design, so the gates are
# checked here.
gating: cell-models
	@rm -f $(CHECKS_PARTS)/gating_*.txt
	$(call part,gating_tile,THREADS=$(THREADS) tb/gating/run.sh tile $(CHECKS_WORK) $(CELL_MODELS))
	$(call part,gating_top,THREADS=$(THREADS) tb/gating/run.sh top $(CHECKS_WORK) $(CELL_MODELS))
	@checks/collect.sh $(CHECKS)/gating.txt $(CHECKS_PARTS)/gating_tile.txt $(CHECKS_PARTS)/gating_top.txt

# shift simulation
# Both levels shift through their final netlists, the top with every tile
# as its own final netlist. Chain lengths come from the chain lists.
SHIFT_LEVELS := tile top
SHIFT_INPUTS = $(CHECKS_WORK) $(CELL_MODELS) $(SRAM_MODEL) $(CHECK_TILE_CHAINS) $(CHECK_TILE_NETLIST) \
  $(CHECK_TOP_CHAINS) $(CHECK_TOP_NETLIST)

scan-shift: cell-models
	@rm -f $(CHECKS_PARTS)/scan_shift_*.txt
	$(foreach level,$(SHIFT_LEVELS),$(call part,scan_shift_$(level),checks/scan_shift.sh $(level) $(SHIFT_INPUTS)))
	@checks/collect.sh $(CHECKS)/scan_shift.txt $(foreach level,$(SHIFT_LEVELS),$(CHECKS_PARTS)/scan_shift_$(level).txt)

# flat timing and skew
# One sta session a corner reads both levels' final netlists and
# parasitics. Setup and hold are judged at SS, hold at FF, and skew at both.
FLAT_CORNERS := SS FF
flat_checks_SS := setup hold
flat_checks_FF := hold
flat_libs_SS = $(SLOW_LIBS)
flat_libs_FF = $(FAST_LIBS)

define flat_session
@CORNER=$(1) TIMING_CHECKS='$(flat_checks_$(1))' CORNER_LIBS='$(flat_libs_$(1))' SRAM_LIB=$(SRAM_LIB) TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) TILE_SPEF=$(CHECK_TILE_SPEF_$(1)) SDC=$(CHECK_TOP_SDC) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) OUT_DIR=$(CHECKS_WORK) $(STA) -exit checks/flat_timing.tcl > $(CHECKS_PARTS)/flat_session_$(1).txt 2>&1; echo "status $$?" >> $(CHECKS_PARTS)/flat_session_$(1).txt
@for name in timing skew; do { grep -s . $(CHECKS_WORK)/flat_$${name}_$(1).txt || grep -m3 -i -E "^error|could not" $(CHECKS_PARTS)/flat_session_$(1).txt | sed 's/^/could not run: /'; tail -1 $(CHECKS_PARTS)/flat_session_$(1).txt; } > $(CHECKS_PARTS)/flat_$${name}_$(1).txt; done

endef

flat-sessions: checks-prepare | $(SLOW_LIBS) $(FAST_LIBS)
	@rm -f $(CHECKS_PARTS)/flat_*.txt $(CHECKS_WORK)/flat_*.txt
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(corner)))

flat-timing: flat-sessions
	@checks/collect.sh $(CHECKS)/flat_timing.txt $(foreach corner,$(FLAT_CORNERS),$(CHECKS_PARTS)/flat_timing_$(corner).txt)

flat-skew: flat-sessions
	@checks/collect.sh $(CHECKS)/flat_skew.txt $(foreach corner,$(FLAT_CORNERS),$(CHECKS_PARTS)/flat_skew_$(corner).txt)

# views against flat timing
# At each
# corner the top is timed once with the tiles as their Liberty view and once
# with the tiles flat, and every tile pin's worst slack is compared between
# the two. The top's own view is then compared at its ports with the top's
# netlist and parasitics. Any view more than 2 ps optimistic fails, and the
# run stops at the first failure.
VIEW_COMPARE_CORNERS := SS FF
view_compare_lib_SS := TILE_SLOW_LIB
view_compare_lib_FF := TILE_FAST_LIB
VIEW_COMPARE_INPUTS = CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SDC SRAM_LIB \
  $(foreach corner,$(VIEW_COMPARE_CORNERS),$(view_compare_lib_$(corner)) CHECK_TOP_SPEF_$(corner) CHECK_TILE_SPEF_$(corner))

define view_compare_session
@echo "view-compare: $(2) at $(1)"
@CORNER=$(1) MODE=$(2) TIMING_CHECKS='$(flat_checks_$(1))' CORNER_LIBS='$(flat_libs_$(1))' SRAM_LIB=$(SRAM_LIB) \
  TILE_LIB=$($(view_compare_lib_$(1))) TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF_$(1)) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) SDC=$(CHECK_TOP_SDC) \
  OUTPUT=$(CHECKS_WORK)/view_compare_$(2)_$(1).tsv \
  $(STA) -exit checks/view_compare.tcl > $(CHECKS_WORK)/view_compare_$(2)_$(1).log 2>&1 || \
  { grep -v '^Warning' $(CHECKS_WORK)/view_compare_$(2)_$(1).log | tail -5; \
    echo "view-compare: $(2) session at $(1) failed, see $(CHECKS_WORK)/view_compare_$(2)_$(1).log"; exit 1; }

endef

define view_compare_corner
$(call view_compare_session,$(1),view)
$(call view_compare_session,$(1),flat)
@python3 checks/view_compare.py --view $(CHECKS_WORK)/view_compare_view_$(1).tsv \
  --flat $(CHECKS_WORK)/view_compare_flat_$(1).tsv --output $(CHECKS)/view_compare_$(1).txt > /dev/null || \
  { grep -s -E '^(miss|view_compare)' $(CHECKS)/view_compare_$(1).txt | head -20; \
    echo "view-compare: tile views at $(1) fail, see $(CHECKS)/view_compare_$(1).txt"; exit 1; }
@echo "view-compare: wrote $(CHECKS)/view_compare_$(1).txt"

endef

# the top's ports, at every corner of its views
TOP_VIEW_CORNERS := SS TT FF
top_view_libs_SS = $(SLOW_LIBS)
top_view_libs_TT = $(TT_LIBS)
top_view_libs_FF = $(FAST_LIBS)
top_view_tile_SS := TILE_SLOW_LIB
top_view_tile_TT := TILE_TYPICAL_LIB
top_view_tile_FF := TILE_FAST_LIB
CHECK_TOP_SPEF_TT ?= $(TOP)/hailar_smd_TT.spef
CHECK_TOP_VIEW_SS ?= $(TOP)/hailar_smd_SS.lib
CHECK_TOP_VIEW_TT ?= $(TOP)/hailar_smd_TT.lib
CHECK_TOP_VIEW_FF ?= $(TOP)/hailar_smd_FF.lib
TOP_VIEW_COMPARE_INPUTS = $(foreach corner,$(TOP_VIEW_CORNERS),$(top_view_tile_$(corner)) \
  CHECK_TOP_SPEF_$(corner) CHECK_TOP_VIEW_$(corner))

define top_view_session
@echo "view-compare: top ports, $(2) at $(1)"
@CORNER=$(1) MODE=$(2) CORNER_LIBS='$(top_view_libs_$(1))' SRAM_LIB=$(SRAM_LIB) TILE_LIB=$($(top_view_tile_$(1))) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) SDC=$(CHECK_TOP_SDC) VIEW_LIB=$(CHECK_TOP_VIEW_$(1)) \
  FLAT_TABLE=$(CHECKS_WORK)/top_view_compare_flat_$(1).tsv OUTPUT=$(CHECKS_WORK)/top_view_compare_$(2)_$(1).tsv \
  $(STA) -exit checks/top_view_compare.tcl > $(CHECKS_WORK)/top_view_compare_$(2)_$(1).log 2>&1 || \
  { grep -v '^Warning' $(CHECKS_WORK)/top_view_compare_$(2)_$(1).log | tail -5; \
    echo "view-compare: top $(2) session at $(1) failed, see $(CHECKS_WORK)/top_view_compare_$(2)_$(1).log"; exit 1; }

endef

define top_view_corner
$(call top_view_session,$(1),flat)
$(call top_view_session,$(1),view)
@python3 checks/view_compare.py --ports --view $(CHECKS_WORK)/top_view_compare_view_$(1).tsv \
  --flat $(CHECKS_WORK)/top_view_compare_flat_$(1).tsv --output $(CHECKS)/top_view_compare_$(1).txt > /dev/null || \
  { grep -s -E '^(miss|port_view_compare)' $(CHECKS)/top_view_compare_$(1).txt | head -20; \
    echo "view-compare: top view at $(1) fails, see $(CHECKS)/top_view_compare_$(1).txt"; exit 1; }
@echo "view-compare: wrote $(CHECKS)/top_view_compare_$(1).txt"

endef

.PHONY: view-compare
view-compare: checks-prepare | $(SLOW_LIBS) $(TT_LIBS) $(FAST_LIBS)
	@rm -f $(CHECKS)/view_compare_*.txt $(CHECKS)/top_view_compare_*.txt $(CHECKS_WORK)/view_compare_* \
	  $(CHECKS_WORK)/top_view_compare_*
	@missing=0; \
	for input in $(foreach name,$(sort $(VIEW_COMPARE_INPUTS) $(TOP_VIEW_COMPARE_INPUTS)),$(name)=$($(name))); do \
	  test -f "$${input#*=}" || { echo "view-compare: $${input%%=*} ($${input#*=}) is missing"; missing=1; }; \
	done; \
	exit $$missing
	$(foreach corner,$(VIEW_COMPARE_CORNERS),$(call view_compare_corner,$(corner)))
	$(foreach corner,$(TOP_VIEW_CORNERS),$(call top_view_corner,$(corner)))

# The top's closing guards on a netlist of a few cells.
GUARD_SELFTEST_LIB := $(KIT_BUILD)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib
.PHONY: guard-selftest
guard-selftest: | $(GUARD_SELFTEST_LIB)
	@mkdir -p $(SELFTEST)
	@OUTPUT=$(SELFTEST)/guard_selftest.v TECH_LEF=$(TECH_LEF) CELL_LEFS=$(firstword $(CELL_LEFS)) \
	  CORNER_LIBS=$(GUARD_SELFTEST_LIB) $(OPENROAD) -exit -log $(SELFTEST)/guard_selftest.log checks/guard_selftest.tcl \
	  > /dev/null 2>&1; status=$$?; grep -E '^(named_pins|unparsed_report|worse_hold|new_limit|within_tolerance|above_worst|below_worst|guard self-test):' \
	  $(SELFTEST)/guard_selftest.log; exit $$status

# self-test
# Every check must fail on a bad input made from its own good one.
SELFTEST := build/checks_selftest
SELFTEST_CHECKS :=
checks-selftest: | $(SLOW_LIBS) $(FAST_LIBS)
	@SELFTEST=$(SELFTEST) SELFTEST_CHECKS='$(SELFTEST_CHECKS)' MAKE='$(MAKE)' OPENROAD='$(OPENROAD)' \
	  TILE_DB=$(CHECK_TILE_DB) TOP_DB=$(CHECK_TOP_DB) SLICES=$(CHECK_TILE_SLICES) \
	  TILE_SYNTH=$(CHECK_TILE_SYNTH) TOP_SYNTH=$(CHECK_TOP_SYNTH) \
	  TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  TILE_CHAINS=$(CHECK_TILE_CHAINS) TOP_CHAINS=$(CHECK_TOP_CHAINS) \
	  TILE_SPEF_SS=$(CHECK_TILE_SPEF_SS) TOP_SPEF_SS=$(CHECK_TOP_SPEF_SS) SDC=$(CHECK_TOP_SDC) \
	  checks/selftest.sh
