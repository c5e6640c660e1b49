# STOPPED from spare cells: group, spare role, output net, inputs as PIN=SOURCE.
# A source is a point (points.tsv), a new net of this list, or the island's
# tie net (low, high). The flop's output is its existing QN net, named here.
# A 2-2 gate takes one net on both pins of a pair, where a tie would hold a
# wire over the pins beside it. The set group has no AOI22x1: in the island
# it takes, a neighbouring net's M2 runs over that cell's A1 pin.
gate	set	nor_a	status_stop_pending	A=pending_n	B=sweep_left
gate	set	or	status_not_last_taken	A=at_last_n	B=not_taken
gate	set	and	status_set	A=status_stop_pending	B=status_not_last_taken
gate	set	nor_b	status_keep	A=stopped_n	B=start_next
gate	set	ao	status_next	A1=reset_released	A2=status_set	B1=reset_released	B2=status_keep
flop	set	flop_a	stopped_n	D=status_next
gate	read	or	status_read_idle	A=register_idle	B=address_0_n
gate	read	nor_a	status_read_stopped	A=status_read_idle	B=stopped_n
gate	read	nand_a	status_read_high_n	A=address_1_n	B=address_2_n
gate	read	nand_b	status_read_low_n	A=address_3_n	B=access_write_n
gate	read	nor_b	status_read_status	A=status_read_high_n	B=status_read_low_n
gate	read	ao	status_read_data	A1=read_data_next	A2=read_data_next	B1=status_read_stopped	B2=status_read_status
load	read	u_cdc.read_data_q[3]	D	status_read_data
# Hold at FF: the ECO's wiring moves the mean clock arrival that the port
# budgets count from by one register's step (0.9 ps at FF), and four
# input-port ends fall under the +20 ps goal. Each takes an island's delay
# cell: the ingress ends in front of their D pins, and the host request
# end on its port's net, because its D logic is also on the host port's
# setup path through hrq_valid.
gate	hold_ingress_1_data_17	delay	status_hold_ingress_1_data_17	A=ingress_1_data_17
load	hold_ingress_1_data_17	g_ingress[1].u_ingress.in_data[17]	D	status_hold_ingress_1_data_17
gate	hold_ingress_1_data_45	delay	status_hold_ingress_1_data_45	A=ingress_1_data_45
load	hold_ingress_1_data_45	g_ingress[1].u_ingress.in_data[45]	D	status_hold_ingress_1_data_45
gate	hold_ingress_1_valid	delay	status_hold_ingress_1_valid	A=ingress_1_valid
load	hold_ingress_1_valid	g_ingress[1].u_ingress.in_valid	D	status_hold_ingress_1_valid
gate	hold_host_data_22	delay	status_hold_host_data_22	A=host_data_22
load	hold_host_data_22	port:hrq_data[22]	-	status_hold_host_data_22
