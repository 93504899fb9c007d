# ============================================================================
# checks.mk
# Own checks and hand-off of release 2.2
# ============================================================================

AKH_CHECKS     := $(BUILD)/ack_hold/checks
AKH_HANDOFF    := $(BUILD)/ack_hold/handoff
AKH_SIGNOFF    := $(BUILD)/signoff/$(TOP)_ack_hold
AKH_DESIGN     := $(BUILD)/ack_hold/design.json
AKH_NETLIST    ?= $(BUILD)/ack_hold/synth/$(TOP).v
AKH_SPEF_DIR   ?= $(AKH_SIGNOFF)/parasitics

# Spare map that the own checks read, which a fault plant can replace
AKH_CHECK_MAP  ?= $(AKH_LAYOUT_MAP)

# Metal revision from the ties that the map moves to HI, on base revision
# 2, and the bits still on LO, which can still move
AKH_MOVED_BITS    = $(shell awk '$$3 == "revision" && $$5 ~ /^HI=/ && match($$1, /g_bit\[[0-9]+\]/) \
                        { print substr($$1, RSTART + 6, RLENGTH - 7) }' $(AKH_MAP))
AKH_REVISION      = $(shell printf '0x%04x' $$((0x20 $(foreach bit,$(AKH_MOVED_BITS),+ (1 << $(bit))))))
AKH_REVISION_BITS = $(filter-out $(AKH_MOVED_BITS),0 1 2 3)

AKH_CHECK_VARS   := CHECKS=$(AKH_CHECKS) CHECK_LAYOUT=$(AKH_FINAL)/$(TOP).def SIGNOFF_OUT=$(AKH_SIGNOFF) \
                    SPARE_MAP=$(AKH_CHECK_MAP) \
                    CHECK_SPEF_DIR=$(AKH_SPEF_DIR) SCAN_CHAINS=$(AKH_FINAL)/$(TOP).chains.tsv
AKH_HANDOFF_VARS := $(AKH_CHECK_VARS) FINAL=$(AKH_FINAL) HANDOFF=$(AKH_HANDOFF) HANDOFF_LOGS=$(AKH_LOGS)/handoff \
                    HANDOFF_SIGNOFF_NAME=$(TOP)_ack_hold

AKH_AS_BUILT     := -o $(AKH_FINAL)/$(TOP).def

# ----------------------------------------------------------------------------
# Own checks of release 2.2
# ----------------------------------------------------------------------------

.PHONY: ack-hold-checks ack-hold-check-rules ack-hold-check-utilization ack-hold-check-revision
ack-hold-checks: ack-hold-check-utilization ack-hold-check-rules ack-hold-check-revision

ack-hold-check-rules: $(AKH_FINAL)/$(TOP).def $(AKH_LAYOUT_MAP)
	$(MAKE) -k check-reset check-scan check-clocks check-met5 check-macro-power $(AKH_CHECK_VARS) $(AKH_AS_BUILT)

# The change adds no cell, so utilization is release 2.0's figure
ack-hold-check-utilization: $(SYNTH)/$(TOP).v $(SPARES_LAYOUT)
	$(call run_check,NETLIST=$(SYNTH)/$(TOP).v SPARES_LAYOUT=$(SPARES_LAYOUT) \
	    $(PNR_CMD) scripts/utilization.tcl,$(AKH_CHECKS)/utilization.log)

.PHONY: ack-hold-read-revision
ack-hold-check-revision: $(AKH_FINAL)/$(TOP).def
	$(MAKE) $(AKH_HANDOFF)/$(TOP).v $(AKH_HANDOFF_VARS) $(AKH_AS_BUILT)
	$(MAKE) ack-hold-read-revision

ack-hold-read-revision:
	$(MAKE) check-revision NETLIST=$(AKH_HANDOFF)/$(TOP).v REVISION_DIR=$(AKH_CHECKS)/revision \
	    REVISION_BASE=$(AKH_REVISION) REVISION_BITS="$(AKH_REVISION_BITS)"

# ----------------------------------------------------------------------------
# Hand-off of release 2.2
# ----------------------------------------------------------------------------

.PHONY: ack-hold-views ack-hold-update-views ack-hold-handoff ack-hold-check-handoff
ack-hold-views: $(AKH_FINAL)/$(TOP).gds
	$(MAKE) views $(AKH_HANDOFF_VARS) $(AKH_AS_BUILT)

ack-hold-update-views: ack-hold-views
	mkdir -p views/ack_hold
	cp $(addprefix $(AKH_HANDOFF)/,$(COMMITTED_VIEWS)) views/ack_hold/

AKH_HANDOFF_MAP := $(AKH_HANDOFF)/spare_map.txt

ack-hold-handoff: $(AKH_FINAL)/$(TOP).gds $(AKH_LAYOUT_MAP)
	$(MAKE) handoff $(AKH_HANDOFF_VARS) $(AKH_AS_BUILT)
	cp $(AKH_LAYOUT_MAP) $(AKH_HANDOFF_MAP)
	{ echo "Spare map of release 2.2 from $(SQA_MAP) and $(AKH_MAP) at $(HANDOFF_COMMIT)"; echo; \
	  cd $(AKH_HANDOFF) && sha256sum spare_map.txt; } > $(AKH_HANDOFF)/manifest_spares.txt
	@cat $(AKH_HANDOFF)/manifest_spares.txt

ack-hold-check-handoff: ack-hold-handoff
	$(MAKE) -k check-handoff $(AKH_HANDOFF_VARS) $(AKH_AS_BUILT)
	$(call run_check,python3 scripts/scan_flops.py $(AKH_HANDOFF)/$(TOP).v $(AKH_FINAL)/$(TOP).chains.tsv \
	    $(AKH_HANDOFF_MAP),$(AKH_CHECKS)/handoff/spare_map.log)

# ----------------------------------------------------------------------------
# Power by group and unit
# ----------------------------------------------------------------------------

.PHONY: ack-hold-power
ack-hold-power: $(AKH_CHECKS)/power_breakdown.txt

$(AKH_CHECKS)/power_breakdown.txt: $(AKH_SIGNOFF)/power/instances.tsv $(AKH_FINAL)/$(TOP).def scripts/power_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/power_breakdown.py $(AKH_SIGNOFF) --def $(AKH_FINAL)/$(TOP).def \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) > $@.new
	mv $@.new $@
	@cat $@
