# Parasitics of an ECO round's input, in a session that writes no database
source flow/scripts/extract.tcl
read_db $::env(LEVEL_DIR)/$::env(STAGE_INPUT)
extract_corners $::env(LEVEL_DIR)/$::env(EXTRACT_NAME)
