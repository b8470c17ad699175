# Simulator commands of the own checks (tests/checks.mk): poppy, four states

POPPY ?= poppy
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_TIMEOUT_S ?= 1200

check_sim_need = $(call need,$(POPPY))

# $(1) file list, $(2) top, $(3) log, $(4) plusargs. The RTL sets no timescale of its own.
check_sim_rtl = timeout $(CHECK_TIMEOUT_S) $(POPPY) sim -f $(1) --top $(2) --seed $(CHECK_SEED) \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps $(4) > $(3) 2>&1

# Netlists run on the cell models without their specify blocks, so only the flops' own
# output delay is left.
check_sim_gates = timeout $(CHECK_TIMEOUT_S) $(POPPY) sim -f $(1) --top $(2) --seed $(CHECK_SEED) \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify $(4) > $(3) 2>&1
