# The first metal-only change of the top (stepping 2). Its RTL and bench are
# patches applied to a copy, so rtl/, tb/ and tests/ stay as released.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/ibc_engine-eco1.*.patch))

.PHONY: eco1-sources

eco1-sources:
	@$(STAGE) $(ECO1_DIR)/sources.stamp --inputs rtl tb tests $(ECO1_PATCHES) --outputs $(ECO1_SRC)/rtl -- \
		"rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb tests $(ECO1_SRC)/" \
		$(foreach patch,$(ECO1_PATCHES),"&& patch -s -p1 -d $(ECO1_SRC) < $(patch)")

# the patched RTL, synthesized as the base top was
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(ENGINE_RTL))

.PHONY: eco1-synth

eco1-synth: eco1-sources platform views-lane
	@$(STAGE) $(ECO1_DIR)/synth.stamp \
		--inputs $(ECO1_SRC)/rtl constraints/ibc_engine.func.sdc tools/synth.tcl tools/tools.mk $(PLATFORM_STAMP) \
		$(LANE_DIR)/ibc_lane_SS.lib \
		--outputs $(ECO1_DIR)/synth.v -- \
		"$(call synthesize,ibc_engine,$(ECO1_DIR)/synth.v,constraints/ibc_engine.func.sdc,$(ECO1_RTL),$(ENGINE_MACROS),ibc_lane,,,$(LANE_DIR)/ibc_lane_SS.lib)"

# the change on the routed base
# The added logic is found by comparing the patched netlist with the base's
# routed one, mapped onto the spare kinds, given spares near its nets, and
# wired in. Only the nets whose pins change are routed again.
ECO1_BASE := $(ENGINE_DIR)
ECO1_KINDS := NAND2x1 NOR2x1 INVx1 AOI22x1 OAI22x1 XOR2x1 BUFx2
ECO1_VT := R
ECO1_LIBERTY = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
	OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(LANE_DIR)/ibc_lane_SS.lib
ECO1_CLOCK_ROOTS := core=clk axi=u_clock_root.u_clock_mux.u_mux/Y
# hold fixes, in pairs of spare inverters ahead of the register
ECO1_DELAYS := u_status.status_surplus=1

.PHONY: eco1-cone eco1-map eco1-apply eco1-route eco1-finish eco1-gds

eco1-cone: eco1-synth finish-engine
	@$(STAGE) $(ECO1_DIR)/cone.stamp --inputs scripts/eco_cone.py $(ECO1_DIR)/synth.v $(ECO1_BASE)/final.v \
		--outputs $(ECO1_DIR)/cone.v $(ECO1_DIR)/targets.json -- \
		python3 scripts/eco_cone.py --base $(ECO1_BASE)/final.v --changed $(ECO1_DIR)/synth.v \
		--liberty $(ECO1_LIBERTY) --cone $(ECO1_DIR)/cone.v --targets $(ECO1_DIR)/targets.json \
		">" $(ECO1_DIR)/cone.log "||" "(cat $(ECO1_DIR)/cone.log; exit 1)"
	@grep '^eco_cone: [0-9]' $(ECO1_DIR)/cone.log

eco1-map: eco1-cone
	@mkdir -p $(ECO1_DIR)/map
	@$(STAGE) $(ECO1_DIR)/map.stamp --inputs tools/spare_map.tcl tools/tools.mk $(ECO1_DIR)/cone.v \
		--outputs $(ECO1_DIR)/map/mapped.v -- \
		"$(call spare_map,$(ECO1_DIR)/cone.v,$(ECO1_DIR)/map/mapped.v,$(ECO1_DIR)/map/cells.txt,$(ECO1_KINDS),$(ECO1_VT))"

