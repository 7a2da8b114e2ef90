# Trial change: the D cone of u_clock_control.drain_count[0][0]$_DFFE_PP_ resynthesized on the spare types,
# proved equal to the release cone before this file was written. Generated, do not edit. The cone
# was taken from build/mac_column/orfs/results/asap7/mac_column/eco/6_final.v at depth 3, and the patch written from
# build/eco_cone/column_drain_cone/synthesized.v by
# scripts/eco_cone.py patch --map build/eco_cone/column_drain_cone/cone.json --synthesized build/eco_cone/column_drain_cone/synthesized.v --out eco/column_drain_cone.eco --max-gates 6 --max-per-master 1
# Rebuilt by make eco-cone ECO_CONE_REGISTER='u_clock_control.drain_count[0][0]' ECO_CONE_DEPTH=3 (tools/eco_cone.mk).

gate eco_cone_0_invx2 INVx2_ASAP7_75t_L
gate eco_cone_1_oai21x1 OAI21x1_ASAP7_75t_R
net eco_cone_d
net eco_cone_n1
pin eco_cone_0_invx2 A @u_clock_control.drain_count\[0\]\[0\]$_DFFE_PP_/QN
pin eco_cone_0_invx2 Y eco_cone_n1
pin eco_cone_1_oai21x1 A1 @load_slew10467/Y
pin eco_cone_1_oai21x1 A2 eco_cone_n1
pin eco_cone_1_oai21x1 B @_11553_/Y
pin eco_cone_1_oai21x1 Y eco_cone_d
pin u_clock_control.drain_count\[0\]\[0\]$_DFFE_PP_ D eco_cone_d
open _13129_ Y
