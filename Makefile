# guereza-rtmr build

# Every flow stage runs at this thread count, whatever NUM_CORES says: a stage gives the same
# database from the same inputs only at one count. NUM_CORES sets the sign-off runs' jobs.
override FLOW_THREADS := 6
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
OPENROAD ?= openroad
SIGNOFF ?= signoff

BUILD_DIR := $(abspath $(BUILD))

# Design files of each level
DESIGN_JSON_rtmr_lane ?= designs/rtmr_lane.json
DESIGN_JSON_rtmr_top ?= design.json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON_$(1)))

# Cells that synthesis may not use. The platform sets this list itself, so it goes on ORFS's
# command line. DFFHQx4 is left out because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# A stage runs again when the content of its inputs changes. The digest file is rewritten only
# then, so its date moves only then.
define digest
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Own stages: flow/LEVEL/STAGE.tcl, run in the level's build folder. A stage's inputs are its
# script, the level's plan and the shared scripts that it sources.
common_sources = $(sort $(shell grep -o 'flow/common/[a-z_]*\.tcl' flow/$(1)/$(2).tcl))
stage_inputs = flow/$(1)/$(2).tcl $(wildcard flow/$(1)/plan.tcl) $(call common_sources,$(1),$(2))
define run_stage
@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
cd $(BUILD_DIR)/$(1) && LEVEL=$(1) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
  /usr/bin/time -f '$(2): %e s, %M kB' -o logs/$(2).time \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log logs/$(2).log $(CURDIR)/flow/$(1)/$(2).tcl > logs/$(2).out
@cat $(BUILD_DIR)/$(1)/logs/$(2).time
endef

.SECONDARY:
.PHONY: FORCE

