# Spares used by release 1.6 in the 133 MHz grade, written by flow/eco2.tcl
cluster	instance	cell	function	pins
spare_r5_c5	spare_r5_c5_inv0	sg13g2_inv_1	inv of _002005_ (from u_packet_fifo.read_gray_q[0..3], u_write_pointer_sync.stage2_q[0..3]), new value of pin B of nand2 _035874_	Y=eco2_reader A=_002005_
spare_r6_c5	spare_r6_c5_nand0	sg13g2_nand2_1	nand2 of _001999_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _009689_ (from u_packet_fifo.g_entry[0,1].data_q[60], read_binary_q[0..2]), inverted next	Y=eco2_what0_n A=_001999_ B=_009689_
spare_r6_c5	spare_r6_c5_inv0	sg13g2_inv_1	new value of pin A of nand4 _043560_	Y=eco2_what0 A=eco2_what0_n
spare_r5_c5	spare_r5_c5_nand0	sg13g2_nand2_1	nand2 of _001999_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _009694_ (from u_packet_fifo.g_entry[0,1].data_q[61], read_binary_q[0..2]), inverted next	Y=eco2_what1_n A=_001999_ B=_009694_
spare_r5_c5	spare_r5_c5_inv1	sg13g2_inv_1	new value of pin A of nand4 _043565_	Y=eco2_what1 A=eco2_what1_n
