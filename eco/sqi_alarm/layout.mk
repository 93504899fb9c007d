# ============================================================================
# layout.mk
# SQI alarm as a metal-only change on release 2.0
# ============================================================================

SQA_LAYOUT   := $(BUILD)/sqi_alarm/$(TOP)
SQA_FINAL    := $(BUILD)/sqi_alarm/final
SQA_LOGS     := $(SQA_LAYOUT)/logs
SQA_CHAINS   := $(LAYOUT)/5_scan_stitch.chains.tsv

# The release 2.0 layout is named apart from FINAL, which the hand-off rules
# of release 2.1 set to the change's own folder. Through FINAL a hand-off
# sub-make would run the change again on its own result.
SQA_RELEASE  := $(BUILD)/final/$(TOP).def
SQA_START    := $(BUILD)/final/$(TOP).odb

# Spares and ties of the change, read by the change and the own checks
SQA_MAP      := eco/sqi_alarm/spare_map.txt

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

$(SQA_LAYOUT)/nets.tcl: $(SQA_RELEASE) $(SLOW_LIB) $(SQA_CHAINS) $(SQA_MAP) eco/sqi_alarm/find_nets.py
	@mkdir -p $(SQA_LOGS)
	python3 eco/sqi_alarm/find_nets.py --def $(SQA_RELEASE) --lib $(SLOW_LIB) --chains $(SQA_CHAINS) \
	    --spare-map $(SQA_MAP) --out $@.new --table $(SQA_LAYOUT)/nets.txt \
	    --chains-out $(SQA_LAYOUT)/chains.tsv > $(SQA_LOGS)/nets.log 2>&1 || { cat $(SQA_LOGS)/nets.log; exit 1; }
	mv $@.new $@
	@cat $(SQA_LAYOUT)/nets.txt

# ----------------------------------------------------------------------------
# Change and route
# ----------------------------------------------------------------------------

$(SQA_LAYOUT)/1_change.sum: eco/change.tcl $(SQA_START) $(SQA_LAYOUT)/nets.tcl $(SQA_MAP) $(OPEN_COMMON) \
                            flow/clock_nets.tcl flow/antennas.tcl scripts/clock_tree.tcl FORCE
	$(stamp)

$(SQA_LAYOUT)/1_change.odb: $(SQA_LAYOUT)/1_change.sum
	@mkdir -p $(SQA_LOGS) $(SQA_LAYOUT)/reports
	IN_DB=$(abspath $(SQA_START)) OUT_DB=$(abspath $(SQA_LAYOUT)/1_change) ECO_NETS=$(abspath $(SQA_LAYOUT)/nets.tcl) \
	    CHANGE=sqi_alarm SPARE_MAP=$(abspath $(SQA_MAP)) REPORT_DIR=$(abspath $(SQA_LAYOUT)/reports) \
	    $(PNR_CMD) eco/change.tcl > $(SQA_LOGS)/1_change.log 2>&1 || { tail -20 $(SQA_LOGS)/1_change.log; exit 1; }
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

# ----------------------------------------------------------------------------
# Paths of the change on the sign-off parasitics
# ----------------------------------------------------------------------------

SQA_PATHS    := $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 ff_n40C_1v95, \
                $(SQA_LAYOUT)/reports/paths_$(mode)_$(corner).txt))

sqa_mode   = $(word 1,$(subst _, ,$*))
sqa_corner = $(patsubst $(sqa_mode)_%,%,$*)

$(SQA_PATHS): $(SQA_LAYOUT)/reports/paths_%.txt: $(SQA_FINAL)/$(TOP).def $(SQA_MAP) eco/sqi_alarm/paths.tcl
	SPARE_MAP=$(abspath $(SQA_MAP)) MODE=$(sqa_mode) CORNER=$(sqa_corner) SIGNOFF_ROLE=$(role_$(sqa_corner)) \
	    LAYOUT_DB=$(abspath $(SQA_FINAL)/$(TOP).odb) NETS=$(abspath $(SQA_LAYOUT)/1_change.nets) \
	    SPEF=$(abspath $(SQA_SIGNOFF)/parasitics/$(sqa_corner).spef) \
	    SDC_FILE=$(abspath constraints/$(TOP)_$(sqa_mode).sdc) \
	    LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(sqa_corner).lib $(abspath $(SRAM_LIB))" \
	    $(PNR_CMD) eco/sqi_alarm/paths.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