eco1-apply: eco1-map
	@$(STAGE) $(ECO1_DIR)/apply.stamp --inputs scripts/eco_assign.py flow/eco_apply.tcl $(ECO1_DIR)/map/mapped.v \
		$(ECO1_DIR)/targets.json $(ECO1_BASE)/final.def $(ECO1_BASE)/final.odb \
		--outputs $(ECO1_DIR)/patched.def $(ECO1_DIR)/nets.txt -- \
		python3 scripts/eco_assign.py --def $(ECO1_BASE)/final.def --mapped $(ECO1_DIR)/map/mapped.v \
		--targets $(ECO1_DIR)/targets.json --clock-roots $(ECO1_CLOCK_ROOTS) --delay $(ECO1_DELAYS) \
		--edits $(ECO1_DIR)/edits.json --connections $(ECO1_DIR)/connections.txt ">" $(ECO1_DIR)/assign.log \
		"&&" "$(call layout,flow/eco_apply.tcl,$(ECO1_DIR)/apply.log,LEVEL=ibc_engine RESULTS_DIR=$(ECO1_DIR) \
		ECO_BASE_ODB=$(ECO1_BASE)/final.odb ECO_EDITS=$(ECO1_DIR)/connections.txt \
		ECO_PATCHED_DEF=$(ECO1_DIR)/patched.def ECO_NETS=$(ECO1_DIR)/nets.txt)"
	@cat $(ECO1_DIR)/assign.log; grep '^eco:' $(ECO1_DIR)/apply.log

# cycle-exact comparison of stepping 2 with the release
# The release bench runs unpatched on the stepping 2 RTL. It fails on the ID
# and on STATUS with the surplus flag set, which the comparison allows.
ECO1_CYCLE_DIR := $(CYCLE_DIR)/eco1
ECO1_CYCLE_TRACES := $(CYCLE_DIR)/release_1_1/traces

.PHONY: eco1-cycle-traces eco1-cycle-compare eco1-cycle-compare-selftest

eco1-cycle-traces eco1-cycle-compare eco1-cycle-compare-selftest: SIM_THREADS = 1
eco1-cycle-traces eco1-cycle-compare eco1-cycle-compare-selftest: export CYCLE_SIMULATE = $(call simulate,{files},{top},{log},{options})

# Missing release traces are simulated again. Their record is written beside
# them, so the committed one stays the reference they are checked against.
eco1-cycle-traces:
	@test -d $(ECO1_CYCLE_TRACES) || $(call cycle_compare,reference,$(CYCLE_DIR)/release_1_1) --commit $(CYCLE_RELEASE) \
		--out $(CYCLE_DIR)/release_1_1/rebuilt.json

eco1-cycle-compare: eco1-sources eco1-cycle-traces
	@rm -rf $(ECO1_CYCLE_DIR)/current
	@$(call cycle_compare,stepping2,$(ECO1_CYCLE_DIR)/current) --rtl $(ECO1_SRC)/rtl --reference $(CYCLE_REFERENCE) \
		--reference-traces $(ECO1_CYCLE_TRACES)

