# Culantro-RPL build; tool commands are in tools/tools.mk, the layout flow in flow/layout.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

need = command -v $(1) > /dev/null || { echo "$(1) is not installed" >&2; exit 1; }

# design
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))["$(1)"]; \
    print(" ".join(value) if isinstance(value, list) else value)')
TOP := $(call design_field,top)
RTL_FILES ?= $(call design_field,files)
ifeq ($(strip $(TOP)),)
    $(error design.json gives no top)
endif
ifeq ($(strip $(RTL_FILES)),)
    $(error design.json gives no RTL files)
endif

SDC_FUNC := constraints/culantro_rpl_func.sdc
SIGNOFF_CONFIG := signoff/culantro_rpl.toml

include tools/tools.mk
include tests/checks.mk
include tests/clocks.mk
-include flow/layout.mk

# targets that flow/layout.mk provides
LAYOUT_PLACE_TARGET ?= place-global
LAYOUT_CHECK_TARGET ?= check-targets

.PHONY: synth eq early bench model ci signoff

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/excerpt.txt $(SYNTH_REPORT)

eq: $(EQ_WORK)/passed
	@echo "$(EQ_NETLIST) is equivalent to the RTL"

EARLY ?= $(SYNTH_NETLIST)
early: $(EARLY)
	@$(call need,signoff)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY)

bench:
	$(MAKE) -f tb/bench.mk bench

model:
	$(MAKE) -f model/model.mk model

ci:
	@$(call need,signoff)
	@test -f flow/layout.mk || { echo "flow/layout.mk is missing" >&2; exit 1; }
	@test -n "$(PLACED_NETLIST)" -a -n "$(PLACED_DEF)" \
	    || { echo "flow/layout.mk must set PLACED_NETLIST and PLACED_DEF" >&2; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
	$(MAKE) synth
	$(MAKE) $(LAYOUT_PLACE_TARGET)
	$(MAKE) eq EQ_NETLIST=$(PLACED_NETLIST)
	$(MAKE) early EARLY=$(PLACED_DEF)
	$(MAKE) $(LAYOUT_CHECK_TARGET)
	$(MAKE) test-check-floorplan
	$(MAKE) check-cases NETLIST=$(PLACED_NETLIST) CHAINS=build/layout/scan_chains.txt

# Whole sign-off from the committed files: every stage to GDS, the sign-off command, then the
# project's own checks. Every part runs; the target fails if any of them failed.
SIGNOFF_OUT := build/signoff/culantro_rpl
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

signoff:
	@$(call need,signoff)
	$(MAKE) final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) scan-check NETLIST=build/layout/final.v CHAINS=build/layout/scan_chains.txt || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-clocks CLOCKS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) -j 6 views || status=1; \
	exit $$status