.PHONY: sqi-alarm-paths
sqi-alarm-paths: $(SQA_PATHS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Units shaded, the spares left in yellow and the spares that the change uses
# marked in red
SQA_PICTURE  := $(SQA_FINAL)/$(TOP)_spares.png

.PHONY: sqi-alarm-picture
sqi-alarm-picture: $(SQA_PICTURE)

$(SQA_PICTURE): $(SQA_FINAL)/$(TOP).def $(SQA_MAP) scripts/unit_picture.py
	awk '/^COMPONENTS/,/^END COMPONENTS/' $< | grep -oE '^ *- spare_[A-Za-z0-9_]+' | sed 's/^ *- //' \
	    > $(SQA_FINAL)/$(TOP)_spares.txt
	awk '!/^#/ && $$1 != "cell" && $$3 ~ /^(repeater|logic|gate|register)$$/ { print $$1 }' $(SQA_MAP) \
	    > $(SQA_FINAL)/$(TOP)_used.txt
	$(PYTHON) scripts/unit_picture.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --out $@ \
	    --changed $(SQA_FINAL)/$(TOP)_spares.txt --changed-label "Spare cells" \
	    --marked $(SQA_FINAL)/$(TOP)_used.txt --marked-label "Used spares" \
	    > $(SQA_LOGS)/spare_picture.log 2>&1 || { tail -20 $(SQA_LOGS)/spare_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Masks against release 2.0
# ----------------------------------------------------------------------------

# Takes about 12 minutes on one core
.PHONY: sqi-alarm-masks
sqi-alarm-masks: $(SQA_FINAL)/mask_xor.txt

$(SQA_FINAL)/mask_xor.txt: $(BUILD)/final/$(TOP).gds $(SQA_FINAL)/$(TOP).gds eco/sqi_alarm/mask_xor.py
	$(PYTHON) eco/sqi_alarm/mask_xor.py $(BUILD)/final/$(TOP).gds $(SQA_FINAL)/$(TOP).gds --out $@ \
	    > $(SQA_LOGS)/mask_xor.log 2>&1 || { tail -20 $(SQA_LOGS)/mask_xor.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Power of release 2.1 on the release 2.0 workload
# ----------------------------------------------------------------------------

# The release 2.1 bench drives blocks at chosen levels and reads STATUS, so
# its workload differs from release 2.0's. For a comparison on one workload,
# the release 2.1 layout runs the release 2.0 workload, expecting REVISION
# 0x0021, under a copy of its own configuration. The run fails if a block of
# that workload sets the alarm, since release 2.0's bench expects STATUS[1]
# to read 0.
SQA_BASE_POWER := $(BUILD)/sqi_alarm/power_base

.PHONY: sqi-alarm-base-power
sqi-alarm-base-power: $(SQA_FINAL)/$(TOP).def
	@mkdir -p $(SQA_BASE_POWER)
	sed -e 's|"+test=workload"|"+test=workload +revision=0021"|' design.json > $(SQA_BASE_POWER)/design.json
	sed -e 's|^design  = .*|design  = "$(SQA_BASE_POWER)/design.json"|' \
	    -e 's|^workload = "test=workload"|workload = "test=workload,revision=0021"|' \
	    -e '/^# Metal-only change on release 2.0/,$$d' signoff/$(TOP)_sqi_alarm.toml \
	    > $(SQA_BASE_POWER)/$(TOP)_sqi_alarm.toml
	signoff run $(SQA_BASE_POWER)/$(TOP)_sqi_alarm.toml --only power --out $(SQA_BASE_POWER)/signoff
