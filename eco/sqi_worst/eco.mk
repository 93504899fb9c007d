# ============================================================================
# eco.mk
# SQI_WORST register as a change on release 1.0
# ============================================================================

SQW          := $(BUILD)/sqi_worst
SQW_SRC      := $(SQW)/src
SQW_SYNTH    := $(SQW)/synth
SQW_PATCHES  := $(sort $(wildcard eco/sqi_worst/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# rtl/, tb/ and model/ are copied whole and patched there, so that release 1.0
# builds from the checkout as it stands
SQW_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) design.json

$(SQW)/copy.sum: $(SQW_ORIGINALS) $(SQW_PATCHES) eco/sqi_worst/copy_design.py FORCE
	$(stamp)

$(SQW)/design.json: $(SQW)/copy.sum
	rm -rf $(SQW_SRC)
	mkdir -p $(SQW_SRC)
	cp -r --parents $(filter-out design.json,$(SQW_ORIGINALS)) $(SQW_SRC)
	for patch in $(SQW_PATCHES); do patch -s -p1 -d $(SQW_SRC) < $$patch || exit 1; done
	python3 eco/sqi_worst/copy_design.py design.json --prefix $(SQW_SRC) --out $@

.PHONY: sqi-worst-copy
sqi-worst-copy: $(SQW)/design.json

SQW_RTL = $(addprefix $(SQW_SRC)/,$(RTL))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(SQW_SYNTH)/inputs.sum: $(SQW)/design.json $(FUNC_SDC) $(GRADE) tools/synth.tcl flow/settings.tcl $(SLOW_LIB) $(SRAM_LIB) FORCE
	$(stamp)

$(SQW_SYNTH)/$(TOP).v: $(SQW_SYNTH)/inputs.sum
	rm -rf $(SQW_SYNTH)/stages
	SYNTH_DIR=$(SQW_SYNTH) RTL_FILES="$(SQW_RTL)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	    $(SYNTH_CMD) > $(SQW_SYNTH)/synth.log 2>&1 || { tail -20 $(SQW_SYNTH)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_STOP)' $(SQW_SYNTH)/synth.log
	@cat $(SQW_SYNTH)/reports/summary.txt

.PHONY: sqi-worst-synth
sqi-worst-synth: $(SQW_SYNTH)/$(TOP).v
