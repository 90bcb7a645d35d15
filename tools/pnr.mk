LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/macrame_msch.v
PNR_PLACE_SDC ?= constraints/func.sdc
PNR_SDC ?= constraints/flow.sdc
PNR_SIGNOFF_SDC ?= constraints/func.sdc
PNR_STAGE_SDCS = $(sort $(PNR_SDC) $(PNR_SIGNOFF_SDC))   # the layout SDC sources the sign-off one
PNR_BUMPS ?= flow/bumps.csv
PNR_HOOKS ?= tools/pnr_hooks.tcl
# PNR_SETTINGS names a settings file that flow/config.tcl sources after its own.
PNR_SETTINGS ?=
# PNR_SPARES names a spare plan, which flow/config.tcl sources last, and PNR_SPARE_INPUTS every
# file that the plan reads.
PNR_SPARES ?=
PNR_SPARE_INPUTS ?= $(PNR_SPARES)
PNR_ENV = NETLIST=$(PNR_NETLIST) SIGNOFF_SDC=$(PNR_SIGNOFF_SDC) BUMPS=$(PNR_BUMPS) PNR_DIR=$(PNR_DIR) \
	PNR_HOOKS=$(PNR_HOOKS) $(if $(PNR_SETTINGS),PNR_TRIAL=$(PNR_SETTINGS)) $(if $(PNR_SPARES),SPARE_PLAN=$(PNR_SPARES))
PNR_TIME = /usr/bin/time -f '%e s wall, %M kB peak'

PNR_SETUP = flow/config.tcl flow/setup.tcl $(PNR_SETTINGS) $(PNR_SPARE_INPUTS)
PNR_CORNERS = flow/config.tcl flow/corners.tcl $(PNR_HOOKS) $(PNR_SETTINGS) $(PNR_SPARE_INPUTS)
PNR_FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pin_order.tcl flow/macros.tcl flow/grid.tcl \
	flow/landings.tcl flow/pins.tcl flow/scan_swap.tcl flow/spares.tcl $(PNR_BUMPS)
PNR_PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/spares.tcl
PNR_VIEW_CORNERS = slow fast typical

# CONTENT STAMPS
# The build folder outlives the checkout, whose files get new dates whenever it
# is laid out again. Each stage therefore hangs on a stamp that holds the
# checksums and paths of its inputs and is rewritten only when one of them
# changes.
define pnr_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# $(call pnr_stage,script,log,sdc) runs one stage, keeps its log and run time,
# and shows the log's end on failure.
define pnr_stage
	SDC=$(3) $(PNR_ENV) $(PNR_TIME) -o $(PNR_DIR)/$(2).time $(LAYPNR) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }
	@echo "$(2): $$(cat $(PNR_DIR)/$(2).time)"
endef

.PHONY: floorplan place cts route eco finish gds views pnr ir-bare check-floorplan place-picture final-picture pnr-force
pnr-force:

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
eco: $(PNR_DIR)/5_eco.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds
views: $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_DIR)/views/macrame_msch_$(corner).lib)
pnr: gds views final-picture

# FLOORPLAN AND PLACEMENT
$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) $(PNR_PLACE_SDC) $(PNR_SETUP) $(PNR_FLOORPLAN_SCRIPTS) pnr-force
	$(pnr_stamp)

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.stamp
	$(call pnr_stage,flow/floorplan.tcl,1_floorplan,$(PNR_PLACE_SDC))
	@grep -E '^(floorplan|pins|scan swap|spares):' $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_place.stamp: $(PNR_DIR)/1_floorplan.odb $(PNR_STAGE_SDCS) $(PNR_SETUP) $(PNR_PLACE_SCRIPTS) pnr-force
	$(pnr_stamp)

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v &: $(PNR_DIR)/2_place.stamp
	$(call pnr_stage,flow/place.tcl,2_place,$(PNR_SDC))
	@grep -E '^(worst slack|tns|Design area)' $(PNR_DIR)/2_place.log

# CLOCK TREE, ROUTING, ECO AND FILL
$(PNR_DIR)/3_cts.stamp: $(PNR_DIR)/2_place.odb $(PNR_STAGE_SDCS) $(PNR_CORNERS) flow/cts.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(PNR_DIR)/3_cts.stamp
	$(call pnr_stage,flow/cts.tcl,3_cts,$(PNR_SDC))
	@grep -E '^(cts:|worst slack|tns|Design area)' $(PNR_DIR)/3_cts.log

$(PNR_DIR)/4_route.stamp: $(PNR_DIR)/3_cts.odb $(PNR_STAGE_SDCS) $(PNR_CORNERS) flow/route.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def $(PNR_DIR)/4_route.spef &: $(PNR_DIR)/4_route.stamp
	$(call pnr_stage,flow/route.tcl,4_route,$(PNR_SDC))
	@grep -E '^(groute:|route:|worst slack|tns|Design area)|Number of violations' $(PNR_DIR)/4_route.log | tail -7

