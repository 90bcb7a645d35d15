# RELEASE 2.0, THE LPDDR5X-7500 GRADE
# The grade builds under $(G7500_BUILD) with the shared rules of tools/*.mk,
# given its own netlist, constraints and settings. Releases 1.0 and 1.1 build
# as before: each shared rule keeps its default for them.

G7500_BUILD   := $(BUILD)/g7500
G7500_JSON    := g7500/design.json
G7500_SDC     := g7500/constraints/func.sdc
G7500_SIGNOFF := signoff/$(DESIGN)_7500.toml

# $(call g7500_vars,build folder,design.json,settings) gives a sub-make the
# folders and files of one build of the grade.
g7500_vars = SYNTH_DIR=$(1)/synth DESIGN_JSON=$(2) SYNTH_SDC=$(G7500_SDC) \
	PNR_DIR=$(1)/pnr PNR_NETLIST=$(1)/synth/$(DESIGN).v PNR_PLACE_SDC=$(G7500_SDC) \
	PNR_SDC=g7500/constraints/flow.sdc PNR_SIGNOFF_SDC=$(G7500_SDC) PNR_SETTINGS=$(3)

# BASELINE
# The 1.1 RTL unchanged, synthesized at the grade's clocks and placed on the
# 1.0 floorplan with the 1.0 settings.
G7500_BASE := $(G7500_BUILD)/baseline
G7500_BASE_VARS := $(call g7500_vars,$(G7500_BASE),$(ECO_JSON),)

.PHONY: g7500-baseline g7500-baseline-timing
g7500-baseline: eco-source
	$(MAKE) --no-print-directory synth $(G7500_BASE_VARS)
	$(MAKE) --no-print-directory place $(G7500_BASE_VARS)
	$(MAKE) --no-print-directory check-floorplan $(G7500_BASE_VARS)

# The baseline routed, and its timing as sign-off computes it.
g7500-baseline-timing: g7500-baseline
	$(MAKE) --no-print-directory finish $(G7500_BASE_VARS)
	signoff run $(G7500_SIGNOFF) -D build=$(G7500_BASE) -D design=$(ECO_JSON) --only timing $(SIGNOFF_JOBS) \
	  --out $(G7500_BASE)/signoff


# THE GRADE
G7500_SETTINGS := g7500/flow/settings.tcl
G7500_VARS := $(call g7500_vars,$(G7500_BUILD),$(G7500_JSON),$(G7500_SETTINGS))
G7500_PNR  := $(G7500_BUILD)/pnr
G7500_STAGES := synth place cts route eco finish gds views final-picture unit-paths

.PHONY: $(addprefix g7500-,$(G7500_STAGES)) g7500-pnr
$(addprefix g7500-,$(G7500_STAGES)): g7500-%:
	$(MAKE) --no-print-directory $* $(G7500_VARS)

g7500-pnr:
	$(MAKE) --no-print-directory pnr $(G7500_VARS)

# CI AND SIGN-OFF OF THE GRADE
.PHONY: g7500-function g7500-early g7500-equivalence-place g7500-check-place g7500-all g7500-signoff g7500-signoff-record
g7500-function: eco-source
	signoff run $(G7500_SIGNOFF) --only lock,design,bench $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500_function

g7500-early: eco-source g7500-place
	signoff run $(G7500_SIGNOFF) --early $(G7500_PNR)/2_place.def $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500_early

g7500-equivalence-place: g7500-place
	$(MAKE) --no-print-directory equivalence $(G7500_VARS) NETLIST=$(G7500_PNR)/2_place.v EQ_NAME=g7500_place

g7500-check-place: g7500-place
	python3 scripts/check_floorplan.py $(G7500_PNR)/2_place.def --floorplan $(G7500_PNR)/1_floorplan.def

g7500-all: eco-source g7500-pnr

g7500-signoff: g7500-all
	signoff run $(G7500_SIGNOFF) $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500
	$(MAKE) -k g7500-own-checks g7500-rtl-equivalence g7500-rtl-equivalence-case
	$(MAKE) g7500-rtl-equivalence-top

g7500-signoff-record: g7500-all
	signoff run $(G7500_SIGNOFF) --record $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500

