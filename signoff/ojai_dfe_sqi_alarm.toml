# ============================================================================
# ojai_dfe_sqi_alarm.toml
# Sign-off of release 2.1, the SQI alarm change
# ============================================================================

include = "signoff/ojai_dfe.limits.toml"
name    = "ojai_dfe_sqi_alarm"
design  = "build/sqi_alarm/design.json"

[files]
synth = "build/sqi_alarm/synth/ojai_dfe.v"
def   = "build/sqi_alarm/final/ojai_dfe.def"
gds   = "build/sqi_alarm/final/ojai_dfe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ojai_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ojai_dfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The run-time LEF gives every input pin a gate area, which the kit's leaves
# out, so that the antenna check sees the nets into the macros
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------
# Scan ports carry no functional data but keep half a period outside the
# block in func, so that their first and last flops stay timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.port_req", "u_csr_regs.rx_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.port_write", "u_csr_port.port_addr", "u_csr_port.port_wdata"]
reason = "held while the request is high and captured in rx_clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_regs.rx_rdata"]
reason = "held while the acknowledge is high and loaded into csr_rdata only when the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Registers that the RTL comparison reads under other names
# ----------------------------------------------------------------------------
# The lookahead arrays of a detector are read at run-time indexes (route2 at
# choice3, route3 at choice4). When the comparison reads the RTL a second time
# in optimized form, it takes the arrays of one of the three detectors for
# memory words and names their bits by word (metric2[2][25] for the netlist's
# metric2[2][2][7]), which leaves them without partners. Synthesis keeps them
# by name, and equivalence proves the netlist against the RTL register by
# register (make equiv).
[[retimed]]
registers = ["g_detector*.u_viterbi_detector.metric2*", "g_detector*.u_viterbi_detector.metric3*",
             "g_detector*.u_viterbi_detector.metric4*", "g_detector*.u_viterbi_detector.route2*",
             "g_detector*.u_viterbi_detector.route3*", "g_detector*.u_viterbi_detector.route4*",
             "g_detector*.u_viterbi_detector.branch_first*", "g_detector*.u_viterbi_detector.branch_third*",
             "g_detector*.u_viterbi_detector.survivor_source*"]
reason = "the comparison's optimized reading of the RTL renames a detector's run-time indexed lookahead arrays by memory word; synthesis keeps them by name and equivalence proves them register by register"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract and the timing models of release 2.1, made from the changed
# layout by make sqi-alarm-views and kept with make sqi-alarm-update-views
[[rebuilt]]
committed = "views/sqi_alarm/ojai_dfe.lef"
built     = "build/sqi_alarm/handoff/ojai_dfe.lef"

[[rebuilt]]
committed = "views/sqi_alarm/ojai_dfe_*.lib"
built     = "build/sqi_alarm/handoff/ojai_dfe_*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Metal-only change on release 2.0
# ----------------------------------------------------------------------------
# The start is the final release 2.0 layout, which make signoff builds first.
# Every cell keeps its name and place, used spares included, and met4, met5
# and the vias that reach them stay as release 2.0 has them, so no item
# prints a name and nothing is excepted.
[frozen]
start  = "build/final/ojai_dfe.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# Every plant edits the copy alone, and -o takes the changed layout as it
# stands, so that make does not run the change again. The clock faults run at
# the typical corner on the placement estimate, which the trunk and spare
# rules do not read.

# The spare rules of release 2.0 on the unused cluster spare_2_1, away from
# the cells that the change uses: a gate enabled from a signal net, and a
# flop taken off its gate onto the leaf that clocks the gate
[[fault]]
name    = "spare_gate_untied"
build   = "python3 scripts/faults/move_spare_pin.py build/sqi_alarm/final/ojai_dfe.def spare_2_1_gate GATE scan_en"
command = "make check-clocks-tt_025C_1v80 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def CHECK_SPEF_DIR= SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  spare_gate_ties"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]

[[fault]]
name    = "spare_flop_off_gate"
build   = "python3 scripts/faults/move_spare_pin.py build/sqi_alarm/final/ojai_dfe.def spare_2_1_flop_0 CLK spare_2_1_gate/CLK"
command = "make check-clocks-tt_025C_1v80 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def CHECK_SPEF_DIR= SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  spare_flop_clocks"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]

# The spare flop behind the used gate taken out of reset
[[fault]]
name    = "used_gate_spare_out_of_reset"
build   = "python3 scripts/faults/move_spare_pin.py build/sqi_alarm/final/ojai_dfe.def spare_regs_0_flop_1 RESET_B spare_regs_0_hi"
command = "make check-clocks-tt_025C_1v80 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def CHECK_SPEF_DIR= SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  used_gate_spares"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]

# The same two plants on the flops, seen by the scan check in the netlist of
# the layout
[[fault]]
name    = "used_gate_spare_out_of_reset_in_scan"
build   = "python3 scripts/faults/move_spare_pin.py build/sqi_alarm/final/ojai_dfe.def spare_regs_0_flop_1 RESET_B spare_regs_0_hi"
command = "make check-scan CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def SCAN_CHAINS=build/sqi_alarm/final/ojai_dfe.chains.tsv SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  used_gate_spares"
needs   = ["build/sqi_alarm/final/ojai_dfe.def", "build/sqi_alarm/final/ojai_dfe.chains.tsv"]

[[fault]]
name    = "spare_flop_off_gate_in_scan"
build   = "python3 scripts/faults/move_spare_pin.py build/sqi_alarm/final/ojai_dfe.def spare_2_1_flop_0 CLK spare_2_1_gate/CLK"
command = "make check-scan CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def SCAN_CHAINS=build/sqi_alarm/final/ojai_dfe.chains.tsv SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  spare_flop_gates"
needs   = ["build/sqi_alarm/final/ojai_dfe.def", "build/sqi_alarm/final/ojai_dfe.chains.tsv"]

