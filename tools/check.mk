# the implementation tools that the flow calls must be on the path
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tool-check: all implementation tools found"
