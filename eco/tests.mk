# RELEASE 1.1 TESTS

# MUTANT CASES
# Each case applies a deliberate bug from tests/mutants/ to a copy of the RTL and passes only when the named
# run fails with the expected first error. The 1.1 cases patch the ECO's own copy and run the 1.1 testbench.
MUTANT_DIR := $(BUILD)/mutants

# $(call mutant_case,NAME,RTL,PATCH,DESIGN_JSON,TESTBENCH,TEST,FIRST_ERROR)
define mutant_case
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	cp -r $(2) $(MUTANT_DIR)/$(1)/rtl
	patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(3)
	python3 -c 'import json; d = json.load(open("$(4)")); \
	  d["files"] = [f.replace("$(2)/", "$(MUTANT_DIR)/$(1)/rtl/", 1) for f in d["files"]]; \
	  json.dump(d, open("$(MUTANT_DIR)/$(1)/design.json", "w"), indent=2)'
	! $(MAKE) --no-print-directory sim DESIGN_JSON=$(MUTANT_DIR)/$(1)/design.json SIM_DIR=$(MUTANT_DIR)/$(1)/sim \
	  SIM_INC=$(5) TEST=$(6)
	grep -m1 '^ERROR' $(MUTANT_DIR)/$(1)/sim/$(6).log > $(MUTANT_DIR)/$(1)/first_error.txt
	cat $(MUTANT_DIR)/$(1)/first_error.txt
	grep -q '$(7)' $(MUTANT_DIR)/$(1)/first_error.txt
endef

.PHONY: mutant-cases mutant-promotion mutant-urgent-ports mutant-urgent-ports-cfg-reset

mutant-cases: mutant-promotion mutant-urgent-ports mutant-urgent-ports-cfg-reset

# The urgent bit of the first queue entry never asks for a rescan of its bank.
mutant-promotion:
	$(call mutant_case,promotion,rtl,tests/mutants/queue_promotion_entry0.diff,design.json,tb,urgency,urgent port 0 ID 0x[0-9a-f]* passed over by ACT r0 )

# The queue keeps the 1.0 compare of ports 0 and 1, so the video port never becomes urgent.
mutant-urgent-ports: eco-source
	$(call mutant_case,urgent_ports,$(ECO_SRC)/rtl,tests/mutants/eco_urgent_ports_ignored.diff,$(ECO_JSON),$(ECO_SRC)/tb,urgent_ports,urgent port 4 ID 0x[0-9a-f]* not done )

# URGENT_PORTS returns to 0x03 on a configuration reset alone.
mutant-urgent-ports-cfg-reset: eco-source
	$(call mutant_case,urgent_ports_cfg_reset,$(ECO_SRC)/rtl,tests/mutants/eco_urgent_ports_cfg_reset.diff,$(ECO_JSON),$(ECO_SRC)/tb,cfg_reset,register 0x064 reads 0x00000003)
