# Parasitics of a patch round's database, in a session that writes no database
source flow/scripts/extract.tcl
read_db $::env(LEVEL_DIR)/$::env(STAGE_INPUT)
extract_corners $::env(LEVEL_DIR)/6_4_patch
