# where the 1.3 change may make the block differ from the 1.2 RTL: OVERRUN's
# next state, read data bit 0 (ID) and the register port's read data that shows them
output cfg_rdata[0]
output cfg_rdata[4]
register u_cfg_regs.overrun$_DFF_PN0_
register u_cfg_port.read_data[0]$_DFFE_PP_
