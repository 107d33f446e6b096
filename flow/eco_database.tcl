foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)
write_db $::env(OUTPUT_ODB)
write_verilog $::env(OUTPUT_VERILOG)
