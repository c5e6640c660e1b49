# Points of the STOPPED change, found in the 1.3 netlist by register name and function
pending_n	output	u_walker.sweep_pending
at_last_n	output	u_walker.sweep_at_last
access_write_n	output	u_cdc.access_write
address_0_n	output	u_cdc.access_address[0]
address_1_n	output	u_cdc.access_address[1]
address_2_n	output	u_cdc.access_address[2]
address_3_n	output	u_cdc.access_address[3]
start_next	data	u_cdc.sweep_start
read_data_next	data	u_cdc.read_data_q[3]
sweep_left	function	u_walker.choose_sweep	u_walker.sweep_pending & ~(u_cdc.tunnel_state[0] & ~u_cdc.tunnel_state[1] & ~(u_cdc.access_address[8] & ~u_cdc.access_address[9]) & u_cdc.access_write & ~u_cdc.access_address[0] & ~u_cdc.access_address[1] & ~u_cdc.access_address[2] & ~u_cdc.access_address[3] & u_cdc.access_data[2])
not_taken	function	u_walker.sweep_pending	~(u_walker.turn_full & u_walker.turn_clear_q & u_walker.turn_index[0] & u_walker.turn_index[1] & u_walker.turn_index[2] & u_walker.pointer_reservable & u_walker.choose_sweep)
reset_released	function	u_walker.choose_host	u_clk_reset.stable_q
register_idle	function	u_cdc.read_data_q[0]	~(u_clk_reset.stable_q & u_cdc.tunnel_state[0] & ~u_cdc.tunnel_state[1] & ~(u_cdc.access_address[8] & ~u_cdc.access_address[9]))
ingress_1_data_17	data	g_ingress[1].u_ingress.in_data[17]
ingress_1_data_45	data	g_ingress[1].u_ingress.in_data[45]
ingress_1_valid	data	g_ingress[1].u_ingress.in_valid
host_data_22	port	hrq_data[22]
