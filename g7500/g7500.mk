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
# Files of the grade's layout are given by name, and -o keeps make from
# rebuilding them by the rules of release 1.0.
G7500_KEEP := $(foreach file,final.odb final.def final.spef final.v scan_chains.txt views/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),views/$(DESIGN)_$(corner).lib),-o $(G7500_PNR)/$(file))
G7500_CHECKS := g7500-slvt g7500-slvt-final g7500-check-floorplan g7500-check-dropin g7500-check-dropin-case \
	g7500-check-grid g7500-check-grid-case g7500-xcheck g7500-ir-peak g7500-ir-peak-case g7500-scan-shift g7500-check-views \
	g7500-clock-report
.PHONY: g7500-own-checks $(G7500_CHECKS)

g7500-own-checks: $(G7500_CHECKS)

g7500-slvt: g7500-synth
	scripts/slvt_share.tcl $(G7500_BUILD)/synth/$(DESIGN).v

g7500-slvt-final: $(G7500_PNR)/final.v
	scripts/slvt_share.tcl $(G7500_PNR)/final.v

# Starting utilization comes from the grade's own floorplan stage.
g7500-check-floorplan: $(G7500_PNR)/final.def
	python3 scripts/check_floorplan.py $(G7500_PNR)/final.def --floorplan $(G7500_PNR)/1_floorplan.def

# Die, macros and pins against the 1.0 layout, and a copy with one SRAM moved.
g7500-check-dropin: $(G7500_PNR)/final.def $(PNR_DIR)/final.def
	python3 scripts/check_dropin.py $(G7500_PNR)/final.def --slot $(PNR_DIR)/final.def --macro fakeregfile_64x64

g7500-check-dropin-case: $(G7500_PNR)/final.def $(PNR_DIR)/final.def
	sed -f tests/cases/dropin_macro_moved.sed $(G7500_PNR)/final.def > $(G7500_PNR)/final_macro_moved.def
	! python3 scripts/check_dropin.py $(G7500_PNR)/final_macro_moved.def --slot $(PNR_DIR)/final.def \
	  --macro fakeregfile_64x64 > $(G7500_PNR)/check_dropin_case.log
	cat $(G7500_PNR)/check_dropin_case.log
	grep -q '^MISS macro g_ingress\\\[0\\\].u_ingress.u_fifo.u_ram at' $(G7500_PNR)/check_dropin_case.log
	test $$(grep -c '^MISS' $(G7500_PNR)/check_dropin_case.log) -eq 1

# The supply wires of the grade's layout must be those of the 1.0 floorplan.
g7500-check-grid: $(G7500_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_grid.py $(G7500_PNR)/final.def --floorplan $(PNR_DIR)/1_floorplan.def

g7500-check-grid-case: $(G7500_PNR)/final.def $(PNR_DIR)/1_floorplan.def
	python3 tests/cases/grid_strap_removed.py $(G7500_PNR)/final.def $(G7500_PNR)/final_strap_removed.def
	! python3 scripts/check_grid.py $(G7500_PNR)/final_strap_removed.def --floorplan $(PNR_DIR)/1_floorplan.def \
	  > $(G7500_PNR)/check_grid_case.log
	cat $(G7500_PNR)/check_grid_case.log
	grep -q '1 missing, 0 added' $(G7500_PNR)/check_grid_case.log
	grep -q 'missing: M7 ' $(G7500_PNR)/check_grid_case.log

g7500-xcheck:
	$(MAKE) --no-print-directory -f tools/checks.mk xcheck DESIGN_JSON=$(G7500_JSON) XCHECK_DIR=$(BUILD)/checks/g7500_xcheck

# Both accountings at 1.25 times the grade's peak power: case a with each SRAM at its Liberty power plus
# macro_mw, case b with each SRAM at 2.34 mW and the package's 39 mohm a rail taken off the 3%.
G7500_IR_SETTINGS := IR_SRAM_MW=2.34 IR_PACKAGE_OHM=0.039 IR_SIGNOFF_CONFIG=$(G7500_SIGNOFF)
g7500-ir-peak: $(G7500_PNR)/final.odb
	$(MAKE) --no-print-directory ir-peak $(G7500_VARS) PNR_POWER_REPORT=$(BUILD)/signoff/g7500/power/instances.tsv \
	  $(G7500_IR_SETTINGS) $(G7500_KEEP)

# The bad case gives the package ten times its resistance, which leaves the block less than its own drop, and
# passes only when case b fails on both rails while case a passes.
G7500_IR_CASE := $(G7500_BUILD)/ir_case
g7500-ir-peak-case: $(G7500_PNR)/final.odb
	rm -rf $(G7500_IR_CASE) && mkdir -p $(G7500_IR_CASE)
	ln -s $(abspath $(G7500_PNR)/final.odb) $(G7500_IR_CASE)/final.odb
	! $(MAKE) --no-print-directory ir-peak $(G7500_VARS) PNR_DIR=$(G7500_IR_CASE) \
	  PNR_POWER_REPORT=$(BUILD)/signoff/g7500/power/instances.tsv IR_SRAM_MW=2.34 IR_PACKAGE_OHM=0.39 \
	  IR_SIGNOFF_CONFIG=$(G7500_SIGNOFF) -o $(G7500_IR_CASE)/final.odb > $(G7500_IR_CASE)/case.log 2>&1
	grep '^case' $(G7500_IR_CASE)/ir_peak.rpt
	test $$(grep -c '^case b V[DS][DS]: worst drop .*, FAIL,' $(G7500_IR_CASE)/ir_peak.rpt) -eq 2
	test $$(grep -c '^case a V[DS][DS]: worst drop .*, pass,' $(G7500_IR_CASE)/ir_peak.rpt) -eq 2

g7500-scan-shift: $(G7500_PNR)/final.odb $(G7500_PNR)/scan_chains.txt
	$(MAKE) --no-print-directory -f tools/checks.mk scan-shift SCAN_DB=$(G7500_PNR)/final.odb \
	  SCAN_CHAINS=$(G7500_PNR)/scan_chains.txt SCAN_DIR=$(BUILD)/checks/g7500_scan

g7500-check-views:
	$(MAKE) --no-print-directory views $(G7500_VARS)
	$(MAKE) --no-print-directory check-views $(G7500_VARS) VIEWS_CHECK_DIR=$(BUILD)/views_check_g7500 \
	  VIEWS_CLK_PERIOD=1066.6 VIEWS_CFG_PERIOD=2133.2 $(G7500_KEEP)

# The map and the bump table of case b, whose limit is 3% less the package's share at the grade's current.
.PHONY: g7500-ir-map g7500-bump-grid g7500-handoff
g7500-ir-map g7500-bump-grid: g7500-%: g7500-ir-peak
	$(MAKE) --no-print-directory $* $(G7500_VARS) $(G7500_KEEP) IR_MAP_LIMIT=2.65 -o ir-peak

g7500-handoff: g7500-all g7500-check-views g7500-ir-map g7500-bump-grid
	python3 scripts/handoff.py --out $(HANDOFF_DIR)/2.0 \
	  $(call handoff_items,$(G7500_PNR),$(BUILD)/views_check_g7500,$(G7500_SDC))
	cat $(HANDOFF_DIR)/2.0/manifest.csv

g7500-clock-report: $(G7500_PNR)/final.odb $(G7500_PNR)/final.spef
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(G7500_PNR)/final.odb CLOCK_OUT=$(BUILD)/clock_report_g7500 \
	  CLOCK_SDC=$(G7500_SDC) PNR_DIR=$(G7500_PNR) $(G7500_KEEP)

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
