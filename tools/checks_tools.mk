SIMULATOR ?= poppy
SIMULATION_THREADS := 4

# OWN CHECKS
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS) runs one four-state simulation. A netlist runs with
# -nospecify, because the kit's cell models then pass their inputs straight to the function.
simulate = timeout 600 $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(SIMULATION_THREADS) $(4) > $(3) 2>&1
simulate_netlist = timeout 600 $(SIMULATOR) sim -f $(1) -nospecify --top $(2) --seed 1 --threads $(SIMULATION_THREADS) $(4) > $(3) 2>&1
