SIM_THREADS ?= 3

# simulate: file list, bench top, log, further options
simulate = (poppy sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--timescale 1ns/1ps $(4) > $(3) 2>&1 || (grep -m 12 -E '^(ERROR|FATAL)|error' $(3); exit 1))

# gate netlists run with the kit models' specify blocks left out
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify)