$(PNR_DIR)/5_eco.stamp: $(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.spef $(PNR_STAGE_SDCS) $(PNR_CORNERS) flow/eco.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/5_eco.odb $(PNR_DIR)/5_eco.def &: $(PNR_DIR)/5_eco.stamp
	$(call pnr_stage,flow/eco.tcl,5_eco,$(PNR_SDC))
	@grep -E '^eco:' $(PNR_DIR)/5_eco.log

$(PNR_DIR)/final.stamp: $(PNR_DIR)/5_eco.odb $(PNR_STAGE_SDCS) $(PNR_CORNERS) flow/finish.tcl pnr-force
	$(pnr_stamp)

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.spef $(PNR_DIR)/final.v &: $(PNR_DIR)/final.stamp
	$(call pnr_stage,flow/finish.tcl,6_final,$(PNR_SDC))
	@grep -E '^(finish:|worst slack|tns|Design area)|Number of violations' $(PNR_DIR)/6_final.log | tail -8

# HAND-OFF VIEWS
$(PNR_DIR)/final.gds.stamp: $(PNR_DIR)/final.def flow/config.tcl scripts/gds_merge.py pnr-force
	$(pnr_stamp)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.gds.stamp
	python3 scripts/gds_merge.py --config flow/config.tcl $(PNR_DIR)/final.def $@.part > $(PNR_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/final_gds.log; exit 1; }
	mv $@.part $@

$(PNR_DIR)/views.stamp: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_SIGNOFF_SDC) $(PNR_CORNERS) flow/views.tcl pnr-force
	$(pnr_stamp)

# Each corner's view is written in a session of its own.
$(PNR_DIR)/views/macrame_msch_%.lib: $(PNR_DIR)/views.stamp
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(call pnr_stage,flow/views.tcl,views_$*,$(PNR_SIGNOFF_SDC))

# CHECKS AND PICTURES
ir-bare: $(PNR_DIR)/1_floorplan.odb scripts/ir_bare.tcl $(PNR_BUMPS)
	SDC=$(PNR_PLACE_SDC) $(PNR_ENV) $(LAYPNR) -exit scripts/ir_bare.tcl > $(PNR_DIR)/ir_bare.log 2>&1 \
	  || { cat $(PNR_DIR)/ir_bare.rpt 2>/dev/null || tail -20 $(PNR_DIR)/ir_bare.log; exit 1; }
	@cat $(PNR_DIR)/ir_bare.rpt

# The power report comes from the whole sign-off run on this layout.
PNR_POWER_REPORT ?= build/signoff/full/power/instances.tsv

# $(call pnr_ir,name,database,settings) solves the grid of one database with
# the power report and writes name.rpt and the voltage and current files.
define pnr_ir
	IR_NAME=$(1) IR_DB=$(2) $(3) IR_POWER=$(PNR_POWER_REPORT) SDC=$(PNR_SIGNOFF_SDC) $(PNR_ENV) \
	  $(PNR_TIME) -o $(PNR_DIR)/$(1).time $(LAYPNR) -exit scripts/ir_peak.tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { cat $(PNR_DIR)/$(1).rpt 2>/dev/null; grep '^ir_peak' $(PNR_DIR)/$(1).log || tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@cat $(PNR_DIR)/$(1).rpt
	@echo "$(1): $$(cat $(PNR_DIR)/$(1).time)"
endef

.PHONY: ir-peak ir-workload ir-place grid-cost
ir-peak: $(PNR_DIR)/final.odb scripts/ir_peak.tcl $(PNR_BUMPS)
	$(call pnr_ir,ir_peak,$(PNR_DIR)/final.odb,)

# The workload's own power in the sign-off accounting, against 2.4%.
ir-workload: $(PNR_DIR)/final.odb scripts/ir_peak.tcl $(PNR_BUMPS)
	$(call pnr_ir,ir_workload,$(PNR_DIR)/final.odb,IR_POWER_FACTOR=1.0 IR_CASES=a)

# A trial at placement, before the report of its own layout exists.
ir-place: $(PNR_DIR)/2_place.odb scripts/ir_peak.tcl $(PNR_BUMPS)
	$(call pnr_ir,ir_place,$(PNR_DIR)/2_place.odb,IR_UNMATCHED=spread)

# Signal tracks that the grid takes, and the global route of the placement.
grid-cost: $(PNR_DIR)/2_place.odb scripts/grid_cost.tcl
	SDC=$(PNR_PLACE_SDC) $(PNR_ENV) $(LAYPNR) -exit scripts/grid_cost.tcl > $(PNR_DIR)/grid_cost.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/grid_cost.log; exit 1; }
	@grep -E 'GRT-9038' $(PNR_DIR)/grid_cost.log | sed -n '1p;$$p' >> $(PNR_DIR)/grid_cost.rpt
	@grep -E 'GRT-9011|^Total ' $(PNR_DIR)/grid_cost.log >> $(PNR_DIR)/grid_cost.rpt
	@grep -q 'GRT-9011' $(PNR_DIR)/grid_cost.log || { echo "grid_cost: FAIL, no global route result"; exit 1; }
	@cat $(PNR_DIR)/grid_cost.rpt

