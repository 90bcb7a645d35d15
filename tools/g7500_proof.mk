# RELEASE 2.0 RTL AGAINST RELEASE 1.1
# Each module of the grade is proven equal to the same module of the patched 1.1 copy, and the whole top
# once more, flat, in a target of its own. A lockstep simulation of both RTLs is the second check.

G7500_SOURCES  := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G7500_JSON)"))["files"]))'))
G7500_PACKAGES := $(basename $(notdir $(shell grep -l '^package ' $(addprefix g7500/rtl/,$(G7500_SOURCES)))))
G7500_MODULES  := $(filter-out $(G7500_PACKAGES),$(basename $(G7500_SOURCES)))

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so the proof runs in the resolved
# build folder with its inputs one level down.
G7500_PROOF          := $(shell readlink -f $(BUILD))/g7500/proof
G7500_PROOF_RTL      ?= g7500/rtl
G7500_PROOF_OUT      ?= $(G7500_PROOF)
G7500_PROOF_LIBS     := $(G7500_PROOF)/lib
G7500_PROOF_THREADS  ?= 4
G7500_PROOF_WALL     ?= 900
G7500_PROOF_TOP_WALL ?= 600
G7500_UNPROVEN       := g7500/unproven.txt
G7500_BAD_CASE       := tests/cases/g7500_bad_fifo_room.diff

# The wrappers of kit cells and of the SRAM stay open inside their parents, so that gated clocks and
# synchronized resets are seen there. Every other module below the one under proof is a black box,
# compared at its pins.
G7500_PROOF_OPEN  := msch_clock_gate msch_sram_2p msch_reset_sync
G7500_PROOF_BOXES := $(filter-out $(G7500_PROOF_OPEN),$(G7500_MODULES))

G7500_PROVE = PROOF_SOURCES="$(G7500_SOURCES)" PROOF_RELEASE_DIR=$(abspath $(ECO_SRC)/rtl) \
	PROOF_GRADE_DIR=$(abspath $(G7500_PROOF_RTL)) PROOF_LIB_DIR=$(G7500_PROOF_LIBS) \
	PROOF_THREADS=$(G7500_PROOF_THREADS) tools/g7500_prove.sh

.PHONY: g7500-rtl-equivalence g7500-rtl-equivalence-top g7500-rtl-equivalence-case g7500-lockstep \
	g7500-lockstep-case g7500-lockstep-verilator

# Slow corner RVT Liberty and the SRAM view. The RTL instantiates RVT cells alone, and the netlist that
# synthesis writes here serves the proof only.
$(G7500_PROOF_LIBS)/.unpacked:
	rm -rf $(@D) && mkdir -p $(@D)
	for lib in $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(ASAP7_NLDM)/asap7sc7p5t_$(kind)_RVT_SS_nldm_[0-9]*.lib*); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(@D)/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(@D)/ ;; \
	  esac; \
	done
	cp $(ASAP7_NLDM)/fakeregfile_64x64.lib $(@D)/
	touch $@

# The summary holds the module lines and, once its target has run, the line of the flat top.
define g7500_summary
	cat $(G7500_PROOF_OUT)/results.tsv $(G7500_PROOF_OUT)/top/result.txt 2>/dev/null \
	  | { printf 'module\tresult\tseconds\tsource\tnote\n'; cat; } | column -t -s "$$(printf '\t')" \
	  > $(G7500_PROOF_OUT)/summary.txt
endef

