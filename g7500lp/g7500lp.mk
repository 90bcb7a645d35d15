# LPDDR5X-7500 GRADE, RELEASE 3.2
# The RTL of g7500lp/rtl, synthesized and laid out with the grade's settings and the 2.1 spare plan less its
# TIMING extras, in the slot of release 1.0.

G7500LP_BUILD    := $(BUILD)/g7500lp
G7500LP_JSON     := g7500lp/design.json
G7500LP_SIGNOFF  := signoff/$(DESIGN)_7500_lp.toml
G7500LP_SETTINGS := g7500lp/flow/settings.tcl
G7500LP_PLAN     := g7500lp/flow/spare_plan.tcl
G7500LP_PNR      := $(G7500LP_BUILD)/pnr
# The grade builds its netlist for area, since the mends' logic leaves little of the floorplan rules' band.
G7500LP_VARS := $(call g7500_vars,$(G7500LP_BUILD),$(G7500LP_JSON),$(G7500LP_SETTINGS)) SYNTH_FOR_AREA=1 \
	PNR_SPARES=$(G7500LP_PLAN) PNR_SPARE_INPUTS="$(G7500LP_PLAN) $(G7500S_PLAN) $(G7500LP_SETTINGS) $(G7500_SETTINGS)"

G7500LP_STAGES := synth floorplan place cts route eco finish gds views final-picture unit-paths
.PHONY: $(addprefix g7500lp-,$(G7500LP_STAGES)) g7500lp-pnr g7500lp-all
$(addprefix g7500lp-,$(G7500LP_STAGES)): g7500lp-%:
	$(MAKE) --no-print-directory $* $(G7500LP_VARS)

g7500lp-pnr:
	$(MAKE) --no-print-directory pnr $(G7500LP_VARS)

# TESTBENCH
# The grade's bench is tb/ with g7500lp/tb.patch, which types the grade's TIMING reset values, applied to a copy
# under $(G7500LP_SRC) that is renewed only when a source or the patch changes.
G7500LP_SRC := $(G7500LP_BUILD)/src
.PHONY: g7500lp-source g7500lp-source-force
g7500lp-source-force:

