# =============================================================================
# sim.mk  Four-state simulator commands of the testbench
# =============================================================================

SIM_TOOL    ?= poppy
SIM_THREADS ?= 3

# $(call four_state_sim,FILE_LIST,TOP,SEED,PLUSARGS)
four_state_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                 --timescale 1ns/1ps $(4)
