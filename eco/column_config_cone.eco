# Trial change: the D cone of u_config.coef_we[6]$_DFF_P_ resynthesized on the spare types,
# proved equal to the release cone before this file was written. Generated, do not edit. The cone
# was taken from build/mac_column/orfs/results/asap7/mac_column/eco/6_final.v at depth 4, and the patch written from
# build/eco_cone/column_config_cone/synthesized.v by
# scripts/eco_cone.py patch --map build/eco_cone/column_config_cone/cone.json --synthesized build/eco_cone/column_config_cone/synthesized.v --out eco/column_config_cone.eco --max-gates 6 --max-per-master 1
# Rebuilt by make eco-cone ECO_CONE_REGISTER='u_config.coef_we[6]' ECO_CONE_DEPTH=4 (tools/eco_cone.mk).

gate eco_cone_0_invx2 INVx2_ASAP7_75t_L
gate eco_cone_1_nor2x1 NOR2x1_ASAP7_75t_L
gate eco_cone_2_nand2x1 NAND2x1_ASAP7_75t_R
gate eco_cone_3_nor2x1 NOR2x1_ASAP7_75t_R
net eco_cone_d
net eco_cone_n1
net eco_cone_n2
net eco_cone_n3
pin eco_cone_0_invx2 A @load_slew10394/Y
pin eco_cone_0_invx2 Y eco_cone_n1
pin eco_cone_1_nor2x1 A eco_cone_n1
pin eco_cone_1_nor2x1 B @load_slew10855/Y
pin eco_cone_1_nor2x1 Y eco_cone_n2
pin eco_cone_2_nand2x1 A eco_cone_n2
pin eco_cone_2_nand2x1 B @rebuffer4129/Y
pin eco_cone_2_nand2x1 Y eco_cone_n3
pin eco_cone_3_nor2x1 A eco_cone_n3
pin eco_cone_3_nor2x1 B @load_slew8826/Y
pin eco_cone_3_nor2x1 Y eco_cone_d
pin u_config.coef_we\[6\]$_DFF_P_ D eco_cone_d
open _12871_ Y