$(G7500LP_SRC)/tb.stamp: $(wildcard tb/*) g7500lp/tb.patch g7500lp-source-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out g7500lp-source-force,$^) > $@.new
	@if cmp -s $@.new $@ && test -d $(G7500LP_SRC)/tb; then rm $@.new; else \
	  rm -rf $(G7500LP_SRC)/tb && cp -r tb $(G7500LP_SRC)/tb && patch -s -p1 -d $(G7500LP_SRC) < g7500lp/tb.patch \
	  && mv $@.new $@ && echo "g7500lp: testbench patched"; fi

g7500lp-source: $(G7500LP_SRC)/tb.stamp

g7500lp-all: g7500lp-source g7500lp-pnr

# SIGN-OFF
.PHONY: g7500lp-function g7500lp-early g7500lp-check-place g7500lp-signoff g7500lp-signoff-record
g7500lp-function: g7500lp-source
	signoff run $(G7500LP_SIGNOFF) --only lock,design,bench $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp_function

g7500lp-early: g7500lp-source g7500lp-place
	signoff run $(G7500LP_SIGNOFF) --early $(G7500LP_PNR)/2_place.def $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp_early

g7500lp-check-place: g7500lp-place
	python3 scripts/check_floorplan.py $(G7500LP_PNR)/2_place.def --floorplan $(G7500LP_PNR)/1_floorplan.def

g7500lp-signoff: g7500lp-all
	signoff run $(G7500LP_SIGNOFF) $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp

g7500lp-signoff-record: g7500lp-all
	signoff run $(G7500LP_SIGNOFF) --record $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp

include tools/g7500lp_proof.mk

# OWN CHECKS OF RELEASE 3.2
# Every own check of release 2.1 runs on the 3.2 layout through the grade's rules, given its folders by
# G7500_RELEASE=3.2 (see the Makefile), then the checks of the release itself.
G7500LP_GRADE_CHECKS := g7500-slvt-final g7500-check-floorplan g7500-check-dropin g7500-check-dropin-case g7500-check-grid \
	g7500-check-grid-case g7500-ir-peak g7500-ir-peak-case g7500-scan-shift g7500-check-views g7500-clock-report
G7500LP_CHECKS := g7500lp-slvt g7500lp-xcheck g7500lp-reach g7500lp-reach-case g7500lp-base-check g7500lp-base-check-case \
	g7500lp-slack-histogram
.PHONY: g7500lp-own-checks g7500lp-slvt g7500lp-xcheck

g7500lp-own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k $(G7500LP_GRADE_CHECKS) G7500_RELEASE=3.2 || status=1; \
	$(MAKE) --no-print-directory -k $(G7500LP_CHECKS) || status=1; \
	exit $$status

g7500lp-slvt: g7500lp-synth
	scripts/slvt_share.tcl $(G7500LP_BUILD)/synth/$(DESIGN).v

g7500lp-xcheck:
	$(MAKE) --no-print-directory -f tools/checks.mk xcheck DESIGN_JSON=$(G7500LP_JSON) XCHECK_DIR=$(BUILD)/checks/g7500lp_xcheck

# SPARE REACH
# As for release 2.1, and the cones beyond a one-gate insertion may be no more than 2.1's 13. The bad cases
# remove the spares over the configuration registers, and take 100 ps off every endpoint's slack.
G7500LP_REACH = python3 scripts/spare_reach.py $(1).def --chains $(G7500LP_PNR)/scan_chains.txt --slack $(2) \
	--plan $(G7500LP_PLAN) --report $(3) --max-cones 13
.PHONY: g7500lp-reach g7500lp-reach-case g7500lp-slack-histogram g7500lp-spare-picture
g7500lp-reach: g7500lp-finish
	$(MAKE) --no-print-directory endpoint-slack $(G7500LP_VARS) SLACK_DB=$(G7500LP_PNR)/final.odb
	$(call G7500LP_REACH,$(G7500LP_PNR)/final,$(G7500LP_PNR)/final_slack.tsv,$(G7500LP_PNR)/final_reach.rpt)

g7500lp-reach-case: g7500lp-reach
	python3 tests/cases/spare_region_removed.py $(G7500LP_PNR)/final.def $(G7500LP_PNR)/final_region_removed.def \
	  --box $(G7500S_CASE_BOX)
	! $(call G7500LP_REACH,$(G7500LP_PNR)/final_region_removed,$(G7500LP_PNR)/final_slack.tsv,$(G7500LP_PNR)/final_reach_case.rpt) \
	  > /dev/null
	grep '^FAIL' $(G7500LP_PNR)/final_reach_case.rpt
	grep -q '^FAIL complete cluster' $(G7500LP_PNR)/final_reach_case.rpt
	grep -q '^FAIL flip-flop clk' $(G7500LP_PNR)/final_reach_case.rpt
	grep -q '^FAIL flip-flop cfg_clk' $(G7500LP_PNR)/final_reach_case.rpt
	awk -F'\t' 'NR == 1 { print; next } { printf "%s\t%.1f\n", $$1, $$2 - 100 }' $(G7500LP_PNR)/final_slack.tsv \
	  > $(G7500LP_PNR)/final_slack_lowered.tsv
	! $(call G7500LP_REACH,$(G7500LP_PNR)/final,$(G7500LP_PNR)/final_slack_lowered.tsv,$(G7500LP_PNR)/final_reach_cones.rpt) \
	  > /dev/null
	grep '^FAIL cones: ' $(G7500LP_PNR)/final_reach_cones.rpt

# Endpoint setup slack at SS of the layout.
g7500lp-slack-histogram: g7500lp-reach
	python3 scripts/slack_histogram.py 3.2=$(G7500LP_PNR)/final_slack.tsv --output $(G7500LP_PNR)/slack_histogram.txt

g7500lp-spare-picture: $(G7500LP_PNR)/spares.png

$(G7500LP_PNR)/spares.png: $(G7500LP_PNR)/final.def scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py $(G7500LP_PNR)/final.def -o $@ --sram-lef $(SRAM_LEF) --spares --width 1000

# TAPE-OUT BASE
# The digests of the signed-off layout, committed by make g7500lp-base-pin on that build. The bad case is a
# copy of the DEF with one cell moved.
G7500LP_BASE_PIN := g7500lp/base_3.2.csv
G7500LP_BASE_FILES = --file $(DESIGN).def=$(1) --file $(DESIGN).v=$(G7500LP_PNR)/final.v \
	--file $(DESIGN).gds=$(G7500LP_PNR)/final.gds
.PHONY: g7500lp-base-pin g7500lp-base-check g7500lp-base-check-case
g7500lp-base-pin: g7500lp-pnr
	python3 scripts/base_digest.py write $(G7500LP_BASE_PIN) $(call G7500LP_BASE_FILES,$(G7500LP_PNR)/final.def) $(BASE_TOOLS)

g7500lp-base-check: g7500lp-pnr
	python3 scripts/base_digest.py check $(G7500LP_BASE_PIN) $(call G7500LP_BASE_FILES,$(G7500LP_PNR)/final.def) $(BASE_TOOLS)

g7500lp-base-check-case: g7500lp-pnr
	python3 tests/cases/def_cell_moved.py $(G7500LP_PNR)/final.def $(G7500LP_BUILD)/final_cell_moved.def
	! python3 scripts/base_digest.py check $(G7500LP_BASE_PIN) $(call G7500LP_BASE_FILES,$(G7500LP_BUILD)/final_cell_moved.def) \
	  $(BASE_TOOLS) > $(G7500LP_BUILD)/base_case.log
	cat $(G7500LP_BUILD)/base_case.log
	grep -q '^FAIL $(DESIGN).def differs' $(G7500LP_BUILD)/base_case.log
	test $$(grep -c '^FAIL' $(G7500LP_BUILD)/base_case.log) -eq 1

# HAND-OFF
# The views, the IR map and bump table of case b, and the digests of the DEF, netlist and GDS.
G7500LP_HANDOFF = $(HANDOFF_DIR)/3.2
.PHONY: g7500lp-handoff
g7500lp-handoff: g7500lp-all
	$(MAKE) --no-print-directory g7500-check-views g7500-ir-map g7500-bump-grid G7500_RELEASE=3.2
	python3 scripts/handoff.py --out $(G7500LP_HANDOFF) \
	  $(call handoff_items,$(G7500LP_PNR),$(BUILD)/views_check_g7500lp,$(G7500_SDC)) \
	  $(DESIGN).def=$(G7500LP_PNR)/final.def,finish,$(G7500LP_PNR)/6_final.log
	python3 scripts/base_digest.py write $(G7500LP_HANDOFF)/digests.csv \
	  $(call G7500LP_BASE_FILES,$(G7500LP_PNR)/final.def) $(BASE_TOOLS)
	python3 scripts/base_digest.py check $(G7500LP_BASE_PIN) $(call G7500LP_BASE_FILES,$(G7500LP_PNR)/final.def) $(BASE_TOOLS)
	cat $(G7500LP_HANDOFF)/manifest.csv $(G7500LP_HANDOFF)/digests.csv

# POWER
# Idle power of the layout, the breakdown at the peak workload and at idle side by side, and the breakdown's
# bad case. Each needs the whole sign-off run.
.PHONY: g7500lp-power-checks
g7500lp-power-checks:
	$(MAKE) --no-print-directory idle-power
	$(MAKE) --no-print-directory power-breakdown POWER_RUNS="3.2=$(BUILD)/signoff/g7500lp 3.2-idle=$(POWER_DIR)/idle"
	$(MAKE) --no-print-directory power-breakdown-case
