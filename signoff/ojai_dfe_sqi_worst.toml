# ============================================================================
# ojai_dfe_sqi_worst.toml
# Sign-off of release 1.1, the SQI_WORST change
# ============================================================================

include = "signoff/ojai_dfe.limits.toml"
name    = "ojai_dfe_sqi_worst"
design  = "build/sqi_worst/design.json"

[files]
synth = "build/sqi_worst/synth/ojai_dfe.v"
def   = "build/sqi_worst/final/ojai_dfe.def"
gds   = "build/sqi_worst/final/ojai_dfe.gds"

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
# The abstract and the timing models of release 1.1, made from the changed
# layout by make sqi-worst-views and kept with make sqi-worst-update-views
[[rebuilt]]
committed = "views/sqi_worst/ojai_dfe.lef"
built     = "build/sqi_worst/handoff/ojai_dfe.lef"

[[rebuilt]]
committed = "views/sqi_worst/ojai_dfe_*.lib"
built     = "build/sqi_worst/handoff/ojai_dfe_*.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Change on release 1.0
# ----------------------------------------------------------------------------
# The start is the final release 1.0 layout, which make signoff builds first.
# The sixteen SQI_WORST flops are new sinks of four rx_clk leaves. The fill
# and decap cells that gave way to new cells are not counted as moved or
# removed, so they need no entry, and the ECO lists them by name in its
# build folder (4_fill.given_way).
[frozen]
start  = "build/final/ojai_dfe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr_regs.sqi_worst*"]
reason = "release 1.1 adds the SQI_WORST register by a change on the routed release 1.0 database, whose sixteen new flops are clocked from existing rx_clk leaves"

# No release cell moves or goes. In the synthesized netlists csr_regs has
# 840 cells patched against 722 released, by the unit count of plan section
# 3.2, so the change may add at most twice 118 cells. The whole netlists
# differ by -1,428 cells, since every unit is synthesized again.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 236

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# The scan input of the first SQI_WORST flop in chain 4 is tied, so that the
# shift check of release 1.1 is seen to follow the chains through the new
# flops. The plant edits the netlist that the check writes from the layout.
[[fault]]
name    = "scan_link_of_new_flop_cut"
build   = "make build/sqi_worst/checks/scan/ojai_dfe.v CHECKS=build/sqi_worst/checks CHECK_LAYOUT=build/sqi_worst/final/ojai_dfe.def -o build/sqi_worst/final/ojai_dfe.def && python3 scripts/faults/break_scan_link.py build/sqi_worst/checks/scan/ojai_dfe.v build/sqi_worst/final/ojai_dfe.chains.tsv 4 sqi_worst"
command = "make check-scan CHECKS=build/sqi_worst/checks CHECK_LAYOUT=build/sqi_worst/final/ojai_dfe.def SCAN_CHAINS=build/sqi_worst/final/ojai_dfe.chains.tsv -o build/sqi_worst/final/ojai_dfe.def"
says    = "FAIL  chain_4"
needs   = ["build/sqi_worst/final/ojai_dfe.def", "build/sqi_worst/final/ojai_dfe.chains.tsv"]
