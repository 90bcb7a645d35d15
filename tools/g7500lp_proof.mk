# RELEASE 3.0 RTL AGAINST RELEASE 2.2
# The same proof and lockstep run as release 2.0's, with the patched 2.2 copy as the older release. scan_en
# stays at 0 in both, at the top and as test_en in the units, because a new clock gate opens on it where 2.2
# held its bank with a mux.

G7500LP_SOURCES  := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G7500LP_JSON)"))["files"]))'))
G7500LP_PACKAGES := $(basename $(notdir $(shell grep -l '^package ' $(addprefix g7500lp/rtl/,$(G7500LP_SOURCES)))))
G7500LP_MODULES  := $(filter-out $(G7500LP_PACKAGES),$(basename $(G7500LP_SOURCES)))

# EQUIVALENCE
G7500LP_PROOF          := $(shell readlink -f $(BUILD))/g7500lp/proof
G7500LP_PROOF_RTL      ?= g7500lp/rtl
G7500LP_PROOF_OUT      ?= $(G7500LP_PROOF)
G7500LP_PROOF_LIBS     := $(G7500LP_PROOF)/lib
G7500LP_PROOF_THREADS  ?= 4
G7500LP_PROOF_WALL     ?= 900
G7500LP_PROOF_TOP_WALL ?= 900
G7500LP_UNPROVEN       := g7500lp/unproven.txt
G7500LP_BAD_CASE       := tests/cases/g7500lp_gate_enable_wrong.diff

G7500LP_PROOF_BOXES := $(filter-out $(G7500_PROOF_OPEN),$(G7500LP_MODULES))

G7500LP_PROVE = PROOF_SOURCES="$(G7500LP_SOURCES)" PROOF_RELEASE_DIR=$(abspath $(G7500M_SRC)/rtl) \
	PROOF_GRADE_DIR=$(abspath $(G7500LP_PROOF_RTL)) PROOF_LIB_DIR=$(G7500LP_PROOF_LIBS) \
	PROOF_THREADS=$(G7500LP_PROOF_THREADS) PROOF_HELD_LOW="test_en scan_en" PROOF_RELEASE_NAME="release 2.2" \
	tools/g7500_prove.sh

.PHONY: g7500lp-rtl-equivalence g7500lp-rtl-equivalence-top g7500lp-rtl-equivalence-case g7500lp-lockstep \
	g7500lp-lockstep-case

$(G7500LP_PROOF_LIBS)/.unpacked:
	rm -rf $(@D) && mkdir -p $(@D)
	for lib in $(foreach kind,AO INVBUF OA SIMPLE SEQ,$(ASAP7_NLDM)/asap7sc7p5t_$(kind)_RVT_SS_nldm_[0-9]*.lib*); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(@D)/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(@D)/ ;; \
	  esac; \
	done
	cp $(ASAP7_NLDM)/fakeregfile_64x64.lib $(@D)/
	touch $@

define g7500lp_summary
	cat $(G7500LP_PROOF_OUT)/results.tsv $(G7500LP_PROOF_OUT)/top/result.txt 2>/dev/null \
	  | { printf 'module\tresult\tseconds\tsource\tnote\n'; cat; } | column -t -s "$$(printf '\t')" \
	  > $(G7500LP_PROOF_OUT)/summary.txt
endef

# A module fails the target when it is not equivalent, or when it is unproven and not listed with its
# reason in $(G7500LP_UNPROVEN). A module whose file is missing from the results also fails.
g7500lp-rtl-equivalence: g7500m-source $(G7500LP_PROOF_LIBS)/.unpacked
	rm -rf $(G7500LP_PROOF_OUT)/modules $(G7500LP_PROOF_OUT)/top
	rm -f $(G7500LP_PROOF_OUT)/summary.txt $(G7500LP_PROOF_OUT)/results.tsv
	mkdir -p $(G7500LP_PROOF_OUT)/modules
	for module in $(G7500LP_MODULES); do \
	  PROOF_BOXES="$(G7500LP_PROOF_BOXES)" PROOF_RESET_CYCLES="1 4" PROOF_WALL=$(G7500LP_PROOF_WALL) $(G7500LP_PROVE) \
	    $$module $(G7500LP_PROOF_OUT)/modules/$$module; \
	  cut -f1-3 $(G7500LP_PROOF_OUT)/modules/$$module/result.txt; \
	done
	for package in $(G7500LP_PACKAGES); do \
	  mkdir -p $(G7500LP_PROOF_OUT)/modules/$$package; \
	  if cmp -s $(G7500M_SRC)/rtl/$$package.sv $(G7500LP_PROOF_RTL)/$$package.sv; then \
	    printf '%s\tidentical file\t0\tidentical\tpackage\n' $$package; \
	  else \
	    printf '%s\tEQUIVALENT\t0\tchanged\tpackage, read by every module proof\n' $$package; \
	  fi > $(G7500LP_PROOF_OUT)/modules/$$package/result.txt; \
	done
	cat $(foreach module,$(basename $(G7500LP_SOURCES)),$(G7500LP_PROOF_OUT)/modules/$(module)/result.txt) \
	  > $(G7500LP_PROOF_OUT)/results.tsv
	$(g7500lp_summary)
	cat $(G7500LP_PROOF_OUT)/summary.txt
	awk -F'\t' 'FNR == NR { if ($$0 !~ /^#/ && NF) { split($$0, words, /[ :\t]+/); listed[words[1]] = 1 }; next } \
	  $$2 == "NOT EQUIVALENT" || ($$2 == "UNPROVEN" && !($$1 in listed)) { print "equivalence fails: " $$1 ", " $$2; bad++ } \
	  END { exit bad > 0 }' $(G7500LP_UNPROVEN) $(G7500LP_PROOF_OUT)/results.tsv

