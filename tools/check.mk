# the implementation tools that the flow calls must be on the path
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tool-check: all implementation tools found"

# The router's own rule check at the end of routing, at both levels. It stands
# in for the sign-off routing item that signoff/pending lists with 'tool:'.
route-report: finish-lane finish-engine
	@python3 tools/route_report.py $(LANE_DIR) $(ENGINE_DIR)

# a log whose last pass left violations, and one without the router's count,
# must both fail
route-report-selftest:
	@rm -rf $(BUILD)/selftest/route_report && mkdir -p $(BUILD)/selftest/route_report/dirty $(BUILD)/selftest/route_report/silent
	@printf '%s\n' '[INFO DRT-0199]   Number of violations = 12.' '[INFO DRT-0199]   Number of violations = 3.' \
		> $(BUILD)/selftest/route_report/dirty/route.log
	@printf '%s\n' 'violation type: Short' > $(BUILD)/selftest/route_report/dirty/route_drc.rpt
	@echo 'detailed routing ended' > $(BUILD)/selftest/route_report/silent/route.log
	@: > $(BUILD)/selftest/route_report/silent/route_drc.rpt
	@for case in dirty silent; do \
		if python3 tools/route_report.py $(BUILD)/selftest/route_report/$$case > $(BUILD)/selftest/route_report/$$case.out; then \
			echo "route-report-selftest FAIL: the $$case case passed"; exit 1; \
		fi; \
		grep FAIL $(BUILD)/selftest/route_report/$$case.out; \
	done
	@echo "route-report-selftest: both bad inputs failed"
