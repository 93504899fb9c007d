# ============================================================================
# revision.mk
# Metal revision changes on netlist copies, read back
# ============================================================================

NETLIST        ?= $(HANDOFF)/$(TOP).v
REVISION_DIR   ?= $(BUILD)/revision
REVISION_BASE  ?= 0x0020
REVISION_BITS  ?= 0 1 2 3

# REVISION_EDIT=no writes every copy unchanged, on which the check must fail
REVISION_EDIT  ?= yes

# The netlist as built reads REVISION_BASE, and one copy per bit, with that
# bit alone moved to HI, reads it with the bit set
revision_copy   = $(REVISION_DIR)/bit_$(1)/$(TOP).v
REVISION_COPIES = $(addprefix check-revision-bit-,$(REVISION_BITS))
REVISION_RUNS   = check-revision-base $(REVISION_COPIES)

# Every run goes, and the check fails if any read differs
.PHONY: check-revision $(REVISION_RUNS)
check-revision:
	@$(MAKE) --no-print-directory -k $(REVISION_RUNS) || { echo "check-revision failed"; exit 1; }
	@echo "check-revision passed for base $(REVISION_BASE) and bits $(REVISION_BITS)"

check-revision-base: $(NETLIST) tb/revision_tb.sv
	$(call run_check,$(call REVISION_SIM,$(NETLIST)) +base=$(REVISION_BASE),$(REVISION_DIR)/base/check.log)

$(REVISION_COPIES): check-revision-bit-%: $(NETLIST) scripts/revision_netlist.py tb/revision_tb.sv
	@mkdir -p $(REVISION_DIR)/bit_$*
	@python3 scripts/revision_netlist.py $(NETLIST) $(call revision_copy,$*) --bit $* \
	    $(if $(filter no,$(REVISION_EDIT)),--unchanged) > $(REVISION_DIR)/bit_$*/edit.log 2>&1 \
	    || { cat $(REVISION_DIR)/bit_$*/edit.log; exit 1; }
	@cat $(REVISION_DIR)/bit_$*/edit.log
	$(call run_check,$(call REVISION_SIM,$(call revision_copy,$*)) +base=$(REVISION_BASE) +bit=$*,$(REVISION_DIR)/bit_$*/check.log)