# The alarm flop's scan input tied, which cuts chain 3 ahead of it
[[fault]]
name    = "alarm_flop_scan_link_cut"
build   = "make build/sqi_alarm/checks/scan/ojai_dfe.v CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def -o build/sqi_alarm/final/ojai_dfe.def && python3 scripts/faults/break_scan_link.py build/sqi_alarm/checks/scan/ojai_dfe.v build/sqi_alarm/final/ojai_dfe.chains.tsv 3 spare_regs_0_flop_0"
command = "make check-scan CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def SCAN_CHAINS=build/sqi_alarm/final/ojai_dfe.chains.tsv SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  chain_3"
needs   = ["build/sqi_alarm/final/ojai_dfe.def", "build/sqi_alarm/final/ojai_dfe.chains.tsv"]

# Metal revision bit 0 back on LO, which reads as release 2.0
[[fault]]
name    = "revision_bit_0_back_on_lo"
build   = "python3 scripts/faults/revision_bit_low.py build/sqi_alarm/handoff/ojai_dfe.v 0"
command = "make sqi-alarm-read-revision"
says    = "expected 0x0021 as built"
needs   = ["build/sqi_alarm/handoff/ojai_dfe.v"]

# Bad rows of the spare map, which the clock, scan and revision checks read:
# the held flop left out, the used gate left out, the alarm flop taken for a
# held spare, and the moved revision tie given as bit 1
[[fault]]
name    = "spare_map_without_held_flop"
build   = "python3 scripts/faults/spare_map_row.py eco/sqi_alarm/spare_map.txt spare_regs_0_flop_1 --drop"
command = "make check-clocks-tt_025C_1v80 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def CHECK_SPEF_DIR= SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  used_gate_spares"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]

[[fault]]
name    = "spare_map_without_used_gate"
build   = "python3 scripts/faults/spare_map_row.py eco/sqi_alarm/spare_map.txt spare_regs_0_gate --drop"
command = "make check-clocks-tt_025C_1v80 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def CHECK_SPEF_DIR= SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  spare_gate_ties"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]

[[fault]]
name    = "spare_map_alarm_flop_held"
build   = "python3 scripts/faults/spare_map_row.py eco/sqi_alarm/spare_map.txt spare_regs_0_flop_0 --role held"
command = "make check-scan CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def SCAN_CHAINS=build/sqi_alarm/final/ojai_dfe.chains.tsv SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  chain_list"
needs   = ["build/sqi_alarm/final/ojai_dfe.def", "build/sqi_alarm/final/ojai_dfe.chains.tsv"]

[[fault]]
name    = "spare_map_revision_bit_1"
build   = "python3 scripts/faults/spare_map_row.py eco/sqi_alarm/spare_map.txt u_csr_regs.u_revision_ties.g_bit[0].u_tie --to-cell u_csr_regs.u_revision_ties.g_bit[1].u_tie"
command = "make sqi-alarm-read-revision"
says    = "expected 0x0022"
needs   = ["build/sqi_alarm/handoff/ojai_dfe.v"]

# The plants of release 2.0 for the reset, met5, trunk and SRAM power checks,
# on the inputs of release 2.1
[[fault]]
name    = "dec_valid_unknown_after_reset"
build   = "make build/sqi_alarm/checks/scan/ojai_dfe.v CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def -o build/sqi_alarm/final/ojai_dfe.def && python3 scripts/faults/unreset_output_flop.py build/sqi_alarm/checks/scan/ojai_dfe.v"
command = "make check-reset CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  dec_valid  unknown"
needs   = ["build/sqi_alarm/final/ojai_dfe.def", "build/sqi_alarm/final/ojai_dfe.odb"]

# The last flop of chain 4 left without reset, so that scan_out[4] stays
# unknown after reset
[[fault]]
name    = "chain_end_unknown_after_reset"
build   = "make build/sqi_alarm/checks/scan/ojai_dfe.v CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def -o build/sqi_alarm/final/ojai_dfe.def && python3 scripts/faults/unreset_output_flop.py build/sqi_alarm/checks/scan/ojai_dfe.v 'scan_out[4]'"
command = "make check-reset CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  scan_out  unknown"
needs   = ["build/sqi_alarm/final/ojai_dfe.def", "build/sqi_alarm/final/ojai_dfe.odb"]

[[fault]]
name    = "sram_power_over_budget"
build   = "python3 scripts/faults/raise_macro_power.py scripts/faults/power_report/power/instances.tsv"
command = "make check-macro-power CHECKS=build/sqi_alarm/checks SIGNOFF_OUT=scripts/faults/power_report"
says    = "6.000 mW (limit 5.0)"

[[fault]]
name    = "trunk_run_on_met3"
build   = "python3 scripts/faults/trunk_run_on_met3.py build/sqi_alarm/final/ojai_dfe.def"
command = "make check-clocks-tt_025C_1v80 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def CHECK_SPEF_DIR= SPARE_MAP=eco/sqi_alarm/spare_map.txt -o build/sqi_alarm/final/ojai_dfe.def"
says    = "FAIL  trunk_rule"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]
release = true

[[fault]]
name    = "signal_wire_on_met5"
build   = "python3 scripts/faults/signal_on_met5.py build/sqi_alarm/final/ojai_dfe.def"
command = "make check-met5 CHECKS=build/sqi_alarm/checks CHECK_LAYOUT=build/sqi_alarm/final/ojai_dfe.def -o build/sqi_alarm/final/ojai_dfe.def"
says    = "clock trunk nets left out: dec_valid"
needs   = ["build/sqi_alarm/final/ojai_dfe.def"]
release = true
