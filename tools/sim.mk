# TESTBENCH IN POPPY
# make sim runs every test of the bench; make sim TEST=idle SEED=3 runs one.

DESIGN_JSON ?= design.json
SIM_TESTS ?= workload rowhit idle core_reset cfg_reset init_phyupd urgency ordering protocol refresh config urgent_ports
# SIM_TOP and SIM_EXTRA run the bench under a wrapper, such as the power-up wrapper of tests/powerup.
SIM_TOP    ?= msch_tb
SIM_EXTRA  ?=
SIM_PERIOD ?= 1.25
TEST      ?= $(SIM_TESTS)
SEED      ?= 1
SIM_DIR   ?= build/tb/sim
SIM_INC   ?= tb
SIM_CELLS := $(addprefix -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
               asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SIM_FILES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: sim

sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_CELLS) models/fakeregfile_64x64.sv $(SIM_FILES) $(SIM_EXTRA) > $(SIM_DIR)/files.f
	failed=""; \
	for test in $(TEST); do \
	  poppy sim -f $(SIM_DIR)/files.f +incdir+$(SIM_INC) --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SEED) \
	    --cache $(SIM_DIR)/cache --build-threads 4 +test=$$test +seed=$(SEED) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$test.log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$test.log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test (see $(SIM_DIR)/$$test.log)"; failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed"
