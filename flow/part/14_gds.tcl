# Partition final database, netlist and GDS
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

set final $::env(FINAL)
file mkdir $final
write_stage $final/$design.odb
# Fill cells have no function, so the netlist leaves them out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$design.v

# The DEF stays beside the stage databases, and klayout reads the LEFs by
# absolute path, since a .lyt counts them from the DEF's folder and drops the
# vias with a warning only.
set def [file rootname $::env(IN)].def
write_def $def

set platform [file normalize $::env(PLATFORM_DIR)]
set lefs [lmap name [list sg13g2_tech.lef sg13g2_stdcell.lef $sram_master.lef] {file join $platform lef $name}]
set gds_files [lmap name [list sg13g2_stdcell.gds $sram_master.gds] {file join $platform gds $name}]
exec klayout -zz -r [file join [file dirname [info script]] 14_gds.py] \
  -rd platform=$platform -rd def_file=[file normalize $def] -rd lefs=[join $lefs] \
  -rd gds_files=[join $gds_files] -rd design=$design -rd out=[file normalize $final/$design.gds] \
  >@ stdout 2>@ stderr
