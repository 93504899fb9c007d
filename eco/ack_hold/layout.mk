# ============================================================================
# layout.mk
# Acknowledge hold as a metal-only change on release 2.1
# ============================================================================

AKH_LAYOUT   := $(BUILD)/ack_hold/$(TOP)
AKH_FINAL    := $(BUILD)/ack_hold/final
AKH_LOGS     := $(AKH_LAYOUT)/logs

# The start is the release 2.1 layout, named apart from FINAL for the same
# reason as release 2.1's start
AKH_RELEASE  := $(SQA_FINAL)/$(TOP).def
AKH_START    := $(SQA_FINAL)/$(TOP).odb
AKH_CHAINS   := $(SQA_FINAL)/$(TOP).chains.tsv

# Spares and ties of the change, which the change script reads
AKH_MAP      := eco/ack_hold/spare_map.txt

# The layout uses the spares of both changes. The checks read them from one
# map: release 2.1's rows without its revision row, then release 2.2's rows,
# whose revision rows give the ties as they now stand.
AKH_LAYOUT_MAP := $(AKH)/spare_map.txt

$(AKH_LAYOUT_MAP): $(SQA_MAP) $(AKH_MAP)
	@mkdir -p $(@D)
	{ awk '$$3 != "revision"' $(SQA_MAP); awk '!/^#/ && $$1 != "cell"' $(AKH_MAP); } > $@

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

$(AKH_LAYOUT)/nets.tcl: $(AKH_RELEASE) $(SLOW_LIB) $(AKH_CHAINS) $(AKH_MAP) eco/ack_hold/find_nets.py \
                        eco/sqi_alarm/find_nets.py
	@mkdir -p $(AKH_LOGS)
	python3 eco/ack_hold/find_nets.py --def $(AKH_RELEASE) --lib $(SLOW_LIB) --chains $(AKH_CHAINS) \
	    --spare-map $(AKH_MAP) --out $@.new --table $(AKH_LAYOUT)/nets.txt \
	    --chains-out $(AKH_LAYOUT)/chains.tsv > $(AKH_LOGS)/nets.log 2>&1 || { cat $(AKH_LOGS)/nets.log; exit 1; }
	mv $@.new $@
	@cat $(AKH_LAYOUT)/nets.txt

# ----------------------------------------------------------------------------
# Change and route
# ----------------------------------------------------------------------------

$(AKH_LAYOUT)/1_change.sum: eco/change.tcl $(AKH_START) $(AKH_LAYOUT)/nets.tcl $(AKH_MAP) $(OPEN_COMMON) \
                            flow/clock_nets.tcl flow/antennas.tcl scripts/clock_tree.tcl FORCE
	$(stamp)

$(AKH_LAYOUT)/1_change.odb: $(AKH_LAYOUT)/1_change.sum
	@mkdir -p $(AKH_LOGS) $(AKH_LAYOUT)/reports
	IN_DB=$(abspath $(AKH_START)) OUT_DB=$(abspath $(AKH_LAYOUT)/1_change) ECO_NETS=$(abspath $(AKH_LAYOUT)/nets.tcl) \
	    CHANGE=ack_hold SPARE_MAP=$(abspath $(AKH_MAP)) REPORT_DIR=$(abspath $(AKH_LAYOUT)/reports) \
	    $(PNR_CMD) eco/change.tcl > $(AKH_LOGS)/1_change.log 2>&1 || { tail -20 $(AKH_LOGS)/1_change.log; exit 1; }
	@! grep -E '$(PNR_STOP)' $(AKH_LOGS)/1_change.log

$(AKH_FINAL)/$(TOP).def: $(AKH_LAYOUT)/1_change.odb
	@mkdir -p $(@D)
	cp $(AKH_LAYOUT)/1_change.odb $(AKH_FINAL)/$(TOP).odb
	cp $(AKH_LAYOUT)/1_change.def $@
	cp $(AKH_LAYOUT)/chains.tsv $(AKH_FINAL)/$(TOP).chains.tsv

