# Release 1.3, column top: INFO revision 1 and the STATUS register at 0x044, in the AHB-Lite
# slave's cells of release 1.2's routed column. Instance and net names are those of release 1.2's
# column netlist.

# Revision
# INFO's count bit 12 is exactly a read of INFO in its data phase, so the output buffer of
# ahb_hrdata[16] leaves its tie and takes the same net: INFO reads 0x0001_1008.
pin _13165_ A @_09813_/Y

# Address phase
# The INFO compare stops reading haddr[2], so that 0x040 and 0x044 both pass it. A write is
# refused there only when haddr[2] is 0, and the data-phase INFO flag keeps haddr[2] low.
# Size, alignment, 0x844 and 0xC44 are refused as before by the other terms.
pin _13149_ E tie_lo

gate info_read NOR2x1_ASAP7_75t_R
net eco_is_info
pin info_read A @_13150_/Y
pin info_read B @_13149_/E
pin info_read Y eco_is_info
redrive @_13151_/Y eco_is_info

gate write_inv INVx2_ASAP7_75t_R
net eco_hwrite_n
pin write_inv A @_13154_/A2
pin write_inv Y eco_hwrite_n

gate info_write NOR2x1_ASAP7_75t_L
net eco_info_write
pin info_write A eco_hwrite_n
pin info_write B @hold11095/A
pin info_write Y eco_info_write
pin _13154_ A2 eco_info_write

# STATUS selected in the data phase: a taken transfer that is none of BLOCK_CFG, INFO and COEF
gate block_or_info NAND2x1_ASAP7_75t_R
net eco_block_or_info
pin block_or_info A @u_config.data_block$_DFF_P_/QN
pin block_or_info B @u_config.data_info$_DFF_P_/QN
pin block_or_info Y eco_block_or_info

gate coef_or_idle NAND2x1_ASAP7_75t_L
net eco_coef_or_idle
pin coef_or_idle A @u_config.data_coef$_DFF_P_/QN
pin coef_or_idle B @_09560_/Y
pin coef_or_idle Y eco_coef_or_idle

gate status_select NOR2x1_ASAP7_75t_L
net eco_status
pin status_select A eco_block_or_info
pin status_select B eco_coef_or_idle
pin status_select Y eco_status

gate status_select_inv INVx2_ASAP7_75t_L
net eco_status_n
pin status_select_inv A eco_status
pin status_select_inv Y eco_status_n

gate status_read NAND2x1_ASAP7_75t_R
net eco_status_read_n
pin status_read A eco_status
pin status_read B @u_config.data_write$_DFF_P_/QN
pin status_read Y eco_status_read_n

gate status_write NOR2x1_ASAP7_75t_R
net eco_status_write
pin status_write A eco_status_n
pin status_write B @u_config.data_write$_DFF_P_/QN
pin status_write Y eco_status_write

# err: set with the first cycle of every ERROR response, kept unless written with 1, and
# cleared by the configuration reset
gate err_hold AOI21x1_ASAP7_75t_R
net eco_err_hold
pin err_hold A1 eco_status_write
pin err_hold A2 @input20/Y
pin err_hold B @err_bit/QN
pin err_hold Y eco_err_hold

gate err_next AO22x1_ASAP7_75t_R
net eco_err_next
pin err_next A1 @u_config.error_first$_DFF_P_/D
pin err_next A2 tie_hi
pin err_next B1 eco_err_hold
pin err_next B2 @_10018_/Y
pin err_next Y eco_err_next

gate err_bit SDFHx1_ASAP7_75t_R
pin err_bit D eco_err_next

# cfg_drop: set by a BLOCK_CFG write of mode 6 or 7, which is dropped
gate reserved_mode OAI22x1_ASAP7_75t_R
net eco_reserved_mode_n
pin reserved_mode A1 @input40/Y
pin reserved_mode A2 tie_lo
pin reserved_mode B1 @input39/Y
pin reserved_mode B2 tie_lo
pin reserved_mode Y eco_reserved_mode_n

gate data_write_phase OAI22x1_ASAP7_75t_R
net eco_write_phase
pin data_write_phase A1 @u_config.data_valid$_DFF_P_/QN
pin data_write_phase A2 @u_config.data_write$_DFF_P_/QN
pin data_write_phase B1 tie_hi
pin data_write_phase B2 tie_hi
pin data_write_phase Y eco_write_phase

gate block_write NAND2x1_ASAP7_75t_L
net eco_block_write_n
pin block_write A eco_write_phase
pin block_write B @_09561_/Y
pin block_write Y eco_block_write_n

gate drop_set AOI22x1_ASAP7_75t_R
net eco_drop_set
pin drop_set A1 eco_reserved_mode_n
pin drop_set A2 tie_hi
pin drop_set B1 eco_block_write_n
pin drop_set B2 tie_hi
pin drop_set Y eco_drop_set

gate drop_hold AOI21x1_ASAP7_75t_R
net eco_drop_hold
pin drop_hold A1 eco_status_write
pin drop_hold A2 @input31/Y
pin drop_hold B @drop_bit/QN
pin drop_hold Y eco_drop_hold

gate drop_next AO22x1_ASAP7_75t_R
net eco_drop_next
pin drop_next A1 eco_drop_set
pin drop_next A2 @_10018_/Y
pin drop_next B1 eco_drop_hold
pin drop_next B2 @_10018_/Y
pin drop_next Y eco_drop_next

gate drop_bit SDFHx1_ASAP7_75t_R
pin drop_bit D eco_drop_next

# Read data bits 1:0, which read 0 from every other register in a STATUS data phase
gate read_0_inv INVx2_ASAP7_75t_R
net eco_read_0_n
pin read_0_inv A @_09588_/Y
pin read_0_inv Y eco_read_0_n

gate read_0 OAI21x1_ASAP7_75t_R
net eco_hrdata_0
pin read_0 A1 eco_status_read_n
pin read_0 A2 @err_bit/QN
pin read_0 B eco_read_0_n
pin read_0 Y eco_hrdata_0
redrive @_09588_/Y eco_hrdata_0

gate read_1_inv INVx2_ASAP7_75t_L
net eco_read_1_n
pin read_1_inv A @_09614_/Y
pin read_1_inv Y eco_read_1_n

gate read_1 OAI21x1_ASAP7_75t_R
net eco_hrdata_1
pin read_1 A1 eco_status_read_n
pin read_1 A2 @drop_bit/QN
pin read_1 B eco_read_1_n
pin read_1 Y eco_hrdata_1
redrive @_09614_/Y eco_hrdata_1