# Synthesis (ORFS), with the project's Yosys hooks that the level's config.mk names. The netlist
# is kept without Yosys's source attributes, which name the checkout's path, so that clones at
# other paths build the same netlist.
synth_hooks = $(sort $(shell grep -o 'flow/common/synth_[a-z_]*\.tcl' flow/$(1)/config.mk))
$(BUILD)/%/synth.digest: FORCE
	$(call digest,$(call design_files,$*) $(DESIGN_JSON_$*) flow/$*/config.mk $(call synth_hooks,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.digest
	@mkdir -p $(@D)/reports $(@D)/logs
	/usr/bin/time -f 'synth: %e s, %M kB' -o $(@D)/logs/synth.time \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON_$*) \
	  WORK_HOME=$(BUILD_DIR)/$*/orfs clean_synth synth > $(@D)/logs/synth.log
	grep -v -E '^ *\(\* src = "[^"]*" \*\)$$' $(@D)/orfs/results/asap7/$*/base/1_2_yosys.v > $@
	cp $(@D)/orfs/reports/asap7/$*/base/synth_stat.txt $(@D)/reports/synth_stat.txt
	@cat $(@D)/logs/synth.time

# Scan flop swap
$(BUILD)/%/scan.digest: $(BUILD)/%/1_synth.v FORCE
	$(call digest,$< $(call stage_inputs,$*,scan))

$(BUILD)/%/2_scan.odb: $(BUILD)/%/scan.digest
	$(call run_stage,$*,scan)

# Floorplan: outline, tracks, taps and pins
$(BUILD)/%/floorplan.digest: $(BUILD)/%/2_scan.odb FORCE
	$(call digest,$< $(call stage_inputs,$*,floorplan))

$(BUILD)/%/3_floorplan.odb: $(BUILD)/%/floorplan.digest
	$(call run_stage,$*,floorplan)

# Power grid
$(BUILD)/%/pdn.digest: $(BUILD)/%/3_floorplan.odb FORCE
	$(call digest,$< $(call stage_inputs,$*,pdn))

$(BUILD)/%/4_pdn.odb: $(BUILD)/%/pdn.digest
	$(call run_stage,$*,pdn)

# Placement, timing-driven, with repair
$(BUILD)/%/place.digest: $(BUILD)/%/4_pdn.odb FORCE
	$(call digest,$< $(call stage_inputs,$*,place) constraints/$*.func.sdc)

$(BUILD)/%/5_place.odb: $(BUILD)/%/place.digest
	$(call run_stage,$*,place)

# Lane partition
LANE := $(BUILD)/rtmr_lane

.PHONY: lane lane-synth lane-scan lane-floorplan lane-pdn lane-place lane-early
lane: lane-views
lane-synth: $(LANE)/1_synth.v
lane-scan: $(LANE)/2_scan.odb
lane-floorplan: $(LANE)/3_floorplan.odb
lane-pdn: $(LANE)/4_pdn.odb
lane-place: $(LANE)/5_place.odb

lane-early: $(LANE)/5_place.odb
	$(SIGNOFF) run signoff/rtmr_lane.toml -j $(NUM_CORES) --early $< --out $(BUILD)/signoff_early_lane

# ---------------------------------------------------------------------------------------------
# Clock tree and routing (own stages, after placement)
# ---------------------------------------------------------------------------------------------
$(BUILD)/%/cts.digest: $(BUILD)/%/5_place.odb FORCE
	$(call digest,$< $(call stage_inputs,$*,cts) constraints/$*.func.sdc)

$(BUILD)/%/6_cts.odb: $(BUILD)/%/cts.digest
	$(call run_stage,$*,cts)

$(BUILD)/%/route.digest: $(BUILD)/%/6_cts.odb FORCE
	$(call digest,$< $(call stage_inputs,$*,route) constraints/$*.func.sdc)

$(BUILD)/%/7_route.odb: $(BUILD)/%/route.digest
	$(call run_stage,$*,route)

.PHONY: lane-cts lane-route
lane-cts: $(LANE)/6_cts.odb
lane-route: $(LANE)/7_route.odb

# Lane ECO on the routed database, in sessions of one corner each: slew at SS, functional hold at
# FF, then shift-mode hold at FF and detailed routing again.
$(LANE)/eco_slow.digest: $(LANE)/7_route.odb FORCE
	$(call digest,$< $(LANE)/7_route.spef $(call stage_inputs,rtmr_lane,eco_slow) constraints/rtmr_lane.shift.sdc)

$(LANE)/8_1_eco.odb: $(LANE)/eco_slow.digest
	$(call run_stage,rtmr_lane,eco_slow)

$(LANE)/final.digest: $(LANE)/9_eco.odb FORCE
	$(call digest,$< $(call stage_inputs,rtmr_lane,final))

.PHONY: lane-eco
lane-eco: $(LANE)/9_eco.odb

# Hold at FF in both modes, each in a session of its own on the routed parasitics: functional
# hold, then shift-mode hold with detailed routing again and the final extraction.
$(BUILD)/%/eco_func.digest: $(BUILD)/%/8_1_eco.odb FORCE
	$(call digest,$< $(BUILD)/$*/7_route.spef $(call stage_inputs,$*,eco_func) flow/common/spef_without.py \
	  constraints/$*.func.sdc)

$(BUILD)/%/8_2_eco.odb: $(BUILD)/%/eco_func.digest
	$(call run_stage,$*,eco_func)

$(BUILD)/%/eco_shift.digest: $(BUILD)/%/8_2_eco.odb FORCE
	$(call digest,$< $(BUILD)/$*/7_route.spef $(call stage_inputs,$*,eco_shift) flow/common/spef_without.py \
	  constraints/$*.shift.sdc)

$(BUILD)/%/8_eco.odb: $(BUILD)/%/eco_shift.digest
	$(call run_stage,$*,eco_shift)

# Slew left over at SS after the last reroute, by threshold swaps on the routed database
$(BUILD)/%/eco_vt.digest: $(BUILD)/%/8_eco.odb FORCE
	$(call digest,$< $(BUILD)/$*/8_eco.spef $(call stage_inputs,$*,eco_vt) constraints/$*.func.sdc constraints/$*.shift.sdc)

$(BUILD)/%/9_eco.odb: $(BUILD)/%/eco_vt.digest
	$(call run_stage,$*,eco_vt)

# Hold at FF of each mode on the final database and extraction, for the hold table
$(BUILD)/%/reports/8_eco_hold_final_func.tsv $(BUILD)/%/reports/8_eco_hold_final_shift.tsv &: $(BUILD)/%/9_eco.odb \
    flow/common/hold_report.tcl
	for mode in func shift; do \
	  cd $(BUILD_DIR)/$* && LEVEL=$* PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) MODE=$$mode \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log logs/hold_report_$$mode.log \
	    $(CURDIR)/flow/common/hold_report.tcl > logs/hold_report_$$mode.out || exit 1; \
	done

# Final stage: fill, database, netlist, DEF and GDS. The top's GDS takes each lane copy from
# the lane's GDS.
$(BUILD)/%/final.digest: $(BUILD)/%/7_route.odb FORCE
	$(call digest,$< $(call stage_inputs,$*,final))

