# Trial change: the AHB-Lite slave's block decode, held for the data phase (data_block),
# re-driven to its decode gates through a spare NAND2, with its other input tied high, and a
# spare inverter. The function is unchanged.
gate nand NAND2x1_ASAP7_75t_R
gate inverter INVx2_ASAP7_75t_R
net eco_data_block_n
net eco_data_block
pin nand A @u_config.data_block$_DFF_P_/QN
pin nand B tie_hi
pin nand Y eco_data_block_n
pin inverter A eco_data_block_n
pin inverter Y eco_data_block
redrive @u_config.data_block$_DFF_P_/QN eco_data_block
