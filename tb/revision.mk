# ============================================================================
# revision.mk
# Metal revision change on a netlist copy, read back
# ============================================================================

NETLIST        ?= $(HANDOFF)/$(TOP).v
REVISION_DIR   ?= $(BUILD)/revision
REVISION_BIT   ?= 0
REVISION_COPY   = $(REVISION_DIR)/$(TOP).v

# REVISION_EDIT=no writes the copy unchanged, on which the check must fail
REVISION_EDIT  ?= yes

.PHONY: check-revision
check-revision: $(NETLIST) scripts/revision_netlist.py tb/revision_tb.sv
	@mkdir -p $(REVISION_DIR)
	python3 scripts/revision_netlist.py $(NETLIST) $(REVISION_COPY) --bit $(REVISION_BIT) \
	    $(if $(filter no,$(REVISION_EDIT)),--unchanged) > $(REVISION_DIR)/edit.log 2>&1 \
	    || { cat $(REVISION_DIR)/edit.log; exit 1; }
	@cat $(REVISION_DIR)/edit.log
	$(call run_check,$(REVISION_SIM) +bit=$(REVISION_BIT),$(REVISION_DIR)/check.log)
