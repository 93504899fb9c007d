# ============================================================================
# checks.mk
# Project checks that sign-off does not make
# ============================================================================

CHECKS         ?= $(BUILD)/checks
CHECK_TIMEOUT  ?= 1800
CHECK_LAYOUT   ?= $(FINAL)/$(TOP).def
# Extracted parasitics of the sign-off run; empty for a placement estimate
CHECK_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SCAN_CHAINS    ?= $(LAYOUT)/5_scan_stitch.chains.tsv
SCAN_NETLIST   ?= $(CHECKS)/scan/$(TOP).v
RESET_NETLIST  ?= $(SCAN_NETLIST)
FLOORPLAN_DEF  ?= $(LAYOUT)/1_floorplan.def
SPARES_LAYOUT  ?= $(LAYOUT)/5_spares.odb
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(TOP)
# Spare map of a metal-only change; empty where no spare is used
SPARE_MAP      ?=

CELL_LIB_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CELL_VERILOG    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS      = tb/models/sky130_fd_sc_hd__sdlclkp_4.sv tb/models/$(SRAM).sv

# The kit models come first with -v, so that the clock gate model of tb/models
# replaces the kit's. Flops keep their unit delay and everything else has
# none, which keeps the gated and buffered clocks free of races.
GATE_SIM = $(SIM_CMD) sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --timescale 1ns/1ps \
           --threads $(THREADS) --seed 1 \
           -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v $(SIM_MODELS)

# The netlist with supply pins is only elaborated, against the kit's cell
# models and the SRAM's own model, both with their supply ports
POWER_ELAB = $(SIM_CMD) elab -DUSE_POWER_PINS -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps \
             --threads $(THREADS) -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
             -v $(SRAM_DIR)/verilog/$(SRAM).v

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Runs a command into a log. A crash, a time-out or a missing closing line
# fails the check as surely as a failed item.
define run_check
	@mkdir -p $(dir $(2))
	@status=0; timeout $(CHECK_TIMEOUT) env $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(2); \
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(2) | tail -1); \
	echo "$${closing:-no closing line}"; \
	if [ $$status -ne 0 ] || [ "$${closing##*, }" != "0 failed" ]; then \
	    tail -5 $(2); echo "check failed with status $$status, see $(2)"; exit 1; \
	fi
endef

.PHONY: checks check-utilization check-reset check-scan check-clocks check-met5 check-macro-power
checks: check-utilization check-reset check-scan check-clocks check-met5 check-macro-power

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

check-utilization: $(SYNTH)/$(TOP).v $(SPARES_LAYOUT)
	$(call run_check,NETLIST=$(SYNTH)/$(TOP).v SPARES_LAYOUT=$(SPARES_LAYOUT) \
	    $(PNR_CMD) scripts/utilization.tcl,$(CHECKS)/utilization.log)

# ----------------------------------------------------------------------------
# Netlist simulations
# ----------------------------------------------------------------------------

check-reset: $(RESET_NETLIST)
	$(call run_check,$(GATE_SIM) $(RESET_NETLIST) tb/reset_xcheck_tb.sv --top reset_xcheck_tb,$(CHECKS)/reset.log)

$(CHECKS)/scan/$(TOP).v: $(CHECK_LAYOUT) scripts/write_netlist.tcl scripts/common.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$(CHECK_LAYOUT) OUT_NETLIST=$@ $(PNR_CMD) scripts/write_netlist.tcl \
	    > $(CHECKS)/scan/netlist.log 2>&1 || { tail -5 $(CHECKS)/scan/netlist.log; exit 1; }

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SPARE_MAP)
	$(call run_check,python3 scripts/scan_flops.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SPARE_MAP),$(CHECKS)/scan_flops.log)
	@grep -E '^(chain [0-9]+ |spare flops: )' $(CHECKS)/scan_flops.log
	$(call run_check,$(GATE_SIM) $(SCAN_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb \
	    +chains=$(SCAN_CHAINS),$(CHECKS)/scan.log)

# A metal revision copy of tb/revision.mk, given as the argument, read back
# through the register port
REVISION_SIM = $(GATE_SIM) $(1) tb/revision_tb.sv --top revision_tb

# ----------------------------------------------------------------------------
# Clocks and routing layers
# ----------------------------------------------------------------------------

CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
role_ss_100C_1v60 := slow
role_tt_025C_1v80 := typical
role_ff_n40C_1v95 := fast

.PHONY: $(addprefix check-clocks-,$(CLOCK_CORNERS))
check-clocks: $(addprefix check-clocks-,$(CLOCK_CORNERS))

$(addprefix check-clocks-,$(CLOCK_CORNERS)): check-clocks-%: $(CHECK_LAYOUT) $(SRAM_LIB) $(SPARE_MAP)
	$(call run_check,CORNER=$* SIGNOFF_ROLE=$(role_$*) LAYOUT_DB=$(CHECK_LAYOUT) SPARE_MAP=$(SPARE_MAP) \
	    LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(abspath $(SRAM_LIB))" \
	    SPEF=$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$*.spef) \
	    $(PNR_CMD) scripts/clock_report.tcl,$(CHECKS)/clocks_$*.log)
	@grep -E '^(rx_clk|reg_clk) at ' $(CHECKS)/clocks_$*.log

check-met5: $(CHECK_LAYOUT)
	$(call run_check,LAYOUT_DB=$(CHECK_LAYOUT) $(PNR_CMD) scripts/count_met5_signals.tcl,$(CHECKS)/met5.log)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

check-macro-power:
	$(call run_check,python3 scripts/macro_power.py $(SIGNOFF_OUT),$(CHECKS)/macro_power.log)
