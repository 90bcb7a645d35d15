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
include tools/clock.mk
-include model/model.mk

# SIGN-OFF GROUPS
# SIGNOFF_CORES bounds the cores of one run, which otherwise takes every core of the machine.
SIGNOFF_CORES ?=
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

early: $(BUILD)/pnr/2_place.def
	signoff run $(SIGNOFF) --early $(BUILD)/pnr/2_place.def $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

# The two grades, release 1.3 (LPDDR5X-6400) and release 3.2 (LPDDR5X-7500), each with its own checks. The
# two layouts are built one after the other, and the two sign-off runs, each followed by its release's own
# checks, run side by side, each pinned to SIGNOFF_RELEASE_CORES cores. The power checks of 3.2 follow.
# SIGNOFF_FLAGS=--release applies the release bars to both runs.
SIGNOFF_SIDE ?= 2
SIGNOFF_RELEASE_CORES ?= 4
SIGNOFF_FLAGS ?=
RELEASE_SIGNOFF = signoff run $(SIGNOFF_FLAGS) -j $(SIGNOFF_RELEASE_CORES)
.PHONY: signoff-1.3 signoff-3.2
signoff:
	$(MAKE) --no-print-directory all g7500lp-all
	$(MAKE) --no-print-directory -j $(SIGNOFF_SIDE) -O signoff-3.2 signoff-1.3
	$(MAKE) --no-print-directory g7500lp-power-checks

# Each of these expects its release built, as make signoff leaves it.
signoff-1.3:
	$(RELEASE_SIGNOFF) $(SIGNOFF) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory -k own-checks

signoff-3.2:
	$(RELEASE_SIGNOFF) $(G7500LP_SIGNOFF) --out $(BUILD)/signoff/g7500lp
	$(MAKE) --no-print-directory g7500lp-own-checks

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
	check-views check-views-case clock-report clock-report-case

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
IR_MAP_LIMIT ?= 2.7
ir-map: ir-peak
	/usr/bin/python3 scripts/ir_map.py --def $(PNR_DIR)/final.def --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --vdd $(PNR_DIR)/ir_peak_b_VDD.csv --vss $(PNR_DIR)/ir_peak_b_VSS.csv --report $(PNR_DIR)/ir_peak.rpt \
	  --bumps flow/bumps.csv --case b --limit-pct $(IR_MAP_LIMIT) --output $(PNR_DIR)/ir_map.png \
	  > $(PNR_DIR)/ir_map.log 2>&1 || { cat $(PNR_DIR)/ir_map.log; exit 1; }
	cat $(PNR_DIR)/ir_map.log

# Each bump's landing, straps, vias and current at 1.25 times peak power (case b).
bump-grid: ir-peak
	python3 scripts/bump_grid.py --def $(PNR_DIR)/final.def --bumps flow/bumps.csv \
	  --current VDD $(PNR_DIR)/ir_peak_b_VDD_em.csv --current VSS $(PNR_DIR)/ir_peak_b_VSS_em.csv \
	  --report $(PNR_DIR)/ir_peak.rpt --case b --output $(PNR_DIR)/bump_grid.csv \
	  > $(PNR_DIR)/bump_grid.log 2>&1 || { cat $(PNR_DIR)/bump_grid.log; exit 1; }
	cat $(PNR_DIR)/bump_grid.log
	column -s, -t $(PNR_DIR)/bump_grid.csv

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
HANDOFF_DIR  := $(BUILD)/handoff
VIEW_CORNERS := slow fast typical

