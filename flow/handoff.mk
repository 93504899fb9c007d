# ============================================================================
# handoff.mk
# Hand-off package of the final layout
# ============================================================================

HANDOFF        := $(BUILD)/handoff
HANDOFF_LOGS   := $(LOGS)/handoff
HANDOFF_CHECKS  = $(CHECKS)/handoff
FINAL_DB       := $(FINAL)/$(TOP).odb

VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES  := func shift

HANDOFF_SDC_SCRIPT := flow/handoff_sdc.tcl
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).sdc))

GRADE_SCRIPTS  := $(sort $(shell find constraints/grade -type f 2>/dev/null))

HANDOFF_FILES  := $(TOP).gds $(TOP).v $(TOP)_power.v $(TOP).lef \
                  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                  $(HANDOFF_SDCS) $(patsubst constraints/%,%,$(GRADE_SCRIPTS))

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------

HANDOFF_COMMIT := $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
HANDOFF_RUN    := $(shell date -u +%Y-%m-%dT%H:%M:%SZ)

# Commit and run that made a hand-off file, collected by the manifest
define record_run
	@mkdir -p $(HANDOFF_LOGS)
	@printf '%-19s  %-20s  %s\n' '$(HANDOFF_COMMIT)' '$(HANDOFF_RUN)' '$(2)' > $(HANDOFF_LOGS)/$(subst /,_,$(1)).run
endef

# ----------------------------------------------------------------------------
# Timing models and parasitics
# ----------------------------------------------------------------------------

# Cell derates of the SDC by corner role (section Derates), folded into
# run-time copies of the libraries for the model. The SRAM copies take the
# SDC's further 10% each way for its typical-only view.
LATE_slow      := 1.155
LATE_typical   := 1.05
LATE_fast      := 1.05
EARLY          := 0.95
SRAM_MARGIN    := 0.10
DERATED        := $(KIT)/derated

# Library copy: source, factor, name suffix, copy, corner
derate_lib = $(PYTHON) flow/derate_lib.py --factor $(2) --suffix $(3) $(1) $(DERATED)/$(4) >> $(HANDOFF_LOGS)/views_$(5).log
product    = $(shell awk 'BEGIN { print $(1) * ($(2)) }')

# The parasitics come from OpenROAD's extraction, as the sign-off command's
# do. The derated reference is timed in one session and the model written in
# a second one from the library copies. One corner a session, because with
# several loaded the fast model takes the slow clock-to-output.
define view_corner
$(HANDOFF)/$(TOP)_$(1).lib $(HANDOFF)/$(TOP)_$(1).spef &: $(FINAL)/$(TOP).def flow/extract.tcl flow/views.tcl \
        flow/model.tcl flow/derate_lib.py flow/settings.tcl $(FUNC_SDC) $(2) $(SRAM_LIB) $(3)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS) $(DERATED)
	IN_DEF=$(abspath $(FINAL)/$(TOP).def) VIEW_CORNER=$(1) VIEW_RCX=$(3) OUT_SPEF=$(abspath $(HANDOFF)/$(TOP)_$(1).spef) \
	    openroad -no_splash -no_init -exit flow/extract.tcl > $(HANDOFF_LOGS)/extract_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/extract_$(1).log; exit 1; }
	IN_DB=$(abspath $(FINAL_DB)) VIEW_DIR=$(abspath $(HANDOFF)) VIEW_CORNER=$(1) \
	    VIEW_LIB_FILES="$(abspath $(2) $(SRAM_LIB))" SIGNOFF_ROLE=$(4) \
	    $(PNR_CMD) flow/views.tcl > $(HANDOFF_LOGS)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$(1).log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(HANDOFF_LOGS)/views_$(1).log
	$(call derate_lib,$(2),$(LATE_$(4)),late,cells_$(1)_late.lib,$(1))
	$(call derate_lib,$(2),$(EARLY),early,cells_$(1)_early.lib,$(1))
	$(call derate_lib,$(SRAM_LIB),$(call product,$(LATE_$(4)),1 + $(SRAM_MARGIN)),late,sram_$(1)_late.lib,$(1))
	$(call derate_lib,$(SRAM_LIB),$(call product,$(EARLY),1 - $(SRAM_MARGIN)),early,sram_$(1)_early.lib,$(1))
	IN_DB=$(abspath $(FINAL_DB)) VIEW_DIR=$(abspath $(HANDOFF)) VIEW_CORNER=$(1) SIGNOFF_ROLE=$(4) \
	    MODEL_LATE_LIBS="$(abspath $(DERATED)/cells_$(1)_late.lib $(DERATED)/sram_$(1)_late.lib)" \
	    MODEL_EARLY_LIBS="$(abspath $(DERATED)/cells_$(1)_early.lib $(DERATED)/sram_$(1)_early.lib)" \
	    $(PNR_CMD) flow/model.tcl > $(HANDOFF_LOGS)/model_$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/model_$(1).log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(HANDOFF_LOGS)/model_$(1).log
	@grep '^clock tree arc' $(HANDOFF_LOGS)/model_$(1).log
	$(call record_run,$(TOP)_$(1).lib,timing model at $(1))
	$(call record_run,$(TOP)_$(1).spef,extraction at $(1))
