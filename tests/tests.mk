# MUTANT CASES
# Each case applies a deliberate bug from tests/mutants/ to a copy of the RTL and passes only when the named
# run fails with the expected first error.
MUTANT_DIR := $(BUILD)/mutants

# $(call mutant_case,NAME,RTL,PATCH,DESIGN_JSON,TESTBENCH,TEST,FIRST_ERROR[,MORE_SIM_SETTINGS])
define mutant_case
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)
	cp -r $(2) $(MUTANT_DIR)/$(1)/rtl
	patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(3)
	python3 -c 'import json; d = json.load(open("$(4)")); \
	  d["files"] = [f.replace("$(2)/", "$(MUTANT_DIR)/$(1)/rtl/", 1) for f in d["files"]]; \
	  json.dump(d, open("$(MUTANT_DIR)/$(1)/design.json", "w"), indent=2)'
	! $(MAKE) --no-print-directory sim DESIGN_JSON=$(MUTANT_DIR)/$(1)/design.json SIM_DIR=$(MUTANT_DIR)/$(1)/sim \
	  SIM_INC=$(5) TEST=$(6) $(8)
	grep -m1 '^ERROR' $(MUTANT_DIR)/$(1)/sim/$(6).log > $(MUTANT_DIR)/$(1)/first_error.txt
	cat $(MUTANT_DIR)/$(1)/first_error.txt
	grep -q '$(7)' $(MUTANT_DIR)/$(1)/first_error.txt
endef

.PHONY: mutant-cases mutant-promotion mutant-urgent-ports mutant-urgent-ports-cfg-reset

mutant-cases: mutant-promotion mutant-urgent-ports mutant-urgent-ports-cfg-reset

# The urgent bit of the first queue entry never asks for a rescan of its bank.
mutant-promotion:
	$(call mutant_case,promotion,rtl,tests/mutants/queue_promotion_entry0.diff,design.json,tb,urgency,urgent port 0 ID 0x[0-9a-f]* passed over by ACT r0 )

# The queue keeps the fixed compare of ports 0 and 1, so the video port never becomes urgent.
mutant-urgent-ports:
	$(call mutant_case,urgent_ports,rtl,tests/mutants/eco_urgent_ports_ignored.diff,design.json,tb,urgent_ports,urgent port 4 ID 0x[0-9a-f]* not done )

# URGENT_PORTS returns to 0x03 on a configuration reset alone.
mutant-urgent-ports-cfg-reset:
	$(call mutant_case,urgent_ports_cfg_reset,rtl,tests/mutants/eco_urgent_ports_cfg_reset.diff,design.json,tb,cfg_reset,register 0x064 reads 0x00000003)

# POWER-UP STATE ON DFI
# The bench's reset_dfi test under the power-up wrapper, which places an ACT-1 word on DFI and in the ACT-2 slot
# before the reset acts, for both grades. The bench alone may not reach inside the block, so this runs apart from
# the sign-off's bench runs.
POWERUP_WRAPPER := tests/powerup/powerup_tb.sv
.PHONY: reset-dfi reset-dfi-6400 reset-dfi-7500
reset-dfi: reset-dfi-6400 reset-dfi-7500

reset-dfi-6400:
	$(MAKE) --no-print-directory sim SIM_TOP=msch_powerup_tb SIM_EXTRA=$(POWERUP_WRAPPER) TEST=reset_dfi \
	  SIM_DIR=$(BUILD)/tb/powerup_6400

reset-dfi-7500: g7500lp-source
	$(MAKE) --no-print-directory sim SIM_TOP=msch_powerup_tb SIM_EXTRA=$(POWERUP_WRAPPER) TEST=reset_dfi \
	  DESIGN_JSON=g7500lp/design.json SIM_INC=$(BUILD)/g7500lp/src/tb SIM_PERIOD=1.0666 SIM_DIR=$(BUILD)/tb/powerup_7500

# DEFECT CASES
# Each case puts one mended defect back into a copy of the 6400 grade's RTL, and the run that holds its directed
# test must fail with that test's first error.
DEFECT_CASES := defect-dfi-act2 defect-ap-timing defect-aging defect-queue-depth defect-grant-bank defect-wck \
	defect-regulator defect-ap-wait defect-recovery defect-ap-every-burst
.PHONY: defect-cases $(DEFECT_CASES)
defect-cases: $(DEFECT_CASES)

# The ACT-2 slot decodes DFI's own output again: the power-up state feeds itself.
defect-dfi-act2:
	$(call mutant_case,defect_dfi_act2,rtl,tests/mutants/defect_1_dfi_act2.diff,design.json,tb,reset_dfi,command on DFI at power-up,SIM_TOP=msch_powerup_tb SIM_EXTRA=$(POWERUP_WRAPPER))

# A request that may end with auto-precharge is not held until its bank could take a PRE.
defect-ap-timing:
	$(call mutant_case,defect_ap_timing,rtl,tests/mutants/defect_2_ap_timing.diff,design.json,tb,protocol,RD16 with auto-precharge r[01] b[0-9]* closes the bank)

# No long-aged entry is made urgent.
defect-aging:
	$(call mutant_case,defect_aging,rtl,tests/mutants/defect_3_aging.diff,design.json,tb,urgency,class-0 read ID 0x[0-9a-f]* )

# The queue keeps one entry more in hand and fills to 47.
defect-queue-depth:
	$(call mutant_case,defect_queue_depth,rtl,tests/mutants/defect_4_queue_depth.diff,design.json,tb,ordering,queue occupancy 47 with 48 requests waiting)

# The picked bank drops its readiness also in cycles without a traffic grant.
defect-grant-bank:
	$(call mutant_case,defect_grant_bank,rtl,tests/mutants/defect_5_grant_bank.diff,design.json,tb,ordering,first RD16 after pause [0-9]* ([A-Za-z. ]*) went to the class-[012] hit)

# WCK stops tWCKIDLE after the CAS whether or not its column has gone.
defect-wck:
	$(call mutant_case,defect_wck,rtl,tests/mutants/defect_6_wck.diff,design.json,tb,protocol,dfi_wck_en\[[01]\] low after the CAS)

# A head longer than the regulator's depth is never eligible.
defect-regulator:
	$(call mutant_case,defect_regulator,rtl,tests/mutants/defect_7_regulator.diff,design.json,tb,config,port 2 ID 0x[0-9a-f]* not completed within 1000 cycles)

# The auto-precharge wait wraps at 0 and stops at 255.
defect-ap-wait:
	$(call mutant_case,defect_ap_wait,rtl,tests/mutants/defect_8_ap_wait.diff,design.json,tb,protocol,ACT 512 cycles after the auto-precharge)

# Recovery waits out tRAS, tWR and tRFCpb at the values in the registers now.
defect-recovery:
	$(call mutant_case,defect_recovery,rtl,tests/mutants/defect_9_recovery.diff,design.json,tb,core_reset,PREab r0 while pair [0-7] is in tRFCpb)

# Every burst of a request that may end with auto-precharge waits for its bank to take a PRE, not only the last.
defect-ap-every-burst:
	$(call mutant_case,defect_ap_every_burst,rtl,tests/mutants/defect_10_ap_every_burst.diff,design.json,tb,protocol,auto-precharge cost: last WR16 burst [0-9]* cycles later)
