# Layout stages, from the synthesized netlist to a legal placement

LAYOUT_BUILD := build/layout
NETLIST ?= build/synth/culantro_rpl.v
FUNC_SDC ?= constraints/culantro_rpl_func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_ENV = LAYOUT_BUILD=$(abspath $(LAYOUT_BUILD)) NETLIST=$(abspath $(NETLIST)) FUNC_SDC=$(abspath $(FUNC_SDC))
LAYOUT_COMMON = flow/setup.tcl flow/lib.tcl

# Runs a stage script and keeps its log; the log's tail shows on failure
define layout_stage
	mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_ENV) $(PNR) -threads $(LAYOUT_THREADS) -exit $(1) > $(LAYOUT_BUILD)/$(2).log 2>&1 \
	  || { tail -30 $(LAYOUT_BUILD)/$(2).log; exit 1; }
endef

.PHONY: outline floorplan cut-demand place-global place layout-picture check-floorplan test-check-floorplan

outline: $(NETLIST)
	$(LAYOUT_ENV) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/outline.tcl | grep -E '^(cell|core)'

floorplan: $(LAYOUT_BUILD)/2_floorplan.odb cut-demand

$(LAYOUT_BUILD)/2_floorplan.odb: $(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl \
    flow/pins.tcl flow/pdn.tcl flow/scan.tcl
	$(call layout_stage,flow/floorplan.tcl,2_floorplan)

cut-demand: $(LAYOUT_BUILD)/2_floorplan.odb flow/cut_demand.py
	python3 flow/cut_demand.py --setup flow/setup.tcl $(LAYOUT_BUILD)/2_floorplan.def | tee $(LAYOUT_BUILD)/2_cut_demand.txt

place-global: $(LAYOUT_BUILD)/3_global.odb

$(LAYOUT_BUILD)/3_global.odb: $(LAYOUT_BUILD)/2_floorplan.odb $(FUNC_SDC) flow/place_global.tcl flow/scan.tcl
	$(call layout_stage,flow/place_global.tcl,3_global)

place: $(LAYOUT_BUILD)/3_place.odb layout-picture

$(LAYOUT_BUILD)/3_place.odb: $(LAYOUT_BUILD)/3_global.odb flow/place.tcl
	$(call layout_stage,flow/place.tcl,3_place)

layout-picture: $(LAYOUT_BUILD)/3_place.png

$(LAYOUT_BUILD)/3_place.png: $(LAYOUT_BUILD)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(LAYOUT_BUILD)/3_place.def) PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(LAYOUT_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/picture.log; exit 1; }

# Floorplan and scan targets, read from the placed DEF
CHECK_ENV = CHECK_NETLIST=$(abspath $(NETLIST)) CHECK_SETUP=$(abspath flow/setup.tcl)

check-floorplan: $(LAYOUT_BUILD)/3_place.odb flow/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DEF=$(abspath $(LAYOUT_BUILD)/3_place.def) \
	  $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# The broken case flips one SRAM; the check must reject it
test-check-floorplan: $(LAYOUT_BUILD)/3_place.odb flow/check_floorplan.tcl tests/cases/floorplan_macro_flipped.sed
	sed -f tests/cases/floorplan_macro_flipped.sed $(LAYOUT_BUILD)/3_place.def > $(LAYOUT_BUILD)/macro_flipped.def
	cmp -s $(LAYOUT_BUILD)/3_place.def $(LAYOUT_BUILD)/macro_flipped.def && { echo "case did not change the DEF"; exit 1; } || true
	if $(CHECK_ENV) CHECK_DEF=$(abspath $(LAYOUT_BUILD)/macro_flipped.def) \
	    $(OPENROAD) -exit -no_init flow/check_floorplan.tcl > $(LAYOUT_BUILD)/macro_flipped.log 2>&1; then \
	  echo "check passed a flipped macro"; exit 1; \
	fi
	grep "FAIL macros" $(LAYOUT_BUILD)/macro_flipped.log
