# ============================================================================
# write_def.tcl: DEF of a stage database for pictures
# ============================================================================
read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