# A module fails the target when it is not equivalent, or when it is unproven and not listed with its
# reason in $(G7500_UNPROVEN). A package holds no logic of its own and is read by every module proof.
g7500-rtl-equivalence: eco-source $(G7500_PROOF_LIBS)/.unpacked
	rm -rf $(G7500_PROOF_OUT)/modules $(G7500_PROOF_OUT)/top
	rm -f $(G7500_PROOF_OUT)/summary.txt $(G7500_PROOF_OUT)/results.tsv
	mkdir -p $(G7500_PROOF_OUT)/modules
	for module in $(G7500_MODULES); do \
	  PROOF_BOXES="$(G7500_PROOF_BOXES)" PROOF_RESET_CYCLES="1 4" PROOF_WALL=$(G7500_PROOF_WALL) $(G7500_PROVE) \
	    $$module $(G7500_PROOF_OUT)/modules/$$module; \
	  cut -f1-3 $(G7500_PROOF_OUT)/modules/$$module/result.txt; \
	done
	for package in $(G7500_PACKAGES); do \
	  mkdir -p $(G7500_PROOF_OUT)/modules/$$package; \
	  if cmp -s $(ECO_SRC)/rtl/$$package.sv $(G7500_PROOF_RTL)/$$package.sv; then \
	    printf '%s\tidentical file\t0\tidentical\tpackage\n' $$package; \
	  else \
	    printf '%s\tEQUIVALENT\t0\tchanged\tpackage, read by every module proof\n' $$package; \
	  fi > $(G7500_PROOF_OUT)/modules/$$package/result.txt; \
	done
	cat $(foreach module,$(basename $(G7500_SOURCES)),$(G7500_PROOF_OUT)/modules/$(module)/result.txt) \
	  > $(G7500_PROOF_OUT)/results.tsv
	$(g7500_summary)
	cat $(G7500_PROOF_OUT)/summary.txt
	awk -F'\t' 'FNR == NR { if ($$0 !~ /^#/ && NF) { split($$0, words, /[ :\t]+/); listed[words[1]] = 1 }; next } \
	  $$2 == "NOT EQUIVALENT" || ($$2 == "UNPROVEN" && !($$1 in listed)) { print "equivalence fails: " $$1 ", " $$2; bad++ } \
	  END { exit bad > 0 }' $(G7500_UNPROVEN) $(G7500_PROOF_OUT)/results.tsv

# The whole top, flat, in one proof. Its line is added to the summary of the module run.
g7500-rtl-equivalence-top: eco-source $(G7500_PROOF_LIBS)/.unpacked
	PROOF_BOXES= PROOF_RESET_CYCLES="4" PROOF_WALL=$(G7500_PROOF_TOP_WALL) $(G7500_PROVE) \
	  $(TOP) $(G7500_PROOF_OUT)/top "$(TOP) (flat)"
	$(g7500_summary)
	tail -1 $(G7500_PROOF_OUT)/summary.txt
	test "$$(cut -f2 $(G7500_PROOF_OUT)/top/result.txt)" = EQUIVALENT

# The case moves the room compare of an ingress FIFO by one and passes only when that module alone is
# reported not equivalent.
g7500-rtl-equivalence-case: eco-source
	rm -rf $(G7500_PROOF)/case && mkdir -p $(G7500_PROOF)/case
	cp -r g7500/rtl $(G7500_PROOF)/case/rtl
	patch -s -p1 -d $(G7500_PROOF)/case < $(G7500_BAD_CASE)
	! $(MAKE) --no-print-directory g7500-rtl-equivalence G7500_PROOF_RTL=$(G7500_PROOF)/case/rtl \
	  G7500_PROOF_OUT=$(G7500_PROOF)/case
	test "$$(awk -F'\t' '$$2 != "EQUIVALENT" && $$2 != "identical file" { print $$1 ": " $$2 }' \
	  $(G7500_PROOF)/case/results.tsv)" = "msch_ingress: NOT EQUIVALENT"

# LOCKSTEP SIMULATION
# The 1.1 copy's modules and package get the prefix ref_, so that both RTLs build into one simulation.
G7500_LOCKSTEP        := $(G7500_BUILD)/lockstep
G7500_LOCKSTEP_RTL    ?= g7500/rtl
G7500_LOCKSTEP_OUT    ?= $(G7500_LOCKSTEP)
G7500_LOCKSTEP_SEEDS  ?= 1 2 3
G7500_LOCKSTEP_CYCLES ?= 15000
G7500_LATE_CASE       := tests/cases/g7500_output_late.diff
G7500_LOCKSTEP_CELLS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

