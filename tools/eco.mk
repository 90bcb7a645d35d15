# RELEASE 1.1 LAYOUT ECO IN THE ROUTER
# The ECO stage starts from the 1.0 final database and writes its own final
# database, netlist and parasitics under ECO_PNR. Stamps hold input checksums,
# as in tools/pnr.mk.

ECO_PNR        ?= build/eco/pnr
ECO_PATCH_DIR  ?= build/eco/patch
ECO_START      := $(PNR_DIR)/final.odb
ECO_PNR_ENV = ECO_START_DB=$(ECO_START) ECO_START_SPEF=$(PNR_DIR)/final.spef ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl \
	ECO_CHAINS=$(PNR_DIR)/scan_chains.txt NETLIST=$(PNR_NETLIST) SIGNOFF_SDC=$(PNR_SIGNOFF_SDC) BUMPS=$(PNR_BUMPS) \
	PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: eco-layout eco-gds eco-views pnr-force

$(ECO_PNR)/final.stamp: $(ECO_START) $(PNR_DIR)/final.spef $(PNR_DIR)/scan_chains.txt $(ECO_PATCH_DIR)/patch.tcl \
  $(PNR_STAGE_SDCS) $(PNR_CORNERS) eco/layout.tcl pnr-force
	$(pnr_stamp)

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.spef $(ECO_PNR)/final.v $(ECO_PNR)/scan_chains.txt &: \
  $(ECO_PNR)/final.stamp
	SDC=$(PNR_SDC) $(ECO_PNR_ENV) $(PNR_TIME) -o $(ECO_PNR)/eco.time $(LAYPNR) -exit eco/layout.tcl \
	  > $(ECO_PNR)/eco.log 2>&1 || { tail -20 $(ECO_PNR)/eco.log; exit 1; }
	@echo "eco layout: $$(cat $(ECO_PNR)/eco.time)"
	@grep -E '^eco:' $(ECO_PNR)/eco.log

eco-layout: $(ECO_PNR)/final.odb

$(ECO_PNR)/final.gds.stamp: $(ECO_PNR)/final.def flow/config.tcl scripts/gds_merge.py pnr-force
	$(pnr_stamp)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.gds.stamp
	python3 scripts/gds_merge.py --config flow/config.tcl $(ECO_PNR)/final.def $@.part > $(ECO_PNR)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/final_gds.log; exit 1; }
	mv $@.part $@

eco-gds: $(ECO_PNR)/final.gds

$(ECO_PNR)/views.stamp: $(ECO_PNR)/final.odb $(ECO_PNR)/final.spef $(PNR_SIGNOFF_SDC) $(PNR_CORNERS) flow/views.tcl pnr-force
	$(pnr_stamp)

$(ECO_PNR)/views/macrame_msch_%.lib: $(ECO_PNR)/views.stamp
	@mkdir -p $(@D)
	VIEW_CORNER=$* SDC=$(PNR_SIGNOFF_SDC) NETLIST=$(PNR_NETLIST) SIGNOFF_SDC=$(PNR_SIGNOFF_SDC) BUMPS=$(PNR_BUMPS) \
	  PNR_DIR=$(ECO_PNR) PNR_HOOKS=$(PNR_HOOKS) $(LAYPNR) -exit flow/views.tcl > $(ECO_PNR)/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/views_$*.log; exit 1; }

eco-views: $(foreach corner,$(PNR_VIEW_CORNERS),$(ECO_PNR)/views/macrame_msch_$(corner).lib)
