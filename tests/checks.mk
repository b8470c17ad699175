# Own checks: four-state reset check, scan shift check and their bad inputs.
# Simulator commands are in tools/checks.mk.

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
SRAM_MODEL := tb/models/fakeram_256x128.sv
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-check check-cases
.PHONY: xcheck-case-valid-without-reset scan-check-case-cut scan-check-case-swap

$(CELL_MODELS): tests/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell -o $@

# $(1) simulator macro, $(2) file list, $(3) top, $(4) log, $(5) plusargs, $(6) word of the pass line.
# A run passes only on exit 0 with the testbench's own pass line in the log.
define check_run
start=$$(date +%s.%N); status=0; \
    $(call $(1),$(2),$(3),$(4),$(5)) || status=$$?; \
    seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
    if [ $$status -eq 0 ] && grep -q '^$(6) PASS' $(4); then \
        echo "$$(grep '^$(6) PASS' $(4)) ($$seconds s, $(4))"; \
    else \
        head -n 10 $(4); grep '^$(6) FAIL' $(4) || true; \
        echo "$(4): failed, exit $$status after $$seconds s" >&2; failed=1; \
    fi
endef

# reset check
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)
	@$(check_sim_need)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(XCHECK_RTL) tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@failed=0; \
	    $(call check_run,check_sim_rtl,$(XCHECK_DIR)/rtl.f,reset_xcheck_tb,$(XCHECK_DIR)/rtl_idle.log,,XCHECK); \
	    $(call check_run,check_sim_rtl,$(XCHECK_DIR)/rtl.f,reset_xcheck_tb,$(XCHECK_DIR)/rtl_traffic.log,+traffic,XCHECK); \
	    exit $$failed

xcheck-netlist: $(CELL_MODELS) $(XCHECK_NETLIST)
	@$(check_sim_need)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(XCHECK_NETLIST) tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@failed=0; \
	    $(call check_run,check_sim_gates,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/netlist_idle.log,,XCHECK); \
	    $(call check_run,check_sim_gates,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/netlist_traffic.log,+traffic,XCHECK); \
	    exit $$failed

# scan shift check of a stitched netlist (NETLIST) against its chain order file (CHAINS)
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_CLOCKS := clk:38 ring_clk:2
SCAN_CHAIN_LIMIT := 450

scan-check: $(CELL_MODELS)
	@$(check_sim_need)
	@test -n "$(NETLIST)" && test -n "$(CHAINS)" \
	    || { echo "scan-check needs NETLIST=stitched netlist and CHAINS=chain order file" >&2; exit 1; }
	@test -f "$(NETLIST)" || { echo "$(NETLIST) is missing" >&2; exit 1; }
	@test -f "$(CHAINS)" || { echo "$(CHAINS) is missing" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) tests/scan/scan_bench.py --netlist $(NETLIST) --chains $(CHAINS) --top $(TOP) \
	    --clocks $(SCAN_CLOCKS) --limit $(SCAN_CHAIN_LIMIT) -o $(SCAN_DIR)/scan_tb.sv
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODEL) $(NETLIST) $(SCAN_DIR)/scan_tb.sv > $(SCAN_DIR)/scan.f
	@failed=0; \
	    $(call check_run,check_sim_gates,$(SCAN_DIR)/scan.f,scan_shift_tb,$(SCAN_DIR)/shift.log,,SCAN); \
	    exit $$failed

# Bad inputs. Each target passes only when its check fails on the bad input and shows the
# expected finding; a bad input that no longer applies fails the target.
CASES_DIR := $(CHECKS_DIR)/cases

# $(1) goal and variables of the check, $(2) folder, $(3) logs to search, $(4) expected finding
define expect_failure
status=0; $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(1) > $(2)/check.log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ]; then cat $(2)/check.log; echo "the check passed the bad input in $(2)" >&2; exit 1; fi; \
    if ! grep -q -e '$(4)' $(3); then \
        cat $(2)/check.log; echo "the check failed in $(2), but without the finding '$(4)'" >&2; exit 1; fi; \
    echo "$@: failed as expected"; grep -h -m 3 -e '$(4)' $(3) | sed 's/^/    /'
endef

check-cases: xcheck-case-valid-without-reset scan-check-case-cut scan-check-case-swap

XCHECK_CASE := $(CASES_DIR)/xcheck_valid_without_reset
# folder that holds rtl/: the project root, or build/final for the final revision's copy
RTL_ROOT := $(patsubst %rtl/,%,$(dir $(firstword $(RTL_FILES))))

xcheck-case-valid-without-reset:
	@rm -rf $(XCHECK_CASE) && mkdir -p $(XCHECK_CASE)
	@cp --parents $(RTL_FILES) $(XCHECK_CASE)
	@patch -d $(XCHECK_CASE)/$(RTL_ROOT) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    < tests/cases/xcheck_valid_without_reset.patch > $(XCHECK_CASE)/patch.log 2>&1 \
	    || { cat $(XCHECK_CASE)/patch.log; echo "the mutant patch no longer applies to the RTL" >&2; exit 1; }
	@$(call expect_failure,xcheck-rtl XCHECK_DIR=$(XCHECK_CASE) XCHECK_RTL="$(addprefix $(XCHECK_CASE)/,$(RTL_FILES))",$(XCHECK_CASE),$(XCHECK_CASE)/rtl_*.log,phy_tx_valid is x in cycle)

SCAN_CUT := 20:200
SCAN_SWAP := 5:100

scan-check-case-cut scan-check-case-swap: scan-check-case-%:
	@test -n "$(NETLIST)" && test -n "$(CHAINS)" \
	    || { echo "$@ needs NETLIST=stitched netlist and CHAINS=chain order file" >&2; exit 1; }
	@rm -rf $(CASES_DIR)/scan_$* && mkdir -p $(CASES_DIR)/scan_$*
	@$(PYTHON) tests/cases/scan_mutant.py --netlist $(NETLIST) --chains $(CHAINS) \
	    $(if $(filter cut,$*),--cut $(SCAN_CUT),--swap $(SCAN_SWAP)) -o $(CASES_DIR)/scan_$*/netlist.v
	@$(call expect_failure,scan-check NETLIST=$(CASES_DIR)/scan_$*/netlist.v CHAINS=$(CHAINS) SCAN_DIR=$(CASES_DIR)/scan_$*,$(CASES_DIR)/scan_$*,$(CASES_DIR)/scan_$*/shift.log,$(if $(filter cut,$*),scan_out\[$(word 1,$(subst :, ,$(SCAN_CUT)))\] is,chain $(word 1,$(subst :, ,$(SCAN_SWAP))) stage))
