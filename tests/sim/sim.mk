SIM_BUILD ?= $(CURDIR)/build/sim
SIM_PYTHON ?= python3
SIM_TIMEOUT ?= 900
SIM_RUNS ?= rtl,netlist
RTL_DIR ?= $(CURDIR)/rtl

# The netlist is the flow's newest in FLOW_RESULTS, or SIM_NETLIST (a netlist or database).
# SIM_RUNS=rtl or SIM_RUNS=netlist runs one side of the four-state check, and RTL_DIR points
# its rtl side, bench-random-start and bench-interface at another copy of the RTL.
# SIM_FORCE_UNKNOWN=NAME reads one checked output as unknown, and SIM_BREAK_CHAIN=N leaves one
# flip-flop out of chain N in the simulation copy, to show each check failing.
SIM_ARGUMENTS = --results $(FLOW_RESULTS) --platform $(FLOW_HOME)/platforms/asap7 \
	--timeout $(SIM_TIMEOUT) $(if $(SIM_NETLIST),--netlist $(SIM_NETLIST))

.PHONY: sim-four-state sim-four-state-trace sim-scan-shift bench-random-start

sim-four-state:
	$(SIM_PYTHON) tests/sim/run.py four-state $(SIM_ARGUMENTS) --runs $(SIM_RUNS) --rtl $(RTL_DIR) \
		$(if $(SIM_FORCE_UNKNOWN),--force-unknown $(SIM_FORCE_UNKNOWN) --build $(SIM_BUILD)/fault,--build $(SIM_BUILD))

# where an unknown bit of the four-state netlist run comes from, after sim-four-state: the run is
# repeated with its top-level nets dumped, and the earliest unknown input is followed back from
# TRACE_START (a register's instance name) at TRACE_TIME (ns)
sim-four-state-trace:
	$(SIM_PYTHON) tests/sim/trace_unknown.py --work $(SIM_BUILD)/four_state/netlist \
		--platform $(FLOW_HOME)/platforms/asap7 --start '$(TRACE_START)' --time $(TRACE_TIME)

sim-scan-shift:
	$(SIM_PYTHON) tests/sim/run.py scan-shift $(SIM_ARGUMENTS) \
		$(if $(SIM_BREAK_CHAIN),--break-chain $(SIM_BREAK_CHAIN) --build $(SIM_BUILD)/fault,--build $(SIM_BUILD))

# the project's bench on the RTL from random start states and from all ones, register-file
# words included
RANDOM_START_TESTS ?= workload,sink_half,backpressure,gaps,offset31,core_reset,apb_reset,fit_swap,clipped,record,offset_change,cross_zero
RANDOM_START_SEEDS ?= 1,2,3,4,5,6,7,8

bench-random-start: bench-tb
	$(SIM_PYTHON) tests/sim/random_start.py --rtl $(RTL_DIR) --macros $(RTL_DIR)/macros --bench $(BENCH_TB) \
		--build $(SIM_BUILD)/random_start --tests $(RANDOM_START_TESTS) --seeds $(RANDOM_START_SEEDS)

# the interface document's cases of requests that meet, one run each of the project's bench on
# the RTL (C-9 on several seeds); INTERFACE_CASES=C-1,C-8 runs some of them
INTERFACE_CASES ?= all

.PHONY: bench-interface

bench-interface: bench-tb
	$(SIM_PYTHON) tests/sim/interface_cases.py --rtl $(RTL_DIR) --macros $(RTL_DIR)/macros --bench $(BENCH_TB) \
		--build $(SIM_BUILD)/interface --cases $(INTERFACE_CASES)
