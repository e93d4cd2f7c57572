# ============================================================================
# sim.mk  Simulator commands for the top-level testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Verilator, built as the sign-off bench check builds it
# ----------------------------------------------------------------------------

SIM_VERILATOR       ?= verilator
SIM_VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                       --x-initial unique --x-assign unique --build-jobs 4
SIM_VERILATED_SEED  ?= 1

# $(call sim_verilate,TOP,DIR,FILES,DEFINES)
sim_verilate = $(SIM_VERILATOR) $(SIM_VERILATOR_FLAGS) $(addprefix -D,$(4)) \
               --top-module $(1) --Mdir $(2) -o $(1) $(3)

# $(call sim_verilated_run,TOP,DIR,PLUSARGS); SIM_RANDOM_START=1 starts every
# register and memory from random bits, as the netlist runs do
sim_verilated_run = $(2)/$(1) +verilator+seed+$(SIM_VERILATED_SEED) \
                    $(if $(SIM_RANDOM_START),+verilator+rand+reset+2) $(3)

# ----------------------------------------------------------------------------
# Poppy, four-state, compiled and run in one call
# ----------------------------------------------------------------------------

SIM_POPPY       ?= poppy
SIM_POPPY_FLAGS ?= --timescale 1ns/1ps --threads 4 --build-threads 4

# $(call sim_run,TOP,DIR,FILES,DEFINES,PLUSARGS)
sim_run = $(SIM_POPPY) sim $(SIM_POPPY_FLAGS) --cache $(2) $(addprefix -D,$(4)) \
          --top $(1) $(3) $(5)