check-floorplan: $(PNR_DIR)/2_place.def $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_floorplan.py $(PNR_DIR)/2_place.def --floorplan $(PNR_DIR)/1_floorplan.def

place-picture: $(PNR_DIR)/2_place.png $(PNR_DIR)/1_floorplan_grid.png
final-picture: $(PNR_DIR)/final.png

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(PNR_DIR)/2_place_picture.log 2>&1 && test -s $@

$(PNR_DIR)/1_floorplan_grid.png: $(PNR_DIR)/1_floorplan.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_GRID=1 PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(PNR_DIR)/1_floorplan_picture.log 2>&1 && test -s $@

$(PNR_DIR)/final_picture.stamp: $(PNR_DIR)/final.def flow/config.tcl flow/picture.tcl pnr-force
	$(pnr_stamp)

# About 800 pixels across the 198 um die, small enough for the README.
$(PNR_DIR)/final.png: $(PNR_DIR)/final_picture.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.25 PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(PNR_DIR)/final_picture.log 2>&1 && test -s $@

# Worst setup path of each unit and interface, on UNIT_DB with its parasitics.
UNIT_DB ?= $(PNR_DIR)/final.odb
.PHONY: unit-paths
unit-paths: $(UNIT_DB) scripts/unit_paths.tcl
	UNIT_DB=$(UNIT_DB) UNIT_REPORT=$(basename $(UNIT_DB))_units.rpt SDC=$(PNR_SIGNOFF_SDC) $(PNR_ENV) \
	  $(LAYPNR) -exit scripts/unit_paths.tcl > $(basename $(UNIT_DB))_units.log 2>&1 \
	  || { tail -20 $(basename $(UNIT_DB))_units.log; exit 1; }
	@cat $(basename $(UNIT_DB))_units.rpt

# Worst setup slack of every register endpoint of SLACK_DB, with its parasitics
# when they exist and estimated at placement otherwise.
SLACK_DB ?= $(PNR_DIR)/final.odb
.PHONY: endpoint-slack spare-cost
endpoint-slack: $(SLACK_DB) scripts/endpoint_slack.tcl
	SLACK_DB=$(SLACK_DB) SDC=$(PNR_SIGNOFF_SDC) $(PNR_ENV) $(LAYPNR) -exit scripts/endpoint_slack.tcl \
	  > $(basename $(SLACK_DB))_slack.log 2>&1 || { tail -20 $(basename $(SLACK_DB))_slack.log; exit 1; }
	@grep '^endpoint slack:' $(basename $(SLACK_DB))_slack.log

# Where the ECO stage's hold buffers sit: the ends under the margin ahead of the stage (extracted wires of
# 4_route), then each new buffer followed to the ends that it delays, in $(PNR_DIR)/hold_buffers.
.PHONY: hold-buffers
hold-buffers: $(PNR_DIR)/5_eco.odb scripts/hold_buffers.tcl
	HOLD_MODE=endpoints SDC=$(PNR_SDC) $(PNR_ENV) $(LAYPNR) -exit scripts/hold_buffers.tcl \
	  > $(PNR_DIR)/hold_endpoints.log 2>&1 || { tail -20 $(PNR_DIR)/hold_endpoints.log; exit 1; }
	HOLD_MODE=buffers SDC=$(PNR_SDC) $(PNR_ENV) $(LAYPNR) -exit scripts/hold_buffers.tcl \
	  > $(PNR_DIR)/hold_buffers.log 2>&1 || { tail -20 $(PNR_DIR)/hold_buffers.log; exit 1; }
	@cat $(PNR_DIR)/hold_buffers/summary.rpt

# Setup cost of a fix through one spare gate, fitted at the slow corner.
spare-cost: scripts/spare_cost.tcl
	$(LAYPNR) -exit scripts/spare_cost.tcl > $(BUILD)/spare_cost.log 2>&1 || { tail -20 $(BUILD)/spare_cost.log; exit 1; }
	@grep '^spare_cost:' $(BUILD)/spare_cost.log

# Versions by step, for the digests of a tape-out base.
BASE_TOOLS = --tool "synthesis=$$(gatesyn --version | cut -d' ' -f2-)" \
	--tool "layout=$$($(LAYPNR) --version | cut -d' ' -f2-)" \
	--tool "gds merge=klayout $$(python3 -c 'import klayout.db as db; print(db.__version__)')"