$(AKH_FINAL)/$(TOP).gds: $(AKH_FINAL)/$(TOP).def scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --def $< --top $(TOP) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ > $(AKH_LOGS)/stream_gds.log 2>&1 \
	    || { tail -20 $(AKH_LOGS)/stream_gds.log; exit 1; }
	@tail -1 $(AKH_LOGS)/stream_gds.log

.PHONY: ack-hold-layout
ack-hold-layout: $(AKH_FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Paths of the change on the sign-off parasitics
# ----------------------------------------------------------------------------

AKH_PATHS    := $(foreach mode,func shift,$(foreach corner,ss_100C_1v60 ff_n40C_1v95, \
                $(AKH_LAYOUT)/reports/paths_$(mode)_$(corner).txt))

$(AKH_PATHS): $(AKH_LAYOUT)/reports/paths_%.txt: $(AKH_FINAL)/$(TOP).def $(AKH_MAP) eco/ack_hold/paths.tcl
	SPARE_MAP=$(abspath $(AKH_MAP)) MODE=$(sqa_mode) CORNER=$(sqa_corner) SIGNOFF_ROLE=$(role_$(sqa_corner)) \
	    LAYOUT_DB=$(abspath $(AKH_FINAL)/$(TOP).odb) NETS=$(abspath $(AKH_LAYOUT)/1_change.nets) \
	    SPEF=$(abspath $(AKH_SIGNOFF)/parasitics/$(sqa_corner).spef) \
	    SDC_FILE=$(abspath constraints/$(TOP)_$(sqa_mode).sdc) \
	    LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(sqa_corner).lib $(abspath $(SRAM_LIB))" \
	    $(PNR_CMD) eco/ack_hold/paths.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

.PHONY: ack-hold-paths
ack-hold-paths: $(AKH_PATHS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Units shaded, the spares left in yellow and the spares that releases 2.1
# and 2.2 use marked in red
AKH_PICTURE  := $(AKH_FINAL)/$(TOP)_spares.png

.PHONY: ack-hold-picture
ack-hold-picture: $(AKH_PICTURE)

$(AKH_PICTURE): $(AKH_FINAL)/$(TOP).def $(AKH_LAYOUT_MAP) scripts/unit_picture.py
	awk '/^COMPONENTS/,/^END COMPONENTS/' $< | grep -oE '^ *- spare_[A-Za-z0-9_]+' | sed 's/^ *- //' \
	    > $(AKH_FINAL)/$(TOP)_spares.txt
	awk '!/^#/ && $$1 != "cell" && $$3 ~ /^(repeater|logic|gate|register)$$/ { print $$1 }' $(AKH_LAYOUT_MAP) \
	    > $(AKH_FINAL)/$(TOP)_used.txt
	$(PYTHON) scripts/unit_picture.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --out $@ \
	    --changed $(AKH_FINAL)/$(TOP)_spares.txt --changed-label "Spare cells" \
	    --marked $(AKH_FINAL)/$(TOP)_used.txt --marked-label "Used spares" \
	    > $(AKH_LOGS)/spare_picture.log 2>&1 || { tail -20 $(AKH_LOGS)/spare_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Masks against release 2.1
# ----------------------------------------------------------------------------

.PHONY: ack-hold-masks
ack-hold-masks: $(AKH_FINAL)/mask_xor.txt

$(AKH_FINAL)/mask_xor.txt: $(SQA_FINAL)/$(TOP).gds $(AKH_FINAL)/$(TOP).gds eco/sqi_alarm/mask_xor.py
	$(PYTHON) eco/sqi_alarm/mask_xor.py $(SQA_FINAL)/$(TOP).gds $(AKH_FINAL)/$(TOP).gds --out $@ \
	    > $(AKH_LOGS)/mask_xor.log 2>&1 || { tail -20 $(AKH_LOGS)/mask_xor.log; exit 1; }
	@cat $@
