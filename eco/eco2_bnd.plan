# Change of release 1.5's final netlist for release 1.6, 115 MHz grade, written by scripts/eco_derive.py
# lines: pin INSTANCE PIN FROM_NET TO_NET NOTE | cell GROUP NEW_NET CELL PIN=NET... NOTE
pin	_035248_	C	_001538_	_001536_	pin C of nor3 _035248_ takes _001536_ (from u_packet_fifo.read_gray_q[0..3], u_write_pointer_sync.stage2_q[0..3]) instead of _001538_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_gray_q[0..3], u_write_pointer_sync.stage2_q[0..3]), for u_reader.count_q[0..2], dropped_q[0..6], g_entry[0..3] clock gate
cell	what0	eco2_what0_n	sg13g2_nand2_1	A=_001531_ B=_010382_	nand2 of _001531_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _010382_ (from u_packet_fifo.g_entry[2,3].data_q[60], read_binary_q[0..2]), inverted next
cell	what0	eco2_what0	sg13g2_inv_1	A=eco2_what0_n	new value of pin A of nand4 _044080_
pin	_044080_	A	_010382_	eco2_what0	pin A of nand4 _044080_ takes the spares of what0, for u_reader.g_entry[0..3].what_entry_q[0]
cell	what1	eco2_what1_n	sg13g2_nand2_1	A=_001531_ B=_010387_	nand2 of _001531_ (from u_packet_fifo.g_entry[0..7].data_q[58,59], read_binary_q[0..2]), _010387_ (from u_packet_fifo.g_entry[2,3].data_q[61], read_binary_q[0..2]), inverted next
cell	what1	eco2_what1	sg13g2_inv_1	A=eco2_what1_n	new value of pin A of nand4 _044085_
pin	_044085_	A	_010387_	eco2_what1	pin A of nand4 _044085_ takes the spares of what1, for u_reader.g_entry[0..3].what_entry_q[1]
