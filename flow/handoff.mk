# hand-off views of the block, and the chip's trial of them

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_CLOSED_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYER := M9
ENGINE_ROUTED := $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef flow/common.tcl flow/ibc_engine/settings.tcl

.PHONY: handoff handoff-gds handoff-abstract handoff-liberty handoff-netlists handoff-constraints \
	handoff-check handoff-check-selftest

handoff: handoff-gds handoff-abstract handoff-liberty handoff-netlists handoff-constraints
	@echo "handoff: views in $(HANDOFF_DIR)"

# handoff_session: stage script, log, further environment
handoff_session = $(call layout,$(1),$(2),LEVEL=ibc_engine RESULTS_DIR=$(ENGINE_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(3))

# handoff_gds: DEF, GDS, log, macro masters, block layouts, block abstracts
define handoff_gds
	klayout -zz -rd def=$(1) -rd out=$(2) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="'$(CELL_LEFS) $(foreach macro,$(4),$(PLATFORM_DIR)/lef/$(macro).lef) $(6)'" \
		-rd cells="'$(CELL_GDS)'" -rd blocks="'$(5)'" -r flow/gds.py ">" $(3) "2>&1" "|| (tail -20 $(3); exit 1)"
endef

# The lanes are streamed here again, so that the views never wait on the
# layout folders of either level.
handoff-gds: finish-lane finish-engine
	@mkdir -p $(HANDOFF_WORK)
	@$(STAGE) $(HANDOFF_WORK)/lane_gds.stamp --inputs flow/gds.py $(LANE_DIR)/final.def $(PLATFORM_STAMP) \
		--outputs $(HANDOFF_WORK)/ibc_lane.gds -- \
		$(call handoff_gds,$(LANE_DIR)/final.def,$(HANDOFF_WORK)/ibc_lane.gds,$(HANDOFF_WORK)/gds_lane.log,$(LANE_MACROS),,)
	@$(STAGE) $(HANDOFF_WORK)/gds.stamp --inputs flow/gds.py $(ENGINE_DIR)/final.def $(HANDOFF_WORK)/ibc_lane.gds \
		$(LANE_DIR)/ibc_lane.lef $(PLATFORM_STAMP) --outputs $(HANDOFF_DIR)/ibc_engine.gds -- \
		$(call handoff_gds,$(ENGINE_DIR)/final.def,$(HANDOFF_DIR)/ibc_engine.gds,$(HANDOFF_WORK)/gds.log,$(ENGINE_MACROS),$(HANDOFF_WORK)/ibc_lane.gds,$(LANE_DIR)/ibc_lane.lef)
	@tail -1 $(HANDOFF_WORK)/gds.log

handoff-abstract: finish-engine
	@mkdir -p $(HANDOFF_WORK)
	@$(STAGE) $(HANDOFF_WORK)/abstract.stamp --inputs flow/handoff/abstract.tcl flow/handoff/abstract.py flow/pin_wiring.tcl \
		$(ENGINE_ROUTED) --outputs $(HANDOFF_DIR)/ibc_engine.lef $(HANDOFF_DIR)/ibc_engine.pins -- \
		"$(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log,)" \
		"&& python3 flow/handoff/abstract.py $(HANDOFF_WORK)/ibc_engine.raw.lef $(HANDOFF_DIR)/ibc_engine.lef" \
		"--closed $(HANDOFF_CLOSED_LAYERS) --supply-layer $(HANDOFF_SUPPLY_LAYER)"

# one session a corner, from the routed layout
handoff-liberty: finish-engine views-lane
	@mkdir -p $(HANDOFF_WORK)
	@$(STAGE) $(HANDOFF_WORK)/liberty.stamp --inputs flow/handoff/liberty.tcl $(ENGINE_ROUTED) constraints/ibc_engine.func.sdc \
		/opt/signoff/sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(LANE_DIR)/ibc_lane_$(corner).lib) $(PLATFORM_STAMP) \
		--outputs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ibc_engine_$(corner).lib $(HANDOFF_DIR)/ibc_engine_$(corner).clocks) -- \
		$(foreach corner,$(HANDOFF_CORNERS),"$(call handoff_session,flow/handoff/liberty.tcl,$(HANDOFF_WORK)/liberty_$(corner).log,CORNER=$(corner))" "&&") true

handoff-netlists: finish-lane finish-engine
	@mkdir -p $(HANDOFF_WORK)
	@$(STAGE) $(HANDOFF_WORK)/netlists.stamp --inputs $(ENGINE_DIR)/final.v $(LANE_DIR)/final.v $(ENGINE_DIR)/final.spef $(LANE_DIR)/final.spef \
		--outputs $(foreach level,ibc_engine ibc_lane,$(HANDOFF_DIR)/$(level).v $(HANDOFF_DIR)/$(level).spef) -- \
		$(foreach level,ibc_engine ibc_lane,cp $(BUILD)/$(level)/final.v $(HANDOFF_DIR)/$(level).v "&&" \
			cp $(BUILD)/$(level)/final.spef $(HANDOFF_DIR)/$(level).spef "&&") true

handoff-constraints: finish-engine views-lane
	@mkdir -p $(HANDOFF_WORK)
	@$(STAGE) $(HANDOFF_WORK)/constraints.stamp --inputs flow/handoff/constraints.tcl $(ENGINE_ROUTED) /opt/signoff/sdc.tcl \
		$(foreach mode,$(HANDOFF_MODES),constraints/ibc_engine.$(mode).sdc) $(foreach corner,SS FF,$(LANE_DIR)/ibc_lane_$(corner).lib) \
		$(PLATFORM_STAMP) --outputs $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ibc_engine.$(mode).sdc) -- \
		$(foreach mode,$(HANDOFF_MODES),"$(call handoff_session,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/constraints_$(mode).log,MODE=$(mode))" "&&") true
