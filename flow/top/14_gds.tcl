# Top final database, netlist, GDS and extracted parasitics
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_stage $::env(IN)

set platform [file normalize $::env(PLATFORM_DIR)]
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

# Parasitics for flat timing
#
# As in the partition's views, the capacitance is scaled for each corner as
# sign-off does it, and the divider changes because flat net names hold
# slashes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef $final/$design.spef.raw
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set file [open $final/${design}_$corner.spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF" "*DIVIDER /" "*DIVIDER |"] $text]
  close $file
}
file delete $spef

# GDS
set lefs [concat [lmap name [list sg13g2_tech.lef sg13g2_stdcell.lef $sram_master.lef] {file join $platform lef $name}] \
  [lmap lef $extra_lefs {file normalize $lef}]]
set gds_files [concat [lmap name [list sg13g2_stdcell.gds $sram_master.gds] {file join $platform gds $name}] \
  [file normalize $::env(PART_GDS)]]
exec klayout -zz -r [file join [file dirname [info script]] 14_gds.py] \
  -rd platform=$platform -rd def_file=[file normalize $def] -rd lefs=[join $lefs] \
  -rd gds_files=[join $gds_files] -rd design=$design -rd out=[file normalize $final/$design.gds] \
  >@ stdout 2>@ stderr
