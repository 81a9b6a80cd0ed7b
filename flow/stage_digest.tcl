read_db $::env(DIGEST_ODB)
write_def $::env(DIGEST_PREFIX).def
write_verilog $::env(DIGEST_PREFIX).v
