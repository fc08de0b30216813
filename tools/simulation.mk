# Simulation with Poppy, included by the top-level Makefile

POPPY       ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 1200

# $(call simulate,LOG,TOP,LIBRARIES,SOURCES,PLUSARGS)
# Poppy runs in four states and exits 1 on $error or a failed assertion. The cell models have
# zero delays, so their specify blocks are left out, and libraries only supply modules. A run
# longer than SIM_TIMEOUT seconds fails.
simulate = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) -nospecify --top $(2) $(addprefix -v ,$(3)) $(4) $(5) > $(1) 2>&1
