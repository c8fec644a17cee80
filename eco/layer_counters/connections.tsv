# Layer counters: where the inserted logic meets release 1.0
# port                kind   target
clk                   clock  -
retime_n              pin    u_reset_sync.retime[1]$_DFF_P_/Q
scan_en               pin    u_reset_sync.retime[1]$_DFF_P_/SCE
valid_q[7:0]          pin    u_input.valid_q[7:0]$_DFF_P_/Q
running               pin    u_input.running$_DFFE_PP_/Q
strobe_q              pin    u_input.strobe_q$_SDFF_PP0_/Q
odd_slot              pin    u_input.slot[0]$_DFFE_PP_/Q
state[1:0]            pin    u_config.state[1:0]$_DFFE_PP_/Q
step[1:0]             pin    u_config.step[1:0]$_DFF_P_/Q
access_write          pin    u_config.access_write$_DFFE_PP_/Q
access_address[11:0]  pin    u_config.access_address[11:0]$_DFFE_PP_/Q
read_zero             pin    u_config.read_zero$_DFFE_PP_/Q
read_zero_next        pin    u_config.read_zero$_DFFE_PP_/D
read_error_next       pin    u_config.read_error$_DFFE_PP_/D
rdata_next[31:0]      pin    u_config.response_rdata[31:0]$_DFFE_PP_/D
read_zero_eco         drive  u_config.read_zero$_DFFE_PP_/D
read_error_eco        drive  u_config.read_error$_DFFE_PP_/D
rdata_eco[31:0]       drive  u_config.response_rdata[31:0]$_DFFE_PP_/D

# Registers and the module that holds each
register layer_accept u_input
register layer_stubs  u_config
register read_stubs   u_config
