TOP           := macrame_msch
DESIGN_JSON   ?= design.json
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ASAP7_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_DIR     ?= build/synth
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     ?= constraints/func.sdc
SYNTH_SCRIPT  ?= tools/synth.tcl

.PHONY: synth equivalence

synth: $(SYNTH_NETLIST)
	scripts/slvt_share.tcl $< > $(SYNTH_DIR)/reports/slvt_share.txt; status=$$?; \
	  cat $(SYNTH_DIR)/reports/slvt_share.txt; exit $$status

# Slow corner Liberty of three Vt flavours and the SRAM, unpacked at run time outside the repository
$(SYNTH_LIB_DIR)/.unpacked:
	rm -rf $(@D) && mkdir -p $(@D)
	for vt in RVT LVT SLVT; do \
	  for kind in AO INVBUF OA SIMPLE SEQ; do \
	    for lib in $(ASAP7_NLDM)/asap7sc7p5t_$${kind}_$${vt}_SS_nldm_*.lib*; do \
	      case $$lib in \
	        *.gz) gunzip -c $$lib > $(@D)/$$(basename $$lib .gz) ;; \
	        *) cp $$lib $(@D)/ ;; \
	      esac; \
	    done; \
	  done; \
	done
	cp $(ASAP7_NLDM)/fakeregfile_64x64.lib $(@D)/
	touch $@

# Synthesis reruns when the content of its inputs changes, not their dates, because the build folder
# outlives the checkout.
.PHONY: synth-force
synth-force:

# SYNTH_FOR_AREA=1 builds for area; the setting is part of the stamp.
SYNTH_FOR_AREA ?=

$(SYNTH_DIR)/synth.stamp: $(SYNTH_SCRIPT) $(SYNTH_SDC) $(DESIGN_JSON) $(RTL_FILES) synth-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out synth-force,$^) > $@.new
	@echo "SYNTH_FOR_AREA=$(SYNTH_FOR_AREA)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi

# The stage folder guides the equivalence check and must come from the same run as the netlist.
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp $(SYNTH_LIB_DIR)/.unpacked
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	SYNTH_FOR_AREA=$(SYNTH_FOR_AREA) gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_LIB_DIR) $(SYNTH_SDC) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|OUT-0|SDC-0' $(SYNTH_DIR)/synth.log || true

# Equivalence of NETLIST with the RTL. The checker refuses paths through links and inputs in its own folder,
# so it runs in the resolved build folder with its inputs one level down.
NETLIST  ?= $(SYNTH_NETLIST)
EQ_NAME  ?= $(basename $(notdir $(NETLIST)))
EQ_DIR   := $(shell readlink -f build)/eqcheck/$(EQ_NAME)
EQ_LIBS   = $(sort $(realpath $(wildcard $(SYNTH_LIB_DIR)/*.lib)))
EQ_WALL  ?= 3600
EQ_THREADS ?= 8

equivalence: $(NETLIST) $(SYNTH_LIB_DIR)/.unpacked tools/strip_ports.tcl
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	tools/strip_ports.tcl $(NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml
