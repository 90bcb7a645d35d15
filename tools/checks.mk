# SCAN SHIFT AND X CHECKS IN POPPY
# make scan-shift simulates the chains of SCAN_DB, or of SCAN_NETLIST where one is given.

DESIGN_JSON ?= design.json
CHECKS_DIR  := build/checks
ASAP7_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POPPY_RUN   := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps

.PHONY: scan-shift scan-shift-case xcheck xcheck-case

# SCAN SHIFT
SCAN_DB      ?= build/pnr/2_place.odb
SCAN_NETLIST ?=
SCAN_CHAINS  ?= build/pnr/scan_chains.txt
SCAN_PATCH   ?=
SCAN_DIR     ?= $(CHECKS_DIR)/scan
SCAN_CELLS   := $(SCAN_DIR)/cells

# The kit models only the RVT cells, so LVT and SLVT instances are renamed to
# their RVT twins in a copy of the netlist. The copied sequential models get a
# 20 ps clock-to-Q. Without specify, QN would change in the clock's own time
# step, and a flop behind a clock gate or buffer could take the new bit,
# depending on event order.
scan-shift:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_CELLS)
	test -s $(SCAN_CHAINS) || { echo "SCAN FAIL: no chain file $(SCAN_CHAINS)"; exit 1; }
ifeq ($(SCAN_NETLIST),)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/stitched.v laypnr -exit scripts/write_scan_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
else
	cp $(SCAN_NETLIST) $(SCAN_DIR)/stitched.v
