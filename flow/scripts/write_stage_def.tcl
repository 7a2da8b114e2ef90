# A saved stage (DEF_STAGE) as DEF, for the checks that read DEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb $::env(DEF_STAGE).sdc
write_def $::env(DEF_FILE)
