# ============================================================================
# ojai_dfe.toml
# Sign-off configuration of the ojai_dfe level
# ============================================================================

include = "signoff/ojai_dfe.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/ojai_dfe.v"
def   = "build/final/ojai_dfe.def"
gds   = "build/final/ojai_dfe.gds"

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
# The abstract and the timing models in views/ are those of make handoff on
# the final layout, refreshed with make update-views
[[rebuilt]]
committed = "views/ojai_dfe.lef"
built     = "build/handoff/ojai_dfe.lef"

[[rebuilt]]
committed = "views/ojai_dfe_*.lib"
built     = "build/handoff/ojai_dfe_*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# Every plant edits the copy alone, and -o takes the named build file as it
# stands, so that make does not rerun the flow stages behind it.

[[fault]]
name    = "freeze_cleared_between_edges"
patch   = "scripts/faults/freeze_async_clear.patch"
command = "make check-reset-edges"
says    = "RESET EDGES FAIL"

[[fault]]
name    = "dec_valid_unknown_after_reset"
build   = "make build/checks/scan/ojai_dfe.v -o build/final/ojai_dfe.def && python3 scripts/faults/unreset_output_flop.py build/checks/scan/ojai_dfe.v"
command = "make check-reset -o build/final/ojai_dfe.def"
says    = "FAIL  dec_valid  unknown"
needs   = ["build/final/ojai_dfe.def", "build/final/ojai_dfe.odb"]

# The last flop of chain 4 left without reset, so that scan_out[4] stays
# unknown after reset
[[fault]]
name    = "chain_end_unknown_after_reset"
build   = "make build/checks/scan/ojai_dfe.v -o build/final/ojai_dfe.def && python3 scripts/faults/unreset_output_flop.py build/checks/scan/ojai_dfe.v 'scan_out[4]'"
command = "make check-reset -o build/final/ojai_dfe.def"
says    = "FAIL  scan_out  unknown"
needs   = ["build/final/ojai_dfe.def", "build/final/ojai_dfe.odb"]

# The utilization check reads the core and the spare cells from the spare
# stage, whose DEF the plants edit
[[fault]]
name    = "core_without_north_rows"
build   = "python3 scripts/faults/drop_north_rows.py build/ojai_dfe/5_spares.def"
command = "make check-utilization SPARES_LAYOUT=build/ojai_dfe/5_spares.def -o build/synth/ojai_dfe.v"
says    = "FAIL  utilization"
needs   = ["build/synth/ojai_dfe.v", "build/ojai_dfe/5_spares.def"]

[[fault]]
name    = "spare_cell_misnamed"
build   = "python3 scripts/faults/rename_spare_cell.py build/ojai_dfe/5_spares.def"
command = "make check-utilization SPARES_LAYOUT=build/ojai_dfe/5_spares.def -o build/synth/ojai_dfe.v"
says    = "FAIL  spare_cells"
needs   = ["build/synth/ojai_dfe.v", "build/ojai_dfe/5_spares.def"]

[[fault]]
name    = "north_macro_turned"
build   = "python3 scripts/faults/flip_north_macro.py build/ojai_dfe/6_place.def"
command = "make check-floorplan -o build/ojai_dfe/reports/place.sum"
says    = "orientation R0, dout1[0] faces the core edge"
needs   = ["build/ojai_dfe/1_floorplan.def", "build/ojai_dfe/6_place.def"]

# The chains are whole after stitching, so the placed database serves and the
# fault needs no routed layout
[[fault]]
name    = "scan_chain_cut"
build   = "make build/checks/placed/scan/ojai_dfe.v CHECKS=build/checks/placed CHECK_LAYOUT=build/ojai_dfe/6_place.odb -o build/ojai_dfe/6_place.odb && python3 scripts/faults/break_scan_link.py build/checks/placed/scan/ojai_dfe.v build/ojai_dfe/5_scan_stitch.chains.tsv"
command = "make check-scan CHECKS=build/checks/placed CHECK_LAYOUT=build/ojai_dfe/6_place.odb -o build/ojai_dfe/6_place.odb"
says    = "FAIL  chain_7"
needs   = ["build/ojai_dfe/6_place.odb", "build/ojai_dfe/5_scan_stitch.chains.tsv"]

[[fault]]
name    = "flop_outside_chains"
build   = "make build/checks/placed/scan/ojai_dfe.v CHECKS=build/checks/placed CHECK_LAYOUT=build/ojai_dfe/6_place.odb -o build/ojai_dfe/6_place.odb && python3 scripts/faults/add_unchained_flop.py build/checks/placed/scan/ojai_dfe.v"
command = "make check-scan CHECKS=build/checks/placed CHECK_LAYOUT=build/ojai_dfe/6_place.odb -o build/ojai_dfe/6_place.odb"
says    = "FAIL  scan_flops"
needs   = ["build/ojai_dfe/6_place.odb", "build/ojai_dfe/5_scan_stitch.chains.tsv"]

# The typical corner and the placement estimate keep the clean run free of
# the slow corner's insertion delay and of the sign-off parasitics, neither
# of which the trunk rule reads
[[fault]]
name    = "trunk_run_on_met3"
build   = "python3 scripts/faults/trunk_run_on_met3.py build/final/ojai_dfe.def"
command = "make check-clocks-tt_025C_1v80 CHECK_SPEF_DIR= -o build/final/ojai_dfe.def"
says    = "FAIL  trunk_rule"
needs   = ["build/final/ojai_dfe.def"]
release = true

[[fault]]
name    = "weak_trunk_root"
build   = "python3 scripts/faults/weak_trunk_root.py build/final/ojai_dfe.def"
command = "make check-clocks-tt_025C_1v80 CHECK_SPEF_DIR= -o build/final/ojai_dfe.def"
says    = "FAIL  clock_transition/tt_025C_1v80"
needs   = ["build/final/ojai_dfe.def"]
release = true

# A spare gate enabled from a signal net, and a spare flop taken off its gate
# onto the leaf that clocks the gate
[[fault]]
name    = "spare_gate_untied"
build   = "python3 scripts/faults/move_spare_pin.py build/final/ojai_dfe.def spare_regs_0_gate GATE scan_en"
command = "make check-clocks-tt_025C_1v80 CHECK_SPEF_DIR= -o build/final/ojai_dfe.def"
says    = "FAIL  spare_gate_ties"
needs   = ["build/final/ojai_dfe.def"]
release = true

[[fault]]
name    = "spare_flop_off_gate"
build   = "python3 scripts/faults/move_spare_pin.py build/final/ojai_dfe.def spare_regs_0_flop_0 CLK spare_regs_0_gate/CLK"
command = "make check-clocks-tt_025C_1v80 CHECK_SPEF_DIR= -o build/final/ojai_dfe.def"
says    = "FAIL  spare_flop_clocks"
needs   = ["build/final/ojai_dfe.def"]
release = true

[[fault]]
name    = "signal_wire_on_met5"
build   = "python3 scripts/faults/signal_on_met5.py build/final/ojai_dfe.def"
command = "make check-met5 -o build/final/ojai_dfe.def"
says    = "clock trunk nets left out: dec_valid"
needs   = ["build/final/ojai_dfe.def"]
release = true

# Sign-off leaves the details of its own reports out of the fault copies, so
# the SRAM rows of a sign-off power report are kept beside the plant
[[fault]]
name    = "sram_power_over_budget"
build   = "python3 scripts/faults/raise_macro_power.py scripts/faults/power_report/power/instances.tsv"
command = "make check-macro-power SIGNOFF_OUT=scripts/faults/power_report"
says    = "6.000 mW (limit 5.0)"
