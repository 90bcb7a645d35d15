# RELEASE 2.2 RTL AGAINST RELEASE 2.0
# Every file but the register block must be unchanged. The block's transition function is compared with
# that of 2.0 by the solver outside the joint reset, and in it against the TIMING words typed from the
# interface document, which may differ from 2.0 only in the bits listed for the spares.

G7500M_PROOF       := $(G7500M_BUILD)/proof
G7500M_PROOF_WORDS := eco/metal/timing_reset_words.tcl
G7500M_PROOF_BITS  := g7500/flow/spare_timing_bits.tcl

# $(call g7500m_prove,OUT,RTL)
g7500m_prove = yosys -q -l $(1)/proof.log \
	-p 'tcl scripts/metal_rtl_proof.tcl $(1) g7500/rtl $(2) $(G7500M_PROOF_WORDS) $(G7500M_PROOF_BITS)'

# A case patches a copy of the 2.2 RTL once more and passes only when exactly the expected checks fail, each
# at the expected points (check=points, one word each).
# $(call g7500m_proof_case,NAME,PATCH,EXPECTED)
define g7500m_proof_case
	rm -rf $(G7500M_PROOF)/$(1) && mkdir -p $(G7500M_PROOF)/$(1)
	cp -r g7500/rtl $(G7500M_PROOF)/$(1)/rtl
	patch -s -p1 -d $(G7500M_PROOF)/$(1) < eco/metal/rtl.patch
	patch -s -p1 -d $(G7500M_PROOF)/$(1) < $(2)
	! $(call g7500m_prove,$(G7500M_PROOF)/$(1),$(G7500M_PROOF)/$(1)/rtl)
	awk -F'\t' '$$2 != "PASS" { print $$1 "=" $$3 }' $(G7500M_PROOF)/$(1)/results.tsv > $(G7500M_PROOF)/$(1)/failed.txt
	printf '%s\n' $(3) | diff - $(G7500M_PROOF)/$(1)/failed.txt
endef

.PHONY: g7500m-rtl-proof g7500m-rtl-proof-write-case g7500m-rtl-proof-ctrl-case

g7500m-rtl-proof: $(G7500M_SRC)/rtl.stamp
	mkdir -p $(G7500M_PROOF)
	$(call g7500m_prove,$(G7500M_PROOF),$(G7500M_SRC)/rtl)

# TIMING3 bit 8 also takes its write data from bit 9. Only the two proofs outside the joint reset see it.
g7500m-rtl-proof-write-case:
	$(call g7500m_proof_case,write_case,tests/cases/metal_rtl_write_path.patch, \
	  'outside_reset_cfg=g_register[4].g_bit[8].g_stored.field_bit.d' \
	  'outside_reset_core=g_register[4].g_bit[8].g_stored.field_bit.d')

# CTRL also resets to 0x3, with enable set. Only the proof in the joint reset sees it.
g7500m-rtl-proof-ctrl-case:
	$(call g7500m_proof_case,ctrl_case,tests/cases/metal_rtl_ctrl_reset.patch, \
	  'joint_reset=g_register[0].g_bit[0].g_stored.field_bit.d')
