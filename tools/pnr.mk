LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/macrame_msch.v
PNR_SDC ?= constraints/func.sdc
PNR_BUMPS ?= flow/bumps.csv
PNR_ENV = NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) BUMPS=$(PNR_BUMPS) PNR_DIR=$(PNR_DIR)

PNR_SETUP = flow/config.tcl flow/setup.tcl
PNR_FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/pin_order.tcl flow/macros.tcl flow/grid.tcl \
	flow/landings.tcl flow/pins.tcl flow/scan_swap.tcl $(PNR_BUMPS)
PNR_PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl

.PHONY: floorplan place ir-bare check-floorplan place-picture

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_NETLIST) $(PNR_SDC) $(PNR_SETUP) $(PNR_FLOORPLAN_SCRIPTS)
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(LAYPNR) -exit flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }
	@grep -E '^(floorplan|pins|scan swap):' $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def &: $(PNR_DIR)/1_floorplan.odb $(PNR_SDC) $(PNR_SETUP) $(PNR_PLACE_SCRIPTS)
	$(PNR_ENV) $(LAYPNR) -exit flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/2_place.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(PNR_DIR)/2_place.log

ir-bare: $(PNR_DIR)/1_floorplan.odb scripts/ir_bare.tcl $(PNR_BUMPS)
	$(PNR_ENV) $(LAYPNR) -exit scripts/ir_bare.tcl > $(PNR_DIR)/ir_bare.log 2>&1 \
	  || { cat $(PNR_DIR)/ir_bare.rpt 2>/dev/null || tail -20 $(PNR_DIR)/ir_bare.log; exit 1; }
	@cat $(PNR_DIR)/ir_bare.rpt

check-floorplan: $(PNR_DIR)/2_place.def $(PNR_DIR)/1_floorplan.def
	python3 scripts/check_floorplan.py $(PNR_DIR)/2_place.def --floorplan $(PNR_DIR)/1_floorplan.def

place-picture: $(PNR_DIR)/2_place.png $(PNR_DIR)/1_floorplan_grid.png

$(PNR_DIR)/2_place.png: $(PNR_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(PNR_DIR)/2_place_picture.log 2>&1 && test -s $@

$(PNR_DIR)/1_floorplan_grid.png: $(PNR_DIR)/1_floorplan.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_GRID=1 PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_init flow/picture.tcl \
	  > $(PNR_DIR)/1_floorplan_picture.log 2>&1 && test -s $@
