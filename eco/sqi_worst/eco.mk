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

# ----------------------------------------------------------------------------
# Layout change on the release 1.0 database
# ----------------------------------------------------------------------------

SQW_LAYOUT   := $(SQW)/$(TOP)
SQW_FINAL    := $(SQW)/final
SQW_LOGS     := $(SQW_LAYOUT)/logs
RELEASE_DEF  := $(BUILD)/final/$(TOP).def
START_DB     := $(BUILD)/final/$(TOP).odb
START_CHAINS := $(LAYOUT)/5_scan_stitch.chains.tsv
SQW_COMMON   := $(OPEN_COMMON) eco/sqi_worst/common.tcl

$(SQW)/cones.tcl: $(SQW_SYNTH)/$(TOP).v $(SYNTH)/$(TOP).v eco/sqi_worst/cones.py
	python3 eco/sqi_worst/cones.py --patched $(SQW_SYNTH)/$(TOP).v --released $(SYNTH)/$(TOP).v \
	    --term u_csr_regs.worst_read --out $@ > $(SQW)/cones.log || { cat $(SQW)/cones.log; exit 1; }
	@head -1 $(SQW)/cones.log

# Clock latencies of the start at ss, on OpenROAD's extraction as sign-off.
# The start is named apart from FINAL, which the hand-off rules of release
# 1.1 set to the change's own folder.
$(SQW)/start_ss.spef: $(START_DB) flow/extract.tcl
	LEF_FILES="$(LEF_FILES)" IN_DEF=$(abspath $(RELEASE_DEF)) VIEW_CORNER=ss VIEW_RCX=$(RCX_MAX) \
	    OUT_SPEF=$(abspath $@) openroad -no_splash -no_init -exit flow/extract.tcl \
	    > $(SQW)/start_extract.log 2>&1 || { tail -20 $(SQW)/start_extract.log; exit 1; }

# stage, script, inputs; the rest of the environment is set per stage below
define sqw_stage
$(SQW_LAYOUT)/$(1).sum: eco/sqi_worst/$(2).tcl $(3) $(SQW_COMMON) FORCE
	$$(stamp)

