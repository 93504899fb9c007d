# ============================================================================
# revision.mk
# Metal revision changes on netlist copies, read back
# ============================================================================

NETLIST        ?= $(HANDOFF)/$(TOP).v
REVISION_DIR   ?= $(BUILD)/revision
REVISION_BITS  ?= 0 1 2 3

# REVISION_EDIT=no writes every copy unchanged, on which the check must fail
REVISION_EDIT  ?= yes

# One copy per bit, with that bit alone moved to HI
revision_copy   = $(REVISION_DIR)/bit_$(1)/$(TOP).v
REVISION_RUNS   = $(addprefix check-revision-bit-,$(REVISION_BITS))

# Every bit runs, and the check fails if any read keeps its old value
.PHONY: check-revision $(REVISION_RUNS)
check-revision:
	@$(MAKE) --no-print-directory -k $(REVISION_RUNS) || { echo "check-revision failed"; exit 1; }
	@echo "check-revision passed for bits $(REVISION_BITS)"

$(REVISION_RUNS): check-revision-bit-%: $(NETLIST) scripts/revision_netlist.py tb/revision_tb.sv
	@mkdir -p $(REVISION_DIR)/bit_$*
	@python3 scripts/revision_netlist.py $(NETLIST) $(call revision_copy,$*) --bit $* \
	    $(if $(filter no,$(REVISION_EDIT)),--unchanged) > $(REVISION_DIR)/bit_$*/edit.log 2>&1 \
	    || { cat $(REVISION_DIR)/bit_$*/edit.log; exit 1; }
	@cat $(REVISION_DIR)/bit_$*/edit.log
	$(call run_check,$(call REVISION_SIM,$(call revision_copy,$*)) +bit=$*,$(REVISION_DIR)/bit_$*/check.log)