# OWN CHECKS OF THE GRADE
# They judge release 2.0's layout, or release 2.1's when G7500_RELEASE is 2.1.
G7500_RELEASE ?= 2.0
ifeq ($(G7500_RELEASE),2.1)
G7500_CHECK_BUILD = $(BUILD)/g7500s
G7500_CHECK_VARS = $(G7500S_VARS)
G7500_CHECK_SIGNOFF = signoff/$(DESIGN)_7500_spares.toml
G7500_CHECK_TAG = g7500s
else
G7500_CHECK_BUILD = $(G7500_BUILD)
G7500_CHECK_VARS = $(G7500_VARS)
G7500_CHECK_SIGNOFF = $(G7500_SIGNOFF)
G7500_CHECK_TAG = g7500
endif
G7500_CHECK_PNR = $(G7500_CHECK_BUILD)/pnr
G7500_CHECK_SIGNOFF_OUT = $(BUILD)/signoff/$(G7500_CHECK_TAG)
# Files of the grade's layout are given by name, and -o keeps make from
# rebuilding them by the rules of release 1.0.
G7500_KEEP = $(foreach file,final.odb final.def final.spef final.v scan_chains.txt views/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),views/$(DESIGN)_$(corner).lib),-o $(G7500_CHECK_PNR)/$(file))
G7500_CHECKS := g7500-slvt g7500-slvt-final g7500-check-floorplan g7500-check-dropin g7500-check-dropin-case \
	g7500-check-grid g7500-check-grid-case g7500-xcheck g7500-ir-peak g7500-ir-peak-case g7500-scan-shift g7500-check-views \
	g7500-clock-report
.PHONY: g7500-own-checks $(G7500_CHECKS)

g7500-own-checks: $(G7500_CHECKS)

g7500-slvt: g7500-synth
	scripts/slvt_share.tcl $(G7500_BUILD)/synth/$(DESIGN).v

g7500-slvt-final: $(G7500_CHECK_PNR)/final.v
	scripts/slvt_share.tcl $(G7500_CHECK_PNR)/final.v

# Starting utilization comes from the grade's own floorplan stage.
g7500-check-floorplan: $(G7500_CHECK_PNR)/final.def
	python3 scripts/check_floorplan.py $(G7500_CHECK_PNR)/final.def --floorplan $(G7500_CHECK_PNR)/1_floorplan.def

# Die, macros and pins against the 1.0 layout, and a copy with one SRAM moved.
g7500-check-dropin: $(G7500_CHECK_PNR)/final.def $(PNR_DIR)/final.def
	python3 scripts/check_dropin.py $(G7500_CHECK_PNR)/final.def --slot $(PNR_DIR)/final.def --macro fakeregfile_64x64

g7500-check-dropin-case: $(G7500_CHECK_PNR)/final.def $(PNR_DIR)/final.def
	sed -f tests/cases/dropin_macro_moved.sed $(G7500_CHECK_PNR)/final.def > $(G7500_CHECK_PNR)/final_macro_moved.def
	! python3 scripts/check_dropin.py $(G7500_CHECK_PNR)/final_macro_moved.def --slot $(PNR_DIR)/final.def \
	  --macro fakeregfile_64x64 > $(G7500_CHECK_PNR)/check_dropin_case.log
	cat $(G7500_CHECK_PNR)/check_dropin_case.log
	grep -q '^MISS macro g_ingress\\\[0\\\].u_ingress.u_fifo.u_ram at' $(G7500_CHECK_PNR)/check_dropin_case.log
	test $$(grep -c '^MISS' $(G7500_CHECK_PNR)/check_dropin_case.log) -eq 1