$(BUILD)/%/final.odb $(BUILD)/%/final.gds $(BUILD)/%/final.v &: $(BUILD)/%/final.digest
	$(call run_stage,$*,final)

# Hand-off views of a routed level, one corner a session
VIEW_CORNERS := slow typical fast
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib \
  $(BUILD)/$(1)/views/$(1)_$(corner).clocks)

# The routed stage whose parasitics the views carry
ROUTED_rtmr_lane := 8_eco
ROUTED_rtmr_top := 8_eco

$(BUILD)/%/views.digest: $(BUILD)/%/final.gds FORCE
	$(call digest,$(BUILD)/$*/final.odb $(BUILD)/$*/$(ROUTED_$*).spef flow/common/views.tcl flow/common/clock_insertion.tcl \
	  $(wildcard flow/$*/plan.tcl) flow/common/platform.tcl constraints/$*.func.sdc)

define run_views
@mkdir -p $(BUILD_DIR)/$(1)/logs
for corner in $(VIEW_CORNERS); do \
  cd $(BUILD_DIR)/$(1) && LEVEL=$(or $(2),$(1)) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CORNER=$$corner \
    ROUTED_STAGE=$(ROUTED_$(1)) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log logs/views_$$corner.log \
    $(CURDIR)/flow/common/views.tcl > logs/views_$$corner.out || exit 1; \
done
endef

LANE_VIEWS := $(call view_files,rtmr_lane)

$(LANE_VIEWS) &: $(LANE)/views.digest
	$(call run_views,rtmr_lane)

.PHONY: lane-final lane-views
lane-final: $(LANE)/final.gds
lane-views: $(LANE)/reports/handoff.rpt

# ---------------------------------------------------------------------------------------------
# rtmr_top: lane views, synthesis, scan, floorplan, power grid and placement
# ---------------------------------------------------------------------------------------------
TOP := $(BUILD)/rtmr_top
TOP_VIEWS := $(TOP)/lane/rtmr_lane.lef $(addprefix $(TOP)/lane/rtmr_lane_,$(addsuffix .lib,slow typical fast))
# The lane's clock insertion tables, which only the top's tree reads
TOP_CLOCKS := $(addprefix $(TOP)/lane/rtmr_lane_,$(addsuffix .clocks,slow typical fast))

.PHONY: top top-lane-views top-synth top-scan top-floorplan top-pdn top-place top-cts top-route \
  top-final top-views top-early check-floorplan check-floorplan-bad

top: top-final
top-lane-views: $(TOP_VIEWS) $(TOP_CLOCKS)
top-synth: $(TOP)/1_synth.v
top-scan: $(TOP)/2_scan.odb
top-floorplan: $(TOP)/3_floorplan.odb
top-pdn: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/final.gds
top-views: $(TOP)/reports/handoff.rpt

$(call view_files,rtmr_top) &: $(TOP)/views.digest
	$(call run_views,rtmr_top)

# Hand-off of each level in LEVEL/handoff: GDS, abstract, Liberty and SPEF of each sign-off corner,
# the netlist with and without supplies, and the SDC of each mode at each corner, each read back in
# a fresh session. The flow extracts once, since ASAP7's extraction rules hold one RC corner, and
# sign-off too uses one extraction for SS, TT and FF. Every corner's SPEF is therefore a copy of the
# routed stage's.
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES := func shift
handoff_names := $(foreach corner,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(corner))))
handoff_files = $(addprefix $(BUILD)/$(1)/handoff/$(1),.gds .lef .v .pg.v \
  $(foreach corner,$(handoff_names),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(handoff_names),.$(mode).$(corner).sdc)))
LANE_HANDOFF := $(call handoff_files,rtmr_lane)
TOP_HANDOFF := $(call handoff_files,rtmr_top)
PYTHON_EXE ?= python3

$(BUILD)/%/handoff.digest: FORCE
	$(call digest,$(call view_files,$*) $(BUILD)/$*/final.gds $(BUILD)/$*/final.odb $(BUILD)/$*/$(ROUTED_$*).spef \
	  flow/common/handoff.tcl flow/common/final.tcl flow/common/liberty.tcl flow/common/platform.tcl \
	  $(wildcard flow/$*/plan.tcl) \
	  constraints/$*.func.sdc constraints/$*.shift.sdc)

$(LANE)/handoff.digest: $(LANE_VIEWS)
$(TOP)/handoff.digest: $(call view_files,rtmr_top)

