# RELEASE 3.0, THE GRADE'S SECOND TAPE-OUT BASE WITH POWER RECOVERED
# Release 2.2's function with clock gates added in the RTL of g7500lp/rtl, synthesized and laid out afresh
# with the grade's settings and the 2.1 spare plan, in the slot of release 1.0.

G7500LP_BUILD    := $(BUILD)/g7500lp
G7500LP_JSON     := g7500lp/design.json
G7500LP_SIGNOFF  := signoff/$(DESIGN)_7500_lp.toml
G7500LP_SETTINGS := g7500lp/flow/settings.tcl
G7500LP_PLAN     := g7500lp/flow/spare_plan.tcl
G7500LP_PNR      := $(G7500LP_BUILD)/pnr
G7500LP_VARS := $(call g7500_vars,$(G7500LP_BUILD),$(G7500LP_JSON),$(G7500LP_SETTINGS)) \
	PNR_SPARES=$(G7500LP_PLAN) PNR_SPARE_INPUTS="$(G7500LP_PLAN) $(G7500S_PLAN) $(G7500LP_SETTINGS) $(G7500_SETTINGS)"

G7500LP_STAGES := synth floorplan place cts route eco finish gds views final-picture unit-paths
.PHONY: $(addprefix g7500lp-,$(G7500LP_STAGES)) g7500lp-pnr g7500lp-all
$(addprefix g7500lp-,$(G7500LP_STAGES)): g7500lp-%:
	$(MAKE) --no-print-directory $* $(G7500LP_VARS)

g7500lp-pnr:
	$(MAKE) --no-print-directory pnr $(G7500LP_VARS)

# The bench is release 2.2's, patched under build/g7500m/src.
g7500lp-all: g7500m-source g7500lp-pnr

# DIFFERENCE FROM RELEASE 2.2
# The 3.0 RTL against the 2.2 copy; diff's status 1 only says that they differ.
.PHONY: g7500lp-rtl-diff
g7500lp-rtl-diff: g7500m-source
	diff -u $(G7500M_SRC)/rtl g7500lp/rtl; test $$? -le 1

# SIGN-OFF
.PHONY: g7500lp-function g7500lp-early g7500lp-check-place g7500lp-signoff g7500lp-signoff-record
g7500lp-function: g7500m-source
	signoff run $(G7500LP_SIGNOFF) --only lock,design,bench $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp_function

g7500lp-early: g7500m-source g7500lp-place
	signoff run $(G7500LP_SIGNOFF) --early $(G7500LP_PNR)/2_place.def $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp_early

g7500lp-check-place: g7500lp-place
	python3 scripts/check_floorplan.py $(G7500LP_PNR)/2_place.def --floorplan $(G7500LP_PNR)/1_floorplan.def

g7500lp-signoff: g7500lp-all
	signoff run $(G7500LP_SIGNOFF) $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp

g7500lp-signoff-record: g7500lp-all
	signoff run $(G7500LP_SIGNOFF) --record $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500lp
