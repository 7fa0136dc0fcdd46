# flat_case constraints with a port that the design lacks

source [file join [file dirname [info script]] flat_case.sdc]
set_false_path -from [get_ports scan_en]