# Two tops the comparison must refuse: stepping 2 with STATUS bit 3 reading
# the surplus flag as well, and stepping 2 with its first result word after
# each reset one cycle late. Only the engine runs are made.
eco1-cycle-compare-selftest: eco1-sources eco1-cycle-traces
	@rm -rf $(ECO1_CYCLE_DIR)/selftest && mkdir -p $(ECO1_CYCLE_DIR)/selftest/status $(ECO1_CYCLE_DIR)/selftest/result
	@cp -r $(ECO1_SRC)/rtl $(ECO1_CYCLE_DIR)/selftest/status/rtl
	@python3 scripts/surplus_bit3.py $(ECO1_SRC)/rtl/engine/axi_regfile.sv $(ECO1_CYCLE_DIR)/selftest/status/rtl/engine/axi_regfile.sv
	@if $(call cycle_compare,stepping2,$(ECO1_CYCLE_DIR)/selftest/status/work) --rtl $(ECO1_CYCLE_DIR)/selftest/status/rtl \
		--dut engine --reference $(CYCLE_REFERENCE) --reference-traces $(ECO1_CYCLE_TRACES) > $(ECO1_CYCLE_DIR)/selftest/status/compare.log; then \
		echo "selftest FAIL: stepping 2 with the surplus flag in STATUS bit 3 passed the cycle comparison"; exit 1; \
	fi
	@grep '^FAIL' $(ECO1_CYCLE_DIR)/selftest/status/compare.log
	@grep -q '^FAIL engine +test=surplus: cycle [0-9]*, axi_rdata ' $(ECO1_CYCLE_DIR)/selftest/status/compare.log \
		|| { echo "selftest FAIL: the cycle comparison did not fail on axi_rdata of the surplus run"; exit 1; }
	@cp -r $(ECO1_SRC)/rtl $(ECO1_CYCLE_DIR)/selftest/result/rtl
	@python3 scripts/delay_first_result.py $(ECO1_SRC)/rtl/engine/merge.sv $(ECO1_CYCLE_DIR)/selftest/result/rtl/engine/merge.sv
	@if $(call cycle_compare,stepping2,$(ECO1_CYCLE_DIR)/selftest/result/work) --rtl $(ECO1_CYCLE_DIR)/selftest/result/rtl \
		--dut engine --reference $(CYCLE_REFERENCE) --reference-traces $(ECO1_CYCLE_TRACES) > $(ECO1_CYCLE_DIR)/selftest/result/compare.log; then \
		echo "selftest FAIL: stepping 2 with its first result word one cycle late passed the cycle comparison"; exit 1; \
	fi
	@grep '^FAIL' $(ECO1_CYCLE_DIR)/selftest/result/compare.log
	@grep -q '^FAIL engine .*: cycle [0-9]*, res_valid ' $(ECO1_CYCLE_DIR)/selftest/result/compare.log \
		|| { echo "selftest FAIL: the cycle comparison did not fail on res_valid"; exit 1; }
	@echo "selftest PASS: the cycle comparison refused stepping 2 with STATUS bit 3 or the first result word changed"

# The stepping 2 bench must refuse a top that takes the surplus flag into
# STATUS one core cycle late. Only the flag runs that read it at the edges
# where it changes are made, and each of them must fail on the flag.
ECO1_BENCH_SELFTEST := $(ECO1_DIR)/bench_selftest
ECO1_BENCH_SELFTEST_RTL := $(patsubst rtl/%,$(ECO1_BENCH_SELFTEST)/rtl/%,$(ENGINE_RTL))
ECO1_BENCH_SELFTEST_RUNS := flag_rows flag_clear flag_meet

.PHONY: eco1-bench-selftest

