read_db $::env(FLOW_DB)
write_def $::env(PICTURE_DEF)
