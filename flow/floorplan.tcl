# Floorplan geometry

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Core and grids
set core [$block getCoreArea]
set ::fp(core_x0) [um [$core xMin]]
set ::fp(core_y0) [um [$core yMin]]
set ::fp(core_x1) [um [$core xMax]]
set ::fp(core_y1) [um [$core yMax]]
set ::fp(site) 0.054
set ::fp(row) 0.27

# Macro edges go on the 2.16 um grid where rows (0.27) and M4 tracks (0.048) meet,
# so every macro is flush with a row and has its pins on track in R0 and MY alike.
set ::fp(macro_grid_y) 2.16

# Macro sizes, widths rounded up to whole sites
foreach {key name} {bank fakeram_256x128 line fakeram7_64x256 sensor pvt_sensor} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: master $name is not loaded"
  }
  set ::fp(${key}_w) [snap_up [um [$master getWidth]] $::fp(site)]
  set ::fp(${key}_h) [um [$master getHeight]]
}

# Lanes present in the netlist
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
    lappend lanes $lane
  }
}
set ::fp(lanes) [llength [lsort -unique -integer $lanes]]
if {$::fp(lanes) < 2 || $::fp(lanes) > 4} {
  error "floorplan: found $::fp(lanes) lanes, expected 2 to 4"
}

# Channel widths
# Pair channel, between two banks whose pins face each other: two macro row halos (4 um)
# plus 4.64 um of rows, or 390 um2 along the 84 um edge. The two banks' logic (2 x 610 cells
# at 0.14 um2) and up to five hold buffers on each of 2 x 137 inputs need about 270 um2, and
# the rest spills into the row channel. The 534 pins leave on their own M4 tracks, and the
# 8.64 um give 240 M3 and 180 M5 tracks for the about 280 wires that run along the channel.
set ::fp(pair_channel) 8.64
# Centre channel: the sensor (18 um), its 4 um halo on both sides and the 2 um macro row halos.
set ::fp(center_channel) 30.24
# Row channel, between the bank rows, holds the bank request registers. The sixteen request
# buses (559 wires) run along it on M2 and M4, and above the banks on M6. At half the height
# that the bank rows and the lane band leave, its west end overflowed on M2 and M4 at global
# route, so it takes 70% and the gap under the history pairs the rest, which leaves that gap
# just above its minimum now that the lanes' line buffers meet at the band's centre.
set ::fp(row_channel_min) 10.8
set ::fp(row_channel_share) 0.7
set ::fp(lane_gap_min) 6.48
# East strip: the merger (1,360 registers, about 800 um2) at under 30% of 12.96 x 275 um,
# with the seq_ pins on its edge and the 67 sw_ pins at its south end.
set ::fp(east_strip) 12.96
# West strip: whatever the table leaves, at least 30 um for the ingress, hash and sampler.
set ::fp(west_strip_min) 30.0

# Gap between macros that stand back to back
# Rounding the widths up to whole sites leaves only 14 to 20 nm between their M4 obstructions,
# under the 72 nm that wide M4 needs, so two sites are added.
set ::fp(macro_gap) 0.108

# Bucket table: two rows of 16 banks, each row eight pin-facing pairs split 4 + 4 by the centre channel
set ::fp(pair_w) [expr {2 * $::fp(bank_w) + $::fp(pair_channel) + $::fp(macro_gap)}]
set ::fp(half_w) [expr {4 * $::fp(pair_w)}]
set ::fp(table_w) [expr {2 * $::fp(half_w) + $::fp(center_channel)}]
set ::fp(table_x) [expr {$::fp(core_x0) + [snap_down [expr {$::fp(core_x1) - $::fp(east_strip) - $::fp(table_w) - $::fp(core_x0)}] $::fp(site)]}]
if {$::fp(table_x) - $::fp(core_x0) < $::fp(west_strip_min)} {
  error "floorplan: the core is too narrow, the west strip would be [expr {$::fp(table_x) - $::fp(core_x0)}] um"
}
set ::fp(free_h) [expr {$::fp(core_y1) - $::fp(core_y0) - 3 * $::fp(bank_h)}]
set ::fp(row_channel) [expr {max($::fp(row_channel_min), $::fp(free_h) * $::fp(row_channel_share))}]
set ::fp(south_y) $::fp(core_y0)
set ::fp(north_y) [expr {$::fp(core_y0) + [snap_up [expr {$::fp(bank_h) + $::fp(row_channel)}] $::fp(macro_grid_y)]}]
set ::fp(table_top) [expr {$::fp(north_y) + $::fp(bank_h)}]
set ::fp(table_cx) [expr {$::fp(table_x) + $::fp(table_w) / 2.0}]
set ::fp(table_cy) [expr {($::fp(south_y) + $::fp(table_top)) / 2.0}]