$(SQW_LAYOUT)/$(1).odb: $(SQW_LAYOUT)/$(1).sum
	@mkdir -p $(SQW_LOGS) $(SQW_LAYOUT)/reports
	OUT_DB=$(abspath $(SQW_LAYOUT)/$(1)) $(PNR_CMD) eco/sqi_worst/$(2).tcl \
	    > $(SQW_LOGS)/$(1).log 2>&1 || { tail -20 $(SQW_LOGS)/$(1).log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(SQW_LOGS)/$(1).log
endef

$(eval $(call sqw_stage,1_netlist,netlist,$(START_DB) $(SQW)/cones.tcl))
$(eval $(call sqw_stage,2_place,place,$(SQW_LAYOUT)/1_netlist.odb $(SQW)/start_ss.spef $(START_CHAINS) flow/corners.tcl))
$(eval $(call sqw_stage,3_route,route,$(SQW_LAYOUT)/2_place.odb $(ROUTE_COMMON)))
$(eval $(call sqw_stage,4_fill,fill,$(SQW_LAYOUT)/3_route.odb))

$(SQW_LAYOUT)/%.odb: export REPORT_DIR = $(abspath $(SQW_LAYOUT)/reports)
$(SQW_LAYOUT)/1_netlist.odb: export IN_DB = $(abspath $(START_DB))
$(SQW_LAYOUT)/1_netlist.odb: export CONES = $(abspath $(SQW)/cones.tcl)
$(SQW_LAYOUT)/2_place.odb: export IN_DB = $(abspath $(SQW_LAYOUT)/1_netlist.odb)
$(SQW_LAYOUT)/2_place.odb: export ADDED = $(abspath $(SQW_LAYOUT)/1_netlist.added)
$(SQW_LAYOUT)/2_place.odb: export IN_SPEF_SLOW = $(abspath $(SQW)/start_ss.spef)
$(SQW_LAYOUT)/2_place.odb: export IN_CHAINS = $(abspath $(START_CHAINS))
$(SQW_LAYOUT)/3_route.odb: export IN_DB = $(abspath $(SQW_LAYOUT)/2_place.odb)
$(SQW_LAYOUT)/3_route.odb: export ADDED = $(abspath $(SQW_LAYOUT)/2_place.added)
$(SQW_LAYOUT)/4_fill.odb: export IN_DB = $(abspath $(SQW_LAYOUT)/3_route.odb)
$(SQW_LAYOUT)/4_fill.odb: export ADDED = $(abspath $(SQW_LAYOUT)/3_route.added)
$(SQW_LAYOUT)/4_fill.odb: export FILL = $(abspath $(SQW_LAYOUT)/2_place.fill)

$(SQW_FINAL)/$(TOP).def: $(SQW_LAYOUT)/4_fill.odb
	@mkdir -p $(@D)
	cp $(SQW_LAYOUT)/4_fill.odb $(SQW_FINAL)/$(TOP).odb
	cp $(SQW_LAYOUT)/4_fill.def $@
	cp $(SQW_LAYOUT)/2_place.chains.tsv $(SQW_FINAL)/$(TOP).chains.tsv

$(SQW_FINAL)/$(TOP).gds: $(SQW_FINAL)/$(TOP).def scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --def $< --top $(TOP) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ > $(SQW_LOGS)/stream_gds.log 2>&1 \
	    || { tail -20 $(SQW_LOGS)/stream_gds.log; exit 1; }
	@tail -1 $(SQW_LOGS)/stream_gds.log

.PHONY: sqi-worst
sqi-worst: $(SQW_FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Own checks of release 1.1
# ----------------------------------------------------------------------------

SQW_SIGNOFF  := $(BUILD)/signoff/$(TOP)_sqi_worst
SQW_CHECKS   := $(SQW)/checks

# The rules of release 1.0 run on the release 1.1 layout, sign-off run and
# patched netlist, with outputs in the change's own folders
SQW_CHECK_VARS := CHECKS=$(SQW_CHECKS) CHECK_LAYOUT=$(SQW_FINAL)/$(TOP).def SIGNOFF_OUT=$(SQW_SIGNOFF) \
                  CHECK_SPEF_DIR=$(SQW_SIGNOFF)/parasitics SCAN_CHAINS=$(SQW_FINAL)/$(TOP).chains.tsv \
                  RESET_NETLIST=$(SQW_SYNTH)/$(TOP).v
SQW_HANDOFF_VARS := $(SQW_CHECK_VARS) FINAL=$(SQW_FINAL) HANDOFF=$(SQW)/handoff HANDOFF_LOGS=$(SQW_LOGS)/handoff \
                    HANDOFF_SIGNOFF_NAME=$(TOP)_sqi_worst

.PHONY: sqi-worst-checks sqi-worst-check-utilization sqi-worst-check-reset-edges
# The equivalence of the final netlist with the patched RTL stands in for the
# sign-off RTL comparison while that is pending
sqi-worst-checks: sqi-worst-check-utilization sqi-worst-check-reset-edges sqi-worst-equiv
	$(MAKE) -k check-reset check-scan check-clocks check-met5 check-macro-power $(SQW_CHECK_VARS)

sqi-worst-check-utilization: $(SQW_SYNTH)/$(TOP).v $(FLOORPLAN_DEF)
	$(call run_check,NETLIST=$(SQW_SYNTH)/$(TOP).v FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	    $(PNR_CMD) scripts/utilization.tcl,$(SQW_CHECKS)/utilization.log)

# Reset edges on the patched RTL and bench
sqi-worst-check-reset-edges: $(SQW)/design.json
	$(MAKE) check-reset-edges RESET_EDGES=$(SQW)/reset_edges \
	    RESET_EDGES_SRC="$(addprefix $(SQW_SRC)/,$(RESET_EDGES_SRC))"

# ----------------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------------

.PHONY: sqi-worst-views sqi-worst-update-views sqi-worst-handoff sqi-worst-check-handoff
sqi-worst-views: $(SQW_FINAL)/$(TOP).gds
	$(MAKE) views $(SQW_HANDOFF_VARS)

sqi-worst-update-views: sqi-worst-views
	mkdir -p views/sqi_worst
	cp $(addprefix $(SQW)/handoff/,$(COMMITTED_VIEWS)) views/sqi_worst/

sqi-worst-handoff: $(SQW_FINAL)/$(TOP).gds
	$(MAKE) handoff $(SQW_HANDOFF_VARS)

sqi-worst-check-handoff: sqi-worst-handoff
	$(MAKE) -k check-handoff $(SQW_HANDOFF_VARS)

# Layout picture by unit with the cells of the change on top
.PHONY: sqi-worst-unit-picture
sqi-worst-unit-picture: $(SQW_FINAL)/$(TOP)_units.png

$(SQW_FINAL)/$(TOP)_units.png: $(SQW_FINAL)/$(TOP).def scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --changed $(SQW_LAYOUT)/3_route.added --out $@ --table $(SQW_FINAL)/$(TOP)_units.txt \
	    > $(SQW_LOGS)/unit_picture.log 2>&1 || { tail -20 $(SQW_LOGS)/unit_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the release 1.1 layout with the patched RTL
# ----------------------------------------------------------------------------

SQW_EQUIV := $(SQW)/equiv

# As make equiv, on the final layout of the change and the patched copy
$(SQW_EQUIV)/report.json: $(SQW_FINAL)/$(TOP).def $(SQW_SYNTH)/$(TOP).v $(EQUIV_JOB) flow/equiv_netlist.tcl
	rm -rf $(SQW_EQUIV)
	mkdir -p $(SQW_EQUIV)/in
	IN_DB=$(abspath $(SQW_FINAL)/$(TOP).odb) OUT_NETLIST=$(abspath $(SQW_EQUIV)/in/net.v) \
	    $(PNR_CMD) flow/equiv_netlist.tcl > $(SQW_EQUIV)/netlist.log 2>&1 || { tail -20 $(SQW_EQUIV)/netlist.log; exit 1; }
	$(EQUIV_REF) --findings $(SQW_EQUIV)/in/findings.txt -o $(SQW_EQUIV)/in/ref.v $(SQW_RTL) > $(SQW_EQUIV)/ref.log 2>&1 \
	    || { tail -20 $(SQW_EQUIV)/ref.log; exit 1; }
	cp -r $(SQW_SYNTH)/stages $(SQW_EQUIV)/in/stages
	cp $(SLOW_LIB) $(SQW_EQUIV)/in/cells.lib
	cp $(SRAM_LIB) $(SQW_EQUIV)/in/sram.lib
	cp $(EQUIV_JOB) $(SQW_EQUIV)/job.yaml
	cd $(SQW_EQUIV) && cd -P . && $(EQUIV_CMD) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(SQW_EQUIV)/run.log

.PHONY: sqi-worst-equiv
sqi-worst-equiv: $(SQW_EQUIV)/report.json