# The whole top, flat, with scan_en held at 0. Its line is added to the summary of the module run.
g7500lp-rtl-equivalence-top: g7500m-source $(G7500LP_PROOF_LIBS)/.unpacked
	PROOF_BOXES= PROOF_RESET_CYCLES="4" PROOF_WALL=$(G7500LP_PROOF_TOP_WALL) $(G7500LP_PROVE) \
	  $(TOP) $(G7500LP_PROOF_OUT)/top "$(TOP) (flat)"
	$(g7500lp_summary)
	tail -1 $(G7500LP_PROOF_OUT)/summary.txt
	test "$$(cut -f2 $(G7500LP_PROOF_OUT)/top/result.txt)" = EQUIVALENT

# The case drops the ACT term from the gate of bank 5's column timer and passes only when the bank tracker
# alone is reported not equivalent.
g7500lp-rtl-equivalence-case: g7500m-source
	rm -rf $(G7500LP_PROOF)/case && mkdir -p $(G7500LP_PROOF)/case
	cp -r g7500lp/rtl $(G7500LP_PROOF)/case/rtl
	patch -s -p1 -d $(G7500LP_PROOF)/case < $(G7500LP_BAD_CASE)
	! $(MAKE) --no-print-directory g7500lp-rtl-equivalence G7500LP_PROOF_RTL=$(G7500LP_PROOF)/case/rtl \
	  G7500LP_PROOF_OUT=$(G7500LP_PROOF)/case
	test "$$(awk -F'\t' '$$2 != "EQUIVALENT" && $$2 != "identical file" { print $$1 ": " $$2 }' \
	  $(G7500LP_PROOF)/case/results.tsv)" = "msch_bank_tracker: NOT EQUIVALENT"

# LOCKSTEP SIMULATION
# The 2.2 copy's modules and package get the prefix ref_, as in release 2.0's run.
G7500LP_LOCKSTEP        := $(G7500LP_BUILD)/lockstep
G7500LP_LOCKSTEP_RTL    ?= g7500lp/rtl
G7500LP_LOCKSTEP_OUT    ?= $(G7500LP_LOCKSTEP)
G7500LP_LOCKSTEP_SEEDS  ?= 1 2 3
G7500LP_LOCKSTEP_CYCLES ?= 15000

g7500lp-lockstep: g7500m-source
	rm -rf $(G7500LP_LOCKSTEP_OUT)/ref $(G7500LP_LOCKSTEP_OUT)/*.log
	mkdir -p $(G7500LP_LOCKSTEP_OUT)
	python3 scripts/rename_modules.py --prefix ref_ --output $(G7500LP_LOCKSTEP_OUT)/ref \
	  $(addprefix $(G7500M_SRC)/rtl/,$(G7500LP_SOURCES))
	printf '%s\n' $(addprefix -v ,$(G7500_LOCKSTEP_CELLS)) models/fakeregfile_64x64.sv \
	  $(addprefix $(G7500LP_LOCKSTEP_OUT)/ref/,$(G7500LP_SOURCES)) $(addprefix $(G7500LP_LOCKSTEP_RTL)/,$(G7500LP_SOURCES)) \
	  tests/lockstep/lockstep_tb.sv > $(G7500LP_LOCKSTEP_OUT)/files.f
	failed=""; \
	for seed in $(G7500LP_LOCKSTEP_SEEDS); do \
	  start=$$(date +%s); \
	  poppy sim -f $(G7500LP_LOCKSTEP_OUT)/files.f --top lockstep_tb --timescale 1ns/1ps --seed $$seed \
	    --threads 4 --build-threads 4 --cache $(G7500LP_LOCKSTEP)/cache \
	    +seed=$$seed +cycles=$(G7500LP_LOCKSTEP_CYCLES) +period_ns=1.0666 +scan_en_low \
	    > $(G7500LP_LOCKSTEP_OUT)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  echo "seed $$seed: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E '^LOCKSTEP' $(G7500LP_LOCKSTEP_OUT)/seed$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $(G7500LP_LOCKSTEP_OUT)/seed$$seed.log \
	    || grep -q 'LOCKSTEP FAIL' $(G7500LP_LOCKSTEP_OUT)/seed$$seed.log \
	    || ! grep -q '^LOCKSTEP counts: scan_en held at 0' $(G7500LP_LOCKSTEP_OUT)/seed$$seed.log; then \
	    failed="$$failed $$seed"; fi; \
	done; \
	test -z "$$failed"

# The same case as the proof's must make the run fail on an output.
g7500lp-lockstep-case: g7500m-source
	rm -rf $(G7500LP_LOCKSTEP)/case && mkdir -p $(G7500LP_LOCKSTEP)/case
	cp -r g7500lp/rtl $(G7500LP_LOCKSTEP)/case/rtl
	patch -s -p1 -d $(G7500LP_LOCKSTEP)/case < $(G7500LP_BAD_CASE)
	! $(MAKE) --no-print-directory g7500lp-lockstep G7500LP_LOCKSTEP_RTL=$(G7500LP_LOCKSTEP)/case/rtl \
	  G7500LP_LOCKSTEP_OUT=$(G7500LP_LOCKSTEP)/case G7500LP_LOCKSTEP_SEEDS=1
	grep -q '^LOCKSTEP FAIL cycle [0-9]*: [a-z_]* ' $(G7500LP_LOCKSTEP)/case/seed1.log