eco1-bench-selftest: SIM_THREADS = 1
eco1-bench-selftest: eco1-sources
	@rm -rf $(ECO1_BENCH_SELFTEST) && mkdir -p $(ECO1_BENCH_SELFTEST)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_BENCH_SELFTEST)/rtl
	@python3 scripts/surplus_late.py $(ECO1_SRC)/rtl/engine/axi_regfile.sv $(ECO1_BENCH_SELFTEST)/rtl/engine/axi_regfile.sv
	@printf '%s\n' $(CYCLE_CELLS) $(sort $(wildcard tb/models/*.sv)) $(ECO1_BENCH_SELFTEST_RTL) \
		$(ECO1_SRC)/tb/engine/ibc_engine_tb.sv > $(ECO1_BENCH_SELFTEST)/files.f
	@for run in $(ECO1_BENCH_SELFTEST_RUNS); do \
		log=$(ECO1_BENCH_SELFTEST)/$$run.log; \
		$(call simulate,$(ECO1_BENCH_SELFTEST)/files.f,ibc_engine_tb,$$log,+test=$$run +period_ns=0.909) > /dev/null; \
		grep -q '^BENCH FAIL' $$log && grep -q '^ERROR cycle [0-9]*: .*surplus' $$log \
			|| { echo "selftest FAIL: run $$run passed stepping 2 with the surplus flag read one core cycle late ($$log)"; exit 1; }; \
		echo "$$run: $$(grep -m 1 '^ERROR cycle' $$log)"; \
	done
	@echo "selftest PASS: the bench refused stepping 2 with the surplus flag read one core cycle late"

ECO1_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The changed nets may use the signal layers of the base top. On M2 to M4
# alone the held wiring left 238 violations on them.
ECO1_LAYERS := M2-M7

# every unchanged net is held as special wiring while the changed ones are
# routed, and only their wiring is spliced into the changed layout
eco1-route: eco1-apply
	@$(STAGE) $(ECO1_DIR)/route.stamp --inputs flow/eco_route.tcl flow/common.tcl flow/ibc_engine/settings.tcl \
		scripts/eco_splice.py $(ECO1_DIR)/patched.def $(ECO1_DIR)/nets.txt \
		--outputs $(ECO1_DIR)/routed.def $(ECO1_DIR)/final.def -- \
		"$(call layout,flow/eco_route.tcl,$(ECO1_DIR)/route.log,LEVEL=ibc_engine RESULTS_DIR=$(ECO1_DIR) \
		ECO_PATCHED_DEF=$(ECO1_DIR)/patched.def ECO_NETS=$(ECO1_DIR)/nets.txt ECO_ROUTED_DEF=$(ECO1_DIR)/routed.def \
		ECO_LAYERS=$(ECO1_LAYERS))" \
		"&& python3 scripts/eco_splice.py $(ECO1_DIR)/patched.def $(ECO1_DIR)/routed.def $(ECO1_DIR)/nets.txt \
		$(ECO1_DIR)/final.def --lef $(ECO1_TECH_LEF) > $(ECO1_DIR)/splice.log"
	@grep '^eco:' $(ECO1_DIR)/route.log; cat $(ECO1_DIR)/splice.log

eco1-finish: eco1-route
	@$(STAGE) $(ECO1_DIR)/final.stamp --inputs flow/eco_finish.tcl flow/common.tcl flow/ibc_engine/settings.tcl \
		constraints/ibc_engine.func.sdc $(ECO1_DIR)/final.def \
		--outputs $(ECO1_DIR)/final.odb $(ECO1_DIR)/final.v $(ECO1_DIR)/final.spef -- \
		"$(call layout,flow/eco_finish.tcl,$(ECO1_DIR)/final.log,LEVEL=ibc_engine RESULTS_DIR=$(ECO1_DIR) \
		ECO_FINAL_DEF=$(ECO1_DIR)/final.def)"
	@grep '^final:' $(ECO1_DIR)/final.log

eco1-gds: eco1-finish gds-lane
	$(call stream_gds,$(ECO1_DIR),$(ENGINE_MACROS),$(LANE_DIR)/final.gds)

# what differs from the base: no cell, pin or unlisted net, and the masks
# The changed nets are counted by what they keep, and an input left without a
# driver on any of them fails.
ECO1_CELL_LEFS = $(CELL_LEFS) $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(LANE_DIR)/ibc_lane.lef

eco1-compare: eco1-route
	@python3 scripts/eco_compare.py $(ECO1_BASE)/final.def $(ECO1_DIR)/final.def $(ECO1_DIR)/nets.txt --lef $(ECO1_TECH_LEF) \
		--cells $(ECO1_CELL_LEFS)

eco1-compare-selftest: eco1-route
	@python3 scripts/eco_compare.py $(ECO1_BASE)/final.def $(ECO1_DIR)/final.def $(ECO1_DIR)/nets.txt \
		--lef $(ECO1_TECH_LEF) --cells $(ECO1_CELL_LEFS) --self-test
	@python3 scripts/eco_splice.py $(ECO1_DIR)/patched.def $(ECO1_DIR)/routed.def $(ECO1_DIR)/nets.txt \
		$(ECO1_DIR)/final.def --lef $(ECO1_TECH_LEF) --self-test

# own checks of the changed top
# The chains are the base's: the spares that the change takes were chain
# members already, so the chain records of the base placement hold.
ECO1_SIM := $(SIM_DIR)/eco1

.PHONY: eco1-scan-shift eco1-xprop eco1-flat-timing eco1-vt-share eco1-equivalence

eco1-netlist: eco1-finish
	@mkdir -p $(ECO1_SIM)
	@$(STAGE) $(ECO1_SIM)/netlist.stamp --inputs scripts/scan_shift_netlist.tcl $(ECO1_DIR)/final.odb \
		--outputs $(ECO1_SIM)/final.v -- \
		"$(call layout,scripts/scan_shift_netlist.tcl,$(ECO1_SIM)/netlist.log,ODB=$(ECO1_DIR)/final.odb NETLIST=$(ECO1_SIM)/final.v)"

eco1-scan-shift: cell-models scan-netlist-lane eco1-netlist
	@$(call scan_shift,$(ECO1_SIM)/shift,scan_shift_engine_tb,$(ENGINE_SHIFT_SOURCES) $(ECO1_SIM)/final.v,$(ENGINE_CHAINS))

# the reset simulation on the changed top's netlist, in functional mode
eco1-xprop: cell-models scan-netlist-lane eco1-netlist
	@$(call xprop_run,$(ECO1_SIM)/xprop,xprop_engine_tb,$(XPROP_ENGINE_MODELS) $(SIM_DIR)/ibc_lane/place.v $(ECO1_SIM)/final.v,simulate_netlist)

# both grades, with the base lanes
eco1-flat-timing: eco1-finish finish-lane
	@status=0; \
	$(foreach period,$(FLAT_PERIODS),echo "flat timing of the changed top at $(period) ps"; \
	$(foreach run,$(FLAT_RUNS),$(call flat_timing,$(run),$(ECO1_DIR)/flat_$(run)_$(period).log,CORE_PERIOD=$(period) ENGINE_DIR=$(ECO1_DIR)) > /dev/null || status=1; \
		grep -E '^(PASS|FAIL)' $(ECO1_DIR)/flat_$(run)_$(period).log;)) \
	exit $$status

# the SLVT share of the changed top with its lanes
eco1-vt-share: eco1-finish finish-lane
	@python3 scripts/check_vt_share.py --limit 32 --lane $(LANE_DIR)/final.def --engine $(ECO1_DIR)/final.def

# the changed top against the patched RTL, lanes and macros as boxes
# The proof pairs registers by name, so it reads a copy in which the spare
# flops that the change took carry the names of their registers.
eco1-equivalence: eco1-finish eco1-synth
	@python3 scripts/eco_names.py $(ECO1_DIR)/final.v $(ECO1_DIR)/edits.json $(ECO1_DIR)/synth.v $(ECO1_DIR)/named.v
	@$(STAGE) $(ECO1_DIR)/equivalence.stamp --inputs $(ECO1_SRC)/rtl $(ECO1_DIR)/named.v $(LANE_DIR)/ibc_lane_SS.lib \
		$(PLATFORM_STAMP) tools/equivalence.sh tools/tools.mk -- \
		"$(call equivalence,ibc_engine,$(ECO1_DIR)/named.v,$(ECO1_DIR)/equivalence,$(ECO1_RTL),$(ENGINE_MACROS) $(LANE_DIR)/ibc_lane_SS.lib,$(ECO1_DIR)/stages)"
	@tail -3 $(ECO1_DIR)/equivalence.log

# hand-off views of stepping 2: the changed top with the lanes of the base
ECO1_HANDOFF := HANDOFF_DIR=$(BUILD)/handoff/eco1 HANDOFF_CHECK_DIR=$(BUILD)/handoff_check/eco1 ENGINE_DIR=$(ECO1_DIR) \
	-o finish-engine -o gds-engine

.PHONY: handoff-eco1 handoff-check-eco1

handoff-eco1: eco1-gds
	@$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

handoff-check-eco1: handoff-eco1
	@$(MAKE) --no-print-directory handoff-check $(ECO1_HANDOFF)

ifeq ($(ENGINE_DIR),$(BUILD)/ibc_engine)
handoff: handoff-eco1
endif
