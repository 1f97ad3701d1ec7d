# Change of release 1.5's final netlist for release 1.6, 133 MHz grade, written by scripts/eco_derive.py
# lines: pin INSTANCE PIN FROM_NET TO_NET NOTE | cell GROUP NEW_NET CELL PIN=NET... NOTE
cell	reader	eco2_reader	sg13g2_inv_1	A=_002005_	inv of _002005_ (from u_packet_fifo.read_gray_q[0..3], u_write_pointer_sync.stage2_q[0..3]), new value of pin B of nand2 _035874_
pin	_035874_	B	_002006_	eco2_reader	pin B of nand2 _035874_ takes the spares of reader, for u_reader.count_q[0..2], dropped_q[0..6], g_entry[0..3] clock gate
cell	what0	eco2_what0_n	sg13g2_nand2_1	A=_001999_ B=_009689_	nand2 of _001999_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _009689_ (from u_packet_fifo.g_entry[0,1].data_q[60], read_binary_q[0..2]), inverted next
cell	what0	eco2_what0	sg13g2_inv_1	A=eco2_what0_n	new value of pin A of nand4 _043560_
pin	_043560_	A	_009689_	eco2_what0	pin A of nand4 _043560_ takes the spares of what0, for u_reader.g_entry[0..3].what_entry_q[0]
cell	what1	eco2_what1_n	sg13g2_nand2_1	A=_001999_ B=_009694_	nand2 of _001999_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _009694_ (from u_packet_fifo.g_entry[0,1].data_q[61], read_binary_q[0..2]), inverted next
cell	what1	eco2_what1	sg13g2_inv_1	A=eco2_what1_n	new value of pin A of nand4 _043565_
pin	_043565_	A	_009694_	eco2_what1	pin A of nand4 _043565_ takes the spares of what1, for u_reader.g_entry[0..3].what_entry_q[1]
