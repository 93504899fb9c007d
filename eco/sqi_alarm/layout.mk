# ============================================================================
# layout.mk
# SQI alarm as a metal-only change on release 2.0
# ============================================================================

SQA_LAYOUT   := $(BUILD)/sqi_alarm/$(TOP)
SQA_FINAL    := $(BUILD)/sqi_alarm/final
SQA_LOGS     := $(SQA_LAYOUT)/logs
SQA_START    := $(FINAL)/$(TOP).odb
SQA_CHAINS   := $(LAYOUT)/5_scan_stitch.chains.tsv

# Register name that the alarm flop takes, as synthesis names it
SQA_ALARM    := u_csr_regs.sqi_alarm$$_DFFE_PP0P_

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

$(SQA_LAYOUT)/nets.tcl: $(FINAL)/$(TOP).def $(SLOW_LIB) $(SQA_CHAINS) eco/sqi_alarm/find_nets.py
	@mkdir -p $(SQA_LOGS)
	python3 eco/sqi_alarm/find_nets.py --def $(FINAL)/$(TOP).def --lib $(SLOW_LIB) --chains $(SQA_CHAINS) \
	    --alarm '$(SQA_ALARM)' --out $@.new --table $(SQA_LAYOUT)/nets.txt \
	    --chains-out $(SQA_LAYOUT)/chains.tsv > $(SQA_LOGS)/nets.log 2>&1 || { cat $(SQA_LOGS)/nets.log; exit 1; }
	mv $@.new $@
	@cat $(SQA_LAYOUT)/nets.txt

# ----------------------------------------------------------------------------
# Change and route
# ----------------------------------------------------------------------------

$(SQA_LAYOUT)/1_change.sum: eco/sqi_alarm/change.tcl $(SQA_START) $(SQA_LAYOUT)/nets.tcl $(OPEN_COMMON) \
                            flow/clock_nets.tcl flow/antennas.tcl scripts/clock_tree.tcl FORCE
	$(stamp)

$(SQA_LAYOUT)/1_change.odb: $(SQA_LAYOUT)/1_change.sum
	@mkdir -p $(SQA_LOGS) $(SQA_LAYOUT)/reports
	IN_DB=$(abspath $(SQA_START)) OUT_DB=$(abspath $(SQA_LAYOUT)/1_change) ECO_NETS=$(abspath $(SQA_LAYOUT)/nets.tcl) \
	    ALARM_REGISTER='$(SQA_ALARM)' REPORT_DIR=$(abspath $(SQA_LAYOUT)/reports) \
	    $(PNR_CMD) eco/sqi_alarm/change.tcl > $(SQA_LOGS)/1_change.log 2>&1 || { tail -20 $(SQA_LOGS)/1_change.log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(SQA_LOGS)/1_change.log

$(SQA_FINAL)/$(TOP).def: $(SQA_LAYOUT)/1_change.odb
	@mkdir -p $(@D)
	cp $(SQA_LAYOUT)/1_change.odb $(SQA_FINAL)/$(TOP).odb
	cp $(SQA_LAYOUT)/1_change.def $@
	cp $(SQA_LAYOUT)/chains.tsv $(SQA_FINAL)/$(TOP).chains.tsv

$(SQA_FINAL)/$(TOP).gds: $(SQA_FINAL)/$(TOP).def scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --def $< --top $(TOP) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ > $(SQA_LOGS)/stream_gds.log 2>&1 \
	    || { tail -20 $(SQA_LOGS)/stream_gds.log; exit 1; }
	@tail -1 $(SQA_LOGS)/stream_gds.log

.PHONY: sqi-alarm-layout
sqi-alarm-layout: $(SQA_FINAL)/$(TOP).gds
