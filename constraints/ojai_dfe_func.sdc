# ============================================================================
# ojai_dfe_func.sdc
# Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# rx_clk
# ----------------------------------------------------------------------------

create_clock -name rx_clk -period 13.333 [get_ports rx_clk]
set_clock_uncertainty -setup 0.4  [get_clocks rx_clk]
set_clock_uncertainty -hold  0.05 [get_clocks rx_clk]

# ----------------------------------------------------------------------------
# reg_clk
# ----------------------------------------------------------------------------

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.4  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Grade set-up
# ----------------------------------------------------------------------------

# Sign-off names the corner of each session. The flow gives none, so its
# sessions take the slow corner's limits and derates, the fast corner too.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_corner $::env(SIGNOFF_ROLE)
}

# The hand-off views are written from a copy of this file in the build
# folder, which finds the scripts beside the SDC that the flow names
set grade_dir [file join [file dirname [info script]] grade]
if {![file isdirectory $grade_dir] && [info exists ::env(SDC_FILE)]} {
    set grade_dir [file join [file dirname $::env(SDC_FILE)] grade]
}
source [file join $grade_dir timing.tcl]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set rx_outside  [at_mean_arrival rx_clk]
set reg_outside [at_mean_arrival reg_clk]

# Front end, west edge
set_input_delay {*}$rx_outside -max 5.3 [get_ports {eq_valid eq_sample[*]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {eq_valid eq_sample[*]}]
set_input_delay {*}$rx_outside -max 6.7 [get_ports {tx_symbol[*]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {tx_symbol[*]}]

# PCS, east edge
set_output_delay {*}$rx_outside -max 5.3 [get_ports {dec_valid dec_symbol[*] sqi_mse[*]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {dec_valid dec_symbol[*] sqi_mse[*]}]

# Register port, south edge
set_input_delay  {*}$reg_outside -max 20.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0.0  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg_outside -max 20.0 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0  [get_ports {csr_ack csr_rdata[*]}]

# Scan chains, south edge. Chain 0 holds the reg_clk flops and chains 1 to 15
# the rx_clk flops. The ports carry nothing in functional mode, so they get
# half a period outside.
set rx_scan_in   [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                             scan_in[15]}]
set rx_scan_out  [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                             scan_out[15]}]

set_input_delay  {*}$rx_outside  -max 6.7  $rx_scan_in
set_input_delay  {*}$rx_outside  -min 0.0  $rx_scan_in
set_output_delay {*}$rx_outside  -max 6.7  $rx_scan_out
set_output_delay {*}$rx_outside  -min 0.0  $rx_scan_out
set_input_delay  {*}$reg_outside -max 20.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$reg_outside -min 0.0  [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max 20.0 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0.0  [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# rx_clk and reg_clk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in data held stable by the handshake, so it is bounded to one
# rx_clk period from flop to flop and has no hold check.
set_max_delay 13.3 -ignore_clock_latency -from [get_clocks rx_clk]  -to [get_clocks reg_clk]
set_max_delay 13.3 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk]  -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks rx_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both reset pins assert asynchronously and are released through reset
# synchronizers in each domain. The pin-to-flop path keeps a one-period bound
# and has no hold check.
set_max_delay 13.3 -ignore_clock_latency -from [get_ports {rx_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n reg_rst_n}]
