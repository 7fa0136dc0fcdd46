# Scan flops in place of the plain ones, before the power grid
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan_replace.tcl]
