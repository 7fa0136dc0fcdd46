# Partition buffering, setup repair and detailed placement
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common place_detail.tcl]
