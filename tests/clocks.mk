# Clock tree and cell mix check of the routed block, and its bad inputs

OPENROAD ?= openroad
CLOCKS_DIR ?= $(BUILD)/checks/clocks
CLOCKS_DEF ?= $(BUILD)/layout/final.def
CLOCKS_NETLIST ?= $(BUILD)/layout/final.v
CLOCKS_SPEF_DIR ?=
CLOCKS_MODES ?= func shift
CLOCKS_SDC_func ?= constraints/culantro_rpl_func.sdc
CLOCKS_SDC_shift ?= constraints/culantro_rpl_shift.sdc
# two mode sessions side by side, two threads each
CLOCKS_THREADS ?= 2

# $(1) folder, $(2) DEF, $(3) netlist, $(4) parasitics folder or empty
clocks_run = CLOCKS_DIR=$(abspath $(1)) CLOCKS_DEF=$(abspath $(2)) CLOCKS_NETLIST=$(abspath $(3)) \
    CLOCKS_SPEF_DIR=$(if $(strip $(4)),$(abspath $(4))) CLOCKS_MODES="$(CLOCKS_MODES)" \
    CLOCKS_SDC_func=$(abspath $(CLOCKS_SDC_func)) CLOCKS_SDC_shift=$(abspath $(CLOCKS_SDC_shift)) \
    CLOCKS_THREADS=$(CLOCKS_THREADS) $(OPENROAD) -no_init -threads 1 -exit flow/check_clocks.tcl

.PHONY: check-clocks test-check-clocks test-check-clocks-parasitics

check-clocks: flow/check_clocks.tcl
	@mkdir -p $(CLOCKS_DIR)
	@start=$$(date +%s); status=0; \
	    $(call clocks_run,$(CLOCKS_DIR),$(CLOCKS_DEF),$(CLOCKS_NETLIST),$(CLOCKS_SPEF_DIR)) \
	    > $(CLOCKS_DIR)/check.log 2>&1 || status=$$?; \
	    grep -E '^(FIGURE|PASS|FAIL) ' $(CLOCKS_DIR)/check.log || true; \
	    echo "check-clocks: exit $$status after $$(( $$(date +%s) - start )) s, log $(CLOCKS_DIR)/check.log"; \
	    exit $$status

# Each bad input must fail the check with its own finding. The cases use estimated parasitics,
# because a changed DEF no longer matches the sign-off extraction.
CLOCKS_CASES_DIR := $(CLOCKS_DIR)/cases

# $(1) case name, $(2) DEF, $(3) netlist, $(4) expected FAIL line (extended regular expression)
define clocks_expect_failure
mkdir -p $(CLOCKS_CASES_DIR)/$(1); status=0; \
    $(call clocks_run,$(CLOCKS_CASES_DIR)/$(1),$(2),$(3),) > $(CLOCKS_CASES_DIR)/$(1)/check.log 2>&1 || status=$$?; \
    if [ $$status -ne 0 ] && grep -Eq '$(4)' $(CLOCKS_CASES_DIR)/$(1)/report.txt; then \
        echo "$(1): check failed as expected: $$(grep -E '$(4)' $(CLOCKS_CASES_DIR)/$(1)/report.txt | head -n 1)"; \
    else \
        echo "$(1): check did not fail as expected (exit $$status), see $(CLOCKS_CASES_DIR)/$(1)/check.log" >&2; \
        failed=1; \
    fi
endef

test-check-clocks: flow/check_clocks.tcl tests/cases/clocks_sram_late.py tests/cases/clocks_slvt.sed
	@mkdir -p $(CLOCKS_CASES_DIR)
	@test -f $(CLOCKS_DEF) -a -f $(CLOCKS_NETLIST) || { echo "$(CLOCKS_DEF) or $(CLOCKS_NETLIST) is missing" >&2; exit 1; }
	@python3 tests/cases/clocks_sram_late.py $(CLOCKS_DEF) $(CLOCKS_CASES_DIR)/sram_late.def
	@sed -E -f tests/cases/clocks_slvt.sed $(CLOCKS_NETLIST) > $(CLOCKS_CASES_DIR)/slvt.v
	@cmp -s $(CLOCKS_NETLIST) $(CLOCKS_CASES_DIR)/slvt.v && { echo "the SLVT case did not change the netlist" >&2; exit 1; } || true
	@failed=0; \
	    $(call clocks_expect_failure,sram_late,$(CLOCKS_CASES_DIR)/sram_late.def,$(CLOCKS_NETLIST),^FAIL sram lead func .*u_replay_buffer.g_macro.0.); \
	    $(call clocks_expect_failure,slvt,$(CLOCKS_DEF),$(CLOCKS_CASES_DIR)/slvt.v,^FAIL slvt_share); \
	    exit $$failed

# The parasitics item reads the sign-off extraction, so its bad input is that extraction with the first
# net taken out of each corner's SPEF.
test-check-clocks-parasitics: flow/check_clocks.tcl
	@test -n "$(CLOCKS_SPEF_DIR)" -a -f "$(CLOCKS_SPEF_DIR)/SS.spef" \
	    || { echo "$@ needs CLOCKS_SPEF_DIR, the folder of the sign-off extraction" >&2; exit 1; }
	@rm -rf $(CLOCKS_CASES_DIR)/spef_cut && mkdir -p $(CLOCKS_CASES_DIR)/spef_cut/spef
	@for corner in SS TT FF; do \
	    awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	        $(CLOCKS_SPEF_DIR)/$$corner.spef > $(CLOCKS_CASES_DIR)/spef_cut/spef/$$corner.spef; \
	    cmp -s $(CLOCKS_SPEF_DIR)/$$corner.spef $(CLOCKS_CASES_DIR)/spef_cut/spef/$$corner.spef \
	        && { echo "the case did not change $$corner.spef" >&2; exit 1; } || true; \
	done
	@status=0; \
	    $(call clocks_run,$(CLOCKS_CASES_DIR)/spef_cut,$(CLOCKS_DEF),$(CLOCKS_NETLIST),$(CLOCKS_CASES_DIR)/spef_cut/spef) \
	    > $(CLOCKS_CASES_DIR)/spef_cut/check.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] && grep -Eq '^FAIL parasitics: [1-9][0-9]* nets without parasitics' $(CLOCKS_CASES_DIR)/spef_cut/report.txt; then \
	        echo "spef_cut: check failed as expected: $$(grep -E '^FAIL parasitics' $(CLOCKS_CASES_DIR)/spef_cut/report.txt | head -n 1)"; \
	    else \
	        echo "spef_cut: check did not fail as expected (exit $$status), see $(CLOCKS_CASES_DIR)/spef_cut/check.log" >&2; \
	        exit 1; \
	    fi
