kind	name	function	inputs	output	layers	reason
tap	_11865_	address bit 3, inverted			M1 M2 M3	output of the address register, beside group 59
tap	_11867_	address bit 5, inverted			M1 M2 M3 M4	output of the address register, beside group 59
tap	_15739_	address bits 1 and 0 both set			M1 M2 M3	partial decode of the read select; the register output of bit 1 is wired on M6 and M7
tap	_14929_	address bit 2			M1 M2 M3	partial decode of the read select
tap	_15723_	address bit 4			M1 M2 M3	partial decode of the read select
tap	_15737_	address is not STATUS			M1 M2 M3	decode ahead of its buffer, whose output is wired on M6 and M7
tap	_12018_	bank 0 holding register empty	anchor=g_bank[0].u_bank.u_operand_store.held_valid$_SDFFE_PP0P_:QN		M1 M2 M3 M4	output of the holding register flop in bank 0
tap	_12034_	bank 1 holding register empty			M1 M2 M3 M4 M5	output of the holding register flop in bank 1
tap	_12050_	bank 2 holding register empty			M1 M2 M3	output of the holding register flop in bank 2
tap	_12066_	bank 3 holding register empty			M1 M2 M3	output of the holding register flop in bank 3
reroute	_15793_	read value bit 1 of release 1.1			M1 M2 M3 M4	leaves the flop for the gate that adds REVISION
reroute	_15971_	read value bit 16 of release 1.1			M1 M2 M3	leaves the flop for the gate that adds bank 0
reroute	_15982_	read value bit 17 of release 1.1			M1 M2 M3	leaves the flop for the gate that adds bank 1
reroute	_15993_	read value bit 18 of release 1.1			M1 M2 M3	leaves the flop for the gate that adds bank 2
reroute	_16004_	read value bit 19 of release 1.1			M1 M2 M3 M4	leaves the flop for the gate that adds bank 3
gate	spare_g59_nor2_0	NOR2	A=_11865_ B=_11867_	Y=eco_revision_a35		group 59 stands among the address register and its decodes
gate	spare_g59_nand2_0	NAND2	A=_15739_ B=_14929_	Y=eco_revision_n012		same group
gate	spare_g59_nand2_1	NAND2	A=eco_revision_a35 B=_15723_	Y=eco_revision_n345		same group
gate	spare_g59_inv_0	INV	A=eco_revision_n012	Y=eco_revision_a012		same group
gate	spare_g59_inv_1	INV	A=eco_revision_n345	Y=eco_revision_a345		same group
gate	spare_g59_aoi21_0	AOI21	A1=eco_revision_a012 A2=eco_revision_a345 B=_15793_	Y=eco_read_n1		same group, 7 um from the driver of read value bit 1
gate	spare_g65_inv_1	INV	A=eco_read_n1	Y=eco_read1		group 65 lies between the decodes and the read data flops
gate	spare_g65_inv_0	INV	A=_15737_	Y=eco_status		same group, on the way from the decode to groups 71 and 72
gate	spare_g63_inv_0	INV	A=_12018_	Y=eco_holding0_a		group 63 is 2 um from the holding register flop of bank 0
gate	spare_g44_buf_0	BUF	A=eco_holding0_a	Y=eco_holding0_b		repeater on the way from bank 0 to the channel between the memories
gate	spare_g47_buf_0	BUF	A=eco_holding0_b	Y=eco_holding0_c		repeater east of the memories, below the register core
gate	spare_g53_inv_0	INV	A=_12034_	Y=eco_holding1_a		group 53 is 10 um from the holding register flop of bank 1
gate	spare_g66_buf_0	BUF	A=eco_holding1_a	Y=eco_holding1_b		repeater on the way north to the read data flops
gate	spare_g06_inv_0	INV	A=_12050_	Y=eco_holding2_a		group 6 is 13 um from the holding register flop of bank 2
gate	spare_g38_buf_0	BUF	A=eco_holding2_a	Y=eco_holding2_b		repeater in the channel between the memories
gate	spare_g53_buf_0	BUF	A=eco_holding2_b	Y=eco_holding2_c		repeater east of the memories, below the register core
gate	spare_g31_inv_0	INV	A=_12066_	Y=eco_holding3_a		group 31 is 7 um from the holding register flop of bank 3
gate	spare_g48_buf_0	BUF	A=eco_holding3_a	Y=eco_holding3_b		repeater on the way north to the read data flops
gate	spare_g71_aoi21_0	AOI21	A1=eco_status A2=eco_holding0_c B=_15971_	Y=eco_read_n16		group 71 is 8 um from the read data flops
gate	spare_g71_inv_0	INV	A=eco_read_n16	Y=eco_read16		same group
gate	spare_g71_nand2_0	NAND2	A=eco_status B=eco_holding2_c	Y=eco_status_n18		same group
gate	spare_g71_inv_1	INV	A=_15993_	Y=eco_read_old_n18		same group
gate	spare_g71_nand2_1	NAND2	A=eco_status_n18 B=eco_read_old_n18	Y=eco_read18		same group
gate	spare_g72_aoi21_0	AOI21	A1=eco_status A2=eco_holding1_b B=_15982_	Y=eco_read_n17		group 72 is 6 um from the read data flops
gate	spare_g72_inv_0	INV	A=eco_read_n17	Y=eco_read17		same group
gate	spare_g72_nand2_0	NAND2	A=eco_status B=eco_holding3_b	Y=eco_status_n19		same group
gate	spare_g72_inv_1	INV	A=_16004_	Y=eco_read_old_n19		same group
gate	spare_g72_nand2_1	NAND2	A=eco_status_n19 B=eco_read_old_n19	Y=eco_read19		same group
pin	u_reg_core.read_data[1]$_DFF_P_		D=eco_read1			read value bit 1 of revision B
pin	u_reg_core.read_data[16]$_DFF_P_		D=eco_read16			read value bit 16 of revision B
pin	u_reg_core.read_data[17]$_DFF_P_		D=eco_read17			read value bit 17 of revision B
pin	u_reg_core.read_data[18]$_DFF_P_		D=eco_read18			read value bit 18 of revision B
pin	u_reg_core.read_data[19]$_DFF_P_		D=eco_read19			read value bit 19 of revision B
