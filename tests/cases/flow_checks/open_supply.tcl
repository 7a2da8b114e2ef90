# The placed tile with the VDD pin of one register taken off its net, written to CASE_DB
read_db $::env(RESULTS_DIR)/3_place.odb
set flop [[ord::get_db_block] findInst {u_block_lo.u_accumulator.acc[0]$_SDFFE_PP0P_}]
[$flop findITerm VDD] disconnect
write_db $::env(CASE_DB)
