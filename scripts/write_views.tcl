# Netlist or DEF of a stage's database
read_db $::env(IN_DB)

if {[info exists ::env(VERILOG_FILE)]} {
    write_verilog $::env(VERILOG_FILE)
}

if {[info exists ::env(DEF_FILE)]} {
    write_def $::env(DEF_FILE)
}
