# ============================================================================
# spare_map.txt
# Spares and ties that the SQI alarm change uses
# ============================================================================
# A net in angle brackets is found in the release 2.0 layout by find_nets.py,
# and a cell in angle brackets is a design cell found the same way. Every
# other net is new, and every cell keeps its name.
cell                                       cluster       role      term                                 pins
spare_4_1_buf_1                            spare_4_1     repeater  sqi_mse[12]                          A=<sqi_mse_12> X=u_csr_regs.eco_alarm_sqi_mse_12
spare_3_1_buf_1                            spare_3_1     repeater  sqi_mse[13]                          A=<sqi_mse_13> X=u_csr_regs.eco_alarm_sqi_mse_13
spare_3_1_buf_0                            spare_3_1     repeater  sqi_mse[14]                          A=<sqi_mse_14> X=u_csr_regs.eco_alarm_sqi_mse_14
spare_2_0_buf_1                            spare_2_0     repeater  access_write                         A=<access_write> X=u_csr_regs.eco_alarm_access_write
spare_regs_0_nor2_0                        spare_regs_0  logic     !(sqi_mse[15]|sqi_mse[14])           A=<sqi_mse_15> B=u_csr_regs.eco_alarm_sqi_mse_14 Y=u_csr_regs.eco_alarm_mse_high_n
spare_regs_0_nor2_1                        spare_regs_0  logic     !(sqi_mse[13]|sqi_mse[12])           A=u_csr_regs.eco_alarm_sqi_mse_13 B=u_csr_regs.eco_alarm_sqi_mse_12 Y=u_csr_regs.eco_alarm_mse_low_n
spare_regs_0_a21oi_0                       spare_regs_0  logic     set=dec_valid&(sqi_mse[15:12]!=0)    A1=u_csr_regs.eco_alarm_mse_high_n A2=u_csr_regs.eco_alarm_mse_low_n B1=<dec_valid_n> Y=u_csr_regs.eco_alarm_set
spare_regs_0_nand2_0                       spare_regs_0  logic     !(access_addr==0x03)                 A=<address_low> B=<address_high> Y=u_csr_regs.eco_alarm_address_n
spare_regs_0_nor2_2                        spare_regs_0  logic     select=access&(access_addr==0x03)    A=u_csr_regs.eco_alarm_address_n B=<access_n> Y=u_csr_regs.eco_alarm_select
spare_regs_0_inv_0                         spare_regs_0  logic     !access_write                        A=u_csr_regs.eco_alarm_access_write Y=u_csr_regs.eco_alarm_write_n
spare_regs_0_and2_0                        spare_regs_0  logic     taken=select&!access_write           A=u_csr_regs.eco_alarm_select B=u_csr_regs.eco_alarm_write_n X=u_csr_regs.eco_alarm_taken
spare_regs_0_or2_0                         spare_regs_0  logic     enable=set|taken                     A=u_csr_regs.eco_alarm_set B=u_csr_regs.eco_alarm_taken X=u_csr_regs.eco_alarm_enable
spare_regs_0_gate                          spare_regs_0  gate      alarm_clock=rx_clk&(enable|scan_en)  GATE=u_csr_regs.eco_alarm_enable SCE=<scan_en>
spare_regs_0_flop_0                        spare_regs_0  register  sqi_alarm                            D=u_csr_regs.eco_alarm_set SCD=<scan_link> SCE=<scan_en> RESET_B=<reset> Q=u_csr_regs.sqi_alarm
spare_regs_0_mux2_0                        spare_regs_0  logic     select?sqi_alarm:rx_rdata_d[1]       A0=<rdata_d> A1=u_csr_regs.sqi_alarm S=u_csr_regs.eco_alarm_select X=u_csr_regs.eco_alarm_rdata
<rdata_flop>                               -             design    rx_rdata[1]                          D=u_csr_regs.eco_alarm_rdata
<chain_after>                              -             design    scan_link_after_alarm                SCD=u_csr_regs.sqi_alarm
spare_regs_0_flop_1                        spare_regs_0  held      0                                    RESET_B=spare_regs_0_lo
u_csr_regs.u_revision_ties.g_bit[0].u_tie  -             revision  revision[0]=1                        HI=<revision_net>
