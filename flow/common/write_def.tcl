read_db $::env(DB_IN)
write_def $::env(DEF_OUT)
write_verilog [file rootname $::env(DEF_OUT)].v
