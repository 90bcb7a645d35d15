# Macrame-MSCH build. Tool invocations live in tools/*.mk.

BUILD   ?= build
DESIGN  := macrame_msch
SIGNOFF := signoff/$(DESIGN).toml

PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: floorplan-picture all function early slvt slvt-final scan-shift-final equivalence-place own-checks ci signoff signoff-record handoff clean \
	check-grid check-grid-case ir-map bump-grid

all: pnr floorplan-picture

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/sim.mk
include tools/checks.mk
-include model/model.mk

# SIGN-OFF GROUPS
# SIGNOFF_CORES bounds the cores of one run, which otherwise takes every core of the machine.
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

early: $(BUILD)/pnr/2_place.def
	signoff run $(SIGNOFF) --early $(BUILD)/pnr/2_place.def $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

signoff: all
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/full
	$(MAKE) -k own-checks

signoff-record: all
	signoff run $(SIGNOFF) --record --out $(BUILD)/signoff/full

# OWN CHECKS
slvt: $(BUILD)/synth/$(DESIGN).v
	scripts/slvt_share.tcl $(BUILD)/synth/$(DESIGN).v

slvt-final: $(BUILD)/pnr/final.v
	scripts/slvt_share.tcl $(BUILD)/pnr/final.v

scan-shift-final: $(BUILD)/pnr/final.odb
	$(MAKE) scan-shift SCAN_DB=$(BUILD)/pnr/final.odb

# The IR check at 1.25 times power reads the power report of the whole sign-off run.
own-checks: slvt slvt-final check-floorplan check-grid check-grid-case xcheck xcheck-case ir-peak scan-shift-final \
	check-views check-views-case

# GRID
# The supply wires and vias of the final layout must be those of the floorplan.
check-grid: $(BUILD)/pnr/final.def $(BUILD)/pnr/1_floorplan.def
	python3 scripts/check_grid.py $(BUILD)/pnr/final.def --floorplan $(BUILD)/pnr/1_floorplan.def

# The bad case removes one M7 strap from a copy of the final layout and
# passes only when the check reports exactly that strap.
check-grid-case: $(BUILD)/pnr/final.def $(BUILD)/pnr/1_floorplan.def
	python3 tests/cases/grid_strap_removed.py $(BUILD)/pnr/final.def $(BUILD)/pnr/final_strap_removed.def
	! python3 scripts/check_grid.py $(BUILD)/pnr/final_strap_removed.def --floorplan $(BUILD)/pnr/1_floorplan.def \
	  > $(BUILD)/pnr/check_grid_case.log
	cat $(BUILD)/pnr/check_grid_case.log
	grep -q '1 missing, 0 added' $(BUILD)/pnr/check_grid_case.log
	grep -q 'missing: M7 ' $(BUILD)/pnr/check_grid_case.log

# Both rails at 1.25 times peak power, each SRAM at 2.0 mW (case b of ir-peak).
ir-map: ir-peak
	/usr/bin/python3 scripts/ir_map.py --def $(BUILD)/pnr/final.def --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --vdd $(BUILD)/pnr/ir_peak_b_VDD.csv --vss $(BUILD)/pnr/ir_peak_b_VSS.csv --report $(BUILD)/pnr/ir_peak.rpt \
	  --bumps flow/bumps.csv --case b --limit-pct 2.7 --output $(BUILD)/pnr/ir_map.png \
	  > $(BUILD)/pnr/ir_map.log 2>&1 || { cat $(BUILD)/pnr/ir_map.log; exit 1; }
	cat $(BUILD)/pnr/ir_map.log

# Each bump's landing, straps, vias and current at 1.25 times peak power (case b).
bump-grid: ir-peak
	python3 scripts/bump_grid.py --def $(BUILD)/pnr/final.def --bumps flow/bumps.csv \
	  --current VDD $(BUILD)/pnr/ir_peak_b_VDD_em.csv --current VSS $(BUILD)/pnr/ir_peak_b_VSS_em.csv \
	  --report $(BUILD)/pnr/ir_peak.rpt --case b --output $(BUILD)/pnr/bump_grid.csv \
	  > $(BUILD)/pnr/bump_grid.log 2>&1 || { cat $(BUILD)/pnr/bump_grid.log; exit 1; }
	cat $(BUILD)/pnr/bump_grid.log
	column -s, -t $(BUILD)/pnr/bump_grid.csv

equivalence-place: $(BUILD)/pnr/2_place.v
	$(MAKE) equivalence NETLIST=$(BUILD)/pnr/2_place.v

ci:
	scripts/ci.sh

# PICTURES
# The README's picture: macros, each unit's region and the pin edges, from the final DEF.
floorplan-picture: $(BUILD)/pnr/floorplan.png

$(BUILD)/pnr/floorplan.png: $(BUILD)/pnr/final.def scripts/floorplan_picture.py flow/config.tcl
	$(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD)/pnr/final.def -o $@ \
	  --sram-lef $(SRAM_LEF)

