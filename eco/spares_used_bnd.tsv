# Spares used by release 1.6 in the 115 MHz grade, written by flow/eco2.tcl
cluster	instance	cell	function	pins
spare_r5_c5	spare_r5_c5_nand0	sg13g2_nand2_1	nand2 of _001531_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _010382_ (from u_packet_fifo.g_entry[2,3].data_q[60], read_binary_q[0..2]), inverted next	Y=eco2_what0_n A=_001531_ B=_010382_
spare_r5_c5	spare_r5_c5_inv0	sg13g2_inv_1	new value of pin A of nand4 _044080_	Y=eco2_what0 A=eco2_what0_n
spare_r6_c5	spare_r6_c5_nand0	sg13g2_nand2_1	nand2 of _001531_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _010387_ (from u_packet_fifo.g_entry[2,3].data_q[61], read_binary_q[0..2]), inverted next	Y=eco2_what1_n A=_001531_ B=_010387_
spare_r6_c5	spare_r6_c5_inv0	sg13g2_inv_1	new value of pin A of nand4 _044085_	Y=eco2_what1 A=eco2_what1_n
