include tools/tools.mk
include tools/sim.mk

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
STAGE := python3 scripts/stage.py
PLATFORM_DIR := $(CURDIR)/$(BUILD)/platform/asap7
PLATFORM_STAMP := $(BUILD)/platform.stamp
VIEWER ?= openroad

rtl_list = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL ?= $(call rtl_list,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv)))
ENGINE_RTL ?= $(call rtl_list,$(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv rtl/engine/*.sv)))

LANE_DIR ?= $(BUILD)/ibc_lane
ENGINE_DIR ?= $(BUILD)/ibc_engine
SIGNOFF_JOBS ?= 8

# Both levels are laid out at the 1.2 GHz grade, which leaves the 1.1 GHz grade
# its margin on the same layouts.
CORE_PERIOD := 833
LANE_MACROS := fakeram_256x64
ENGINE_MACROS := fakeram7_256x256 fakeram7_2048x39

.PHONY: all platform synth-lane synth-engine floorplan-lane floorplan-engine pdn-lane pdn-engine views-lane \
	place-lane place-engine cts-lane cts-engine route-lane route-engine eco-lane eco-engine finish-lane finish-engine \
	gds-lane gds-engine signoff-lane signoff-engine equivalence-lane equivalence-engine equivalence-selftest signoff own-checks \
	flat-timing flat-timing-selftest vt-share vt-share-selftest utilization utilization-selftest \
	picture-lane picture-engine final-picture-lane final-picture-engine check-256x128 check-256x128-selftest \
	floorplan-check floorplan-check-selftest route-report route-report-selftest abstract-check abstract-check-selftest \
	early-lane early-engine spares-check-lane spares-check-engine spares-selftest spare-pictures clean

all: place-lane place-engine

# platform

platform:
	@$(STAGE) $(PLATFORM_STAMP) --inputs scripts/make_platform.py $(FLOW_HOME)/platforms/asap7 \
		--outputs $(PLATFORM_DIR) -- \
		python3 scripts/make_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)

# synthesis

synth-lane: platform
	@$(STAGE) $(LANE_DIR)/synth.stamp \
		--inputs $(LANE_RTL) constraints/ibc_lane.func.sdc tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP) \
		--outputs $(LANE_DIR)/synth.v -- \
		"$(call synthesize,ibc_lane,$(LANE_DIR)/synth.v,constraints/ibc_lane.func.sdc,$(LANE_RTL),$(LANE_MACROS),,,,)" \
		"&& scripts/check_no_256x128 $(LANE_DIR)/synth.v"

synth-engine: platform views-lane
	@$(STAGE) $(ENGINE_DIR)/synth.stamp \
		--inputs $(ENGINE_RTL) constraints/ibc_engine.func.sdc tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP) \
		$(LANE_DIR)/ibc_lane_SS.lib \
		--outputs $(ENGINE_DIR)/synth.v -- \
		"$(call synthesize,ibc_engine,$(ENGINE_DIR)/synth.v,constraints/ibc_engine.func.sdc,$(ENGINE_RTL),$(ENGINE_MACROS),ibc_lane,,,$(LANE_DIR)/ibc_lane_SS.lib)" \
		"&& scripts/check_no_256x128 $(ENGINE_DIR)/synth.v"

# layout stages, one database each

# layout_stage: level, stage, stage script, further inputs, results folder
define layout_stage
	@$(STAGE) $(5)/$(2).stamp \
		--inputs $(3) $(4) flow/common.tcl flow/$(1)/settings.tcl $(wildcard tools/hooks/*.tcl) \
		constraints/$(1).func.sdc tools/tools.mk \
		--outputs $(5)/$(2).odb $(5)/$(2).def -- \
		"$(call layout,$(3),$(5)/$(2).log,LEVEL=$(1) RESULTS_DIR=$(5))"
endef

floorplan-lane: synth-lane
	$(call layout_stage,ibc_lane,floorplan,flow/ibc_lane/floorplan.tcl,flow/scan_swap.tcl $(LANE_DIR)/synth.v,$(LANE_DIR))

pdn-lane: floorplan-lane
	$(call layout_stage,ibc_lane,pdn,flow/ibc_lane/pdn.tcl,$(LANE_DIR)/floorplan.odb,$(LANE_DIR))

place-lane: pdn-lane
	$(call layout_stage,ibc_lane,place,flow/place.tcl,flow/spares.tcl scripts/check_spares.tcl flow/scan_stitch.tcl $(LANE_DIR)/pdn.odb,$(LANE_DIR))
	@$(MAKE) --no-print-directory picture-lane

cts-lane: place-lane
	$(call layout_stage,ibc_lane,cts,flow/cts.tcl,$(LANE_DIR)/place.odb,$(LANE_DIR))

route-lane: cts-lane
	$(call layout_stage,ibc_lane,route,flow/route.tcl,$(LANE_DIR)/cts.odb,$(LANE_DIR))

eco-lane: route-lane
	$(call layout_stage,ibc_lane,eco,flow/eco.tcl,$(LANE_DIR)/route.odb constraints/ibc_lane.shift.sdc,$(LANE_DIR))

finish-lane: eco-lane
	$(call layout_stage,ibc_lane,final,flow/finish.tcl,$(LANE_DIR)/eco.odb,$(LANE_DIR))

gds-lane: finish-lane
	$(call stream_gds,$(LANE_DIR),$(LANE_MACROS),)

# one session a corner, from the routed layout
views-lane: finish-lane
	@$(STAGE) $(LANE_DIR)/views.stamp --inputs flow/views.tcl flow/pin_wiring.tcl flow/trim_obstructions.py flow/common.tcl flow/ibc_lane/settings.tcl \
		constraints/ibc_lane.func.sdc $(LANE_DIR)/final.odb $(LANE_DIR)/final.spef \
		--outputs $(LANE_DIR)/ibc_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/ibc_lane_$(corner).lib) -- \
		$(foreach corner,SS TT FF,"$(call layout,flow/views.tcl,$(LANE_DIR)/views_$(corner).log,LEVEL=ibc_lane RESULTS_DIR=$(LANE_DIR) CORNER=$(corner))" "&&") true

signoff-lane: gds-lane views-lane
	signoff run signoff/ibc_lane.toml -j $(SIGNOFF_JOBS)

equivalence-lane: finish-lane
	@$(STAGE) $(LANE_DIR)/equivalence.stamp --inputs $(LANE_RTL) $(LANE_DIR)/final.v tools/equivalence.sh tools/tools.mk -- \
		"$(call equivalence,ibc_lane,$(LANE_DIR)/final.v,$(LANE_DIR)/equivalence,$(LANE_RTL),$(LANE_MACROS),$(LANE_DIR)/stages)"

# the lanes and the macros are boxes, compared at their pins
equivalence-engine: finish-engine
	@$(STAGE) $(ENGINE_DIR)/equivalence.stamp --inputs $(ENGINE_RTL) $(ENGINE_DIR)/final.v $(LANE_DIR)/ibc_lane_SS.lib \
		$(PLATFORM_STAMP) tools/equivalence.sh tools/tools.mk -- \
		"$(call equivalence,ibc_engine,$(ENGINE_DIR)/final.v,$(ENGINE_DIR)/equivalence,$(ENGINE_RTL),$(ENGINE_MACROS) $(LANE_DIR)/ibc_lane_SS.lib,$(ENGINE_DIR)/stages)"
	@tail -3 $(ENGINE_DIR)/equivalence.log

# a copy of the routed top with every AND2x2 turned into an OR2x2 must fail
equivalence-selftest: finish-engine
	@rm -rf $(BUILD)/selftest/equivalence && mkdir -p $(BUILD)/selftest/equivalence
	@sed 's/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/g' $(ENGINE_DIR)/final.v > $(BUILD)/selftest/equivalence/final.v
	@! cmp -s $(ENGINE_DIR)/final.v $(BUILD)/selftest/equivalence/final.v
	@if $(call equivalence,ibc_engine,$(BUILD)/selftest/equivalence/final.v,$(BUILD)/selftest/equivalence/work,$(ENGINE_RTL),$(ENGINE_MACROS) $(LANE_DIR)/ibc_lane_SS.lib,$(ENGINE_DIR)/stages) >/dev/null; then \
		echo "equivalence-selftest FAIL: a damaged netlist was proved equal"; exit 1; \
	fi
	@echo "equivalence-selftest: the damaged netlist was refused"

floorplan-engine: synth-engine
	$(call layout_stage,ibc_engine,floorplan,flow/ibc_engine/floorplan.tcl,flow/scan_swap.tcl $(ENGINE_DIR)/synth.v $(LANE_DIR)/ibc_lane.lef $(LANE_DIR)/ibc_lane_SS.lib,$(ENGINE_DIR))

pdn-engine: floorplan-engine
	$(call layout_stage,ibc_engine,pdn,flow/ibc_engine/pdn.tcl,$(ENGINE_DIR)/floorplan.odb,$(ENGINE_DIR))

place-engine: pdn-engine
	$(call layout_stage,ibc_engine,place,flow/place.tcl,flow/spares.tcl scripts/check_spares.tcl flow/scan_stitch.tcl $(ENGINE_DIR)/pdn.odb,$(ENGINE_DIR))
	@$(MAKE) --no-print-directory picture-engine

cts-engine: place-engine
	$(call layout_stage,ibc_engine,cts,flow/cts.tcl,$(ENGINE_DIR)/place.odb,$(ENGINE_DIR))

route-engine: cts-engine
	$(call layout_stage,ibc_engine,route,flow/route.tcl,$(ENGINE_DIR)/cts.odb,$(ENGINE_DIR))

eco-engine: route-engine
	$(call layout_stage,ibc_engine,eco,flow/eco.tcl,$(ENGINE_DIR)/route.odb constraints/ibc_engine.shift.sdc,$(ENGINE_DIR))

finish-engine: eco-engine
	$(call layout_stage,ibc_engine,final,flow/finish.tcl,$(ENGINE_DIR)/eco.odb,$(ENGINE_DIR))

gds-engine: finish-engine gds-lane
	$(call stream_gds,$(ENGINE_DIR),$(ENGINE_MACROS),$(LANE_DIR)/final.gds)

signoff-engine: gds-engine
	signoff run signoff/ibc_engine.toml -j $(SIGNOFF_JOBS)

# GDS

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# stream_gds: results folder, macro masters, block layouts
define stream_gds
	@$(STAGE) $(1)/gds.stamp --inputs flow/gds.py $(1)/final.def $(3) $(PLATFORM_STAMP) --outputs $(1)/final.gds -- \
		klayout -zz -rd def=$(1)/final.def -rd out=$(1)/final.gds -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="'$(CELL_LEFS) $(foreach macro,$(2),$(PLATFORM_DIR)/lef/$(macro).lef) $(if $(3),$(LANE_DIR)/ibc_lane.lef)'" \
		-rd cells="'$(CELL_GDS)'" -rd blocks="'$(3)'" -r flow/gds.py ">" $(1)/gds.log "2>&1" \
		"|| (tail -20 $(1)/gds.log; exit 1)"
endef

# pictures

picture-lane picture-engine: picture-%:
	@level=ibc_$*; dir=$(BUILD)/$$level; \
	$(STAGE) $$dir/picture.stamp --inputs flow/picture.tcl $$dir/place.def --outputs $$dir/place.png -- \
		env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level RESULTS_DIR=$$dir \
		$(VIEWER) -exit -no_splash flow/picture.tcl ">" $$dir/picture.log

final-picture-lane final-picture-engine: final-picture-%: finish-%
	@level=ibc_$*; dir=$(BUILD)/$$level; \
	$(STAGE) $$dir/final_picture.stamp --inputs flow/picture.tcl $$dir/final.def --outputs $$dir/final.png -- \
		env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level RESULTS_DIR=$$dir PICTURE_STAGE=final \
		$(VIEWER) -exit -no_splash flow/picture.tcl ">" $$dir/final_picture.log

# the spare groups over the macros and lanes, drawn for the run records
spare-pictures: finish-lane finish-engine
	@python3 scripts/spare_picture.py $(LANE_DIR)/final.def $(LANE_DIR)/spares.png --width 280 \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	@python3 scripts/spare_picture.py $(ENGINE_DIR)/final.def $(ENGINE_DIR)/spares.png --width 560 \
		--lef $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_DIR)/ibc_lane.lef

# checks

check-256x128:
	scripts/check_no_256x128 $(wildcard $(LANE_DIR)/synth.v $(ENGINE_DIR)/synth.v)

check-256x128-selftest:
	@mkdir -p $(BUILD)/selftest
	@printf 'module bad (input clk);\n  fakeram_256x128 u_ram (.clk(clk));\nendmodule\n' > $(BUILD)/selftest/bad.v
	@if scripts/check_no_256x128 $(BUILD)/selftest/bad.v; then \
		echo "selftest FAIL: a 256x128 netlist was accepted"; exit 1; \
	else echo "selftest PASS: the check refused a 256x128 netlist"; fi

floorplan-check: place-lane place-engine
	@for level in ibc_lane ibc_engine; do \
		env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level DEF=$(BUILD)/$$level/place.def \
		$(VIEWER) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$$level/floorplan_check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|  )' $(BUILD)/$$level/floorplan_check.log; \
		tail -1 $(BUILD)/$$level/floorplan_check.log; [ $$status -eq 0 ] || exit 1; \
	done

floorplan-check-selftest: place-lane
	@mkdir -p $(BUILD)/selftest
	@python3 scripts/damage_floorplan.py $(LANE_DIR)/place.def $(BUILD)/selftest/bad_place.def
	@if env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=ibc_lane DEF=$(BUILD)/selftest/bad_place.def \
		$(VIEWER) -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/selftest/floorplan_check.log 2>&1; then \
		echo "selftest FAIL: a damaged floorplan passed"; exit 1; \
	else grep '^FAIL' $(BUILD)/selftest/floorplan_check.log; \
		echo "selftest PASS: the check refused a damaged floorplan"; fi

# own checks of the routed block

# each top reads the lane run of its own grade
SIGNOFF_CONFIGS := ibc_lane ibc_lane-1200 ibc_engine ibc_engine-1200

signoff: gds-lane views-lane gds-engine
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for check in check-256x128 floorplan-check utilization vt-share flat-timing flat-timing-selftest scan-shift-lane scan-shift-engine \
		xprop route-report route-report-selftest abstract-check abstract-check-selftest handoff-check handoff-check-selftest \
		equivalence-lane equivalence-engine equivalence-selftest cycle-compare cycle-compare-selftest \
		spares-check-lane spares-check-engine spares-selftest bench-flag-selftest bench-p8 bench-count; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

FLAT_RUNS := func-SS func-FF shift-SS shift-FF
# core periods of the 1.1 and 1.2 GHz grades
FLAT_PERIODS := 909 833

# flat_timing: run (mode-corner), log, further environment
define flat_timing
	$(call layout,scripts/flat_timing.tcl,$(2),MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1))) \
		ENGINE_DIR=$(ENGINE_DIR) LANE_DIR=$(LANE_DIR) $(3))
endef

flat-timing: finish-lane finish-engine
	@status=0; \
	$(foreach period,$(FLAT_PERIODS),echo "flat timing at $(period) ps"; \
	$(foreach run,$(FLAT_RUNS),$(call flat_timing,$(run),$(ENGINE_DIR)/flat_$(run)_$(period).log,CORE_PERIOD=$(period)) > /dev/null || status=1; \
		grep -E '^(PASS|FAIL)' $(ENGINE_DIR)/flat_$(run)_$(period).log;)) \
	exit $$status

flat-timing-selftest: finish-lane finish-engine
	@mkdir -p $(BUILD)/selftest
	@python3 scripts/damage_layout.py spef $(LANE_DIR)/final.spef $(BUILD)/selftest/lane_heavy.spef 8
	@if $(call flat_timing,func-SS,$(BUILD)/selftest/flat.log,LANE_SPEF=$(BUILD)/selftest/lane_heavy.spef) > /dev/null; then \
		echo "selftest FAIL: lanes with eight times their wire load passed flat timing"; exit 1; \
	else grep '^FAIL' $(BUILD)/selftest/flat.log; \
		echo "selftest PASS: flat timing refused lanes with eight times their wire load"; fi

vt-share: finish-lane finish-engine
	@python3 scripts/check_vt_share.py --limit 32 --lane $(LANE_DIR)/final.def --engine $(ENGINE_DIR)/final.def

vt-share-selftest: finish-lane finish-engine
	@mkdir -p $(BUILD)/selftest
	@python3 scripts/damage_layout.py vt $(LANE_DIR)/final.def $(BUILD)/selftest/lane_slvt.def
	@if python3 scripts/check_vt_share.py --limit 32 --lane $(BUILD)/selftest/lane_slvt.def \
		--engine $(ENGINE_DIR)/final.def > $(BUILD)/selftest/vt_share.log; then \
		echo "selftest FAIL: an all-SLVT lane passed"; exit 1; \
	else grep '^FAIL' $(BUILD)/selftest/vt_share.log; echo "selftest PASS: the check refused an all-SLVT lane"; fi

FLOORPLAN_LEFS = $(CELL_LEFS) $(foreach macro,$(LANE_MACROS) $(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(LANE_DIR)/ibc_lane.lef

utilization: floorplan-engine
	@python3 scripts/check_utilization.py --lane $(LANE_DIR)/floorplan.def --engine $(ENGINE_DIR)/floorplan.def \
		--lef $(FLOORPLAN_LEFS)

utilization-selftest: floorplan-engine
	@mkdir -p $(BUILD)/selftest
	@python3 scripts/damage_layout.py channel $(ENGINE_DIR)/floorplan.def $(BUILD)/selftest/wide_channel.def 5
	@if python3 scripts/check_utilization.py --lane $(LANE_DIR)/floorplan.def --engine $(BUILD)/selftest/wide_channel.def \
		--lef $(FLOORPLAN_LEFS) > $(BUILD)/selftest/utilization.log; then \
		echo "selftest FAIL: a 16.6 um channel passed"; exit 1; \
	else grep '^FAIL' $(BUILD)/selftest/utilization.log; echo "selftest PASS: the check refused a wider channel"; fi

# no obstruction of the lane's abstract may continue a pin as a line
abstract-check: views-lane
	@python3 scripts/check_abstract_pins.py $(LANE_DIR)/ibc_lane.lef

abstract-check-selftest: views-lane
	@mkdir -p $(BUILD)/selftest
	@python3 scripts/damage_layout.py abstract $(LANE_DIR)/ibc_lane.lef $(BUILD)/selftest/stub.lef
	@if python3 scripts/check_abstract_pins.py $(BUILD)/selftest/stub.lef > $(BUILD)/selftest/abstract.log; then \
		echo "selftest FAIL: an abstract with an obstruction at a pin's end passed"; exit 1; \
	else grep '^FAIL' $(BUILD)/selftest/abstract.log; echo "selftest PASS: the check refused an obstruction at a pin's end"; fi

early-lane: place-lane
	signoff run signoff/ibc_lane.toml --early $(LANE_DIR)/place.def

early-engine: place-engine
	signoff run signoff/ibc_engine.toml --early $(ENGINE_DIR)/place.def

clean:
	rm -rf $(LANE_DIR) $(ENGINE_DIR) $(BUILD)/selftest

# scan shift and reset simulation

SIM_DIR := $(BUILD)/scan_sim
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
VT_MODELS := $(SIM_DIR)/vt_cells.v
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(KIT_VERILOG)/stdcell/*.v)) $(VT_MODELS)
SCAN_SHIFT := python3 scripts/scan_shift.py

.PHONY: cell-models scan-netlist-lane scan-netlist-engine scan-shift-lane scan-shift-engine \
	scan-shift-lane-selftest scan-shift-engine-selftest xprop xprop-rtl xprop-netlist xprop-placed xprop-selftest

# LVT and SLVT copies of the kit's RVT cell models
cell-models:
	@$(STAGE) $(SIM_DIR)/vt_cells.stamp --inputs scripts/scan_shift_models.py $(KIT_VERILOG)/stdcell \
		--outputs $(VT_MODELS) -- python3 scripts/scan_shift_models.py $(KIT_VERILOG)/stdcell $(VT_MODELS)

scan-netlist-lane: place-lane
scan-netlist-engine: place-engine

scan-netlist-lane scan-netlist-engine: scan-netlist-%:
	@level=ibc_$*; mkdir -p $(SIM_DIR)/$$level; \
	$(STAGE) $(SIM_DIR)/$$level/netlist.stamp --inputs scripts/scan_shift_netlist.tcl $(BUILD)/$$level/place.odb \
		--outputs $(SIM_DIR)/$$level/place.v -- \
		"$(call layout,scripts/scan_shift_netlist.tcl,$(SIM_DIR)/$$level/netlist.log,ODB=$(BUILD)/$$level/place.odb NETLIST=$(SIM_DIR)/$$level/place.v)"

# scan_shift: run folder, bench, sources, chain records
scan_shift = mkdir -p $(1) && \
	$(SCAN_SHIFT) prepare $(4) --pattern $(1)/pattern.txt --expect $(1)/chains.json \
		--trace $(1)/trace.txt --plusargs $(1)/plusargs.f && \
	printf '%s\n' $(3) tb/scan/scan_shift_driver.sv tb/scan/$(2).sv | cat - $(1)/plusargs.f > $(1)/files.f && \
	$(call simulate_netlist,$(1)/files.f,$(2),$(1)/sim.log) && \
	$(SCAN_SHIFT) check --pattern $(1)/pattern.txt --expect $(1)/chains.json --trace $(1)/trace.txt

LANE_SHIFT_SOURCES = $(CELL_MODELS) $(KIT_VERILOG)/fakeram_256x64.v
ENGINE_SHIFT_SOURCES = $(LANE_SHIFT_SOURCES) $(foreach macro,$(ENGINE_MACROS),$(KIT_VERILOG)/$(macro).v) \
	$(SIM_DIR)/ibc_lane/place.v
LANE_CHAINS = --log $(LANE_DIR)/place.log
ENGINE_CHAINS = --log $(ENGINE_DIR)/place.log $(foreach lane,0 1 2 3,--partition-log $(LANE_DIR)/place.log)

scan-shift-lane: cell-models scan-netlist-lane
	@$(call scan_shift,$(SIM_DIR)/ibc_lane/shift,scan_shift_lane_tb,$(LANE_SHIFT_SOURCES) $(SIM_DIR)/ibc_lane/place.v,$(LANE_CHAINS))

scan-shift-engine: cell-models scan-netlist-lane scan-netlist-engine
	@$(call scan_shift,$(SIM_DIR)/ibc_engine/shift,scan_shift_engine_tb,$(ENGINE_SHIFT_SOURCES) $(SIM_DIR)/ibc_engine/place.v,$(ENGINE_CHAINS))

# The bad netlists have the scan inputs of two flops swapped: in the lane, and
# in the top with the lanes intact.
scan-shift-lane-selftest: cell-models scan-netlist-lane
	@mkdir -p $(SIM_DIR)/selftest/lane
	@python3 scripts/scan_shift_break.py $(SIM_DIR)/ibc_lane/place.v $(SIM_DIR)/selftest/lane/place.v
	@if $(call scan_shift,$(SIM_DIR)/selftest/lane,scan_shift_lane_tb,$(LANE_SHIFT_SOURCES) $(SIM_DIR)/selftest/lane/place.v,$(LANE_CHAINS)); then \
		echo "selftest FAIL: a lane netlist with a broken chain passed"; exit 1; \
	else echo "selftest PASS: the scan shift check refused a lane netlist with a broken chain"; fi

scan-shift-engine-selftest: cell-models scan-netlist-lane scan-netlist-engine
	@mkdir -p $(SIM_DIR)/selftest/engine
	@python3 scripts/scan_shift_break.py $(SIM_DIR)/ibc_engine/place.v $(SIM_DIR)/selftest/engine/place.v
	@if $(call scan_shift,$(SIM_DIR)/selftest/engine,scan_shift_engine_tb,$(ENGINE_SHIFT_SOURCES) $(SIM_DIR)/selftest/engine/place.v,$(ENGINE_CHAINS)); then \
		echo "selftest FAIL: a top netlist with a broken chain passed"; exit 1; \
	else echo "selftest PASS: the scan shift check refused a top netlist with a broken chain"; fi

# xprop_run: run folder, bench, sources, simulate or simulate_netlist
xprop_run = mkdir -p $(1) && printf '%s\n' $(3) tb/xprop/$(2).sv > $(1)/files.f && \
	$(call $(4),$(1)/files.f,$(2),$(1)/sim.log) && sed -n 's/^xprop: /$(notdir $(1)): /p' $(1)/sim.log

XPROP_LANE_MODELS = $(CELL_MODELS) $(KIT_VERILOG)/fakeram_256x64.v
XPROP_ENGINE_MODELS = $(XPROP_LANE_MODELS) $(foreach macro,$(ENGINE_MACROS),$(KIT_VERILOG)/$(macro).v)

xprop: xprop-rtl xprop-netlist xprop-placed

xprop-rtl: cell-models
	@$(call xprop_run,$(SIM_DIR)/xprop/lane_rtl,xprop_lane_tb,$(XPROP_LANE_MODELS) $(LANE_RTL),simulate)
	@$(call xprop_run,$(SIM_DIR)/xprop/engine_rtl,xprop_engine_tb,$(XPROP_ENGINE_MODELS) $(ENGINE_RTL),simulate)

# the lanes run as RTL inside the synthesized top
xprop-netlist: cell-models synth-lane synth-engine
	@$(call xprop_run,$(SIM_DIR)/xprop/lane_synth,xprop_lane_tb,$(XPROP_LANE_MODELS) rtl/common/ibc_pkg.sv $(LANE_DIR)/synth.v,simulate_netlist)
	@$(call xprop_run,$(SIM_DIR)/xprop/engine_synth,xprop_engine_tb,$(XPROP_ENGINE_MODELS) $(LANE_RTL) $(ENGINE_DIR)/synth.v,simulate_netlist)

# the placed netlists, scan flops and chains included, in functional mode
xprop-placed: cell-models scan-netlist-lane scan-netlist-engine
	@$(call xprop_run,$(SIM_DIR)/xprop/lane_placed,xprop_lane_tb,$(XPROP_LANE_MODELS) rtl/common/ibc_pkg.sv $(SIM_DIR)/ibc_lane/place.v,simulate_netlist)
	@$(call xprop_run,$(SIM_DIR)/xprop/engine_placed,xprop_engine_tb,$(XPROP_ENGINE_MODELS) $(SIM_DIR)/ibc_lane/place.v $(SIM_DIR)/ibc_engine/place.v,simulate_netlist)

# The bad inputs are the lane without the reset of its bank flags, and the top
# without the reset of the AXI write response.
XPROP_BAD_LANE := $(SIM_DIR)/selftest/xprop/lane_best.sv
XPROP_BAD_ENGINE := $(SIM_DIR)/selftest/xprop/axi_regfile.sv

xprop-selftest: cell-models
	@mkdir -p $(SIM_DIR)/selftest/xprop
	@python3 scripts/xprop_break.py rtl/lane/lane_best.sv full $(XPROP_BAD_LANE)
	@if $(call xprop_run,$(SIM_DIR)/selftest/xprop/lane,xprop_lane_tb,$(XPROP_LANE_MODELS) $(patsubst rtl/lane/lane_best.sv,$(XPROP_BAD_LANE),$(LANE_RTL)),simulate); then \
		echo "selftest FAIL: a lane without the reset of its bank flags passed"; exit 1; \
	else echo "selftest PASS: the reset simulation refused a lane without the reset of its bank flags"; fi
	@python3 scripts/xprop_break.py rtl/engine/axi_regfile.sv write_response $(XPROP_BAD_ENGINE)
	@if $(call xprop_run,$(SIM_DIR)/selftest/xprop/engine,xprop_engine_tb,$(XPROP_ENGINE_MODELS) $(patsubst rtl/engine/axi_regfile.sv,$(XPROP_BAD_ENGINE),$(ENGINE_RTL)),simulate); then \
		echo "selftest FAIL: a top without the reset of the write response passed"; exit 1; \
	else echo "selftest PASS: the reset simulation refused a top without the reset of the write response"; fi

# cycle-exact comparison with the RTL of stepping 3

CYCLE_DIR := $(BUILD)/cycle_compare
CYCLE_RELEASE := e421dcf
CYCLE_REFERENCE := tests/cases/cycles/stepping_3.json
CYCLE_CELLS = $(filter-out %/dff.v,$(wildcard $(KIT_VERILOG)/stdcell/*.v))

# A run keeps close to two cores busy even with one thread, so two runs go
# side by side to stay within four cores.
CYCLE_JOBS ?= 2

# cycle_compare: command, run folder
cycle_compare = python3 scripts/cycle_compare.py $(1) --work $(2) --cells $(CYCLE_CELLS) --jobs $(CYCLE_JOBS)

.PHONY: cycle-compare cycle-compare-reference cycle-compare-selftest

cycle-compare cycle-compare-reference cycle-compare-selftest: SIM_THREADS = 1
cycle-compare cycle-compare-reference cycle-compare-selftest: export CYCLE_SIMULATE = $(call simulate,{files},{top},{log},{options})

cycle-compare:
	@rm -rf $(CYCLE_DIR)/current
	@$(call cycle_compare,check,$(CYCLE_DIR)/current) --rtl rtl --reference $(CYCLE_REFERENCE) \
		--reference-traces $(CYCLE_DIR)/reference/traces

# writes the reference from that commit's RTL alone
cycle-compare-reference:
	@$(call cycle_compare,reference,$(CYCLE_DIR)/reference) --commit $(CYCLE_RELEASE) --out $(CYCLE_REFERENCE)

# The bad RTL is the top with res_valid of the first result word after each
# reset held back one cycle. The check must refuse it on a trace difference.
cycle-compare-selftest:
	@rm -rf $(CYCLE_DIR)/selftest && mkdir -p $(CYCLE_DIR)/selftest
	@cp -r rtl $(CYCLE_DIR)/selftest/rtl
	@python3 scripts/delay_first_result.py rtl/engine/merge.sv $(CYCLE_DIR)/selftest/rtl/engine/merge.sv
	@if $(call cycle_compare,check,$(CYCLE_DIR)/selftest/work) --rtl $(CYCLE_DIR)/selftest/rtl --dut engine \
		--reference $(CYCLE_REFERENCE) --reference-traces $(CYCLE_DIR)/reference/traces > $(CYCLE_DIR)/selftest/compare.log; then \
		echo "selftest FAIL: a top with its first result word one cycle late passed the cycle comparison"; exit 1; \
	fi
	@grep '^FAIL' $(CYCLE_DIR)/selftest/compare.log
	@grep -q '^FAIL.*first differing block' $(CYCLE_DIR)/selftest/compare.log \
		|| { echo "selftest FAIL: the cycle comparison failed without a trace difference"; exit 1; }
	@echo "selftest PASS: the cycle comparison refused a top with its first result word one cycle late"

# The engine testbench at 8 pixels a cycle, the setting that was not chosen.
# The package is copied with the other value, and the memories use the
# project's own models, since the kit's OR each write into the old word.
# LANE_COMMANDS lets run nopred count the commands at the lane ports, which
# the sign-off build of the bench may not reach.
P8_DIR := $(BUILD)/bench_p8
P8_RTL = $(patsubst rtl/common/ibc_pkg.sv,$(P8_DIR)/ibc_pkg.sv,$(ENGINE_RTL))
P8_RUNS ?= exact axi rows nopred

bench-p8: cell-models
	@mkdir -p $(P8_DIR)
	@sed 's/PIXELS_PER_CYCLE = 16;/PIXELS_PER_CYCLE = 8;/' rtl/common/ibc_pkg.sv > $(P8_DIR)/ibc_pkg.sv
	@grep -q 'PIXELS_PER_CYCLE = 8;' $(P8_DIR)/ibc_pkg.sv
	@printf '%s\n' +define+LANE_COMMANDS $(CELL_MODELS) $(sort $(wildcard tb/models/*.sv)) $(P8_RTL) tb/engine/ibc_engine_tb.sv \
		> $(P8_DIR)/files.f
	@for run in $(P8_RUNS); do \
		$(call simulate,$(P8_DIR)/files.f,ibc_engine_tb,$(P8_DIR)/$$run.log,+test=$$run +pixels=8 +period_ns=0.909) || exit 1; \
		grep -qx 'BENCH PASS' $(P8_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(P8_DIR)/$$run.log || { tail -5 $(P8_DIR)/$$run.log; echo "bench-p8: $$run failed"; exit 1; }; \
		echo "bench-p8: $$run passed"; \
	done

# the lane testbench's own 8-pixel case on the 8-pixel build
bench-lane-p8: cell-models
	@mkdir -p $(P8_DIR)/lane
	@sed 's/PIXELS_PER_CYCLE = 16;/PIXELS_PER_CYCLE = 8;/' rtl/common/ibc_pkg.sv > $(P8_DIR)/ibc_pkg.sv
	@printf '%s\n' $(CELL_MODELS) tb/models/fakeram_256x64.sv $(patsubst rtl/common/ibc_pkg.sv,$(P8_DIR)/ibc_pkg.sv,$(LANE_RTL)) \
		tb/lane/ibc_lane_tb.sv > $(P8_DIR)/lane/files.f
	@$(call simulate,$(P8_DIR)/lane/files.f,ibc_lane_tb,$(P8_DIR)/lane/p8.log,+test=p8 +period_ns=0.909)
	@grep -qx 'BENCH PASS' $(P8_DIR)/lane/p8.log && ! grep -q 'BENCH FAIL' $(P8_DIR)/lane/p8.log \
		|| { tail -5 $(P8_DIR)/lane/p8.log; echo "bench-lane-p8: failed"; exit 1; }
	@echo "bench-lane-p8: passed"

# Run nopred at 16 pixels a cycle with the command count at the lane ports,
# which the sign-off build of the bench leaves out.
COUNT_DIR := $(BUILD)/bench_count

bench-count: cell-models
	@mkdir -p $(COUNT_DIR)
	@printf '%s\n' +define+LANE_COMMANDS $(CELL_MODELS) $(sort $(wildcard tb/models/*.sv)) $(ENGINE_RTL) tb/engine/ibc_engine_tb.sv \
		> $(COUNT_DIR)/files.f
	@$(call simulate,$(COUNT_DIR)/files.f,ibc_engine_tb,$(COUNT_DIR)/nopred.log,+test=nopred +period_ns=0.909)
	@grep -qx 'BENCH PASS' $(COUNT_DIR)/nopred.log && ! grep -q 'BENCH FAIL' $(COUNT_DIR)/nopred.log \
		|| { tail -5 $(COUNT_DIR)/nopred.log; echo "bench-count: nopred failed"; exit 1; }
	@grep -E 'candidates|FIGURE' $(COUNT_DIR)/nopred.log
	@echo "bench-count: passed"

# The bench must refuse a top that takes the surplus flag into STATUS one core
# cycle late. Only the flag runs that read it at the edges where it changes are
# made, and each of them must fail on the flag.
FLAG_SELFTEST_DIR := $(BUILD)/selftest/bench_flag
FLAG_SELFTEST_RTL := $(patsubst rtl/%,$(FLAG_SELFTEST_DIR)/rtl/%,$(ENGINE_RTL))
FLAG_SELFTEST_RUNS := flag_rows flag_clear flag_meet

.PHONY: bench-flag-selftest bench-count

bench-flag-selftest: SIM_THREADS = 1
bench-flag-selftest: cell-models
	@rm -rf $(FLAG_SELFTEST_DIR) && mkdir -p $(FLAG_SELFTEST_DIR)
	@cp -r rtl $(FLAG_SELFTEST_DIR)/rtl
	@python3 scripts/surplus_late.py rtl/engine/axi_regfile.sv $(FLAG_SELFTEST_DIR)/rtl/engine/axi_regfile.sv
	@printf '%s\n' $(CELL_MODELS) $(sort $(wildcard tb/models/*.sv)) $(FLAG_SELFTEST_RTL) \
		tb/engine/ibc_engine_tb.sv > $(FLAG_SELFTEST_DIR)/files.f
	@for run in $(FLAG_SELFTEST_RUNS); do \
		log=$(FLAG_SELFTEST_DIR)/$$run.log; \
		$(call simulate,$(FLAG_SELFTEST_DIR)/files.f,ibc_engine_tb,$$log,+test=$$run +period_ns=0.909) > /dev/null; \
		grep -q '^BENCH FAIL' $$log && grep -q '^ERROR cycle [0-9]*: .*surplus' $$log \
			|| { echo "selftest FAIL: run $$run passed a top with the surplus flag read one core cycle late ($$log)"; exit 1; }; \
		echo "$$run: $$(grep -m 1 '^ERROR cycle' $$log)"; \
	done
	@echo "selftest PASS: the bench refused a top with the surplus flag read one core cycle late"

include tools/check.mk

CI_DIR := $(BUILD)/ci

# The checks of every landing. The mutant draw runs once each bench passes.
# Checks of routed layouts run in make signoff, among the own checks.
# Three independent chains run side by side: the sign-off command's bench
# checks, which take most cores, the simulations of one thread each, and the
# flow through placement. Each chain keeps its own order, so its makes run
# with one job.
CI_JOBS ?= 10

.PHONY: ci ci-benches ci-simulations ci-flow

ci: tool-check
	@$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-benches ci-simulations ci-flow

ci-benches:
	signoff run signoff/ibc_lane.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/ibc_lane
	signoff run signoff/ibc_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/ibc_engine

ci-simulations:
	python3 tests/test_model.py
	signoff run signoff/ibc_lane-1200.toml --only lock,design --out $(CI_DIR)/ibc_lane-1200
	signoff run signoff/ibc_engine-1200.toml --only lock,design --out $(CI_DIR)/ibc_engine-1200
	$(MAKE) -j 1 bench-flag-selftest
	$(MAKE) -j 1 cycle-compare cycle-compare-selftest
	$(MAKE) -j 1 bench-p8 bench-count bench-lane-p8 xprop-rtl xprop-selftest

ci-flow:
	$(MAKE) -j 1 place-check-lane place-check-selftest place-engine spares-selftest
	$(MAKE) -j 1 equivalence-lane-placed
	$(MAKE) -j 1 check-256x128 check-256x128-selftest
	$(MAKE) -j 1 floorplan-check floorplan-check-selftest
	$(MAKE) -j 1 early-lane early-engine

# The placed lane must have every endpoint constrained, every constraint
# matching, legal macros and every supply pin connected.
place-check-lane: place-lane
	@$(call layout,flow/check_place.tcl,$(LANE_DIR)/check_place.log,LEVEL=ibc_lane RESULTS_DIR=$(LANE_DIR))
	@grep -E '^(PASS|FAIL)|check_place' $(LANE_DIR)/check_place.log

place-check-engine: place-engine
	@$(call layout,flow/check_place.tcl,$(ENGINE_DIR)/check_place.log,LEVEL=ibc_engine RESULTS_DIR=$(ENGINE_DIR))
	@grep -E '^(PASS|FAIL)|check_place' $(ENGINE_DIR)/check_place.log

# The spare cells of each placed level, against the settings of the level.
spares-check-lane: place-lane
	@$(call layout,scripts/check_spares.tcl,$(LANE_DIR)/spares_check.log,LEVEL=ibc_lane RESULTS_DIR=$(LANE_DIR))
	@grep -E '^(PASS|FAIL|spare)' $(LANE_DIR)/spares_check.log

spares-check-engine: place-engine
	@$(call layout,scripts/check_spares.tcl,$(ENGINE_DIR)/spares_check.log,LEVEL=ibc_engine RESULTS_DIR=$(ENGINE_DIR))
	@grep -E '^(PASS|FAIL|spare)' $(ENGINE_DIR)/spares_check.log

# A copy of the placed top with one spare flop moved onto the gated clock of a
# clock gate must fail the spare check on its clocks.
spares-selftest: place-engine
	@rm -rf $(BUILD)/selftest/spares && mkdir -p $(BUILD)/selftest/spares
	@$(call layout,scripts/check_spares.tcl,$(BUILD)/selftest/spares/damage.log,LEVEL=ibc_engine RESULTS_DIR=$(ENGINE_DIR) SPARES_DAMAGE=$(BUILD)/selftest/spares/place.odb)
	@grep '^damage' $(BUILD)/selftest/spares/damage.log
	@if $(call layout,scripts/check_spares.tcl,$(BUILD)/selftest/spares/check.log,LEVEL=ibc_engine RESULTS_DIR=$(ENGINE_DIR) ODB=$(BUILD)/selftest/spares/place.odb) >/dev/null; then \
		echo "selftest FAIL: a spare flop on a gated clock passed"; exit 1; \
	fi
	@grep -E '^(FAIL|  )' $(BUILD)/selftest/spares/check.log
	@grep -q '^FAIL spares/clocks' $(BUILD)/selftest/spares/check.log \
		|| { echo "selftest FAIL: the spare check failed, but not on the clocks"; exit 1; }
	@echo "selftest PASS: the spare check refused a spare flop on a gated clock"

# Two bad constraint sets: one names a port that does not exist, the other
# leaves the outputs without a delay. Each must fail the check.
place-check-selftest: place-lane
	@rm -rf $(BUILD)/selftest/constraints && mkdir -p $(BUILD)/selftest/constraints
	@cp constraints/ibc_lane.shift.sdc $(BUILD)/selftest/constraints/
	@cp constraints/ibc_lane.func.sdc $(BUILD)/selftest/constraints/
	@echo 'set_input_delay 100 -clock core_clk [get_ports no_such_port]' >> $(BUILD)/selftest/constraints/ibc_lane.func.sdc
	@if $(call layout,flow/check_place.tcl,$(BUILD)/selftest/check_place_unmatched.log,LEVEL=ibc_lane RESULTS_DIR=$(LANE_DIR) CONSTRAINTS_DIR=$(BUILD)/selftest/constraints) >/dev/null; then \
		echo "selftest FAIL: a constraint that matches nothing passed"; exit 1; \
	else echo "selftest PASS: the placement check refused a constraint that matches nothing"; fi
	@grep -v set_output_delay constraints/ibc_lane.func.sdc > $(BUILD)/selftest/constraints/ibc_lane.func.sdc
	@if $(call layout,flow/check_place.tcl,$(BUILD)/selftest/check_place_unconstrained.log,LEVEL=ibc_lane RESULTS_DIR=$(LANE_DIR) CONSTRAINTS_DIR=$(BUILD)/selftest/constraints) >/dev/null; then \
		echo "selftest FAIL: unconstrained outputs passed"; exit 1; \
	else echo "selftest PASS: the placement check refused unconstrained outputs"; fi

# the flow's last netlist that CI reaches, the placed and stitched lane
equivalence-lane-placed: scan-netlist-lane
	@$(STAGE) $(LANE_DIR)/equivalence_placed.stamp --inputs $(LANE_RTL) $(SIM_DIR)/ibc_lane/place.v tools/equivalence.sh tools/tools.mk -- \
		"$(call equivalence,ibc_lane,$(SIM_DIR)/ibc_lane/place.v,$(LANE_DIR)/equivalence_placed,$(LANE_RTL),$(LANE_MACROS),$(LANE_DIR)/stages)"
	@tail -3 $(LANE_DIR)/equivalence_placed.log

include flow/handoff.mk