endif
	sed -E 's/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /' $(SCAN_DIR)/stitched.v $(if $(SCAN_PATCH),| sed -f $(SCAN_PATCH)) \
	  > $(SCAN_DIR)/stitched_rvt.v
	for model in $(ASAP7_CELLS)/asap7sc7p5t_*_RVT_*.v $(ASAP7_CELLS)/empty.v; do \
	  sed -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' \
	      -e 's/buf (Q, int_fwire_IQ);/buf #0.02 (Q, int_fwire_IQ);/' $$model > $(SCAN_CELLS)/$$(basename $$model); \
	done
	printf -- '-v %s\n' $(SCAN_CELLS)/*.v > $(SCAN_DIR)/files.f
	printf '%s\n' models/fakeregfile_64x64.sv $(SCAN_DIR)/stitched_rvt.v tests/scan/scan_shift_tb.sv >> $(SCAN_DIR)/files.f
	start=$$(date +%s); \
	$(POPPY_RUN) -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify --cache $(CHECKS_DIR)/cache \
	  +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^SCAN (CHAIN|MISMATCH|PASS|FAIL)|FATAL|Error|error:' $(SCAN_DIR)/sim.log | head -60; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/sim.log

# The bad case swaps the heads of chains 0 and 1 in a copy of the netlist.
# It passes only when the check reports a mismatch on exactly those chains.
scan-shift-case:
	! $(MAKE) --no-print-directory -f tools/checks.mk scan-shift SCAN_PATCH=tests/cases/scan_si_swap.sed \
	  SCAN_DIR=$(CHECKS_DIR)/scan_case
	grep -q '^SCAN MISMATCH chain [01] ' $(CHECKS_DIR)/scan_case/sim.log
	! grep -q '^SCAN MISMATCH chain \([2-9]\|1[0-5]\) ' $(CHECKS_DIR)/scan_case/sim.log

# X CHECK
# The RTL instantiates the kit clock gate and the reset bypass cells, so their models come from the kit.
XCHECK_DIR   ?= $(CHECKS_DIR)/xcheck
XCHECK_ARGS  ?=
XCHECK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' -v $(ASAP7_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(ASAP7_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  -v $(ASAP7_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v models/fakeregfile_64x64.sv $(XCHECK_FILES) \
	  tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	start=$$(date +%s); \
	$(POPPY_RUN) -f $(XCHECK_DIR)/files.f --top xcheck_tb --cache $(CHECKS_DIR)/cache $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^XCHECK|FATAL|Error|error:' $(XCHECK_DIR)/sim.log | head -30; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log && ! grep -q 'XCHECK FAIL' $(XCHECK_DIR)/sim.log

# The bad case never asserts either reset and passes only when an output is reported unknown.
xcheck-case:
	! $(MAKE) --no-print-directory -f tools/checks.mk xcheck XCHECK_ARGS=+skip_reset XCHECK_DIR=$(CHECKS_DIR)/xcheck_case
	grep -q '^XCHECK UNKNOWN' $(CHECKS_DIR)/xcheck_case/sim.log

# VIEWS AS THE PARENT READS THEM
# Each corner gets a flat session of the routed layout and a session of the
# abstract and the timing model under a wrapper, then the script judges both.
VIEWS_DIR       ?= $(PNR_DIR)/views
VIEWS_LEF       ?= $(VIEWS_DIR)/macrame_msch.lef
VIEWS_LIB_DIR   ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_CORNERS   := slow fast typical
VIEWS_CLK_PERIOD ?= 1250
VIEWS_CFG_PERIOD ?= 2500

.PHONY: check-views check-views-case

check-views: $(VIEWS_LEF) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIB_DIR)/macrame_msch_$(corner).lib) \
  $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_DIR)/final.def $(PNR_BUMPS)
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/check_views.py wrapper $(VIEWS_LEF) $(VIEWS_CHECK_DIR)/wrapper.v
	for corner in $(VIEWS_CORNERS); do \
	  VIEW_CORNER=$$corner VIEWS_FIGURES=$(VIEWS_CHECK_DIR)/flat_$$corner.tsv SDC=$(PNR_SIGNOFF_SDC) $(PNR_ENV) \
	    $(LAYPNR) -exit scripts/views_flat.tcl > $(VIEWS_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK_DIR)/flat_$$corner.log; exit 1; }; \
	  VIEW_CORNER=$$corner VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB=$(VIEWS_LIB_DIR)/macrame_msch_$$corner.lib \
	    VIEWS_CLK_PERIOD=$(VIEWS_CLK_PERIOD) VIEWS_CFG_PERIOD=$(VIEWS_CFG_PERIOD) \
	    VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(PNR_ENV) \
	    $(LAYPNR) -exit scripts/views_read.tcl > $(VIEWS_CHECK_DIR)/model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK_DIR)/model_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py judge --check-dir $(VIEWS_CHECK_DIR) --def $(PNR_DIR)/final.def \
	  --bumps $(PNR_BUMPS) --corners $(VIEWS_CORNERS) --period clk=$(VIEWS_CLK_PERIOD) --period cfg_clk=$(VIEWS_CFG_PERIOD)

# The bad case moves dfi_cs[0] to the north edge and cuts the setup arc of
# noc_disp_req_valid from the slow model. It passes only when the check
# reports exactly those two misses.
VIEWS_CASE_DIR := $(CHECKS_DIR)/views_case

check-views-case: $(VIEWS_LEF)
	rm -rf $(VIEWS_CASE_DIR) && mkdir -p $(VIEWS_CASE_DIR)
	python3 tests/cases/views_broken.py $(VIEWS_DIR) $(VIEWS_CASE_DIR)/views
	! $(MAKE) --no-print-directory check-views VIEWS_DIR=$(VIEWS_CASE_DIR)/views VIEWS_CHECK_DIR=$(VIEWS_CASE_DIR)/check \
	  > $(VIEWS_CASE_DIR)/check.log 2>&1
	grep '^MISS' $(VIEWS_CASE_DIR)/check/report.txt
	grep -q '^MISS pin dfi_cs\[0\] lies on north edge' $(VIEWS_CASE_DIR)/check/report.txt
	grep -q '^MISS slow: noc_disp_req_valid has no setup check or path in the model' $(VIEWS_CASE_DIR)/check/report.txt
	test $$(grep -c '^MISS' $(VIEWS_CASE_DIR)/check/report.txt) -eq 2
