# RELEASE 2.2 METAL-ONLY CHANGE IN THE ROUTER
# eco/metal/layout.tcl runs four times: it rewires the spares on the routed 2.1 database, routes the new
# branches in a scratch session from the DEF with every other net held, brings the spliced DEF back
# into a database, and writes the final files. Python scripts plan the change, prune the removed
# branches and splice the new ones between the sessions. One stamp holds the checksums of every input.

METAL_ENV = SDC=g7500/constraints/flow.sdc SIGNOFF_SDC=$(G7500_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	PNR_TRIAL=$(G7500_SETTINGS) METAL_DIR=$(G7500M_PNR) METAL_BASE_DIR=$(METAL_BASE)
METAL_BASE ?= $(G7500S_PNR)
METAL_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
METAL_CELL_LEFS = $(foreach vt,R L SL,$(METAL_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_INPUTS = $(addprefix $(METAL_BASE)/,final.odb final.def final.v final.gds final.spef) g7500/base_2.1.csv \
	g7500/flow/spare_timing_bits.tcl eco/metal/layout.tcl eco/metal/plan.py eco/metal/splice.py eco/metal/wires.py \
	flow/config.tcl flow/corners.tcl $(PNR_HOOKS) $(G7500_SETTINGS) g7500/constraints/flow.sdc $(G7500_SDC)

# $(call metal_step,name) runs one session of eco/metal/layout.tcl and keeps its log.
define metal_step
	METAL_STEP=$(1) $(METAL_ENV) $(PNR_TIME) -o $(G7500M_PNR)/$(1).time $(LAYPNR) -exit eco/metal/layout.tcl \
	  > $(G7500M_PNR)/$(1).log 2>&1 || { grep -E '^(metal|base_digest)' $(G7500M_PNR)/$(1).log; tail -5 $(G7500M_PNR)/$(1).log; exit 1; }
	@echo "metal $(1): $$(cat $(G7500M_PNR)/$(1).time)"
endef

# A sub-make that gives the layout rules this folder as PNR_DIR only reads the files made here.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(G7500M_PNR)))
$(G7500M_PNR)/final.stamp: $(METAL_INPUTS) pnr-force
	$(pnr_stamp)

$(G7500M_PNR)/final.odb $(G7500M_PNR)/final.def $(G7500M_PNR)/final.spef $(G7500M_PNR)/final.v &: $(G7500M_PNR)/final.stamp
	python3 eco/metal/plan.py --netlist $(METAL_BASE)/final.v --def $(METAL_BASE)/final.def \
	  --bits g7500/flow/spare_timing_bits.tcl --tech-lef $(METAL_LEF_DIR)/asap7_tech_1x_201209.lef \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(G7500M_PNR)/plan.json
	$(call metal_step,edit)
	@grep -E '^(metal|base_digest)' $(G7500M_PNR)/edit.log
	python3 eco/metal/splice.py prepare --base $(METAL_BASE)/final.def --edited $(G7500M_PNR)/edited.def \
	  --plan $(G7500M_PNR)/plan.json --tech-lef $(METAL_LEF_DIR)/asap7_tech_1x_201209.lef --cell-lef $(METAL_CELL_LEFS) \
	  --pruned $(G7500M_PNR)/pruned.def --jobs $(G7500M_PNR)/branches.json --report $(G7500M_PNR)/prune.rpt \
	  | grep -v '^whole'
	$(call metal_step,route)
	@grep -E '^metal:|Number of violations' $(G7500M_PNR)/route.log | tail -2
	python3 eco/metal/splice.py splice --pruned $(G7500M_PNR)/pruned.def --branches $(G7500M_PNR)/branches.def \
	  --jobs $(G7500M_PNR)/branches.json --out $(G7500M_PNR)/spliced.def --report $(G7500M_PNR)/splice.rpt
	$(call metal_step,import)
	$(call metal_step,finish)
	@grep -E '^metal' $(G7500M_PNR)/finish.log
endif

# The bad case: a copy of the 2.1 layout whose DEF has one cell moved must stop the stage at its start.
G7500M_BASE_CASE = $(G7500M_BUILD)/base_case
.PHONY: g7500m-base-case
g7500m-base-case: g7500m-plan-inputs
	rm -rf $(G7500M_BASE_CASE) && mkdir -p $(G7500M_BASE_CASE)/pnr
	for file in final.odb final.v final.gds final.spef; do ln -s $(abspath $(G7500S_PNR))/$$file $(G7500M_BASE_CASE)/$$file; done
	python3 tests/cases/def_cell_moved.py $(G7500S_PNR)/final.def $(G7500M_BASE_CASE)/final.def
	cp $(G7500M_PNR)/plan.json $(G7500M_PNR)/plan.tcl $(G7500M_BASE_CASE)/pnr/
	! METAL_STEP=edit $(METAL_ENV) METAL_DIR=$(G7500M_BASE_CASE)/pnr METAL_BASE_DIR=$(G7500M_BASE_CASE) \
	  $(LAYPNR) -exit eco/metal/layout.tcl > $(G7500M_BASE_CASE)/edit.log 2>&1
	grep -E '^(FAIL|base_digest)|metal: the 2.1 layout' $(G7500M_BASE_CASE)/edit.log
	grep -q 'metal: the 2.1 layout does not match' $(G7500M_BASE_CASE)/edit.log
	test ! -e $(G7500M_BASE_CASE)/pnr/edited.def

.PHONY: g7500m-plan-inputs
g7500m-plan-inputs: g7500m-layout
