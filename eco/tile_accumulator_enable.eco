# Trial change: the low block's accumulator write enable (s5_int_write, the last stage of the
# block's control delay) re-driven through a spare NAND2, with its other input tied high, and a
# spare inverter. The function is unchanged.
gate nand NAND2x1_ASAP7_75t_R
gate inverter INVx2_ASAP7_75t_R
net eco_int_write_n
net eco_int_write
pin nand A @u_block_lo.u_control.stage\[2\]\[4\]$_SDFF_PP0_/QN
pin nand B tie_hi
pin nand Y eco_int_write_n
pin inverter A eco_int_write_n
pin inverter Y eco_int_write
redrive @u_block_lo.u_control.stage\[2\]\[4\]$_SDFF_PP0_/QN eco_int_write
