# Written by scripts/change_list.py from eco/metal_rev1_gates.txt and the start layout; not edited by hand.
# 78 pins, 26 spares, 44 nets
instance	master	pin	start_net	net	tile	gate
spare_03_06_nor1	NOR2x1_ASAP7_75t_R	A	spare_03_06_tie	_029143_	03_06	status_word
spare_03_06_nor1	NOR2x1_ASAP7_75t_R	B	spare_03_06_tie	_029138_	03_06	status_word
spare_03_06_nor1	NOR2x1_ASAP7_75t_R	Y	-	m1_status_word	03_06	status_word
spare_03_06_nand1	NAND2x1_ASAP7_75t_R	A	spare_03_06_tie	m1_status_word	03_06	status_write_n
spare_03_06_nand1	NAND2x1_ASAP7_75t_R	B	spare_03_06_tie	net2657	03_06	status_write_n
spare_03_06_nand1	NAND2x1_ASAP7_75t_R	Y	-	m1_status_write_n	03_06	status_write_n
spare_03_06_nand0	NAND2x1_ASAP7_75t_R	A	spare_03_06_tie	net2691	03_06	strobe_n
spare_03_06_nand0	NAND2x1_ASAP7_75t_R	B	spare_03_06_tie	net742	03_06	strobe_n
spare_03_06_nand0	NAND2x1_ASAP7_75t_R	Y	-	m1_strobe_n	03_06	strobe_n
spare_03_06_nor0	NOR2x1_ASAP7_75t_R	A	spare_03_06_tie	m1_status_write_n	03_06	status_clear
spare_03_06_nor0	NOR2x1_ASAP7_75t_R	B	spare_03_06_tie	m1_strobe_n	03_06	status_clear
spare_03_06_nor0	NOR2x1_ASAP7_75t_R	Y	-	m1_status_clear	03_06	status_clear
spare_03_05_nor1	NOR2x1_ASAP7_75t_R	A	spare_03_05_tie	net4588	03_05	clear_load_n
spare_03_05_nor1	NOR2x1_ASAP7_75t_R	B	spare_03_05_tie	m1_status_clear	03_05	clear_load_n
spare_03_05_nor1	NOR2x1_ASAP7_75t_R	Y	-	m1_clear_load_n	03_05	clear_load_n
spare_03_06_inv0	INVx1_ASAP7_75t_R	A	spare_03_06_tie	m1_clear_load_n	03_06	clear_load
spare_03_06_inv0	INVx1_ASAP7_75t_R	Y	-	m1_clear_load	03_06	clear_load
spare_03_06_inv1	INVx1_ASAP7_75t_R	A	spare_03_06_tie	net2666	03_06	data0_n
spare_03_06_inv1	INVx1_ASAP7_75t_R	Y	-	m1_data0_n	03_06	data0_n
spare_03_06_aoi0	AOI22x1_ASAP7_75t_R	A1	spare_03_06_tie	m1_status_clear	03_06	mask0_next
spare_03_06_aoi0	AOI22x1_ASAP7_75t_R	A2	spare_03_06_tie	m1_data0_n	03_06	mask0_next
spare_03_06_aoi0	AOI22x1_ASAP7_75t_R	B1	spare_03_06_tie	m1_clear_load_n	03_06	mask0_next
spare_03_06_aoi0	AOI22x1_ASAP7_75t_R	B2	spare_03_06_tie	spare_03_06_lite0_scan_q	03_06	mask0_next
spare_03_06_aoi0	AOI22x1_ASAP7_75t_R	Y	-	m1_mask0_next	03_06	mask0_next
spare_03_06_lite0	SDFHx1_ASAP7_75t_R	D	spare_03_06_tie	m1_mask0_next	03_06	mask0
spare_02_06_inv0	INVx1_ASAP7_75t_R	A	spare_02_06_tie	net2677	02_06	data1_n
spare_02_06_inv0	INVx1_ASAP7_75t_R	Y	-	m1_data1_n	02_06	data1_n
spare_03_05_aoi0	AOI22x1_ASAP7_75t_R	A1	spare_03_05_tie	m1_status_clear	03_05	mask1_next
spare_03_05_aoi0	AOI22x1_ASAP7_75t_R	A2	spare_03_05_tie	m1_data1_n	03_05	mask1_next
spare_03_05_aoi0	AOI22x1_ASAP7_75t_R	B1	spare_03_05_tie	m1_clear_load_n	03_05	mask1_next
spare_03_05_aoi0	AOI22x1_ASAP7_75t_R	B2	spare_03_05_tie	spare_03_05_lite1_scan_q	03_05	mask1_next
spare_03_05_aoi0	AOI22x1_ASAP7_75t_R	Y	-	m1_mask1_next	03_05	mask1_next
spare_03_05_lite1	SDFHx1_ASAP7_75t_R	D	spare_03_05_tie	m1_mask1_next	03_05	mask1
spare_02_06_nor0	NOR2x1_ASAP7_75t_R	A	spare_02_06_tie	m1_status_write_n	02_06	data2_zero
spare_02_06_nor0	NOR2x1_ASAP7_75t_R	B	spare_02_06_tie	net2683	02_06	data2_zero
spare_02_06_nor0	NOR2x1_ASAP7_75t_R	Y	-	m1_data2_zero	02_06	data2_zero
spare_03_06_oai0	OAI22x1_ASAP7_75t_R	A1	spare_03_06_tie	m1_clear_load_n	03_06	mask2_next
spare_03_06_oai0	OAI22x1_ASAP7_75t_R	A2	spare_03_06_tie	m1_data2_zero	03_06	mask2_next
spare_03_06_oai0	OAI22x1_ASAP7_75t_R	B1	spare_03_06_tie	m1_clear_load	03_06	mask2_next
spare_03_06_oai0	OAI22x1_ASAP7_75t_R	B2	spare_03_06_tie	spare_03_06_lite1_scan_q	03_06	mask2_next
spare_03_06_oai0	OAI22x1_ASAP7_75t_R	Y	-	m1_mask2_next	03_06	mask2_next
spare_03_06_lite1	SDFHx1_ASAP7_75t_R	D	spare_03_06_tie	m1_mask2_next	03_06	mask2
spare_02_06_nor1	NOR2x1_ASAP7_75t_R	A	spare_02_06_tie	m1_status_write_n	02_06	data3_zero
spare_02_06_nor1	NOR2x1_ASAP7_75t_R	B	spare_02_06_tie	net2684	02_06	data3_zero
spare_02_06_nor1	NOR2x1_ASAP7_75t_R	Y	-	m1_data3_zero	02_06	data3_zero
spare_03_05_oai0	OAI22x1_ASAP7_75t_R	A1	spare_03_05_tie	m1_clear_load_n	03_05	mask3_next
spare_03_05_oai0	OAI22x1_ASAP7_75t_R	A2	spare_03_05_tie	m1_data3_zero	03_05	mask3_next
spare_03_05_oai0	OAI22x1_ASAP7_75t_R	B1	spare_03_05_tie	m1_clear_load	03_05	mask3_next
spare_03_05_oai0	OAI22x1_ASAP7_75t_R	B2	spare_03_05_tie	spare_03_05_lite0_scan_q	03_05	mask3_next
spare_03_05_oai0	OAI22x1_ASAP7_75t_R	Y	-	m1_mask3_next	03_05	mask3_next
spare_03_05_lite0	SDFHx1_ASAP7_75t_R	D	spare_03_05_tie	m1_mask3_next	03_05	mask3
spare_03_05_nor0	NOR2x1_ASAP7_75t_R	A	spare_03_05_tie	_010997_	03_05	clear0
spare_03_05_nor0	NOR2x1_ASAP7_75t_R	B	spare_03_05_tie	spare_03_06_lite0_scan_q	03_05	clear0
spare_03_05_nor0	NOR2x1_ASAP7_75t_R	Y	-	m1_clear0	03_05	clear0
spare_03_05_inv1	INVx1_ASAP7_75t_R	A	spare_03_05_tie	m1_clear0	03_05	keep0
spare_03_05_inv1	INVx1_ASAP7_75t_R	Y	-	m1_keep0	03_05	keep0
spare_02_05_nor0	NOR2x1_ASAP7_75t_R	A	spare_02_05_tie	_010997_	02_05	clear1
spare_02_05_nor0	NOR2x1_ASAP7_75t_R	B	spare_02_05_tie	spare_03_05_lite1_scan_q	02_05	clear1
spare_02_05_nor0	NOR2x1_ASAP7_75t_R	Y	-	m1_clear1	02_05	clear1
spare_02_05_inv1	INVx1_ASAP7_75t_R	A	spare_02_05_tie	m1_clear1	02_05	keep1
spare_02_05_inv1	INVx1_ASAP7_75t_R	Y	-	m1_keep1	02_05	keep1
spare_02_05_nor1	NOR2x1_ASAP7_75t_R	A	spare_02_05_tie	_010997_	02_05	clear2
spare_02_05_nor1	NOR2x1_ASAP7_75t_R	B	spare_02_05_tie	spare_03_06_lite1_scan_q	02_05	clear2
spare_02_05_nor1	NOR2x1_ASAP7_75t_R	Y	-	m1_clear2	02_05	clear2
spare_02_05_inv0	INVx1_ASAP7_75t_R	A	spare_02_05_tie	m1_clear2	02_05	keep2
spare_02_05_inv0	INVx1_ASAP7_75t_R	Y	-	m1_keep2	02_05	keep2
spare_04_05_nor1	NOR2x1_ASAP7_75t_R	A	spare_04_05_tie	_010997_	04_05	clear3
spare_04_05_nor1	NOR2x1_ASAP7_75t_R	B	spare_04_05_tie	spare_03_05_lite0_scan_q	04_05	clear3
spare_04_05_nor1	NOR2x1_ASAP7_75t_R	Y	-	m1_clear3	04_05	clear3
spare_03_05_inv0	INVx1_ASAP7_75t_R	A	spare_03_05_tie	m1_clear3	03_05	keep3
spare_03_05_inv0	INVx1_ASAP7_75t_R	Y	-	m1_keep3	03_05	keep3
u_bse.u_regs.clear_level$_SDFF_PP0_	SDFHx1_ASAP7_75t_R	D	net4588	m1_clear_load	-	start cell
_080480_	AO32x1_ASAP7_75t_R	A3	_010997_	m1_keep0	-	start cell
_080481_	AO32x1_ASAP7_75t_R	A3	_010997_	m1_keep1	-	start cell
_080482_	AO32x1_ASAP7_75t_R	A3	_010997_	m1_keep2	-	start cell
_080483_	AO32x1_ASAP7_75t_R	A3	_010997_	m1_keep3	-	start cell
u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.u_tie_low	TIELOx1_ASAP7_75t_R	L	u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.revision_bit	_030137_	-	start cell
u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.u_tie_high	TIEHIx1_ASAP7_75t_R	H	_030137_	u_bse.u_regs.gen_metal_rev\[0\].u_metal_rev.revision_bit	-	start cell