# The SDC of each mode and corner is written from a session that has read it with that corner
# alone, as sign-off reads it, so that it needs no helper file and keeps sign-off's reference pins.
# The folder starts empty, so that no view of an earlier hand-off stays in it.
define run_handoff
@rm -rf $(BUILD_DIR)/$(1)/handoff
@mkdir -p $(BUILD_DIR)/$(1)/handoff $(BUILD_DIR)/$(1)/logs
cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/handoff/$(call handoff_level,$(1)).gds
cp $(BUILD)/$(1)/views/$(call handoff_level,$(1)).lef $(BUILD)/$(1)/handoff/$(call handoff_level,$(1)).lef
for corner in $(HANDOFF_CORNERS); do \
  cp $(BUILD)/$(1)/views/$(call handoff_level,$(1))_$${corner%:*}.lib $(BUILD)/$(1)/handoff/$(call handoff_level,$(1))_$${corner#*:}.lib && \
  cp $(BUILD)/$(1)/$(ROUTED_$(1)).spef $(BUILD)/$(1)/handoff/$(call handoff_level,$(1))_$${corner#*:}.spef || exit 1; \
done
for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
  cd $(BUILD_DIR)/$(1) && LEVEL=$(call handoff_level,$(1)) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) MODE=$$mode CORNER=$${corner%:*} \
    ROUTED_STAGE=$(ROUTED_$(1)) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
    -log logs/handoff_$${mode}_$${corner#*:}.log $(CURDIR)/flow/common/handoff.tcl \
    > logs/handoff_$${mode}_$${corner#*:}.out || exit 1; \
done; done
endef

$(LANE_HANDOFF) &: $(LANE)/handoff.digest
	$(call run_handoff,rtmr_lane)

$(TOP_HANDOFF) &: $(TOP)/handoff.digest
	$(call run_handoff,rtmr_top)

# The report is written only when every view reads back. The top is read with the lane's views.
# Beside it, the worst slacks that it read (handoff_slack.json), for the comparison with sign-off.
$(LANE)/reports/handoff.rpt: $(LANE_HANDOFF) scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_handoff.py rtmr_lane $(LANE)/handoff --flow-home $(FLOW_HOME) \
	  --logs $(LANE)/logs/handoff_check --report $@ --slacks $(@D)/handoff_slack.json

$(TOP)/reports/handoff.rpt: $(TOP_HANDOFF) $(LANE_HANDOFF) scripts/check_handoff.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_handoff.py rtmr_top $(TOP)/handoff --macros $(LANE)/handoff \
	  --flow-home $(FLOW_HOME) --logs $(TOP)/logs/handoff_check --report $@ --slacks $(@D)/handoff_slack.json

# Read-back against sign-off: the worst setup and hold of each mode and corner must be sign-off's
# figures (SIGNOFF_REPORTS/CONFIG/report.json) within HANDOFF_TOLERANCE_PS, and each SDC must keep
# sign-off's reference pins. It runs after sign-off (scripts/signoff.sh), so it reads whatever report
# is there and runs each time. CONFIG names the build and report folders; HANDOFF_LEVEL_CONFIG names
# the design in the hand-off files, where it differs.
# The tolerance: both sides time the one layout in OpenSTA, the read-back from the netlist and the
# routed stage's SPEF, sign-off from its database and own extraction; in release 1.1 they agree to
# 0.001 ps at all 24 figures. 1 ps leaves room for rounding in another timer and is under what a
# port delay counted from another corner's register moved: 1.2 and 2.2 ps of the top's func setup
# at FF and SS in 1.1, 11 ps of hold in 1.0. Smaller moves of the pin are caught by the pin check itself.
SIGNOFF_REPORTS ?= $(BUILD)/signoff
HANDOFF_TOLERANCE_PS ?= 1
handoff_level = $(or $(HANDOFF_LEVEL_$(1)),$(1))

$(BUILD)/%/reports/handoff_compare.rpt: $(BUILD)/%/reports/handoff.rpt scripts/compare_handoff.py FORCE
	$(PYTHON_EXE) scripts/compare_handoff.py $(call handoff_level,$*) $(BUILD)/$*/handoff \
	  $(BUILD)/$*/reports/handoff_slack.json $(SIGNOFF_REPORTS)/$* --label $* \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --report $@

.PHONY: handoff-compare lane-handoff-compare top-handoff-compare handoff-compare-bad
ifneq ($(CONFIG),)
handoff-compare: $(BUILD)/$(CONFIG)/reports/handoff_compare.rpt
else
handoff-compare:
	@echo "handoff-compare: name the configuration, e.g. make handoff-compare CONFIG=rtmr_lane"; exit 1
endif
lane-handoff-compare: $(LANE)/reports/handoff_compare.rpt
top-handoff-compare: $(TOP)/reports/handoff_compare.rpt

# Passes only when the comparison rejects the lane's read-back against a sign-off report whose
# shift-mode hold at FF is moved by twice the tolerance, and a hand-off whose shift-mode SDC at FF
# is the one written at SS.
handoff-compare-bad: $(LANE)/reports/handoff_compare.rpt
	PYTHON_EXE=$(PYTHON_EXE) TOLERANCE=$(HANDOFF_TOLERANCE_PS) tests/cases/handoff_compare_bad/run.sh rtmr_lane \
	  $(LANE)/handoff $(LANE)/reports/handoff_slack.json $(SIGNOFF_REPORTS)/rtmr_lane $(BUILD_DIR)/handoff_compare_bad

.PHONY: views views-bad
views: lane-views top-views

# Passes only when the read-back rejects each damaged copy of the lane's hand-off: a Liberty cut
# short, a netlist with a broken line, an SDC that still sources the helper file and a missing SPEF.
# A doctored sign-off figure is handoff-compare-bad's.
views-bad: $(LANE)/reports/handoff.rpt
	PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) tests/cases/handoff_bad/run.sh $(LANE)/handoff \
	  $(BUILD_DIR)/handoff_bad

# The top's tree is built and repaired for setup with the slow corner alone, and hold is then
# repaired with the fast corner alone, since a divided clock's latency mixes the corners.
$(TOP)/cts.digest: $(TOP)/5_place.odb FORCE
	$(call digest,$< $(call stage_inputs,rtmr_top,cts) constraints/rtmr_top.func.sdc $(TOP_VIEWS) $(TOP_CLOCKS))

$(TOP)/6_1_tree.odb: $(TOP)/cts.digest
	$(call run_stage,rtmr_top,cts)

$(TOP)/hold.digest: $(TOP)/6_1_tree.odb FORCE
	$(call digest,$< $(call stage_inputs,rtmr_top,hold) constraints/rtmr_top.func.sdc)

$(TOP)/6_cts.odb: $(TOP)/hold.digest
	$(call run_stage,rtmr_top,hold)

# Top ECO on the routed database, in sessions of one corner each: slew and hold at SS, functional
# hold at FF, then shift-mode hold at FF and detailed routing again.
$(TOP)/eco_slow.digest: $(TOP)/7_route.odb FORCE
	$(call digest,$< $(TOP)/7_route.spef $(call stage_inputs,rtmr_top,eco_slow) constraints/rtmr_top.func.sdc)

$(TOP)/8_1_eco.odb: $(TOP)/eco_slow.digest
	$(call run_stage,rtmr_top,eco_slow)

.PHONY: top-eco
top-eco: $(TOP)/9_eco.odb

# The top's GDS takes each lane copy from the lane's GDS.
$(TOP)/final.digest: $(TOP)/9_eco.odb $(LANE)/final.gds FORCE
	$(call digest,$(TOP)/9_eco.odb $(LANE)/final.gds $(call stage_inputs,rtmr_top,final))

# Lane views for the top, each timing view written in a session with that corner alone. A full
# build copies the routed lane's views (LANE_VIEW_SOURCE = routed). CI stops at placement, so it
# writes estimates from the placed lane with a tree built in memory (placed).
LANE_VIEW_SOURCE ?= routed

ifeq ($(LANE_VIEW_SOURCE),placed)
LANE_VIEW_SCRIPT := lane_views_placed.tcl
$(TOP)/lane.digest: $(LANE)/5_place.odb FORCE
	$(call digest,$< flow/rtmr_top/$(LANE_VIEW_SCRIPT) flow/common/clock_insertion.tcl constraints/rtmr_lane.func.sdc)
else
LANE_VIEW_SCRIPT := lane_views.tcl
$(TOP)/lane.digest: $(LANE_VIEWS) FORCE
	$(call digest,$(LANE_VIEWS) flow/rtmr_top/$(LANE_VIEW_SCRIPT))
endif

$(TOP_VIEWS) $(TOP_CLOCKS) &: $(TOP)/lane.digest
	@mkdir -p $(TOP)/lane $(TOP)/logs
	for corner in $(VIEW_CORNERS); do \
	  cd $(BUILD_DIR)/rtmr_top && LEVEL=rtmr_top PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CORNER=$$corner \
	    LANE_DATABASE=$(abspath $(LANE)/5_place.odb) \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log logs/lane_views_$$corner.log \
	    $(CURDIR)/flow/rtmr_top/$(LANE_VIEW_SCRIPT) > logs/lane_views_$$corner.out || exit 1; \
	done

# Synthesis and the stages that read the lane's views see them in their digests.
$(TOP)/synth.digest: $(TOP_VIEWS) FORCE
	$(call digest,$(call design_files,rtmr_top) $(DESIGN_JSON_rtmr_top) flow/rtmr_top/config.mk $(call synth_hooks,rtmr_top) \
	  constraints/rtmr_top.func.sdc $(TOP_VIEWS))

$(TOP)/1_synth.v: ORFS += LANE_VIEWS=$(BUILD_DIR)/rtmr_top/lane

$(TOP)/scan.digest: $(TOP)/1_synth.v FORCE
	$(call digest,$< $(call stage_inputs,rtmr_top,scan) $(TOP_VIEWS))

$(TOP)/place.digest: $(TOP)/4_pdn.odb FORCE
	$(call digest,$< $(call stage_inputs,rtmr_top,place) constraints/rtmr_top.func.sdc $(TOP_VIEWS))

top-early: $(TOP)/5_place.odb
	$(SIGNOFF) run signoff/rtmr_top.toml -j $(NUM_CORES) --early $< --out $(BUILD)/signoff_early_top

# Floorplan and scan targets of both placed levels
# CI checks the placed levels; make signoff checks the final ones (FLOORPLAN_STAGE=final).
FLOORPLAN_STAGE ?= 5_place

check-floorplan: $(LANE)/$(FLOORPLAN_STAGE).odb $(TOP)/$(FLOORPLAN_STAGE).odb
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py --lane $(LANE)/$(FLOORPLAN_STAGE).odb \
	  --top $(TOP)/$(FLOORPLAN_STAGE).odb

# The top's IR sources in its sign-off configuration are the bumps of its power grid stage
# (scripts/bump_sources.py writes them). The bad case moves one point off its strap.
.PHONY: check-bump-sources check-bump-sources-bad
check-bump-sources: $(TOP)/4_pdn.odb
	scripts/check_bump_sources.sh $(TOP)/reports/4_pdn_bumps.txt

check-bump-sources-bad: $(TOP)/4_pdn.odb
	@awk 'NR == 5 { $$3 = sprintf("%.3f", $$3 + 4) } { print }' $(TOP)/reports/4_pdn_bumps.txt \
	  > $(BUILD_DIR)/rtmr_top/bumps_moved.txt
	@if scripts/check_bump_sources.sh $(BUILD_DIR)/rtmr_top/bumps_moved.txt > /dev/null; then \
	  echo "check_bump_sources passed a moved bump"; exit 1; fi
	@echo "check_bump_sources failed on a moved bump, as it must"

# The check must reject a top whose outline, lanes, lane abstract, SRAM, pins, port buffers,
# layers, flops and spare cells are all wrong: a spare flop clocked, and a tile of 20 flops with no
# spare.
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/rtmr_top
	@if $(OPENROAD) -python -no_init -exit scripts/check_floorplan.py \
	    --top tests/cases/floorplan_bad/top.def --lef tests/cases/floorplan_bad/rtmr_lane.lef \
	    > $(BUILD_DIR)/rtmr_top/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for check in outline "lane orientation" channels "SRAM halo" "SRAM facing" "pin sides" "port buffers" \
	    "lane abstract" "side pin layer" "lane pins on track" "signal layers" "scan swap" "scan chains" \
	    "spare cells" "spare regions"; do \
	  grep -q "^rtmr_top   $$check .*FAIL$$" $(BUILD_DIR)/rtmr_top/check_floorplan_bad.log || \
	    { echo "check_floorplan missed: $$check"; exit 1; }; \
	done
	@echo "check_floorplan rejects the bad floorplan on every seeded fault"

# Pictures of both placed levels, supply nets hidden
PICTURES := $(BUILD)/pictures

.PHONY: picture
picture: $(PICTURES)/rtmr_top_place.png $(PICTURES)/rtmr_lane_place.png

$(PICTURES)/%_place.png: $(BUILD)/%/5_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$< PICTURE_FILE=$@ \
	  $(OPENROAD) -no_init -exit -log $(BUILD_DIR)/$*/logs/picture.log scripts/layout_picture.tcl > /dev/null

# Final databases with the spare cells highlighted
.PHONY: picture-spares
picture-spares: $(PICTURES)/rtmr_top_spares.png $(PICTURES)/rtmr_lane_spares.png

$(PICTURES)/%_spares.png: $(BUILD)/%/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$< PICTURE_FILE=$@ PICTURE_MARK='spare_*' \
	  $(OPENROAD) -gui -no_init -log $(BUILD_DIR)/$*/logs/picture_spares.log scripts/layout_picture.tcl > /dev/null

# Continuous integration: function, flows through placement, early sign-off and the own checks
.PHONY: ci fourstate signoff
ci:
	./scripts/ci.sh

# Both levels to GDS, the sign-off command on each, and the project's own checks. Takes hours.
signoff:
	NUM_CORES=$(NUM_CORES) ./scripts/signoff.sh

fourstate:
	./scripts/fourstate.sh

# Flow checks on broken copies of the placed levels. Each run must stop with its check's error
# (the pattern after the level): a name in the SDC that matches nothing, a port without its input
# delay, a lane off its tracks, an SRAM on another, a lane past the die edge, a VDD pin on no net.
FLOW_FAULTS := unmatched:rtmr_lane:FLW-0060.*u_missing_register/D \
  unconstrained:rtmr_lane:FLW-0061.*rst_core_q \
  off_grid:rtmr_top:FLW-0063.*u_lane1.has.[0-9]+.signal.pins.off.the.tracks \
  overlap:rtmr_top:FLW-0063.*overlaps \
  outside:rtmr_top:FLW-0063.*u_lane0.reaches.outside.the.core \
  supply:rtmr_lane:FLW-0065.*/VDD \
  clock_table:rtmr_top:FLW-0123.*Unreadable.line

.PHONY: flow-faults
flow-faults: $(LANE)/5_place.odb $(TOP)/5_place.odb
	@mkdir -p $(BUILD_DIR)/flow_faults
	@missed=0; for entry in $(FLOW_FAULTS); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(BUILD_DIR)/flow_faults/$$fault.log; \
	  if (cd $(BUILD_DIR)/flow_faults && FAULT=$$fault LEVEL=$$level DATABASE=$(BUILD_DIR)/$$level/5_place.odb \
	      PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	      -log $$log $(CURDIR)/tests/cases/flow_faults/faults.tcl > /dev/null 2>&1); then \
	    echo "MISSED $$fault: the run went through"; missed=$$((missed + 1)); \
	  elif line=$$(grep -m1 -E "ERROR $$expected" $$log); then \
	    echo "caught $$fault: $$line" | cut -c1-200; \
	  else \
	    echo "MISSED $$fault: no '$$expected' in $$log"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "flow-faults: $$(($(words $(FLOW_FAULTS)) - missed)) passed, $$missed failed"; [ $$missed -eq 0 ]


# ---------------------------------------------------------------------------------------------
# Own sign-off checks
# ---------------------------------------------------------------------------------------------
.PHONY: check-vt check-vt-bad

# SLVT share of the final netlists, at each level and over the four lanes and the top
check-vt: $(LANE)/final.v $(TOP)/final.v
	python3 scripts/check_vt.py --lane $(LANE)/final.v --top $(TOP)/final.v

# The check must reject a lane netlist with two thirds of its cells in SLVT.
check-vt-bad:
	python3 scripts/check_vt.py --lane tests/cases/vt_bad/lane.v --top tests/cases/vt_bad/top.v

# Flat timing of both levels and the per-clock report, from the sign-off runs' netlists and
# parasitics (build/signoff/LEVEL/layout and parasitics)
.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad clock-table-bad
FLAT_ARGS ?=

flat-timing:
	scripts/flat_timing.sh $(FLAT_ARGS)

# Passes only when flat timing fails on a lane copy whose clock root net is slowed and heavy (timing
# and electrical), on a lane SDC that assumes far smaller slews and loads, and on one it cannot read.
flat-timing-bad:
	tests/cases/flat_timing_bad/run.sh $(FLAT_ARGS)

clock-report:
	scripts/clock_report.sh $(FLAT_ARGS)

# Passes only when the clock report fails on a lane copy whose clock root net is slowed.
clock-report-bad:
	tests/cases/clock_report_bad/run.sh $(FLAT_ARGS)

clock-table-bad:
	tests/cases/clock_table_bad/run.sh

# Scan shift through every chain of the final netlists: the lane alone, then the top with its
# four lanes. The bad case cuts chain 3 of the lane and passes only when the shift fails.
.PHONY: scan-shift scan-shift-bad
scan-shift: $(LANE)/final.odb $(TOP)/final.odb
	./scripts/scan_shift.sh --lane $(LANE)/final.odb $(LANE)/reports/scan_chains.tsv \
	  --out $(BUILD_DIR)/scan-sim/lane
	./scripts/scan_shift.sh --lane $(LANE)/final.odb $(LANE)/reports/scan_chains.tsv \
	  --top $(TOP)/final.odb $(TOP)/reports/scan_chains.tsv --out $(BUILD_DIR)/scan-sim/top

scan-shift-bad: $(LANE)/final.odb
	./tests/cases/scan_cut/run.sh $(LANE)/final.odb $(LANE)/reports/scan_chains.tsv

# ---------------------------------------------------------------------------------------------
# Proof of the sideband counts
# ---------------------------------------------------------------------------------------------
# Saturation is out of the bench's reach, so it is proved on rtmr_sb_engine alone. The bad case
# removes the saturation of each count in a copy and passes only when the proof fails.
.PHONY: proof proof-bad
proof:
	proof/prove.sh rtl $(BUILD_DIR)/proof/counts

proof-bad:
	proof/prove.sh --bad rtl $(BUILD_DIR)/proof/counts_bad

# The parser's Gen2 split (lane mutant survivor 1), with its bad case in the same run
.PHONY: proof-parser
proof-parser:
	tests/cases/parser_split/run.sh rtl $(BUILD_DIR)/proof/parser_split

# ---------------------------------------------------------------------------------------------
# Hold at FF: the flow's last session against sign-off
# ---------------------------------------------------------------------------------------------
# The margin is read from each level's functional FF round. The bad case lowers every hold slack of a
# copy of the lane's functional FF sign-off by the margin and 1 ps, and passes only when the table
# fails.
hold_margin = $(shell sed -n 's/^set hold_margin \([0-9.]*\)$$/\1/p' flow/$(1)/eco_func.tcl)
hold_table = $(PYTHON_EXE) scripts/hold_table.py $(1) --flow $(BUILD)/$(1)/reports --margin $(call hold_margin,$(1))

.PHONY: hold-table hold-table-bad
hold-table: $(LANE)/reports/8_eco_hold_final_func.tsv $(TOP)/reports/8_eco_hold_final_func.tsv \
  $(LANE)/reports/8_eco_hold_final_shift.tsv $(TOP)/reports/8_eco_hold_final_shift.tsv
	$(call hold_table,rtmr_lane) --signoff $(SIGNOFF_REPORTS)/rtmr_lane --report $(LANE)/reports/hold_table.rpt
	$(call hold_table,rtmr_top) --signoff $(SIGNOFF_REPORTS)/rtmr_top --report $(TOP)/reports/hold_table.rpt

hold-table-bad: $(LANE)/reports/8_eco_hold_final_func.tsv $(LANE)/reports/8_eco_hold_final_shift.tsv
	@rm -rf $(BUILD_DIR)/hold_table_bad
	@for mode in func shift; do mkdir -p $(BUILD_DIR)/hold_table_bad/timing/$$mode/FF; done
	@cp $(SIGNOFF_REPORTS)/rtmr_lane/timing/shift/FF/sta.tsv $(BUILD_DIR)/hold_table_bad/timing/shift/FF/
	@awk -F'\t' -v OFS='\t' -v margin=$(call hold_margin,rtmr_lane) \
	  '$$1 == "slack" && $$2 == "min" { $$5 = sprintf("%.6f", $$5 - (margin + 1) / 1000) } { print }' \
	  $(SIGNOFF_REPORTS)/rtmr_lane/timing/func/FF/sta.tsv > $(BUILD_DIR)/hold_table_bad/timing/func/FF/sta.tsv
	@if $(call hold_table,rtmr_lane) --signoff $(BUILD_DIR)/hold_table_bad \
	    --report $(BUILD_DIR)/hold_table_bad/hold_table.rpt; then \
	  echo "hold_table passed a sign-off read worse than the margin"; exit 1; fi
	@echo "hold_table failed on a sign-off read worse than the margin, as it must"
