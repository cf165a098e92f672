include tools/tools.mk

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
LANE_MACROS := fakeram_256x64
ENGINE_MACROS := fakeram7_256x256 fakeram7_2048x39

.PHONY: all platform synth-lane synth-engine floorplan-lane floorplan-engine pdn-lane pdn-engine views-lane \
	place-lane place-engine picture-lane picture-engine check-256x128 check-256x128-selftest \
	floorplan-check floorplan-check-selftest early-lane early-engine clean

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
	$(call layout_stage,ibc_lane,place,flow/place.tcl,flow/scan_stitch.tcl $(LANE_DIR)/pdn.odb,$(LANE_DIR))
	@$(MAKE) --no-print-directory picture-lane

# one session a corner
views-lane: place-lane
	@$(STAGE) $(LANE_DIR)/views.stamp --inputs flow/views.tcl flow/common.tcl flow/ibc_lane/settings.tcl \
		constraints/ibc_lane.func.sdc $(LANE_DIR)/place.odb \
		--outputs $(LANE_DIR)/ibc_lane.lef $(foreach corner,SS TT FF,$(LANE_DIR)/ibc_lane_$(corner).lib) -- \
		$(foreach corner,SS TT FF,"$(call layout,flow/views.tcl,$(LANE_DIR)/views_$(corner).log,LEVEL=ibc_lane RESULTS_DIR=$(LANE_DIR) CORNER=$(corner))" "&&") true

floorplan-engine: synth-engine
	$(call layout_stage,ibc_engine,floorplan,flow/ibc_engine/floorplan.tcl,flow/scan_swap.tcl $(ENGINE_DIR)/synth.v $(LANE_DIR)/ibc_lane.lef $(LANE_DIR)/ibc_lane_SS.lib,$(ENGINE_DIR))

pdn-engine: floorplan-engine
	$(call layout_stage,ibc_engine,pdn,flow/ibc_engine/pdn.tcl,$(ENGINE_DIR)/floorplan.odb,$(ENGINE_DIR))

place-engine: pdn-engine
	$(call layout_stage,ibc_engine,place,flow/place.tcl,flow/scan_stitch.tcl $(ENGINE_DIR)/pdn.odb,$(ENGINE_DIR))
	@$(MAKE) --no-print-directory picture-engine

# pictures

picture-lane picture-engine: picture-%:
	@level=ibc_$*; dir=$(BUILD)/$$level; \
	$(STAGE) $$dir/picture.stamp --inputs flow/picture.tcl $$dir/place.def --outputs $$dir/place.png -- \
		env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level RESULTS_DIR=$$dir \
		$(VIEWER) -exit -no_splash flow/picture.tcl ">" $$dir/picture.log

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

early-lane: place-lane
	signoff run signoff/ibc_lane.toml --early $(LANE_DIR)/place.def

early-engine: place-engine
	signoff run signoff/ibc_engine.toml --early $(ENGINE_DIR)/place.def

clean:
	rm -rf $(LANE_DIR) $(ENGINE_DIR) $(BUILD)/selftest
