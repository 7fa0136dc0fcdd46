# Plain channels between the partitions of the top
#
# Run by openroad with DB (a database) or DEF and LEFS. A gap between two
# facing partitions with no placement row in it is a plain channel. A gap
# with rows (the spine) holds logic and is not one.
set limit 40.0
set part_master [expr {[info exists ::env(PART_MASTER)] ? $::env(PART_MASTER) : "mps_part"}]

if {[info exists ::env(DB)]} {
  set source $::env(DB)
} else {
  set source $::env(DEF)
}
if {![file isfile $source]} {
  puts "FAIL channels: missing $source"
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

proc box {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    dict set parts [$inst getName] [box $inst]
  }
}
if {[dict size $parts] < 2} {
  puts "FAIL channels: [dict size $parts] instances of $part_master in $source"
  exit 1
}
set rows [lmap row [$block getRows] {box $row}]

# Gap between each pair of partitions that face each other
set names [lsort -dictionary [dict keys $parts]]
set plain 0
set over {}
foreach first $names {
  foreach second [lrange $names [expr {[lsearch $names $first] + 1}] end] {
    lassign [dict get $parts $first] ax0 ay0 ax1 ay1
    lassign [dict get $parts $second] bx0 by0 bx1 by1
    if {min($ay1, $by1) > max($ay0, $by0) && ($bx0 >= $ax1 || $ax0 >= $bx1)} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set width [expr {([lindex $gap 2] - [lindex $gap 0]) / $scale}]
      set direction "vertical"
    } elseif {min($ax1, $bx1) > max($ax0, $bx0) && ($by0 >= $ay1 || $ay0 >= $by1)} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set width [expr {([lindex $gap 3] - [lindex $gap 1]) / $scale}]
      set direction "horizontal"
    } else {
      continue
    }

    # A third partition inside the gap means these two do not face each other
    set between 0
    foreach name $names {
      if {$name ni [list $first $second] && [overlaps $gap [dict get $parts $name]]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }

    set row_count 0
    foreach row $rows {
      if {[overlaps $gap $row]} {
        incr row_count
      }
    }
    if {$row_count > 0} {
      puts [format "gap %s to %s: %.2f um %s, %d rows, not a plain channel" $first $second $width $direction $row_count]
      continue
    }
    incr plain
    puts [format "gap %s to %s: %.2f um %s, plain channel" $first $second $width $direction]
    if {$width > $limit} {
      lappend over [format "%s to %s (%.2f um)" $first $second $width]
    }
  }
}

if {[llength $over] > 0} {
  puts "FAIL channels: wider than $limit um: [join $over {, }]"
  exit 1
}
puts "PASS channels: $plain plain channels between [dict size $parts] partitions, none wider than $limit um"
