# DEF of a stage's database, for the layout picture
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) settings.tcl]

read_stage $::env(IN)
write_def $::env(OUT)
