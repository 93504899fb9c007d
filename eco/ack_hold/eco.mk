# ============================================================================
# eco.mk
# Patched copy, synthesis and bench of release 2.2
# ============================================================================

AKH          := $(BUILD)/ack_hold
AKH_SRC      := $(AKH)/src
AKH_SYNTH    := $(AKH)/synth

# Release 2.1's patches come first, since release 2.2 changes release 2.1
AKH_PATCHES  := $(SQA_PATCHES) $(sort $(wildcard eco/ack_hold/*.patch))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(AKH)/copy.sum: $(SQA_ORIGINALS) $(AKH_PATCHES) eco/sqi_alarm/copy_design.py FORCE
	$(stamp)

$(AKH)/design.json: $(AKH)/copy.sum
	rm -rf $(AKH_SRC)
	mkdir -p $(AKH_SRC)
	cp -r --parents $(filter-out design.json,$(SQA_ORIGINALS)) $(AKH_SRC)
	for patch in $(AKH_PATCHES); do patch -s -p1 -d $(AKH_SRC) < $$patch || exit 1; done
	python3 eco/sqi_alarm/copy_design.py design.json --prefix $(AKH_SRC) --out $@

.PHONY: ack-hold-copy
ack-hold-copy: $(AKH)/design.json

AKH_RTL := $(addprefix $(AKH_SRC)/,$(RTL))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(AKH_SYNTH)/inputs.sum: $(AKH)/design.json $(FUNC_SDC) $(GRADE) tools/synth.tcl flow/settings.tcl $(SLOW_LIB) $(SRAM_LIB) FORCE
	$(stamp)

$(AKH_SYNTH)/$(TOP).v: $(AKH_SYNTH)/inputs.sum
	rm -rf $(AKH_SYNTH)/stages
	SYNTH_DIR=$(AKH_SYNTH) RTL_FILES="$(AKH_RTL)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	    $(SYNTH_CMD) > $(AKH_SYNTH)/synth.log 2>&1 || { tail -20 $(AKH_SYNTH)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_STOP)' $(AKH_SYNTH)/synth.log
	@cat $(AKH_SYNTH)/reports/summary.txt

.PHONY: ack-hold-synth
ack-hold-synth: $(AKH_SYNTH)/$(TOP).v

# ----------------------------------------------------------------------------
# Bench and reset edges on the patched copy
# ----------------------------------------------------------------------------

# AKH_BENCH_RTL=base runs the patched bench on the release 2.1 RTL, on which
# the new cases of release 2.2 fail
AKH_BENCH_RTL ?= copy
AKH_BENCH     := $(AKH)/bench$(if $(filter base,$(AKH_BENCH_RTL)),_base)
AKH_SOURCES    = $(if $(filter base,$(AKH_BENCH_RTL)),$(SQA_RTL),$(AKH_RTL)) \
                 $(addprefix $(AKH_SRC)/,$(sort $(wildcard tb/models/*.sv)) \
                 tb/csr_host.sv tb/case_player.sv tb/port_monitor.sv tb/ojai_dfe_tb.sv)

.PHONY: ack-hold-bench ack-hold-check-reset-edges
ack-hold-bench: $(AKH)/design.json $(if $(filter base,$(AKH_BENCH_RTL)),$(SQA)/design.json)
	@mkdir -p $(AKH_BENCH)
	$(MAKE) --no-print-directory bench-all BENCH_DIR=$(AKH_BENCH) BENCH_SOURCES="$(AKH_SOURCES)"

ack-hold-check-reset-edges: $(AKH)/design.json
	$(MAKE) --no-print-directory check-reset-edges RESET_EDGES=$(AKH)/reset_edges \
	    RESET_EDGES_SRC="$(addprefix $(AKH_SRC)/,$(RESET_EDGES_SRC))"
