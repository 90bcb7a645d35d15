# POWER BREAKDOWN
# POWER_RUNS lists sign-off output folders as LABEL=FOLDER, printed side by side. Each folder gets the
# clock-only power of its flops from a timing session on its own database, parasitics and activity.
OPENROAD    ?= openroad
POWER_DIR   := build/power
POWER_RUNS  ?= 3.2=build/signoff/g7500lp
POWER_CASE  := $(POWER_DIR)/case_refresh_dropped

.PHONY: power-breakdown power-breakdown-case idle-power

POWER_REGISTERS = for item in $(1); do \
	  label=$${item%%=*}; folder=$${item\#*=}; out=$(POWER_DIR)/$$label; \
	  if [ -s $$out/register_clock.tsv ] && [ $$out/register_clock.tsv -nt $$folder/power/instances.tsv ]; then continue; fi; \
	  mkdir -p $$out; \
	  echo "clock-only flop power of $$folder"; \
	  POWER_RUN=$$folder POWER_OUT=$$out/register_clock.tsv $(OPENROAD) -no_splash -no_init -threads 4 -exit \
	    scripts/register_clock_power.tcl > $$out/register_clock.log 2>&1 \
	    || { tail -5 $$out/register_clock.log; exit 1; }; \
	done

power-breakdown:
	@$(call POWER_REGISTERS,$(POWER_RUNS))
	python3 scripts/power_breakdown.py $(POWER_RUNS) \
	  $(foreach item,$(POWER_RUNS),--registers $(firstword $(subst =, ,$(item)))=$(POWER_DIR)/$(firstword $(subst =, ,$(item)))/register_clock.tsv) \
	  --report $(POWER_DIR)/breakdown.txt --tsv $(POWER_DIR)/breakdown.tsv

# The bad case is a run (the grade's whole sign-off run unless POWER_CASE_RUN names another) with the activity of every pin
# of the refresh unit dropped. It passes only when the breakdown fails on that unit's annotated share and on
# nothing else.
POWER_CASE_RUN ?= build/signoff/g7500lp
POWER_CASE_LABEL ?= 3.2

power-breakdown-case:
	@$(call POWER_REGISTERS,$(POWER_CASE_LABEL)=$(POWER_CASE_RUN))
	python3 tests/cases/power_refresh_dropped.py $(POWER_CASE_RUN) $(POWER_CASE) \
	  --registers $(POWER_DIR)/$(POWER_CASE_LABEL)/register_clock.tsv
	! python3 scripts/power_breakdown.py case=$(POWER_CASE) \
	  --registers case=$(POWER_DIR)/$(POWER_CASE_LABEL)/register_clock.tsv \
	  --report $(POWER_CASE)/breakdown.txt --tsv $(POWER_CASE)/breakdown.tsv > /dev/null
	grep '^FAIL' $(POWER_CASE)/breakdown.txt
	grep -q '^FAIL case: unit u_refresh has ' $(POWER_CASE)/breakdown.txt
	! grep '^FAIL' $(POWER_CASE)/breakdown.txt | grep -v '^FAIL case: unit u_refresh has '
	grep -q '^POWER BREAKDOWN FAIL$$' $(POWER_CASE)/breakdown.txt

# IDLE POWER
# Sign-off power alone, on the idle window of the configuration, for each release's layout.
IDLE_FIGURES = python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	print("idle power %.3f mW, SRAMs by Liberty %.3f mW, logic and clock %.3f mW, clock %.3f mW, leakage %.3f mW" \
	% (f["power_mw"], f["macro_power_mw"], f["power_mw"] - f["macro_power_mw"], f["clock_power_mw"], f["leakage_power_mw"]))'

idle-power:
	signoff run signoff/macrame_msch_7500_idle.toml --only power -j 4 --out $(POWER_DIR)/idle
	$(IDLE_FIGURES) $(POWER_DIR)/idle/report.json