# Lane band: one slice per lane across the table's width, macros flush with the north edge.
# Each slice holds its history pair and its line-buffer pair, each pair facing a channel of
# its own, so the band is only as tall as a history macro.
set ::fp(slice_w) [snap_down [expr {$::fp(table_w) / $::fp(lanes)}] $::fp(site)]
set ::fp(lane_channel) [snap_down [expr {($::fp(slice_w) - 2 * $::fp(bank_w) - 2 * $::fp(line_w) - $::fp(macro_gap)) / 3.0}] $::fp(site)]
set ::fp(history_y) [expr {$::fp(core_y0) + [snap_down [expr {$::fp(core_y1) - $::fp(core_y0) - $::fp(bank_h)}] $::fp(macro_grid_y)]}]
set ::fp(line_y) [expr {$::fp(core_y0) + [snap_down [expr {$::fp(core_y1) - $::fp(core_y0) - $::fp(line_h)}] $::fp(macro_grid_y)]}]
set ::fp(lane_gap) [expr {$::fp(history_y) - $::fp(table_top)}]
if {$::fp(lane_gap) < $::fp(lane_gap_min)} {
  error "floorplan: only $::fp(lane_gap) um between the table and the history macros"
}

# Mirror the odd lanes
# A mirrored slice keeps one macro gap at its east end, where the next slice starts flush.
proc lane_mirrored {lane} {
  return [expr {$lane % 2 == 1}]
}

# Find the west edge of an object placed at an offset in an unmirrored slice
proc lane_x {lane offset width} {
  set slice_x [expr {$::fp(table_x) + $lane * $::fp(slice_w)}]
  if {[lane_mirrored $lane]} {
    return [expr {$slice_x + $::fp(slice_w) - $::fp(macro_gap) - $offset - $width}]
  }
  return [expr {$slice_x + $offset}]
}

# Sensor at the table's centre, with its keep-outs
set ::fp(sensor_x) [expr {$::fp(core_x0) + round(($::fp(table_cx) - $::fp(sensor_w) / 2.0 - $::fp(core_x0)) / $::fp(site)) * $::fp(site)}]
set ::fp(sensor_y) [expr {$::fp(core_y0) + round(($::fp(table_cy) - $::fp(sensor_h) / 2.0 - $::fp(core_y0)) / $::fp(macro_grid_y)) * $::fp(macro_grid_y)}]
set ::fp(sensor_halo) 4.0
set ::fp(sensor_clock_keepout) 10.0

puts "floorplan: core [format %.3f [expr {$::fp(core_x1) - $::fp(core_x0)}]] x [format %.3f [expr {$::fp(core_y1) - $::fp(core_y0)}]] um, $::fp(lanes) lanes"
puts "floorplan: west strip [format %.3f [expr {$::fp(table_x) - $::fp(core_x0)}]] um, table [format %.3f $::fp(table_w)] um from x [format %.3f $::fp(table_x)], east strip $::fp(east_strip) um"
puts "floorplan: bank rows at y $::fp(south_y) and [format %.3f $::fp(north_y)], lane band from y [format %.3f $::fp(history_y)]"
puts "floorplan: row channel [format %.3f [expr {$::fp(north_y) - $::fp(south_y) - $::fp(bank_h)}]] um, gap under the history macros [format %.3f $::fp(lane_gap)] um"
puts "floorplan: lane slice [format %.3f $::fp(slice_w)] um with channels of [format %.3f $::fp(lane_channel)] um"
