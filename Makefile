# ============================================================================
# Makefile
# Build flow of ojai_dfe
# ============================================================================

TOP          := ojai_dfe
THREADS      ?= 4

PDK_ROOT     ?= /opt/pdk
export PDK_ROOT
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

# CI starts without the link to the shared build cache
BUILD        := build
$(shell test -d $(BUILD) || { rm -f $(BUILD); mkdir -p $(BUILD); })

SYNTH        := $(BUILD)/synth
LAYOUT       := $(BUILD)/$(TOP)
KIT          := $(BUILD)/kit
LOGS         := $(LAYOUT)/logs

include tools/tools.mk

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

SRAM         := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB     := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# Design inputs
# ----------------------------------------------------------------------------

RTL          := $(sort $(wildcard rtl/*.sv))
FUNC_SDC     := constraints/$(TOP)_func.sdc
GRADE        := $(sort $(wildcard constraints/grade/*.tcl))

export TOP THREADS PLATFORM_DIR SIGNOFF_HOME
export LIB_FILES  = $(abspath $(SLOW_LIB) $(SRAM_LIB))
export LEF_FILES  = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
export SDC_FILE   = $(abspath $(FUNC_SDC))

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they differ, so a stage runs again on a change of content, never of date
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/inputs.sum: $(RTL) $(FUNC_SDC) $(GRADE) tools/synth.tcl flow/settings.tcl $(SLOW_LIB) $(SRAM_LIB) FORCE
	$(stamp)

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sum
	rm -rf $(SYNTH)/stages
	SYNTH_DIR=$(SYNTH) RTL_FILES="$(RTL)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEF) $(SRAM_LEF)" \
	    $(SYNTH_CMD) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@! grep -E '$(SYNTH_STOP)' $(SYNTH)/synth.log
	@cat $(SYNTH)/reports/summary.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

FLOW_COMMON  := flow/settings.tcl $(FUNC_SDC) $(GRADE) $(SLOW_LIB) $(SRAM_LIB)
OPEN_COMMON  := $(FLOW_COMMON) flow/open.tcl

# stage script, previous database -> database
define layout_stage
$(LAYOUT)/$(1).sum: flow/$(2).tcl $(3) $(4) FORCE
	$$(stamp)

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sum
	@mkdir -p $(LOGS)
	IN_DB=$(abspath $(3)) OUT_DB=$(abspath $(LAYOUT)/$(1)) \
	    $(PNR_CMD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(LOGS)/$(1).log
endef

$(LAYOUT)/1_floorplan.sum: flow/floorplan.tcl $(SYNTH)/$(TOP).v $(FLOW_COMMON) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) FORCE
	$(stamp)

$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.sum
	@mkdir -p $(LOGS)
	NETLIST=$(abspath $(SYNTH)/$(TOP).v) OUT_DB=$(abspath $(LAYOUT)/1_floorplan) \
	    $(PNR_CMD) flow/floorplan.tcl > $(LOGS)/1_floorplan.log 2>&1 || { tail -20 $(LOGS)/1_floorplan.log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(LOGS)/1_floorplan.log

$(eval $(call layout_stage,2_scan_swap,scan_swap,$(LAYOUT)/1_floorplan.odb,$(OPEN_COMMON)))
$(eval $(call layout_stage,3_pdn,pdn,$(LAYOUT)/2_scan_swap.odb,$(OPEN_COMMON)))
$(eval $(call layout_stage,4_global_place,global_place,$(LAYOUT)/3_pdn.odb,$(OPEN_COMMON)))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(LAYOUT)/4_global_place.odb,$(OPEN_COMMON)))
$(eval $(call layout_stage,5_spares,spares,$(LAYOUT)/5_scan_stitch.odb,$(OPEN_COMMON)))
$(eval $(call layout_stage,6_place,place,$(LAYOUT)/5_spares.odb,$(OPEN_COMMON) flow/sram_pins.tcl))

.PHONY: floorplan place
floorplan: $(LAYOUT)/3_pdn.odb
place: $(LAYOUT)/reports/place.sum $(LAYOUT)/place.png

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

$(LAYOUT)/reports/place.sum: $(LAYOUT)/6_place.odb flow/report.tcl
	@mkdir -p $(@D)
	IN_DB=$(abspath $<) REPORT_DIR=$(abspath $(@D)) STAGE=place \
	    $(PNR_CMD) flow/report.tcl > $(LOGS)/report_place.log 2>&1 || { tail -20 $(LOGS)/report_place.log; exit 1; }
	@cat $@

$(LAYOUT)/place.png: $(LAYOUT)/6_place.odb flow/image.tcl
	IN_DEF=$(abspath $(LAYOUT)/6_place.def) OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/image.tcl > $(LOGS)/image_place.log 2>&1 || { tail -20 $(LOGS)/image_place.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV        := $(BUILD)/equiv

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level down
$(EQUIV)/report.json: $(LAYOUT)/6_place.odb $(SYNTH)/$(TOP).v $(EQUIV_JOB) flow/equiv_netlist.tcl
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	IN_DB=$(abspath $<) OUT_NETLIST=$(abspath $(EQUIV)/in/net.v) \
	    $(PNR_CMD) flow/equiv_netlist.tcl > $(EQUIV)/netlist.log 2>&1 || { tail -20 $(EQUIV)/netlist.log; exit 1; }
	$(EQUIV_REF) --findings $(EQUIV)/in/findings.txt -o $(EQUIV)/in/ref.v $(RTL) > $(EQUIV)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV)/ref.log; exit 1; }
	cp -r $(SYNTH)/stages $(EQUIV)/in/stages
	cp $(SLOW_LIB) $(EQUIV)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV)/in/sram.lib
	cp $(EQUIV_JOB) $(EQUIV)/job.yaml
	cd $(EQUIV) && cd -P . && $(EQUIV_CMD) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(EQUIV)/run.log

.PHONY: equiv
equiv: $(EQUIV)/report.json

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: $(LAYOUT)/reports/place.sum
	FLOORPLAN_DEF=$(abspath $(LAYOUT)/1_floorplan.def) PLACED_DEF=$(abspath $(LAYOUT)/6_place.def) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# Every reset effect on a clock edge of its own domain, RTL only
RESET_EDGES     ?= $(BUILD)/reset_edges
RESET_EDGES_SRC := $(RTL) $(sort $(wildcard tb/models/*.sv)) tb/csr_host.sv tb/case_player.sv \
                   tb/reset_edges_tb.sv

$(RESET_EDGES)/obj/reset_edges_tb: $(RESET_EDGES_SRC)
	@mkdir -p $(RESET_EDGES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    -j $(THREADS) --Mdir $(RESET_EDGES)/obj --top-module reset_edges_tb -o reset_edges_tb \
	    -CFLAGS -O1 $(RESET_EDGES_SRC) > $(RESET_EDGES)/build.log 2>&1 \
	    || { tail -20 $(RESET_EDGES)/build.log; exit 1; }

.PHONY: check-reset-edges
check-reset-edges: $(RESET_EDGES)/obj/reset_edges_tb
	timeout 120 $< +verilator+rand+reset+2 > $(RESET_EDGES)/run.log 2>&1 \
	    || { tail -20 $(RESET_EDGES)/run.log; exit 1; }
	@grep -E "^(ERROR|reset edges|  |RESET EDGES)" $(RESET_EDGES)/run.log | tail -40
	@grep -q "^RESET EDGES PASS" $(RESET_EDGES)/run.log

# ----------------------------------------------------------------------------
# Model cases
# ----------------------------------------------------------------------------

.PHONY: cases
cases:
	python3 model/generate_cases.py

.PHONY: clean
clean:
	rm -rf $(SYNTH) $(LAYOUT) $(KIT) $(EQUIV)

# ----------------------------------------------------------------------------
# Back end, own checks and sign-off
# ----------------------------------------------------------------------------

include flow/backend.mk
include tools/checks.mk
include flow/handoff.mk
include tb/bench.mk
include tb/revision.mk
include eco/sqi_alarm/eco.mk
include eco/sqi_alarm/layout.mk
include eco/sqi_alarm/checks.mk
include eco/ack_hold/eco.mk
include eco/ack_hold/layout.mk
include eco/ack_hold/checks.mk

# Placed cells shaded by RTL unit, with the count by unit beside it
UNIT_PICTURE := $(FINAL)/$(TOP)_units.png

.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(FINAL)/$(TOP).def scripts/unit_picture.py
	@mkdir -p $(LOGS)
	$(PYTHON) scripts/unit_picture.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --out $@ --table $(FINAL)/$(TOP)_units.txt > $(LOGS)/unit_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/unit_picture.log; exit 1; }

# The same picture with the spare cells drawn on top
SPARE_PICTURE := $(FINAL)/$(TOP)_spares.png

.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FINAL)/$(TOP).def scripts/unit_picture.py
	@mkdir -p $(LOGS)
	awk '/^COMPONENTS/,/^END COMPONENTS/' $< | grep -oE '^ *- spare_[A-Za-z0-9_]+' | sed 's/^ *- //' > $(FINAL)/$(TOP)_spares.txt
	$(PYTHON) scripts/unit_picture.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --out $@ --changed $(FINAL)/$(TOP)_spares.txt --changed-label "Spare cells" \
	    > $(LOGS)/spare_picture.log 2>&1 || { tail -20 $(LOGS)/spare_picture.log; exit 1; }

# The sign-off command runs whatever the layout gives, and the own checks run
# after it, since the SRAM power check reads its report. Release 2.0 is
# signed off first, then release 2.1 is built on its final database and
# signed off, and then release 2.2 on release 2.1's.
.PHONY: signoff
signoff: backend
	status=0; \
	signoff run signoff/$(TOP).toml --record || status=1; \
	$(MAKE) -k checks check-reset-edges check-revision || status=1; \
	if $(MAKE) sqi-alarm-layout sqi-alarm-views $(SQA_DESIGN) $(SQA_NETLIST); then \
	    signoff run signoff/$(TOP)_sqi_alarm.toml --record || status=1; \
	    $(MAKE) -k sqi-alarm-checks sqi-alarm-check-reset-edges sqi-alarm-paths || status=1; \
	else \
	    status=1; \
	fi; \
	if $(MAKE) ack-hold-layout ack-hold-views $(AKH_DESIGN) $(AKH_NETLIST) $(AKH_LAYOUT_MAP); then \
	    signoff run signoff/$(TOP)_ack_hold.toml --record || status=1; \
	    $(MAKE) -k ack-hold-checks ack-hold-check-reset-edges ack-hold-paths || status=1; \
	else \
	    status=1; \
	fi; \
	exit $$status