# $(call handoff_items,layout folder,views check folder)
handoff_items = \
	$(DESIGN).gds=$(1)/final.gds,gds,$(1)/final_gds.log \
	$(DESIGN).v=$(1)/final.v,finish,$(if $(filter $(ECO_PNR),$(1)),$(1)/eco.log,$(1)/6_final.log) \
	$(DESIGN).spef=$(1)/final.spef,finish,$(if $(filter $(ECO_PNR),$(1)),$(1)/eco.log,$(1)/6_final.log) \
	$(DESIGN).lef=$(1)/views/$(DESIGN).lef,views,$(1)/views_slow.log \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib=$(1)/views/$(DESIGN)_$(corner).lib,views,$(1)/views_$(corner).log) \
	func.sdc=$(or $(3),constraints/func.sdc),committed,- \
	shift.sdc=constraints/shift.sdc,committed,- \
	func_views.sdc=$(1)/views/func_views.sdc,views,$(1)/views_slow.log \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).sdc=$(1)/views/$(DESIGN)_$(corner).sdc,views,$(1)/views_$(corner).log) \
	ir_map.png=$(1)/ir_map.png,ir-map,$(1)/ir_map.log \
	bump_grid.csv=$(1)/bump_grid.csv,bump-grid,$(1)/bump_grid.log \
	views_check.txt=$(2)/report.txt,check-views,-

# Releases 1.3 and 3.2, each in a folder of its own.
handoff: all check-views ir-map bump-grid g7500lp-handoff
	python3 scripts/handoff.py --out $(HANDOFF_DIR)/1.3 $(call handoff_items,$(PNR_DIR),$(BUILD)/views_check)
	cat $(HANDOFF_DIR)/1.3/manifest.csv

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff $(BUILD)/ci $(BUILD)/views_check $(BUILD)/handoff $(BUILD)/eco \
	  $(BUILD)/views_check_eco $(BUILD)/g7500 $(BUILD)/views_check_g7500 $(BUILD)/clock_report_g7500 \
	  $(BUILD)/g7500s $(BUILD)/views_check_g7500s $(BUILD)/clock_report_g7500s $(BUILD)/g7500m $(BUILD)/views_check_g7500m \
	  $(BUILD)/clock_report_g7500m $(BUILD)/g7500lp $(BUILD)/views_check_g7500lp $(BUILD)/clock_report_g7500lp $(BUILD)/power

# RELEASE 1.1
# Release 1.1's ECO on the routed 1.0 database. These rules run at commit 2492c93, where rtl/ and tb/ hold the
# 1.0 sources; they are outside the build and CI, since rtl/ and tb/ now hold release 1.3, to which the
# patches no longer apply. The ECO's RTL and testbench are patched copies under $(ECO_DIR)/src, renewed only
# when a source or patch changes.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_JSON    := eco/design.json
ECO_TESTS   := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(ECO_JSON)"))["bench"]["plusargs"]))')

.PHONY: eco-source eco-synth eco-sim eco-source-force eco-function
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

# The ECO's bench as the sign-off command runs it, for CI.
eco-function: eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_function

eco-sim: eco-source
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_JSON) SIM_DIR=$(ECO_DIR)/tb SIM_INC=$(ECO_SRC)/tb \
	  SIM_TESTS="$(ECO_TESTS)"
include tests/tests.mk

# RELEASE 1.1 LAYOUT AND CHECKS
# The ECO's layout lies in $(ECO_PNR). Checks of 1.0 run on it with its files
# given by name, and -o keeps make from rebuilding them by the 1.0 rules.
ECO_SIGNOFF := signoff/$(DESIGN)_eco.toml
ECO_KEEP    := $(foreach file,final.odb final.def final.spef final.v scan_chains.txt views/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),views/$(DESIGN)_$(corner).lib),-o $(ECO_PNR)/$(file))
ECO_CHECKS  := eco-slvt eco-slvt-final eco-check-floorplan eco-check-grid eco-check-grid-case eco-xcheck eco-ir-peak \
	eco-scan-shift eco-check-views eco-clock-report

.PHONY: eco-all eco-own-checks eco-signoff-record eco-picture $(ECO_CHECKS)

eco-all: eco-layout eco-gds eco-views eco-source eco-picture

eco-signoff-record: eco-all
	signoff run $(ECO_SIGNOFF) --record --out $(BUILD)/signoff/eco

eco-own-checks: $(ECO_CHECKS)

eco-slvt: eco-synth
	scripts/slvt_share.tcl $(ECO_DIR)/synth/$(DESIGN).v

eco-slvt-final: $(ECO_PNR)/final.v
	scripts/slvt_share.tcl $(ECO_PNR)/final.v

