SIM_BUILD ?= $(CURDIR)/build/sim
SIM_PYTHON ?= python3
SIM_TIMEOUT ?= 900
SIM_RUNS ?= rtl,netlist

# The netlist is the flow's newest in FLOW_RESULTS, or SIM_NETLIST (a netlist or database).
# SIM_RUNS=rtl or SIM_RUNS=netlist runs one side of the four-state check.
# SIM_FORCE_UNKNOWN=NAME reads one checked output as unknown, and SIM_BREAK_CHAIN=N leaves one
# flip-flop out of chain N in the simulation copy, to show each check failing.
SIM_ARGUMENTS = --results $(FLOW_RESULTS) --platform $(FLOW_HOME)/platforms/asap7 \
	--timeout $(SIM_TIMEOUT) $(if $(SIM_NETLIST),--netlist $(SIM_NETLIST))

.PHONY: sim-four-state sim-scan-shift

sim-four-state:
	$(SIM_PYTHON) tests/sim/run.py four-state $(SIM_ARGUMENTS) --runs $(SIM_RUNS) \
		$(if $(SIM_FORCE_UNKNOWN),--force-unknown $(SIM_FORCE_UNKNOWN) --build $(SIM_BUILD)/fault,--build $(SIM_BUILD))

sim-scan-shift:
	$(SIM_PYTHON) tests/sim/run.py scan-shift $(SIM_ARGUMENTS) \
		$(if $(SIM_BREAK_CHAIN),--break-chain $(SIM_BREAK_CHAIN) --build $(SIM_BUILD)/fault,--build $(SIM_BUILD))