# The supply wires of the grade's layout must be those of the 1.0 floorplan.
g7500-check-grid: $(G7500_CHECK_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_grid.py $(G7500_CHECK_PNR)/final.def --floorplan $(PNR_DIR)/1_floorplan.def

g7500-check-grid-case: $(G7500_CHECK_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 tests/cases/grid_strap_removed.py $(G7500_CHECK_PNR)/final.def $(G7500_CHECK_PNR)/final_strap_removed.def
	! python3 scripts/check_grid.py $(G7500_CHECK_PNR)/final_strap_removed.def --floorplan $(PNR_DIR)/1_floorplan.def \
	  > $(G7500_CHECK_PNR)/check_grid_case.log
	cat $(G7500_CHECK_PNR)/check_grid_case.log
	grep -q '1 missing, 0 added' $(G7500_CHECK_PNR)/check_grid_case.log
	grep -q 'missing: M7 ' $(G7500_CHECK_PNR)/check_grid_case.log

g7500-xcheck:
	$(MAKE) --no-print-directory -f tools/checks.mk xcheck DESIGN_JSON=$(G7500_JSON) XCHECK_DIR=$(BUILD)/checks/$(G7500_CHECK_TAG)_xcheck

# Both accountings at 1.25 times the grade's peak power: case a with each SRAM at its Liberty power plus
# macro_mw, case b with each SRAM at 2.34 mW and the package's 39 mohm a rail taken off the 3%.
G7500_IR_SETTINGS = IR_SRAM_MW=2.34 IR_PACKAGE_OHM=0.039 IR_SIGNOFF_CONFIG=$(G7500_CHECK_SIGNOFF)
g7500-ir-peak: $(G7500_CHECK_PNR)/final.odb
	$(MAKE) --no-print-directory ir-peak $(G7500_CHECK_VARS) PNR_POWER_REPORT=$(G7500_CHECK_SIGNOFF_OUT)/power/instances.tsv \
	  $(G7500_IR_SETTINGS) $(G7500_KEEP)

# The bad case gives the package ten times its resistance, which leaves the block less than its own drop, and
# passes only when case b fails on both rails while case a passes.
G7500_IR_CASE = $(G7500_CHECK_BUILD)/ir_case
g7500-ir-peak-case: $(G7500_CHECK_PNR)/final.odb
	rm -rf $(G7500_IR_CASE) && mkdir -p $(G7500_IR_CASE)
	ln -s $(abspath $(G7500_CHECK_PNR)/final.odb) $(G7500_IR_CASE)/final.odb
	! $(MAKE) --no-print-directory ir-peak $(G7500_CHECK_VARS) PNR_DIR=$(G7500_IR_CASE) \
	  PNR_POWER_REPORT=$(G7500_CHECK_SIGNOFF_OUT)/power/instances.tsv IR_SRAM_MW=2.34 IR_PACKAGE_OHM=0.39 \
	  IR_SIGNOFF_CONFIG=$(G7500_CHECK_SIGNOFF) -o $(G7500_IR_CASE)/final.odb > $(G7500_IR_CASE)/case.log 2>&1
	grep '^case' $(G7500_IR_CASE)/ir_peak.rpt
	test $$(grep -c '^case b V[DS][DS]: worst drop .*, FAIL,' $(G7500_IR_CASE)/ir_peak.rpt) -eq 2
	test $$(grep -c '^case a V[DS][DS]: worst drop .*, pass,' $(G7500_IR_CASE)/ir_peak.rpt) -eq 2

g7500-scan-shift: $(G7500_CHECK_PNR)/final.odb $(G7500_CHECK_PNR)/scan_chains.txt
	$(MAKE) --no-print-directory -f tools/checks.mk scan-shift SCAN_DB=$(G7500_CHECK_PNR)/final.odb \
	  SCAN_CHAINS=$(G7500_CHECK_PNR)/scan_chains.txt SCAN_DIR=$(BUILD)/checks/$(G7500_CHECK_TAG)_scan

g7500-check-views:
	$(MAKE) --no-print-directory views $(G7500_CHECK_VARS)
	$(MAKE) --no-print-directory check-views $(G7500_CHECK_VARS) VIEWS_CHECK_DIR=$(BUILD)/views_check_$(G7500_CHECK_TAG) \
	  VIEWS_CLK_PERIOD=1066.6 VIEWS_CFG_PERIOD=2133.2 $(G7500_KEEP)

# The map and the bump table of case b, whose limit is 3% less the package's share at the grade's current.
.PHONY: g7500-ir-map g7500-bump-grid g7500-handoff
g7500-ir-map g7500-bump-grid: g7500-%: g7500-ir-peak
	$(MAKE) --no-print-directory $* $(G7500_CHECK_VARS) $(G7500_KEEP) IR_MAP_LIMIT=2.65 -o ir-peak

g7500-handoff: g7500-all g7500-check-views g7500-ir-map g7500-bump-grid
	python3 scripts/handoff.py --out $(HANDOFF_DIR)/2.0 \
	  $(call handoff_items,$(G7500_CHECK_PNR),$(BUILD)/views_check_$(G7500_CHECK_TAG),$(G7500_SDC))
	cat $(HANDOFF_DIR)/2.0/manifest.csv

g7500-clock-report: $(G7500_CHECK_PNR)/final.odb $(G7500_CHECK_PNR)/final.spef
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(G7500_CHECK_PNR)/final.odb CLOCK_OUT=$(BUILD)/clock_report_$(G7500_CHECK_TAG) \
	  CLOCK_SDC=$(G7500_SDC) PNR_DIR=$(G7500_CHECK_PNR) $(G7500_KEEP)

# TRIALS
# make g7500-trial TRIAL=NAME STAGE=place builds the grade's sources of the
# moment in a folder of its own, to judge a change at placement or later.
TRIAL ?= trial
STAGE ?= place
.PHONY: g7500-trial
g7500-trial:
	$(MAKE) --no-print-directory $(STAGE) $(call g7500_vars,$(G7500_BUILD)/trials/$(TRIAL),$(G7500_JSON),$(G7500_SETTINGS))

include tools/g7500_proof.mk

# DIFFERENCE FROM RELEASE 1.1
# The grade's RTL against the patched 1.1 copy; diff's status 1 only says that they differ.
.PHONY: g7500-rtl-diff
g7500-rtl-diff: eco-source
	diff -u $(ECO_SRC)/rtl g7500/rtl; test $$? -le 1

# RELEASE 2.1, SPARE CELLS
# The grade's netlist laid out again in its own folder with the spare plan. Synthesis is that of
# release 2.0, since the RTL and the constraints are the same.
G7500S_BUILD   := $(BUILD)/g7500s
G7500S_PNR     := $(G7500S_BUILD)/pnr
G7500S_SIGNOFF := signoff/$(DESIGN)_7500_spares.toml
G7500S_PLAN    := g7500/flow/spare_plan.tcl
G7500S_PLAN_INPUTS := $(G7500S_PLAN) g7500/flow/spare_timing_bits.tcl
G7500S_VARS := $(call g7500_vars,$(G7500_BUILD),$(G7500_JSON),$(G7500_SETTINGS)) PNR_DIR=$(G7500S_PNR) \
	PNR_SPARES=$(G7500S_PLAN) PNR_SPARE_INPUTS="$(G7500S_PLAN_INPUTS)"

G7500S_STAGES := floorplan $(filter-out synth,$(G7500_STAGES))
.PHONY: $(addprefix g7500s-,$(G7500S_STAGES)) g7500s-pnr
$(addprefix g7500s-,$(G7500S_STAGES)): g7500s-%: g7500-synth
	$(MAKE) --no-print-directory $* $(G7500S_VARS)

g7500s-pnr: g7500-synth
	$(MAKE) --no-print-directory pnr $(G7500S_VARS)

# SPARE REACH
# The report of the placement judges the plan before the clock tree and routing, that of the final
# layout the tape-out base. The bad case removes the spares over the configuration registers.
G7500S_REACH = python3 scripts/spare_reach.py $(1).def --chains $(G7500S_PNR)/scan_chains.txt --slack $(2) \
	--plan $(G7500S_PLAN) --report $(3)
G7500S_CASE_BOX := 0 24 46 86
.PHONY: g7500s-reach-place g7500s-reach-place-case g7500s-reach g7500s-reach-case g7500s-timing-bits g7500s-timing-bits-case g7500s-spare-mix
g7500s-reach-place: g7500s-place
	$(MAKE) --no-print-directory endpoint-slack $(G7500S_VARS) SLACK_DB=$(G7500S_PNR)/2_place.odb
	$(call G7500S_REACH,$(G7500S_PNR)/2_place,$(G7500S_PNR)/2_place_slack.tsv,$(G7500S_PNR)/2_place_reach.rpt)

g7500s-reach: g7500s-finish
	$(MAKE) --no-print-directory endpoint-slack $(G7500S_VARS) SLACK_DB=$(G7500S_PNR)/final.odb
	$(call G7500S_REACH,$(G7500S_PNR)/final,$(G7500S_PNR)/final_slack.tsv,$(G7500S_PNR)/final_reach.rpt)

# $(call G7500S_REACH_CASE,stage): the stage's DEF without the spares over the configuration registers
# must fail on the gate kinds and on both clocks' flip-flops.
G7500S_REACH_CASE = python3 tests/cases/spare_region_removed.py $(G7500S_PNR)/$(1).def \
	  $(G7500S_PNR)/$(1)_region_removed.def --box $(G7500S_CASE_BOX) && \
	! $(call G7500S_REACH,$(G7500S_PNR)/$(1)_region_removed,$(G7500S_PNR)/$(1)_slack.tsv,$(G7500S_PNR)/$(1)_reach_case.rpt) \
	  > /dev/null && \
	grep '^FAIL' $(G7500S_PNR)/$(1)_reach_case.rpt && \
	grep -q '^FAIL complete cluster' $(G7500S_PNR)/$(1)_reach_case.rpt && \
	grep -q '^FAIL flip-flop clk' $(G7500S_PNR)/$(1)_reach_case.rpt && \
	grep -q '^FAIL flip-flop cfg_clk' $(G7500S_PNR)/$(1)_reach_case.rpt

g7500s-reach-place-case: g7500s-reach-place
	$(call G7500S_REACH_CASE,2_place)

g7500s-reach-case: g7500s-reach
	$(call G7500S_REACH_CASE,final)

# The spares over the units of the final layout: lattice clusters black, cfg_clk flops purple, SLVT
# sites red and TIMING extras blue.
.PHONY: g7500s-spare-picture
g7500s-spare-picture: $(G7500S_PNR)/spares.png

$(G7500S_PNR)/spares.png: $(G7500S_PNR)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $(G7500S_PNR)/final.def -o $@ --sram-lef $(SRAM_LEF) --spares --width 1000

# The TIMING extras follow the RTL's reset values: the committed list must be the one that the
# generator now. The bad case gives TIMING0 a reset value with tRCD already at its 7500 value.
G7500S_TIMING_BITS = python3 scripts/timing_reset_bits.py $(1) --out $(G7500S_BUILD)/spare_timing_bits.tcl && \
	diff -u -I '^\# Generated' g7500/flow/spare_timing_bits.tcl $(G7500S_BUILD)/spare_timing_bits.tcl
g7500s-timing-bits:
	mkdir -p $(G7500S_BUILD)
	$(call G7500S_TIMING_BITS,g7500/rtl/msch_csr.sv)

g7500s-timing-bits-case:
	mkdir -p $(G7500S_BUILD)
	sed "s/32'h3022_0F0F/32'h3022_0F12/" g7500/rtl/msch_csr.sv > $(G7500S_BUILD)/csr_trcd_changed.sv
	! { $(call G7500S_TIMING_BITS,$(G7500S_BUILD)/csr_trcd_changed.sv); } > $(G7500S_BUILD)/timing_bits_case.log
	grep '^-  {trcd 1 ' $(G7500S_BUILD)/timing_bits_case.log

g7500s-spare-mix: g7500-synth
	python3 scripts/spare_mix.py $(G7500_BUILD)/synth/$(DESIGN).v

# The spare plan's insertion cost, fitted at SS.
.PHONY: g7500s-spare-cost
g7500s-spare-cost: spare-cost

# TAPE-OUT BASE
# The digests of the signed-off layout are committed in G7500S_BASE_PIN (make g7500s-base-pin on that
# build). A rebuild must match them before a metal-only change may start from it; the bad case is
# a copy of the DEF with one cell moved.
G7500S_BASE_PIN := g7500/base_2.1.csv
G7500S_BASE_FILES = --file $(DESIGN).def=$(1) --file $(DESIGN).v=$(G7500S_PNR)/final.v \
	--file $(DESIGN).gds=$(G7500S_PNR)/final.gds
.PHONY: g7500s-base-pin g7500s-base-check g7500s-base-check-case
g7500s-base-pin: g7500s-pnr
	python3 scripts/base_digest.py write $(G7500S_BASE_PIN) $(call G7500S_BASE_FILES,$(G7500S_PNR)/final.def) $(BASE_TOOLS)

g7500s-base-check: g7500s-pnr
	python3 scripts/base_digest.py check $(G7500S_BASE_PIN) $(call G7500S_BASE_FILES,$(G7500S_PNR)/final.def) $(BASE_TOOLS)

g7500s-base-check-case: g7500s-pnr
	python3 tests/cases/def_cell_moved.py $(G7500S_PNR)/final.def $(G7500S_BUILD)/final_cell_moved.def
	! python3 scripts/base_digest.py check $(G7500S_BASE_PIN) $(call G7500S_BASE_FILES,$(G7500S_BUILD)/final_cell_moved.def) \
	  $(BASE_TOOLS) > $(G7500S_BUILD)/base_case.log
	cat $(G7500S_BUILD)/base_case.log
	grep -q '^FAIL $(DESIGN).def differs' $(G7500S_BUILD)/base_case.log
	test $$(grep -c '^FAIL' $(G7500S_BUILD)/base_case.log) -eq 1

# HOLD BUFFERS OF THE ECO STAGE
# Where each build's ECO stage put its hold buffers, by end, corner and hold slack ahead of the stage.
.PHONY: g7500-hold-buffers g7500s-hold-buffers
g7500-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers $(G7500_VARS)

g7500s-hold-buffers: g7500-synth
	$(MAKE) --no-print-directory hold-buffers $(G7500S_VARS)

# SIGN-OFF, OWN CHECKS AND HAND-OFF OF RELEASE 2.1
.PHONY: g7500s-all g7500s-early g7500s-check-place g7500s-signoff g7500s-signoff-record g7500s-own-checks g7500s-handoff
g7500s-all: eco-source g7500s-pnr

g7500s-early: eco-source g7500s-place
	signoff run $(G7500S_SIGNOFF) --early $(G7500S_PNR)/2_place.def $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500s_early

g7500s-check-place: g7500s-place
	python3 scripts/check_floorplan.py $(G7500S_PNR)/2_place.def --floorplan $(G7500S_PNR)/1_floorplan.def

g7500s-own-checks:
	$(MAKE) --no-print-directory -k g7500-own-checks G7500_RELEASE=2.1
	$(MAKE) --no-print-directory g7500s-reach g7500s-reach-case g7500s-timing-bits g7500s-timing-bits-case g7500s-base-check \
	  g7500s-base-check-case

g7500s-signoff: g7500s-all
	signoff run $(G7500S_SIGNOFF) $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500s
	$(MAKE) -k g7500s-own-checks

g7500s-signoff-record: g7500s-all
	signoff run $(G7500S_SIGNOFF) --record $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500s

g7500s-handoff: g7500s-all
	$(MAKE) --no-print-directory g7500-check-views g7500-ir-map g7500-bump-grid G7500_RELEASE=2.1
	python3 scripts/handoff.py --out $(HANDOFF_DIR)/2.1 \
	  $(call handoff_items,$(G7500S_PNR),$(BUILD)/views_check_g7500s,$(G7500_SDC)) \
	  $(DESIGN).def=$(G7500S_PNR)/final.def,finish,$(G7500S_PNR)/6_final.log
	python3 scripts/base_digest.py write $(HANDOFF_DIR)/2.1/base.csv \
	  $(call G7500S_BASE_FILES,$(G7500S_PNR)/final.def) $(BASE_TOOLS)
	python3 scripts/base_digest.py check $(G7500S_BASE_PIN) $(call G7500S_BASE_FILES,$(G7500S_PNR)/final.def) $(BASE_TOOLS)
	cat $(HANDOFF_DIR)/2.1/manifest.csv $(HANDOFF_DIR)/2.1/base.csv