eco-check-floorplan: $(ECO_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_floorplan.py $(ECO_PNR)/final.def --floorplan $(PNR_DIR)/1_floorplan.def

# The supply wires of the ECO's layout must still be those of the 1.0 floorplan.
eco-check-grid: $(ECO_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_grid.py $(ECO_PNR)/final.def --floorplan $(PNR_DIR)/1_floorplan.def

eco-check-grid-case: $(ECO_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 tests/cases/grid_strap_removed.py $(ECO_PNR)/final.def $(ECO_PNR)/final_strap_removed.def
	! python3 scripts/check_grid.py $(ECO_PNR)/final_strap_removed.def --floorplan $(PNR_DIR)/1_floorplan.def \
	  > $(ECO_PNR)/check_grid_case.log
	cat $(ECO_PNR)/check_grid_case.log
	grep -q '1 missing, 0 added' $(ECO_PNR)/check_grid_case.log
	grep -q 'missing: M7 ' $(ECO_PNR)/check_grid_case.log

eco-xcheck: eco-source
	$(MAKE) --no-print-directory -f tools/checks.mk xcheck DESIGN_JSON=$(ECO_JSON) XCHECK_DIR=$(BUILD)/checks/eco_xcheck

# The power report comes from the whole sign-off run of the ECO's layout.
eco-ir-peak: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory ir-peak PNR_DIR=$(ECO_PNR) PNR_POWER_REPORT=$(BUILD)/signoff/eco/power/instances.tsv \
	  $(ECO_KEEP)

eco-scan-shift: $(ECO_PNR)/final.odb $(ECO_PNR)/scan_chains.txt
	$(MAKE) --no-print-directory -f tools/checks.mk scan-shift SCAN_DB=$(ECO_PNR)/final.odb \
	  SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt SCAN_DIR=$(BUILD)/checks/eco_scan

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views PNR_DIR=$(ECO_PNR) VIEWS_CHECK_DIR=$(BUILD)/views_check_eco $(ECO_KEEP)

eco-clock-report: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_PNR)/final.odb CLOCK_OUT=$(BUILD)/clock_report_eco \
	  PNR_DIR=$(ECO_PNR) $(ECO_KEEP)

eco-ir-map eco-bump-grid: eco-%: eco-ir-peak
	$(MAKE) --no-print-directory $* PNR_DIR=$(ECO_PNR) $(ECO_KEEP) -o ir-peak

# The layout picture with the ECO's cells marked.
eco-picture: $(ECO_PNR)/eco.png

$(ECO_PNR)/eco.png: $(ECO_PNR)/final.def $(PNR_DIR)/final.def scripts/eco_picture.py
	/usr/bin/python3 scripts/eco_picture.py --start $(PNR_DIR)/final.def --final $(ECO_PNR)/final.def --output $@

# The grade's own checks judge release 2.2's or 3.2's layout when G7500_RELEASE names it. The folders are set ahead of
# the grade's rules, whose prerequisites name them, and the sub-makes that they start keep the layout's
# files, which the flow's stage rules would otherwise make again from a floorplan.
ifeq ($(G7500_RELEASE),2.2)
override G7500_CHECK_BUILD = $(BUILD)/g7500m
override G7500_CHECK_VARS = $(G7500M_VARS) $(G7500M_KEEP)
override G7500_CHECK_SIGNOFF = signoff/$(DESIGN)_7500_metal.toml
override G7500_CHECK_TAG = g7500m
endif
ifeq ($(G7500_RELEASE),3.2)
override G7500_CHECK_BUILD = $(BUILD)/g7500lp
override G7500_CHECK_VARS = $(G7500LP_VARS)
override G7500_CHECK_SIGNOFF = signoff/$(DESIGN)_7500_lp.toml
override G7500_CHECK_TAG = g7500lp
endif
include g7500/g7500.mk
# Release 2.2's metal change runs at commit 2492c93 and is outside the build and CI.
include eco/metal/metal.mk
include g7500lp/g7500lp.mk
include g7500lp/power.mk
