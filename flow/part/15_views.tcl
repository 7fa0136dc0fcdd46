# Partition views for the top from the routed database
#
# VIEW is lef, slow, typ or fast. Each corner runs in a session of its own,
# since with several loaded the fast model takes the slow clock-to-output.
source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set view $::env(VIEW)
set platform $::env(PLATFORM_DIR)

if {$view eq "lef"} {
  read_stage $::env(IN)

  # Metal1 to Metal5 are blocked over the whole area, TopMetal1 only under
  # the straps, so that the top can route between them.
  set raw $::env(OUT).raw
  write_abstract_lef -bloat_occupied_layers $raw

  set straps {}
  foreach net_name $supply_nets {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
          lappend straps [list [microns [$box xMin]] [microns [$box yMin]] \
                               [microns [$box xMax]] [microns [$box yMax]]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 150 "no $strap_layer straps found"
  }

  # Antenna values of each pin
  #
  # The top's antenna check sees a gate or driver inside the partition only
  # through the abstract. A pin states the gate area of the cells that its
  # net reaches, the diffusion area of its driver and diodes, and the largest
  # cumulative ratio that the partition's own wires give those gates, which
  # the top's wires add to.
  set values [lef_antenna_values [list $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram_master.lef]]
  set antenna_text {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set gate [expr {$gate + [antenna_value $values $iterm gatearea]}]
      set diffusion [expr {$diffusion + [antenna_value $values $iterm diffarea]}]
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set lines {}
    if {$diffusion > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]
    }
    if {$gate > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;"
      lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $layer]
      tee -quiet -variable report [list check_antennas -net [$net getName] -verbose]
      set ratios [antenna_report_ratios $report]
      set ratio 0.0
      if {[dict exists $ratios [$net getName]]} {
        foreach pair [dict get $ratios [$net getName]] {
          set ratio [expr {max($ratio, [lindex $pair 0])}]
        }
      }
      lappend lines [format "      ANTENNAMAXAREACAR %.2f LAYER %s ;" $ratio $layer]
    }
    if {[llength $lines] > 0} {
      dict set antenna_text [$bterm getName] [join $lines "\n"]
    }
  }

  set file [open $raw]
  set text [read $file]
  close $file

  # The values go ahead of each pin's PORT.
  set pin ""
  set edited {}
  foreach line [split $text "\n"] {
    regexp {^  PIN (\S+)$} $line -> pin
    if {$line eq "    PORT" && [dict exists $antenna_text $pin]} {
      lappend edited [dict get $antenna_text $pin]
      dict unset antenna_text $pin
    }
    lappend edited $line
  }
  if {[dict size $antenna_text] > 0} {
    utl::error FLW 153 "no PORT found for the antenna values of [dict keys $antenna_text]"
  }
  set text [join $edited "\n"]

  set obs_start [string first "  OBS" $text]
  set obs_end [string first "  END" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    utl::error FLW 151 "no OBS section in $raw"
  }
  lassign $die_area x0 y0 x1 y1
  set obs "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obs "    LAYER $layer ;\n      RECT $x0 $y0 $x1 $y1 ;\n"
  }
  append obs "    LAYER $strap_layer ;\n"
  foreach strap $straps {
    append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$strap]
  }
  set text "[string range $text 0 [expr {$obs_start - 1}]]$obs[string range $text $obs_end end]"
  set file [open $::env(OUT) w]
  puts -nonewline $file $text
  close $file
  file delete $raw
  utl::info FLW 152 "[llength $straps] $strap_layer obstructions in $::env(OUT)"
} else {
  read_views $view
  read_db $::env(IN)

  # The functional mode's SDC holds scan_en and test_mode low. The flow SDC
  # that it sources leaves out set_driving_cell under ::timing_views, since
  # write_timing_model would count the clock port's driver into every arc.
  set ::clock_tree_built 1
  set ::timing_views 1
  read_flow_sdc $::env(SDC)

  # Extracted parasitics of the routed wires
  #
  # As in the repair stage, the capacitance is scaled for the corner as
  # sign-off does it, and the divider changes because flat net names hold
  # slashes.
  set spef [file rootname $::env(OUT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef.raw
  set file [open $spef.raw]
  set text [read $file]
  close $file
  set unit "*C_UNIT [dict get {slow 1.12 typ 1 fast 0.88} $view] PF"
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" $unit "*DIVIDER /" "*DIVIDER |"] $text]
  close $file
  file delete $spef.raw
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /

  write_timing_model -library_name ${design}_$view -cell_name $design $::env(OUT)
}
