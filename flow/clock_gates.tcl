# Unit clock gate placement

source [file join [file dirname [info script]] floorplan.tcl]

# Find the unit gates
# The sensor gate is left to the placer: it hangs on the ungated tree with the divider.
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_reset* $name] &&
      ![string match *u_gate_sensor* $name]} {
    lappend gates [list [regexp {hash} $name][regexp {lane} $name][regexp {table} $name] $inst]
  }
}
if {[llength $gates] != $::fp(lanes) + 3} {
  error "clock_gates: found [llength $gates] unit clock gates, expected [expr {$::fp(lanes) + 3}]"
}

# Take the lowest row above the table's halo that crosses the centre line
set centre_x [expr {round($::fp(table_cx) * $dbu)}]
set lowest [expr {round(($::fp(table_top) + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set target ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lowest && [$box xMin] < $centre_x && [$box xMax] > $centre_x &&
      ($target eq "" || [$box yMin] < [[$target getBBox] yMin])} {
    set target $row
  }
}
if {$target eq ""} {
  error "clock_gates: no row above the table at x $::fp(table_cx)"
}
set row_box [$target getBBox]
set site [[$target getSite] getWidth]

# Note the taps and end caps already in that row
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] == [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Place the gates side by side on the centre line, hash in the west and merger in the east
set width 0
foreach entry $gates {
  incr width [[[lindex $entry 1] getMaster] getWidth]
}
set x [expr {[$row_box xMin] + (($centre_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
foreach entry [lsort -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  set gate_width [[$inst getMaster] getWidth]
  foreach span $taken {
    if {$x < [lindex $span 1] && $x + $gate_width > [lindex $span 0]} {
      set x [expr {[$row_box xMin] + (([lindex $span 1] - [$row_box xMin] + $site - 1) / $site) * $site}]
    }
  }
  $inst setOrient [$target getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus LOCKED
  puts "clock_gates: [$inst getName] at ([um $x], [um [$row_box yMin]])"
  set x [expr {$x + $gate_width}]
}
