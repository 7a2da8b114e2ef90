# Trial change: the D cone of u_clock_control.drain_count[0][1]$_DFFE_PP_ resynthesized on the spare types,
# proved equal to the release cone before this file was written. Generated, do not edit. The cone
# was taken from build/mac_column/orfs/results/asap7/mac_column/eco/6_final.v at depth 3, and the patch written from
# build/eco_cone/column_drain_cone/synthesized.v by
# scripts/eco_cone.py patch --map build/eco_cone/column_drain_cone/cone.json --synthesized build/eco_cone/column_drain_cone/synthesized.v --out eco/column_drain_cone.eco --max-gates 6 --max-per-master 1
# Rebuilt by make eco-cone ECO_CONE_REGISTER='u_clock_control.drain_count[0][1]' ECO_CONE_DEPTH=3 (tools/eco_cone.mk).

gate eco_cone_0_nand2x1 NAND2x1_ASAP7_75t_R
gate eco_cone_1_aoi21x1 AOI21x1_ASAP7_75t_R
gate eco_cone_2_invx2 INVx2_ASAP7_75t_L
gate eco_cone_3_nor2x1 NOR2x1_ASAP7_75t_R
gate eco_cone_4_oai21x1 OAI21x1_ASAP7_75t_R
net eco_cone_d
net eco_cone_n1
net eco_cone_n2
net eco_cone_n3
net eco_cone_n4
pin eco_cone_0_nand2x1 A @u_clock_control.drain_count\[0\]\[0\]$_DFFE_PP_/QN
pin eco_cone_0_nand2x1 B @u_clock_control.drain_count\[0\]\[1\]$_DFFE_PP_/QN
pin eco_cone_0_nand2x1 Y eco_cone_n1
pin eco_cone_1_aoi21x1 A1 @u_clock_control.drain_count\[0\]\[3\]$_DFFE_PP_/QN
pin eco_cone_1_aoi21x1 A2 @u_clock_control.drain_count\[0\]\[2\]$_DFFE_PP_/QN
pin eco_cone_1_aoi21x1 B eco_cone_n1
pin eco_cone_1_aoi21x1 Y eco_cone_n2
pin eco_cone_2_invx2 A @_11553_/Y
pin eco_cone_2_invx2 Y eco_cone_n3
pin eco_cone_3_nor2x1 A eco_cone_n3
pin eco_cone_3_nor2x1 B eco_cone_n2
pin eco_cone_3_nor2x1 Y eco_cone_n4
pin eco_cone_4_oai21x1 A1 @u_clock_control.drain_count\[0\]\[0\]$_DFFE_PP_/QN
pin eco_cone_4_oai21x1 A2 @u_clock_control.drain_count\[0\]\[1\]$_DFFE_PP_/QN
pin eco_cone_4_oai21x1 B eco_cone_n4
pin eco_cone_4_oai21x1 Y eco_cone_d
pin u_clock_control.drain_count\[0\]\[1\]$_DFFE_PP_ D eco_cone_d
open _13132_ Y
