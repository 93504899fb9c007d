# ============================================================================
# eco.mk
# Patched copy, synthesis and bench of release 2.1
# ============================================================================

SQA          := $(BUILD)/sqi_alarm
SQA_SRC      := $(SQA)/src
SQA_SYNTH    := $(SQA)/synth
SQA_PATCHES  := $(sort $(wildcard eco/sqi_alarm/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# rtl/, tb/ and model/ are copied whole and patched there, so that the
# checkout itself still builds release 2.0
SQA_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) design.json

$(SQA)/copy.sum: $(SQA_ORIGINALS) $(SQA_PATCHES) eco/sqi_alarm/copy_design.py FORCE
	$(stamp)

$(SQA)/design.json: $(SQA)/copy.sum
	rm -rf $(SQA_SRC)
	mkdir -p $(SQA_SRC)
	cp -r --parents $(filter-out design.json,$(SQA_ORIGINALS)) $(SQA_SRC)
	for patch in $(SQA_PATCHES); do patch -s -p1 -d $(SQA_SRC) < $$patch || exit 1; done
	python3 eco/sqi_alarm/copy_design.py design.json --prefix $(SQA_SRC) --out $@

.PHONY: sqi-alarm-copy
sqi-alarm-copy: $(SQA)/design.json

SQA_RTL := $(addprefix $(SQA_SRC)/,$(RTL))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(SQA_SYNTH)/inputs.sum: $(SQA)/design.json $(FUNC_SDC) $(GRADE) tools/synth.tcl flow/settings.tcl $(SLOW_LIB) $(SRAM_LIB) FORCE
	$(stamp)

$(SQA_SYNTH)/$(TOP).v: $(SQA_SYNTH)/inputs.sum
	rm -rf $(SQA_SYNTH)/stages
	SYNTH_DIR=$(SQA_SYNTH) RTL_FILES="$(SQA_RTL)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	    $(SYNTH_CMD) > $(SQA_SYNTH)/synth.log 2>&1 || { tail -20 $(SQA_SYNTH)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_STOP)' $(SQA_SYNTH)/synth.log
	@cat $(SQA_SYNTH)/reports/summary.txt

.PHONY: sqi-alarm-synth
sqi-alarm-synth: $(SQA_SYNTH)/$(TOP).v

# ----------------------------------------------------------------------------
# Bench and reset edges on the patched copy
# ----------------------------------------------------------------------------

# Every run of bench-all, with the sources and build folder of the copy.
# SQA_BENCH_RTL=base runs the patched bench on the release 2.0 RTL, on which
# the new cases of release 2.1 fail.
SQA_BENCH_RTL ?= copy
SQA_BENCH     := $(SQA)/bench$(if $(filter base,$(SQA_BENCH_RTL)),_base)
SQA_SOURCES    = $(if $(filter base,$(SQA_BENCH_RTL)),$(RTL),$(SQA_RTL)) \
                 $(addprefix $(SQA_SRC)/,$(sort $(wildcard tb/models/*.sv)) \
                 tb/csr_host.sv tb/case_player.sv tb/port_monitor.sv tb/ojai_dfe_tb.sv)

.PHONY: sqi-alarm-bench sqi-alarm-check-reset-edges
sqi-alarm-bench: $(SQA)/design.json
	@mkdir -p $(SQA_BENCH)
	$(MAKE) --no-print-directory bench-all BENCH_DIR=$(SQA_BENCH) BENCH_SOURCES="$(SQA_SOURCES)"

sqi-alarm-check-reset-edges: $(SQA)/design.json
	$(MAKE) --no-print-directory check-reset-edges RESET_EDGES=$(SQA)/reset_edges \
	    RESET_EDGES_SRC="$(addprefix $(SQA_SRC)/,$(RESET_EDGES_SRC))"

# The patched model's own check of STATUS and the alarm level
.PHONY: sqi-alarm-model
sqi-alarm-model: $(SQA)/design.json
	python3 $(SQA_SRC)/model/check_model.py check_status