endef

$(eval $(call view_corner,ss_100C_1v60,$(SLOW_LIB),$(RCX_MAX),slow))
$(eval $(call view_corner,tt_025C_1v80,$(TYP_LIB),$(RCX_NOM),typical))
$(eval $(call view_corner,ff_n40C_1v95,$(FAST_LIB),$(RCX_MIN),fast))

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_power.v &: $(FINAL)/$(TOP).def flow/abstract.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	IN_DB=$(abspath $(FINAL_DB)) VIEW_DIR=$(abspath $(HANDOFF)) \
	    $(PNR_CMD) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep '^abstract cover' $(HANDOFF_LOGS)/abstract.log
	$(call record_run,$(TOP).lef,abstract)
	$(call record_run,$(TOP).v,netlist without supply pins)
	$(call record_run,$(TOP)_power.v,netlist with supply pins)

# ----------------------------------------------------------------------------
# GDS, constraints and grade set-up
# ----------------------------------------------------------------------------

$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@
	$(call record_run,$(@F),copy of the merged GDS in $(FINAL))

# One SDC for each mode and corner, with the early and late clock arrival at
# the reference register of each clock written in as numbers. The SDC is
# written in OpenROAD, in which sign-off picks that register. The layout
# tool's timer is a fraction of a picosecond off OpenROAD's at the registers,
# enough to pick a neighbour of the mean (u_dfe_loop.residual[79] for
# g_detector[0].u_viterbi_detector.survivor[1][204] at ff on the layout of
# commit ba9d644).
cell_lib = $(LIB_DIR)/sky130_fd_sc_hd__$(1).lib

