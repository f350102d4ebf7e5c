# Metal revision 1 connections: change-logic port, kind, base register, instance or port, pin
out_i_next[0]	pin	out_i[0]	D
out_i_next[1]	pin	out_i[1]	D
out_i_next[2]	pin	out_i[2]	D
out_i_next[3]	pin	out_i[3]	D
out_i_next[4]	pin	out_i[4]	D
out_i_next[5]	pin	out_i[5]	D
out_i_next[6]	pin	out_i[6]	D
out_i_next[7]	pin	out_i[7]	D
out_i_next[8]	pin	out_i[8]	D
out_i_next[9]	pin	out_i[9]	D
out_i_next[10]	pin	out_i[10]	D
out_i_next[11]	pin	out_i[11]	D
out_q_next[0]	pin	out_q[0]	D
out_q_next[1]	pin	out_q[1]	D
out_q_next[2]	pin	out_q[2]	D
out_q_next[3]	pin	out_q[3]	D
out_q_next[4]	pin	out_q[4]	D
out_q_next[5]	pin	out_q[5]	D
out_q_next[6]	pin	out_q[6]	D
out_q_next[7]	pin	out_q[7]	D
out_q_next[8]	pin	out_q[8]	D
out_q_next[9]	pin	out_q[9]	D
out_q_next[10]	pin	out_q[10]	D
out_q_next[11]	pin	out_q[11]	D
valid_s9	pin	out_valid	D
bypass_s9	pin	u_datapath.bypass_s9[4]	Q
request_synced	pin	u_reg_core.request_synced	Q
ack_q	pin	core_ack	Q
pending_q	pin	u_reg_core.pending_q	Q
bank_request_q	pin	bank_request	Q
bank_sync_q	pin	u_bank_reset.stage2_q	Q
test_mode	port	test_mode	-
rst_n	port	rst_n	-
handshake_rst_n	pin	u_reg_core.request_synced	RESET_B
request_write	pin	request_write	Q
request_address[0]	pin	request_address[0]	Q
request_address[1]	pin	request_address[1]	Q
request_address[2]	pin	request_address[2]	Q
request_address[3]	pin	request_address[3]	Q
request_address[4]	pin	request_address[4]	Q
request_address[5]	pin	request_address[5]	Q
request_address[6]	pin	request_address[6]	Q
request_address[7]	pin	request_address[7]	Q
request_wdata_13	pin	request_wdata[13]	Q
rdata4_next	pin	core_rdata[4]	D
rdata13_next	pin	core_rdata[13]	D
rdata4_eco_next	drive	core_rdata[4]	D
rdata13_eco_next	drive	core_rdata[13]	D
output_clipped_q	register	output_clipped	Q
output_clipped_next	register	output_clipped	D
-	register_reset	out_valid	RESET_B
