# Area of the hold buffers of one level against its standard cells
#
# Run by openroad with DB (a database) or DEF and LEFS. repair_timing -hold
# names each buffer that it inserts hold<number>. Fill cells are left out of
# the standard-cell area, since they only cover the rows' empty sites.
set limit 10.0

if {[info exists ::env(DB)]} {
  set source $::env(DB)
} else {
  set source $::env(DEF)
}
if {![file isfile $source]} {
  puts "FAIL hold area: missing $source"
  exit 1
}
if {[info exists ::env(DB)]} {
  read_db $source
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $source
}
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] / $scale * [$master getHeight] / $scale}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area == 0} {
  puts "FAIL hold area: no standard cells in $source"
  exit 1
}

set count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set percent [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%d hold buffers, %.1f um2 of %.1f um2 standard cells (%.2f%%), limit %.0f%%" \
  $count $hold_area $cell_area $percent $limit]
if {$count > 0} {
  append detail ", " [join [lmap {name number} $hold_masters {format "%d x %s" $number $name}] ", "]
}
if {$percent < $limit} {
  puts "PASS hold area ([$block getName]): $detail"
} else {
  puts "FAIL hold area ([$block getName]): $detail"
  exit 1
}
