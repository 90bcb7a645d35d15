# RELEASE 2.2, TIMING RESET VALUES OF A LPDDR5X-7500 PART IN METAL ONLY
# The grade's RTL and the locked bench stay as they are. Release 2.2's RTL is a patched copy of
# g7500/rtl, and its bench a copy of the locked bench patched with eco/tb.patch and then
# eco/metal/tb.patch, both under $(G7500M_SRC) and renewed only when a source or patch changes.
# The layout is the routed 2.1 database with spares rewired by eco/metal/layout.tcl.

G7500M_BUILD   := $(BUILD)/g7500m
G7500M_SRC     := $(G7500M_BUILD)/src
G7500M_JSON    := eco/metal/design.json
G7500M_SIGNOFF := signoff/$(DESIGN)_7500_metal.toml
G7500M_PNR     := $(G7500M_BUILD)/pnr

.PHONY: g7500m-source g7500m-source-force g7500m-synth g7500m-function
g7500m-source-force:

$(G7500M_SRC)/rtl.stamp: $(wildcard g7500/rtl/*.sv) eco/metal/rtl.patch g7500m-source-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out g7500m-source-force,$^) > $@.new
	@if cmp -s $@.new $@ && test -d $(G7500M_SRC)/rtl; then rm $@.new; else \
	  rm -rf $(G7500M_SRC)/rtl && cp -r g7500/rtl $(G7500M_SRC)/rtl && patch -s -p1 -d $(G7500M_SRC) < eco/metal/rtl.patch \
	  && mv $@.new $@ && echo "g7500m: RTL patched"; fi

$(G7500M_SRC)/tb.stamp: $(wildcard tb/*) eco/tb.patch eco/metal/tb.patch g7500m-source-force
	@mkdir -p $(@D)
	@sha256sum $(filter-out g7500m-source-force,$^) > $@.new
	@if cmp -s $@.new $@ && test -d $(G7500M_SRC)/tb; then rm $@.new; else \
	  rm -rf $(G7500M_SRC)/tb && cp -r tb $(G7500M_SRC)/tb && patch -s -p1 -d $(G7500M_SRC) < eco/tb.patch \
	  && patch -s -p1 -d $(G7500M_SRC) < eco/metal/tb.patch && mv $@.new $@ && echo "g7500m: testbench patched"; fi

g7500m-source: $(G7500M_SRC)/rtl.stamp $(G7500M_SRC)/tb.stamp

# The patched RTL synthesized once, at the grade's clocks: the netlist that equiv compares with, and
# the next-state function of each changed bit.
g7500m-synth: $(G7500M_SRC)/rtl.stamp
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G7500M_BUILD)/synth DESIGN_JSON=$(G7500M_JSON) SYNTH_SDC=$(G7500_SDC)

# The 2.2 bench as the sign-off command runs it, for CI.
g7500m-function: g7500m-source
	signoff run $(G7500M_SIGNOFF) --only lock,design,bench $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500m_function

# LAYOUT
# The stage starts from the 2.1 layout, built by its own rules and checked against its pinned digests.
G7500M_KEEP = $(foreach file,final.odb final.def final.spef final.v scan_chains.txt 1_floorplan.def,-o $(G7500M_PNR)/$(file))
G7500M_VARS = $(G7500S_VARS) PNR_DIR=$(G7500M_PNR)

.PHONY: g7500m-layout g7500m-gds g7500m-views g7500m-picture g7500m-metal-picture g7500m-all
g7500m-layout: g7500s-pnr g7500m-synth
	$(MAKE) --no-print-directory g7500s-base-check
	$(MAKE) --no-print-directory $(G7500M_PNR)/final.odb
	for file in scan_chains.txt 1_floorplan.def; do \
	  cmp -s $(G7500S_PNR)/$$file $(G7500M_PNR)/$$file || cp $(G7500S_PNR)/$$file $(G7500M_PNR)/$$file; done

g7500m-gds: g7500m-layout
	$(MAKE) --no-print-directory gds $(G7500M_VARS) $(G7500M_KEEP)

g7500m-views: g7500m-layout
	$(MAKE) --no-print-directory views $(G7500M_VARS) $(G7500M_KEEP)

g7500m-picture: g7500m-layout
	$(MAKE) --no-print-directory final-picture $(G7500M_VARS) $(G7500M_KEEP)

# The used spares and the added and removed wiring over the TIMING registers.
g7500m-metal-picture: $(G7500M_PNR)/metal.png

$(G7500M_PNR)/metal.png: $(G7500M_PNR)/final.def $(G7500S_PNR)/final.def scripts/metal_picture.py eco/metal/wires.py
	/usr/bin/python3 scripts/metal_picture.py --start $(G7500S_PNR)/final.def --final $(G7500M_PNR)/final.def \
	  --tech-lef $(METAL_LEF_DIR)/asap7_tech_1x_201209.lef --cell-lef $(METAL_CELL_LEFS) --output $@

g7500m-all: g7500m-source g7500m-gds g7500m-views g7500m-picture g7500m-metal-picture

include tools/metal.mk

# OWN CHECKS OF RELEASE 2.2
# Every own check of release 2.1 runs on the 2.2 layout through the grade's rules, given its folders by
# G7500_RELEASE=2.2 (see the Makefile), then the checks of the metal change itself.
G7500M_GRADE_CHECKS := g7500-slvt-final g7500-check-floorplan g7500-check-dropin g7500-check-dropin-case g7500-check-grid \
	g7500-check-grid-case g7500-ir-peak g7500-ir-peak-case g7500-scan-shift g7500-check-views g7500-clock-report
G7500M_CHECKS := g7500m-slvt g7500m-xcheck g7500m-wiring g7500m-wiring-case g7500m-reach g7500m-reach-case g7500m-reach-rules \
	g7500m-mask-report g7500m-mask-report-case \
	g7500m-base-case g7500m-rtl-proof g7500m-rtl-proof-write-case g7500m-rtl-proof-ctrl-case g7500m-mutant-reset
.PHONY: g7500m-own-checks g7500m-slvt g7500m-xcheck g7500m-signoff g7500m-signoff-record g7500m-handoff

g7500m-own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k $(G7500M_GRADE_CHECKS) G7500_RELEASE=2.2 || status=1; \
	$(MAKE) --no-print-directory -k $(G7500M_CHECKS) || status=1; \
	exit $$status

g7500m-slvt: g7500m-synth
	scripts/slvt_share.tcl $(G7500M_BUILD)/synth/$(DESIGN).v

g7500m-xcheck: g7500m-source
	$(MAKE) --no-print-directory -f tools/checks.mk xcheck DESIGN_JSON=$(G7500M_JSON) XCHECK_DIR=$(BUILD)/checks/g7500m_xcheck

# Net by net against the 2.1 layout: only nets whose connections changed change their routing, a net that
# only gains connections keeps every path, and every added or removed path lies on M1 to M4. The bad case
# takes one path out of a net that the change does not touch.
G7500M_WIRING = python3 scripts/metal_wiring.py --start $(G7500S_PNR)/final.def --report $(G7500M_PNR)/$(1).rpt --final
.PHONY: g7500m-wiring g7500m-wiring-case
g7500m-wiring: g7500m-layout
	$(call G7500M_WIRING,wiring) $(G7500M_PNR)/final.def

g7500m-wiring-case: g7500m-layout
	python3 tests/cases/def_path_removed.py $(G7500M_PNR)/final.def $(G7500M_BUILD)/final_path_removed.def net12290
	! $(call G7500M_WIRING,wiring_case) $(G7500M_BUILD)/final_path_removed.def > /dev/null
	grep '^FAIL\|^metal_wiring' $(G7500M_PNR)/wiring_case.rpt
	test $$(grep -c '^FAIL' $(G7500M_PNR)/wiring_case.rpt) -eq 1
	grep -q '^FAIL net net12290 lost 1 paths but no connection' $(G7500M_PNR)/wiring_case.rpt

# SIGN-OFF AND HAND-OFF
g7500m-signoff: g7500m-all
	signoff run $(G7500M_SIGNOFF) $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500m
	$(MAKE) --no-print-directory g7500m-own-checks

g7500m-signoff-record: g7500m-all
	signoff run $(G7500M_SIGNOFF) --record $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g7500m

# The views, the digests of the DEF, netlist and GDS, and the masks that differ from release 2.1.
G7500M_HANDOFF = $(HANDOFF_DIR)/2.2
g7500m-handoff: g7500m-all g7500m-mask-report
	$(MAKE) --no-print-directory g7500-check-views g7500-ir-map g7500-bump-grid G7500_RELEASE=2.2
	python3 scripts/handoff.py --out $(G7500M_HANDOFF) \
	  $(filter-out $(DESIGN).v=% $(DESIGN).spef=%,$(call handoff_items,$(G7500M_PNR),$(BUILD)/views_check_g7500m,$(G7500_SDC))) \
	  $(DESIGN).v=$(G7500M_PNR)/final.v,finish,$(G7500M_PNR)/finish.log \
	  $(DESIGN).spef=$(G7500M_PNR)/final.spef,finish,$(G7500M_PNR)/finish.log \
	  $(DESIGN).def=$(G7500M_PNR)/final.def,finish,$(G7500M_PNR)/finish.log \
	  masks.txt=$(G7500M_PNR)/mask_report.rpt,mask-report,-
	python3 scripts/base_digest.py write $(G7500M_HANDOFF)/digests.csv --file $(DESIGN).def=$(G7500M_PNR)/final.def \
	  --file $(DESIGN).v=$(G7500M_PNR)/final.v --file $(DESIGN).gds=$(G7500M_PNR)/final.gds $(BASE_TOOLS)
	cat $(G7500M_HANDOFF)/manifest.csv $(G7500M_HANDOFF)/digests.csv
include eco/metal/tests.mk
include eco/metal/proof.mk

include eco/metal/checks.mk
