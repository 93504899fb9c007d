# ============================================================================
# checks.mk
# Own checks and hand-off of release 2.1
# ============================================================================

SQA_CHECKS     := $(BUILD)/sqi_alarm/checks
SQA_HANDOFF    := $(BUILD)/sqi_alarm/handoff
SQA_SIGNOFF    := $(BUILD)/signoff/$(TOP)_sqi_alarm
SQA_DESIGN     := $(BUILD)/sqi_alarm/design.json
SQA_NETLIST    ?= $(BUILD)/sqi_alarm/synth/$(TOP).v
SQA_SPEF_DIR   ?= $(SQA_SIGNOFF)/parasitics

# Spare map that the own checks read, which a fault plant can replace
SQA_CHECK_MAP  ?= $(SQA_MAP)

# Metal revision from the ties that the spare map moves to HI, on base
# revision 2, and the bits still on LO, which can still move
SQA_MOVED_BITS    := $(shell awk '$$3 == "revision" && $$5 ~ /^HI=/ && match($$1, /g_bit\[[0-9]+\]/) \
                         { print substr($$1, RSTART + 6, RLENGTH - 7) }' $(SQA_CHECK_MAP))
SQA_REVISION      := $(shell printf '0x%04x' $$((0x20 $(foreach bit,$(SQA_MOVED_BITS),+ (1 << $(bit))))))
SQA_REVISION_BITS := $(filter-out $(SQA_MOVED_BITS),0 1 2 3)

# The rules of release 2.0 on the release 2.1 layout, sign-off run and
# patched netlist, with outputs in the change's own folders
SQA_CHECK_VARS   := CHECKS=$(SQA_CHECKS) CHECK_LAYOUT=$(SQA_FINAL)/$(TOP).def SIGNOFF_OUT=$(SQA_SIGNOFF) \
                    SPARE_MAP=$(SQA_CHECK_MAP) \
                    CHECK_SPEF_DIR=$(SQA_SPEF_DIR) SCAN_CHAINS=$(SQA_FINAL)/$(TOP).chains.tsv
SQA_HANDOFF_VARS := $(SQA_CHECK_VARS) FINAL=$(SQA_FINAL) HANDOFF=$(SQA_HANDOFF) HANDOFF_LOGS=$(SQA_LOGS)/handoff \
                    HANDOFF_SIGNOFF_NAME=$(TOP)_sqi_alarm

# The layout is brought up to date first, and every sub-make takes it as it
# stands. With FINAL set to the change's folder, the release 2.0 rule for the
# final layout applies to the change's layout too.
SQA_AS_BUILT     := -o $(SQA_FINAL)/$(TOP).def

# ----------------------------------------------------------------------------
# Own checks of release 2.1
# ----------------------------------------------------------------------------

.PHONY: sqi-alarm-checks sqi-alarm-check-rules sqi-alarm-check-utilization sqi-alarm-check-revision
sqi-alarm-checks: sqi-alarm-check-utilization sqi-alarm-check-rules sqi-alarm-check-revision

sqi-alarm-check-rules: $(SQA_FINAL)/$(TOP).def
	$(MAKE) -k check-reset check-scan check-clocks check-met5 check-macro-power $(SQA_CHECK_VARS) $(SQA_AS_BUILT)

# The change adds no cell, so utilization is release 2.0's figure, taken
# from the release 2.0 netlist and spare stage
sqi-alarm-check-utilization: $(SYNTH)/$(TOP).v $(SPARES_LAYOUT)
	$(call run_check,NETLIST=$(SYNTH)/$(TOP).v SPARES_LAYOUT=$(SPARES_LAYOUT) \
	    $(PNR_CMD) scripts/utilization.tcl,$(SQA_CHECKS)/utilization.log)

# The final netlist reads the metal revision of the spare map as built, and
# with each bit still on LO moved. It is written first, and check-revision
# then takes it as a plain file, because its own sub-make cannot be given the
# layout as built.
.PHONY: sqi-alarm-read-revision
sqi-alarm-check-revision: $(SQA_FINAL)/$(TOP).def
	$(MAKE) $(SQA_HANDOFF)/$(TOP).v $(SQA_HANDOFF_VARS) $(SQA_AS_BUILT)
	$(MAKE) sqi-alarm-read-revision

sqi-alarm-read-revision:
	$(MAKE) check-revision NETLIST=$(SQA_HANDOFF)/$(TOP).v REVISION_DIR=$(SQA_CHECKS)/revision \
	    REVISION_BASE=$(SQA_REVISION) REVISION_BITS="$(SQA_REVISION_BITS)"

# ----------------------------------------------------------------------------
# Hand-off of release 2.1
# ----------------------------------------------------------------------------

.PHONY: sqi-alarm-views sqi-alarm-update-views sqi-alarm-handoff sqi-alarm-check-handoff
sqi-alarm-views: $(SQA_FINAL)/$(TOP).gds
	$(MAKE) views $(SQA_HANDOFF_VARS) $(SQA_AS_BUILT)

sqi-alarm-update-views: sqi-alarm-views
	mkdir -p views/sqi_alarm
	cp $(addprefix $(SQA_HANDOFF)/,$(COMMITTED_VIEWS)) views/sqi_alarm/

# The spare map goes with the package, since a used spare keeps its spare
# name and is known by the map and its connections
SQA_HANDOFF_MAP := $(SQA_HANDOFF)/spare_map.txt

sqi-alarm-handoff: $(SQA_FINAL)/$(TOP).gds
	$(MAKE) handoff $(SQA_HANDOFF_VARS) $(SQA_AS_BUILT)
	cp $(SQA_MAP) $(SQA_HANDOFF_MAP)
	{ echo "Spare map of release 2.1 from $(SQA_MAP) at $(HANDOFF_COMMIT)"; echo; \
	  cd $(SQA_HANDOFF) && sha256sum spare_map.txt; } > $(SQA_HANDOFF)/manifest_spares.txt
	@cat $(SQA_HANDOFF)/manifest_spares.txt

# The packaged map is read back by the scan check against the packaged
# netlist
sqi-alarm-check-handoff: sqi-alarm-handoff
	$(MAKE) -k check-handoff $(SQA_HANDOFF_VARS) $(SQA_AS_BUILT)
	$(call run_check,python3 scripts/scan_flops.py $(SQA_HANDOFF)/$(TOP).v $(SQA_FINAL)/$(TOP).chains.tsv \
	    $(SQA_HANDOFF_MAP),$(SQA_CHECKS)/handoff/spare_map.log)

# ----------------------------------------------------------------------------
# Power by group and unit
# ----------------------------------------------------------------------------

# From the sign-off power run of release 2.1 on its own workload
.PHONY: sqi-alarm-power
sqi-alarm-power: $(SQA_CHECKS)/power_breakdown.txt

$(SQA_CHECKS)/power_breakdown.txt: $(SQA_SIGNOFF)/power/instances.tsv $(SQA_FINAL)/$(TOP).def scripts/power_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/power_breakdown.py $(SQA_SIGNOFF) --def $(SQA_FINAL)/$(TOP).def \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) > $@.new
	mv $@.new $@
	@cat $@
