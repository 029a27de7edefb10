read_db $::env(OPENROAD_DB)
write_verilog $::env(OPENROAD_VERILOG)
