# Verilog netlist of a stage's database, for the scan simulation
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]

read_stage $::env(IN)
write_verilog $::env(OUT)
