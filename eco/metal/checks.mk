# MASK REPORT
# Release 2.2 may change only the wiring and cuts that the fix routes. Every other layer of its GDS
# must match release 2.1 shape for shape.
G7500M_CHECK_DIR := $(G7500M_BUILD)/checks
G7500M_GDS       := $(G7500M_PNR)/final.gds
G7500M_MASKS     := M1 M2 M3 M4 V1 V2 V3
G7500M_MASK_REPORT := $(G7500M_PNR)/mask_report.rpt
G7500M_MASK = python3 scripts/mask_report.py $(G7500S_PNR)/final.gds $(1) --may-differ $(G7500M_MASKS) --report $(2)

.PHONY: g7500m-mask-report g7500m-mask-report-case
g7500m-mask-report: g7500m-gds
	$(call G7500M_MASK,$(G7500M_GDS),$(G7500M_MASK_REPORT))

# The 2.1 GDS against itself differs nowhere. A copy with one cell moved by a site differs on the
# base layers under that cell and must fail.
g7500m-mask-report-case:
	mkdir -p $(G7500M_CHECK_DIR)
	$(call G7500M_MASK,$(G7500S_PNR)/final.gds,$(G7500M_CHECK_DIR)/mask_self.rpt) > /dev/null
	grep -q '^Layers compared: [0-9]*, differing: 0$$' $(G7500M_CHECK_DIR)/mask_self.rpt
	python3 tests/cases/gds_cell_moved.py $(G7500S_PNR)/final.gds $(G7500M_CHECK_DIR)/final_cell_moved.gds
	! $(call G7500M_MASK,$(G7500M_CHECK_DIR)/final_cell_moved.gds,$(G7500M_CHECK_DIR)/mask_case.rpt) > /dev/null
	grep 'FAIL' $(G7500M_CHECK_DIR)/mask_case.rpt
	grep -q '^11/0 .* Active drawing .* FAIL$$' $(G7500M_CHECK_DIR)/mask_case.rpt
	grep -q '^7/0 .* Gate drawing .* FAIL$$' $(G7500M_CHECK_DIR)/mask_case.rpt

# SPARE REACH
# Used spares are judged by the rules for a layout that uses spares, and the bad case is that of
# release 2.1. The scan chains of both releases are the same.
G7500M_REACH = python3 scripts/spare_reach.py $(1).def --chains $(G7500M_PNR)/scan_chains.txt --slack $(2) \
	--plan $(G7500S_PLAN) --report $(3)

.PHONY: g7500m-reach g7500m-reach-case g7500m-reach-rules
g7500m-reach: g7500m-layout
	$(MAKE) --no-print-directory endpoint-slack $(G7500M_VARS) $(G7500M_KEEP) SLACK_DB=$(G7500M_PNR)/final.odb
	$(call G7500M_REACH,$(G7500M_PNR)/final,$(G7500M_PNR)/final_slack.tsv,$(G7500M_PNR)/final_reach.rpt)

g7500m-reach-case: g7500m-reach
	python3 tests/cases/spare_region_removed.py $(G7500M_PNR)/final.def $(G7500M_PNR)/final_region_removed.def \
	  --box $(G7500S_CASE_BOX)
	! $(call G7500M_REACH,$(G7500M_PNR)/final_region_removed,$(G7500M_PNR)/final_slack.tsv,$(G7500M_PNR)/final_reach_case.rpt) \
	  > /dev/null
	grep '^FAIL' $(G7500M_PNR)/final_reach_case.rpt
	grep -q '^FAIL complete cluster' $(G7500M_PNR)/final_reach_case.rpt
	grep -q '^FAIL flip-flop clk' $(G7500M_PNR)/final_reach_case.rpt
	grep -q '^FAIL flip-flop cfg_clk' $(G7500M_PNR)/final_reach_case.rpt

# The rules on copies of the 2.1 DEF wired as the fix wires its spares, with one lattice OR2 and
# one NOR2 making the reset polarities. Every bit is served, and the cells that relied on the two
# lattice gates are listed. With one extra left tied, its bit is not served and the report fails.
# The copies have no timing of their own, so they take the slack table of the 2.2 layout, whose registers
# are those of 2.1; the table of 2.1 may be written by 2.1's own checks at the same time.
G7500M_REWIRE := --bits g7500/flow/spare_timing_bits.tcl --resets u_config_reset.u_bypass/Y u_core_reset.u_bypass/Y \
	--gates spare_l16_or2 spare_l16_nor2
G7500M_TIED := spare_trcd_or2_4

g7500m-reach-rules: g7500m-reach
	mkdir -p $(G7500M_CHECK_DIR)
	python3 tests/cases/spare_rewired.py $(G7500S_PNR)/final.def $(G7500M_CHECK_DIR)/rewired.def $(G7500M_REWIRE)
	$(call G7500S_REACH,$(G7500M_CHECK_DIR)/rewired,$(G7500M_PNR)/final_slack.tsv,$(G7500M_CHECK_DIR)/rewired_reach.rpt) \
	  > /dev/null
	sed -n '/^TIMING/,/^Cones/p' $(G7500M_CHECK_DIR)/rewired_reach.rpt
	grep -q '^TIMING: \([0-9]*\) of \1 bits served' $(G7500M_CHECK_DIR)/rewired_reach.rpt
	grep -q '^  gate or2 ' $(G7500M_CHECK_DIR)/rewired_reach.rpt
	python3 tests/cases/spare_rewired.py $(G7500S_PNR)/final.def $(G7500M_CHECK_DIR)/one_tied.def $(G7500M_REWIRE) \
	  --tied $(G7500M_TIED)
	! $(call G7500S_REACH,$(G7500M_CHECK_DIR)/one_tied,$(G7500M_PNR)/final_slack.tsv,$(G7500M_CHECK_DIR)/one_tied_reach.rpt) \
	  > /dev/null
	grep '^FAIL' $(G7500M_CHECK_DIR)/one_tied_reach.rpt
	grep -q '^FAIL TIMING .* not served: $(G7500M_TIED) is tied$$' $(G7500M_CHECK_DIR)/one_tied_reach.rpt
