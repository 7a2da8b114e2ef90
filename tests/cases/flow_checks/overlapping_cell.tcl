# The placed tile with one register moved onto another, written to CASE_DB
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set moved [$block findInst {u_block_lo.u_accumulator.acc[0]$_SDFFE_PP0P_}]
set fixed [$block findInst {u_block_lo.u_accumulator.acc[1]$_SDFFE_PP0P_}]
$moved setLocation {*}[$fixed getLocation]
write_db $::env(CASE_DB)
