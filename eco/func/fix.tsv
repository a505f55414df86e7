# release 2.1 fix list: the cells that the change removes and adds, and the number of buffers that repair adds
# kind	instance or name pattern	cell	reason (a pattern row gives its bound before the reason)
removed	u_ahb_slave.access_request$_DFF_P_	sky130_fd_sc_hd__sdfxtp_1	cleared by the core's reset
removed	u_ahb_slave.u_acknowledge_sync.stage1$_DFF_P_	sky130_fd_sc_hd__sdfxtp_2	cleared by the core's reset
removed	u_ahb_slave.u_core_up_sync.stage1$_DFF_P_	sky130_fd_sc_hd__sdfxtp_1	cleared by the core's reset
removed	u_register_file.u_event_sync.stage1\[0\]$_DFF_P_	sky130_fd_sc_hd__sdfxtp_1	cleared by the core's reset
removed	u_register_file.u_event_sync.stage1\[1\]$_DFF_P_	sky130_fd_sc_hd__sdfxtp_1	cleared by the core's reset
removed	u_register_file.u_event_sync.stage1\[2\]$_DFF_P_	sky130_fd_sc_hd__sdfxtp_1	cleared by the core's reset

added	eco21_rst_n_tap	sky130_fd_sc_hd__clkbuf_2	rst_n and test_mode to the bus side
added	eco21_test_mode_tap	sky130_fd_sc_hd__buf_8	rst_n and test_mode to the bus side
added	u_ahb_slave.access_request$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	cleared by the core's reset
added	u_ahb_slave.request_seen$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	the transfer state's view of the cleared request
added	u_ahb_slave.u_acknowledge_sync.stage1$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_2	cleared by the core's reset
added	u_ahb_slave.u_core_up_sync.stage1$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	cleared by the core's reset
added	u_bus_reset.stage1$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	rst_n synchronised on hclk
added	u_bus_reset.stage1$_DFF_PN0__tie	sky130_fd_sc_hd__conb_1	rst_n synchronised on hclk
added	u_bus_reset.stage2$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	rst_n synchronised on hclk
added	u_bus_reset.u_bypass	sky130_fd_sc_hd__mux2_2	rst_n synchronised on hclk
added	u_register_file.u_event_sync.stage1\[0\]$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	cleared by the core's reset
added	u_register_file.u_event_sync.stage1\[1\]$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	cleared by the core's reset
added	u_register_file.u_event_sync.stage1\[2\]$_DFF_PN0_	sky130_fd_sc_hd__sdfrtp_1	cleared by the core's reset

repair	eco21_repair_*	sky130_fd_sc_hd__*buf_*	exactly 22	slew or capacitance of a changed net
