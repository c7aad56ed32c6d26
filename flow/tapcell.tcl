# Tap cells

set block [ord::get_db_block]

# Cut the rows at hard placement blockages
# The row cutter only knows macros, so the sensor's keep-out would keep its rows, and the
# end caps and taps in them would stand inside the 4 um halo.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] ||
        [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {([$area xMin] - [$box xMin]) / $step}]
    set east_start [expr {[$box xMin] + (([$area xMax] - [$box xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$box xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [lindex $origin 1] $orient HORIZONTAL $east_sites $step
    }
  }
}

# Rows around the macros, end caps and taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give a tap to every row that has none
# Short rows in the channels between macros can be left without one, and every cell must
# lie within reach of a tap.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found && [$box dx] >= [$tap_master getWidth]} {
    set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIXED
    incr added
  }
}
puts "tapcell: [llength [$block getRows]] rows, $added short rows given a tap of their own"