# HAND-OFF
# Each item is NAME=SOURCE,STAGE,LOG. The IR map comes from make ir-map and the
# bump-to-grid description from make bump-grid, which need the whole sign-off run.
PNR_OUT      := $(BUILD)/pnr
HANDOFF_DIR  := $(BUILD)/handoff
VIEW_CORNERS := slow fast typical
HANDOFF_ITEMS = \
	$(DESIGN).gds=$(PNR_OUT)/final.gds,gds,$(PNR_OUT)/final_gds.log \
	$(DESIGN).v=$(PNR_OUT)/final.v,finish,$(PNR_OUT)/6_final.log \
	$(DESIGN).spef=$(PNR_OUT)/final.spef,finish,$(PNR_OUT)/6_final.log \
	$(DESIGN).lef=$(PNR_OUT)/views/$(DESIGN).lef,views,$(PNR_OUT)/views_slow.log \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib=$(PNR_OUT)/views/$(DESIGN)_$(corner).lib,views,$(PNR_OUT)/views_$(corner).log) \
	func.sdc=constraints/func.sdc,committed,- \
	shift.sdc=constraints/shift.sdc,committed,- \
	func_views.sdc=$(PNR_OUT)/views/func_views.sdc,views,$(PNR_OUT)/views_slow.log \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).sdc=$(PNR_OUT)/views/$(DESIGN)_$(corner).sdc,views,$(PNR_OUT)/views_$(corner).log) \
	ir_map.png=$(PNR_OUT)/ir_map.png,ir-map,$(PNR_OUT)/ir_map.log \
	bump_grid.csv=$(PNR_OUT)/bump_grid.csv,bump-grid,$(PNR_OUT)/bump_grid.log \
	views_check.txt=$(BUILD)/views_check/report.txt,check-views,-

handoff: all check-views ir-map bump-grid
	python3 scripts/handoff.py --out $(HANDOFF_DIR) $(HANDOFF_ITEMS)
	cat $(HANDOFF_DIR)/manifest.csv

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff $(BUILD)/ci $(BUILD)/views_check $(BUILD)/handoff

# RELEASE 1.1
# The 1.0 sources stay as they are. The ECO's RTL and testbench are patched
# copies under $(ECO_DIR)/src, renewed only when a source or patch changes.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_JSON    := eco/design.json
ECO_TESTS   := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(ECO_JSON)"))["bench"]["plusargs"]))')

.PHONY: eco-source eco-synth eco-sim eco-source-force
eco-source-force:

$(ECO_SRC)/rtl.stamp: $(wildcard rtl/*.sv) eco/rtl.patch eco-source-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out eco-source-force,$^) > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SRC)/rtl; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl && cp -r rtl $(ECO_SRC)/rtl && patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch && mv $@.new $@ \
	  && echo "eco: RTL patched"; fi

$(ECO_SRC)/tb.stamp: $(wildcard tb/*) eco/tb.patch eco-source-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out eco-source-force,$^) > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SRC)/tb; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/tb && cp -r tb $(ECO_SRC)/tb && patch -s -p1 -d $(ECO_SRC) < eco/tb.patch && mv $@.new $@ \
	  && echo "eco: testbench patched"; fi

eco-source: $(ECO_SRC)/rtl.stamp $(ECO_SRC)/tb.stamp

eco-synth: $(ECO_SRC)/rtl.stamp
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_JSON)

# FUNCTIONAL PATCH
# The resynthesized netlist is compared with the routed 1.0 netlist by random
# simulation, and the patch holds the database edits that make them agree.
# URGENT_PORTS resets to 0x03, which is what the compare of 1.0 gave.
ECO_PATCH_DIR  := $(ECO_DIR)/patch
ECO_PATCH_ARGS := $(shell cat eco/patch.args)

ECO_PATCH_INPUTS := $(PNR_DIR)/final.v $(ECO_DIR)/synth/macrame_msch.v scripts/eco_patch.py eco/patch.args

$(ECO_PATCH_DIR)/patch.stamp: $(PNR_DIR)/final.v eco-synth pnr-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

$(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/patched.v $(ECO_PATCH_DIR)/report.txt &: $(ECO_PATCH_DIR)/patch.stamp
	PYTHONHASHSEED=0 python3 scripts/eco_patch.py --old $(PNR_DIR)/final.v --new $(ECO_DIR)/synth/macrame_msch.v \
	  --liberty $(SYNTH_LIB_DIR)/*.lib $(ECO_PATCH_ARGS) --tcl $(ECO_PATCH_DIR)/patch.tcl \
	  --report $(ECO_PATCH_DIR)/report.txt --verilog $(ECO_PATCH_DIR)/patched.v > $(ECO_PATCH_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	tail -1 $(ECO_PATCH_DIR)/patch.log

.PHONY: eco-patch eco-patch-equivalence
eco-patch: $(ECO_PATCH_DIR)/patch.tcl

# The patched netlist ahead of layout against the patched RTL.
eco-patch-equivalence: $(ECO_PATCH_DIR)/patched.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_PATCH_DIR)/patched.v DESIGN_JSON=$(ECO_JSON) \
	  SYNTH_DIR=$(ECO_DIR)/synth EQ_NAME=eco_patch

eco-sim: eco-source
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_DIR)/tb SIM_INC=$(ECO_SRC)/tb \
	  SIM_TESTS="$(ECO_TESTS)"
include eco/tests.mk