define handoff_sdc
$(HANDOFF)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_SDC_SCRIPT) constraints/$(TOP)_$(1).sdc $(GRADE_SCRIPTS) \
        $(FINAL)/$(TOP).def $(HANDOFF)/$(TOP)_$(2).spef $(call cell_lib,$(2)) $(SRAM_LIB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	IN_DEF=$(abspath $(FINAL)/$(TOP).def) LIB_FILES="$(abspath $(call cell_lib,$(2)) $(SRAM_LIB))" \
	    SPEF=$(abspath $(HANDOFF)/$(TOP)_$(2).spef) CORNER=$(2) MODE=$(1) OUT_SDC=$(abspath $(HANDOFF)/$(TOP)_$(1)_$(2).sdc) \
	    openroad -no_splash -no_init -threads $(THREADS) -exit $(HANDOFF_SDC_SCRIPT) > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(HANDOFF_LOGS)/sdc_$(1)_$(2).log
	@grep -E '^(grade:|.* reference at )' $(HANDOFF_LOGS)/sdc_$(1)_$(2).log
	$(call record_run,$(TOP)_$(1)_$(2).sdc,$(HANDOFF_SDC_SCRIPT) in mode $(1) at $(2))
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(HANDOFF)/grade/%: constraints/grade/%
	@mkdir -p $(@D)
	cp $< $@
	$(call record_run,grade/$*,copy of $<)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@{ echo "Hand-off of $(TOP) from $(FINAL_DB), sha256 $$(sha256sum $(FINAL_DB) | cut -d' ' -f1)"; \
	   echo; \
	   printf '%-32s  %11s  %-19s  %-20s  %s\n' file bytes commit run step; \
	   for name in $(HANDOFF_FILES); do \
	       record=$(HANDOFF_LOGS)/$$(echo $$name | tr / _).run; \
	       test -s $$record || { echo "no run record $$record" >&2; exit 1; }; \
	       printf '%-32s  %11d  %s\n' $$name $$(stat -c %s $(HANDOFF)/$$name) "$$(cat $$record)"; \
	   done; \
	   $(if $(GRADE_SCRIPTS),,echo; echo "No grade set-up scripts: constraints/grade holds none at this commit.";) \
	   echo; \
	   echo "sha256"; \
	   cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $@.new
	@mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

.PHONY: handoff views update-views
handoff: $(HANDOFF)/manifest.txt
views: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(SRAM_ANTENNA_LEF)

# The abstract and the timing models are kept in views/ as well, where
# sign-off compares them with the ones just built
update-views: views
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

.PHONY: check-handoff check-handoff-scan check-handoff-power $(addprefix check-handoff-,$(VIEW_CORNERS))
check-handoff: $(addprefix check-handoff-,$(VIEW_CORNERS)) check-handoff-scan check-handoff-power

# The abstract and each timing model under a small top in the layout tool's timer
$(addprefix check-handoff-,$(VIEW_CORNERS)): check-handoff-%: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_%.lib \
        flow/handoff_read.tcl flow/handoff_top.v flow/settings.tcl
	$(call run_check,VIEW_CORNER=$* TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(abspath $(HANDOFF)/$(TOP).lef) \
	    HANDOFF_LIB=$(abspath $(HANDOFF)/$(TOP)_$*.lib) $(PNR_CMD) flow/handoff_read.tcl,$(HANDOFF_CHECKS)/read_$*.log)

# The plain netlist shifts every scan chain in the simulator
check-handoff-scan: $(HANDOFF)/$(TOP).v $(SCAN_CHAINS)
	$(call run_check,$(GATE_SIM) $< tb/scan_shift_tb.sv --top scan_shift_tb +chains=$(SCAN_CHAINS),$(HANDOFF_CHECKS)/scan.log)

# The netlist with supply pins elaborates against the kit's powered models
check-handoff-power: $(HANDOFF)/$(TOP)_power.v
	@mkdir -p $(HANDOFF_CHECKS)
	@$(POWER_ELAB) $< --top $(TOP) > $(HANDOFF_CHECKS)/power.log 2>&1 \
	    || { grep -m 10 'error' $(HANDOFF_CHECKS)/power.log; echo "FAIL  power_netlist  see $(HANDOFF_CHECKS)/power.log"; exit 1; }
	@echo "PASS  power_netlist  $(notdir $<) elaborates with supply pins on every instance"

# The netlist with each SPEF and SDC, timed flat as the top will time it. The
# sign-off variables are taken out of the environment, so an SDC that still
# leans on them fails here.
FLAT_RUNS   := $(foreach mode,$(HANDOFF_MODES),$(addsuffix .$(mode),$(VIEW_CORNERS)))
SIGNOFF_ENV := SIGNOFF_ROLE SIGNOFF_HOME SDC_FILE

flat_corner = $(basename $(1))
flat_mode   = $(subst .,,$(suffix $(1)))

.PHONY: $(addprefix check-handoff-flat-,$(FLAT_RUNS)) check-handoff-timing
check-handoff: check-handoff-timing

$(addprefix check-handoff-flat-,$(FLAT_RUNS)): check-handoff-flat-%: $(HANDOFF)/$(TOP).v $(HANDOFF)/manifest.txt \
        flow/handoff_flat.tcl $(SRAM_LIB)
	$(call run_check,$(addprefix -u ,$(SIGNOFF_ENV)) FLAT_RUN=$* \
	    FLAT_GRADE_CORNER=$(role_$(call flat_corner,$*)) FLAT_LATE_DERATE=$(LATE_$(role_$(call flat_corner,$*))) \
	    FLAT_LIB_FILES="$(call cell_lib,$(call flat_corner,$*)) $(abspath $(SRAM_LIB))" \
	    HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(TOP).v) \
	    HANDOFF_SPEF=$(abspath $(HANDOFF)/$(TOP)_$(call flat_corner,$*).spef) \
	    HANDOFF_SDC=$(abspath $(HANDOFF)/$(TOP)_$(call flat_mode,$*)_$(call flat_corner,$*).sdc) \
	    $(PNR_CMD) flow/handoff_flat.tcl,$(HANDOFF_CHECKS)/flat_$*.log)
	@! grep -E '$(PNR_STOP)' $(HANDOFF_CHECKS)/flat_$*.log

# Slack of each flat run against the sign-off run of its mode and corner, and
# the worst of them against the recorded figures of the last sign-off run
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
HANDOFF_SIGNOFF_NAME   ?= $(TOP)

check-handoff-timing: $(addprefix check-handoff-flat-,$(FLAT_RUNS)) flow/handoff_timing.py runs/signoff.csv
	$(call run_check,$(PYTHON) flow/handoff_timing.py --figures runs/signoff.csv --name $(HANDOFF_SIGNOFF_NAME) \
	    --report $(HANDOFF_SIGNOFF_REPORT) \
	    $(foreach run,$(FLAT_RUNS),--log $(run)=$(HANDOFF_CHECKS)/flat_$(run).log),$(HANDOFF_CHECKS)/timing.log)
	@sed -n '/^run /,/^$$/p' $(HANDOFF_CHECKS)/timing.log

# The GDS in KLayout, against the abstract's outline and the layout's cells
.PHONY: check-handoff-gds
check-handoff: check-handoff-gds

check-handoff-gds: $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef flow/handoff_gds.py
	$(call run_check,$(PYTHON) flow/handoff_gds.py --gds $(HANDOFF)/$(TOP).gds --top $(TOP) \
	    --lef $(HANDOFF)/$(TOP).lef --def $(FINAL)/$(TOP).def,$(HANDOFF_CHECKS)/gds.log)
