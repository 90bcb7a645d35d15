# RELEASE 2.2 TESTS

# The 2.2 bench in the simulator for quick runs, at the 1.25 ns of the shared sim rule. Sign-off runs it at the
# grade's period. make g7500m-sim TEST=init_phyupd runs one test.
G7500M_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("$(G7500M_JSON)"))["bench"]["plusargs"]))')

.PHONY: g7500m-sim
g7500m-sim: g7500m-source
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(G7500M_JSON) SIM_DIR=$(G7500M_BUILD)/tb SIM_INC=$(G7500M_SRC)/tb \
	  SIM_TESTS="$(G7500M_TESTS)"

# MUTANT CASES
# TIMING4 resets with tRFCpb 262, one cycle short of the part. The read-back after the joint reset must name it.
.PHONY: g7500m-mutant-reset
g7500m-mutant-reset: g7500m-source
	$(call mutant_case,metal_trfcpb_reset,$(G7500M_SRC)/rtl,tests/mutants/metal_trfcpb_reset.diff,$(G7500M_JSON),$(G7500M_SRC)/tb,init_phyupd,register 0x020 reads 0x26080106)
