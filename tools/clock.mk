# CLOCK REPORT
# make clock-report reads CLOCK_DB with CLOCK_SPEF in laypnr and writes
# clock_report.txt into CLOCK_OUT. The default is the layout of build/pnr.
LAYPNR     ?= laypnr
PNR_DIR    ?= build/pnr
CLOCK_DB   ?= $(PNR_DIR)/final.odb
CLOCK_SPEF ?= $(patsubst %.odb,%.spef,$(CLOCK_DB))
CLOCK_SDC  ?= constraints/func.sdc
CLOCK_OUT  ?= build/clock_report

.PHONY: clock-report clock-report-case

clock-report: $(CLOCK_DB) $(CLOCK_SPEF) $(CLOCK_SDC) scripts/clock_report.tcl
	rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	start=$$(date +%s); \
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT=$(CLOCK_OUT) SDC=$(CLOCK_SDC) PNR_DIR=$(PNR_DIR) \
	  $(LAYPNR) -exit scripts/clock_report.tcl > $(CLOCK_OUT)/clock_report.log 2>&1; status=$$?; \
	echo "laypnr exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep '^clock report' $(CLOCK_OUT)/clock_report.log; \
	if test -s $(CLOCK_OUT)/clock_report.txt; then cat $(CLOCK_OUT)/clock_report.txt; \
	else tail -20 $(CLOCK_OUT)/clock_report.log; fi; \
	test $$status -eq 0 && grep -q '^CLOCK PASS' $(CLOCK_OUT)/clock_report.txt

# The bad case swaps the buffer below the clk root buffer for HB1xp67 in a copy
# of the database. It passes only when the report misses the trunk slew of
# that buffer's net at the slow corner and shows no miss of cfg_clk or scan_en.
CLOCK_CASE_DIR ?= build/checks/clock_case

clock-report-case: $(CLOCK_DB) $(CLOCK_SPEF) tests/cases/clock_trunk_downsized.tcl
	rm -rf $(CLOCK_CASE_DIR) && mkdir -p $(CLOCK_CASE_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_CASE_DB=$(CLOCK_CASE_DIR)/downsized.odb CLOCK_CASE_NOTE=$(CLOCK_CASE_DIR)/downsized.txt \
	  $(LAYPNR) -exit tests/cases/clock_trunk_downsized.tcl > $(CLOCK_CASE_DIR)/downsize.log 2>&1 \
	  || { tail -20 $(CLOCK_CASE_DIR)/downsize.log; exit 1; }
	! $(MAKE) --no-print-directory -f tools/clock.mk clock-report CLOCK_DB=$(CLOCK_CASE_DIR)/downsized.odb \
	  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_OUT=$(CLOCK_CASE_DIR)/report PNR_DIR=$(PNR_DIR) \
	  > $(CLOCK_CASE_DIR)/report.log 2>&1
	grep '^MISS' $(CLOCK_CASE_DIR)/report/clock_report.txt
	net=$$(cut -d' ' -f4 $(CLOCK_CASE_DIR)/downsized.txt); \
	  grep -q "^MISS slow: clock trunk slew .* on $$net$$" $(CLOCK_CASE_DIR)/report/clock_report.txt
	! grep -q '^MISS.*\(cfg_clk\|scan_en\)' $(CLOCK_CASE_DIR)/report/clock_report.txt
	rm -f $(CLOCK_CASE_DIR)/downsized.odb
