# A placed top with s_axil_awready moved to the middle of the west edge
read_db $::env(IN)
set block [ord::get_db_block]
set bterm [$block findBTerm s_axil_awready]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]

odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $height}] [expr {$y + $width}]
$bpin setPlacementStatus PLACED
write_db $::env(OUT)
