# ============================================================================
# backend.mk
# Clock tree, routing and GDS
# ============================================================================

include tools/backend.mk

FINAL        := $(BUILD)/final
REPORTS      := $(LAYOUT)/reports

LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FAST_LIB     := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYP_LIB      := $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

RCX_DIR      := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX      := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
RCX_NOM      := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_MIN      := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Gate area given to each SRAM input pin, which its LEF leaves out
SRAM_GATE_AREA := 0.06
SRAM_ANTENNA_LEF := $(KIT)/$(SRAM).lef

PYTHON       ?= python3

export FAST_LIB_FILES = $(abspath $(FAST_LIB) $(SRAM_LIB))
export REPORT_DIR     = $(abspath $(REPORTS))
export RCX_MAX RCX_MIN SRAM_GATE_AREA

BACKEND_COMMON := $(OPEN_COMMON) flow/corners.tcl flow/stage_report.tcl tools/backend.mk $(FAST_LIB)

$(SRAM_ANTENNA_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;" }' $< > $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(eval $(call layout_stage,7_cts,cts,$(LAYOUT)/6_place.odb,$(BACKEND_COMMON)))

ROUTE_COMMON := $(BACKEND_COMMON) flow/clock_nets.tcl flow/antennas.tcl scripts/clock_tree.tcl $(ROUTE_HOOK) \
                $(RCX_MAX) $(RCX_MIN)

$(eval $(call layout_stage,8_route,route,$(LAYOUT)/7_cts.odb,$(ROUTE_COMMON)))

# The ECO times the route on OpenROAD's extraction, as sign-off does. The
# layout tool's own extraction gives the 3.2 um met5 trunk about 0.4 fF per
# um against 0.26, and would have the ECO resize and double trunk cells for
# transitions that sign-off does not see.
ROUTE_SPEF   := $(LAYOUT)/8_route_ss.spef $(LAYOUT)/8_route_ff.spef

$(LAYOUT)/8_route_ss.spef: RCX_RULES = $(RCX_MAX)
$(LAYOUT)/8_route_ff.spef: RCX_RULES = $(RCX_MIN)
$(ROUTE_SPEF): $(LAYOUT)/8_route_%.spef: $(LAYOUT)/8_route.odb flow/extract.tcl
	LEF_FILES="$(LEF_FILES)" IN_DEF=$(abspath $(LAYOUT)/8_route.def) VIEW_CORNER=$* VIEW_RCX=$(RCX_RULES) \
	    OUT_SPEF=$(abspath $@) openroad -no_splash -no_init -exit flow/extract.tcl \
	    > $(LOGS)/8_route_extract_$*.log 2>&1 || { tail -20 $(LOGS)/8_route_extract_$*.log; exit 1; }

$(eval $(call layout_stage,9_eco,eco,$(LAYOUT)/8_route.odb,$(ROUTE_COMMON) $(ROUTE_SPEF)))
$(eval $(call layout_stage,10_finish,finish,$(LAYOUT)/9_eco.odb,$(OPEN_COMMON) flow/corners.tcl flow/stage_report.tcl $(FAST_LIB)))

$(LAYOUT)/9_eco.odb: export IN_SPEF_SLOW = $(abspath $(LAYOUT)/8_route_ss.spef)
$(LAYOUT)/9_eco.odb: export IN_SPEF_FAST = $(abspath $(LAYOUT)/8_route_ff.spef)

.PHONY: cts route eco finish
cts:    $(LAYOUT)/7_cts.odb
route:  $(LAYOUT)/8_route.odb
eco:    $(LAYOUT)/9_eco.odb
finish: $(FINAL)/$(TOP).def

$(FINAL)/$(TOP).def: $(LAYOUT)/10_finish.odb
	@mkdir -p $(@D)
	cp $(LAYOUT)/10_finish.odb $(FINAL)/$(TOP).odb
	cp $(LAYOUT)/10_finish.def $@

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

CELL_GDS     := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(SRAM_DIR)/gds/$(SRAM).gds

.PHONY: gds
gds: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).png

$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/sky130hd.lyt --def $< --top $(TOP) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ > $(LOGS)/stream_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/stream_gds.log; exit 1; }
	@tail -1 $(LOGS)/stream_gds.log

$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def flow/image.tcl
	IN_DEF=$(abspath $<) OUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/image.tcl > $(LOGS)/image_final.log 2>&1 || { tail -20 $(LOGS)/image_final.log; exit 1; }

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

.PHONY: backend
backend: gds views
