# Pin placement by interface

source [file join [file dirname [info script]] floorplan.tcl]

set die [$block getDieArea]
set ::fp(die_w) [um [$die xMax]]
set ::fp(die_h) [um [$die yMax]]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins run one track pitch apart at the least. M4 pins sit on the west and east edges,
# M5 pins on the south and north edges, each centred on a track of its layer.
proc place_edge {names edge centre pitch} {
  set track 0.048
  set offset 0.012
  set depth 0.24
  set width 0.024
  set count [llength $names]
  set pitch [expr {max($track, round($pitch / $track) * $track)}]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set first [expr {$offset + round(($first - $offset) / $track) * $track}]
  set last [expr {$first + ($count - 1) * $pitch}]
  switch $edge {
    west  { set layer M4; set limit $::fp(die_h); set size [list $depth $width] }
    east  { set layer M4; set limit $::fp(die_h); set size [list $depth $width] }
    south { set layer M5; set limit $::fp(die_w); set size [list $width $depth] }
    north { set layer M5; set limit $::fp(die_w); set size [list $width $depth] }
  }
  if {$first < $::fp(core_y0) || $last > $limit - $::fp(core_y0)} {
    error "pins: $count pins at $pitch um do not fit on the $edge edge"
  }
  set position $first
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {$depth / 2.0}] $position] }
      east  { set location [list [expr {$::fp(die_w) - $depth / 2.0}] $position] }
      south { set location [list $position [expr {$depth / 2.0}]] }
      north { set location [list $position [expr {$::fp(die_h) - $depth / 2.0}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  puts "pins: [format %4d $count] on the $edge edge, [format %.3f $first] to [format %.3f $last] um, [format %.3f $pitch] um apart"
  return $count
}

set placed 0

# West: ingress, with clock and reset in the middle
set ingress [ports in_*]
set half [expr {[llength $ingress] / 2}]
set west [concat [lrange $ingress 0 [expr {$half - 1}]] clk rst_n [lrange $ingress $half end]]
incr placed [place_edge $west west [expr {$::fp(die_h) / 2.0}] 0.576]

# North: AXI read master over the lane channels
# The lane macros reach the core's north edge, so a pin above a macro had to be wired
# sideways through the 4.32 um margin, which overflowed at the macro corners. Split the
# pins in order over the six channels, so that every wire drops straight into one.
set axi [ports m_axi_*]
set channels {}
for {set lane 0} {$lane < $::fp(lanes)} {incr lane} {
  foreach offset [list $::fp(bank_w) \
                       [expr {2 * $::fp(bank_w) + $::fp(lane_channel)}] \
                       [expr {2 * ($::fp(bank_w) + $::fp(lane_channel)) + $::fp(line_w)}]] {
    lappend channels [expr {[lane_x $lane $offset $::fp(lane_channel)] + $::fp(lane_channel) / 2.0}]
  }
}
set channels [lsort -real $channels]
set first 0
set index 0
foreach centre $channels {
  incr index
  set last [expr {round($index * [llength $axi] / double([llength $channels])) - 1}]
  incr placed [place_edge [lrange $axi $first $last] north $centre 0.24]
  set first [expr {$last + 1}]
}

# East: sequences to the entropy coder
incr placed [place_edge [ports seq_*] east [expr {$::fp(die_h) / 2.0}] 0.576]

# South: short-window records at the east end, over the east strip
set records [ports sw_*]
set strip_x [expr {$::fp(table_x) + $::fp(table_w)}]
incr placed [place_edge $records south [expr {($strip_x + $::fp(core_x1)) / 2.0}] [expr {($::fp(core_x1) - $strip_x) / [llength $records]}]]

# South: power manager below the sensor's channel
incr placed [place_edge [ports pm_*] south $::fp(table_cx) 0.48]

# South: scan and test at the west end, over the west strip
set scan [concat [ports scan_in*] [ports scan_out*] scan_en test_mode]
incr placed [place_edge $scan south [expr {($::fp(core_x0) + $::fp(table_x)) / 2.0}] 0.48]

set total [llength [$block getBTerms]]
if {$placed != $total} {
  error "pins: placed $placed of $total ports, some port has no interface edge"
}
