# ============================================================================
# spare_map.txt
# Spares and ties that the acknowledge hold change uses
# ============================================================================
# A net in angle brackets is found in the release 2.1 layout by find_nets.py,
# and a cell in angle brackets is a design cell found the same way. Every
# other net is new, and every cell keeps its name.
cell                                       cluster    role      term                                       pins
spare_1_0_gate                             spare_1_0  gate      sync_clock=rx_clk&(1|scan_en)              GATE=spare_1_0_hi SCE=<scan_en_sync>
spare_1_0_flop_0                           spare_1_0  register  u_port_running_sync.meta                   D=<port_rx_running> SCD=<scan_link_sync> SCE=<scan_en_sync> Q=u_csr_regs.u_port_running_sync.meta
spare_1_0_flop_1                           spare_1_0  register  port_running                               D=u_csr_regs.u_port_running_sync.meta SCD=u_csr_regs.u_port_running_sync.meta SCE=<scan_en_sync> Q=u_csr_regs.port_running
<chain_after_sync>                         -          design    scan_link_after_sync                       SCD=u_csr_regs.port_running
spare_2_0_gate                             spare_2_0  gate      state_clock=rx_clk&(1|scan_en)             GATE=spare_2_0_hi SCE=<scan_en_state>
spare_2_0_and2_0                           spare_2_0  logic     seen_kept=port_reset_seen&rx_running       A=u_csr_regs.port_reset_seen B=<rx_running> X=u_csr_regs.eco_hold_seen_kept
spare_2_0_mux2_0                           spare_2_0  logic     seen_next=port_running?seen_kept:rx_running A0=<rx_running> A1=u_csr_regs.eco_hold_seen_kept S=u_csr_regs.port_running X=u_csr_regs.eco_hold_seen_next
spare_2_0_a21oi_0                          spare_2_0  logic     waiting=!(port_reset_seen&port_running|port_released) A1=u_csr_regs.port_reset_seen A2=u_csr_regs.port_running B1=u_csr_regs.port_released Y=u_csr_regs.eco_hold_waiting
spare_2_0_mux2_1                           spare_2_0  logic     released_next=waiting?0:rx_running         A0=<rx_running> S=u_csr_regs.eco_hold_waiting X=u_csr_regs.eco_hold_released_next
spare_2_0_flop_0                           spare_2_0  register  port_reset_seen                            D=u_csr_regs.eco_hold_seen_next SCD=<scan_link_state> SCE=<scan_en_state> Q=u_csr_regs.port_reset_seen
spare_2_0_flop_1                           spare_2_0  register  port_released                              D=u_csr_regs.eco_hold_released_next SCD=u_csr_regs.port_reset_seen SCE=<scan_en_state> Q=u_csr_regs.port_released
<chain_after_state>                        -          design    scan_link_after_state                      SCD=u_csr_regs.port_released
spare_2_0_inv_0                            spare_2_0  logic     !port_released                             A=u_csr_regs.port_released Y=u_csr_regs.eco_hold_released_n
spare_2_0_a21oi_1                          spare_2_0  logic     !(rx_ack&!port_released|rx_ack_next)       A1=<rx_ack> A2=u_csr_regs.eco_hold_released_n B1=<rx_ack_d> Y=u_csr_regs.eco_hold_ack_next_n
spare_2_0_inv_1                            spare_2_0  logic     rx_ack_held_next                           A=u_csr_regs.eco_hold_ack_next_n Y=u_csr_regs.eco_hold_ack_next
<rx_ack_flop>                              -          design    rx_ack                                     D=u_csr_regs.eco_hold_ack_next
u_csr_regs.u_revision_ties.g_bit[0].u_tie  -          revision  revision[0]=0                              LO=<revision_0_net>
u_csr_regs.u_revision_ties.g_bit[1].u_tie  -          revision  revision[1]=1                              HI=<revision_1_net>