g7500-lockstep: eco-source
	rm -rf $(G7500_LOCKSTEP_OUT)/ref $(G7500_LOCKSTEP_OUT)/*.log
	mkdir -p $(G7500_LOCKSTEP_OUT)
	python3 scripts/rename_modules.py --prefix ref_ --output $(G7500_LOCKSTEP_OUT)/ref \
	  $(addprefix $(ECO_SRC)/rtl/,$(G7500_SOURCES))
	printf '%s\n' $(addprefix -v ,$(G7500_LOCKSTEP_CELLS)) models/fakeregfile_64x64.sv \
	  $(addprefix $(G7500_LOCKSTEP_OUT)/ref/,$(G7500_SOURCES)) $(addprefix $(G7500_LOCKSTEP_RTL)/,$(G7500_SOURCES)) \
	  tests/lockstep/lockstep_tb.sv > $(G7500_LOCKSTEP_OUT)/files.f
	failed=""; \
	for seed in $(G7500_LOCKSTEP_SEEDS); do \
	  start=$$(date +%s); \
	  poppy sim -f $(G7500_LOCKSTEP_OUT)/files.f --top lockstep_tb --timescale 1ns/1ps --seed $$seed \
	    --threads 4 --build-threads 4 --cache $(G7500_LOCKSTEP)/cache \
	    +seed=$$seed +cycles=$(G7500_LOCKSTEP_CYCLES) +period_ns=1.0666 > $(G7500_LOCKSTEP_OUT)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  echo "seed $$seed: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^LOCKSTEP' $(G7500_LOCKSTEP_OUT)/seed$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $(G7500_LOCKSTEP_OUT)/seed$$seed.log \
	    || grep -q 'LOCKSTEP FAIL' $(G7500_LOCKSTEP_OUT)/seed$$seed.log; then failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed"

# The same bench built by Verilator, in two states, from the file list of the last lockstep run.
g7500-lockstep-verilator: g7500-lockstep
	rm -rf $(G7500_LOCKSTEP_OUT)/verilator && mkdir -p $(G7500_LOCKSTEP_OUT)/verilator
	poppy verilate --binary --timing -j 4 --top-module lockstep_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(G7500_LOCKSTEP_OUT)/verilator/obj -f $(G7500_LOCKSTEP_OUT)/files.f \
	  > $(G7500_LOCKSTEP_OUT)/verilator/build.log 2>&1 || { tail -20 $(G7500_LOCKSTEP_OUT)/verilator/build.log; exit 1; }
	failed=""; \
	for seed in $(G7500_LOCKSTEP_SEEDS); do \
	  $(G7500_LOCKSTEP_OUT)/verilator/obj/Vlockstep_tb +seed=$$seed +cycles=$(G7500_LOCKSTEP_CYCLES) +period_ns=1.0666 \
	    > $(G7500_LOCKSTEP_OUT)/verilator/seed$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E '^LOCKSTEP (PASS|FAIL)' $(G7500_LOCKSTEP_OUT)/verilator/seed$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $(G7500_LOCKSTEP_OUT)/verilator/seed$$seed.log; then \
	    failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed"

# The case registers noc_vid_cpl_valid once more in the grade's top and passes only when the lockstep
# run fails on that output.
g7500-lockstep-case: eco-source
	rm -rf $(G7500_LOCKSTEP)/case && mkdir -p $(G7500_LOCKSTEP)/case
	cp -r g7500/rtl $(G7500_LOCKSTEP)/case/rtl
	patch -s -p1 -d $(G7500_LOCKSTEP)/case < $(G7500_LATE_CASE)
	! $(MAKE) --no-print-directory g7500-lockstep G7500_LOCKSTEP_RTL=$(G7500_LOCKSTEP)/case/rtl \
	  G7500_LOCKSTEP_OUT=$(G7500_LOCKSTEP)/case G7500_LOCKSTEP_SEEDS=1
	grep -q '^LOCKSTEP FAIL .* noc_vid_cpl_valid ' $(G7500_LOCKSTEP)/case/seed1.log
