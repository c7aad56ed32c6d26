# Macro placement

source [file join [file dirname [info script]] floorplan.tcl]

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

proc by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Find the macros by master and hierarchy
set banks [dict create]
set history [dict create]
set line [dict create]
set sensor ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[regexp {lane\D*(\d+)} $name -> index]} {
        dict lappend history $index $inst
      } elseif {[regexp {bank\D*(\d+)} $name -> index]} {
        dict set banks $index $inst
      } else {
        error "macros: $name is neither a bank nor a lane's history"
      }
    }
    fakeram7_64x256 {
      if {![regexp {lane\D*(\d+)} $name -> index]} {
        error "macros: $name belongs to no lane"
      }
      dict lappend line $index $inst
    }
    pvt_sensor {
      set sensor $inst
    }
  }
}
if {[dict size $banks] != 32 || $sensor eq ""} {
  error "macros: found [dict size $banks] banks and sensor '$sensor', expected 32 and one"
}

# Banks 0 to 15 in the north row and 16 to 31 in the south row, west to east. In each pair
# the west bank is mirrored (MY) so that both banks' pins face the pair channel.
foreach index [lsort -integer [dict keys $banks]] {
  set column [expr {$index % 16}]
  set half [expr {$column / 8}]
  set pair [expr {($column % 8) / 2}]
  set side [expr {$column % 2}]
  set x [expr {$::fp(table_x) + $half * ($::fp(half_w) + $::fp(center_channel)) + $pair * $::fp(pair_w) + $side * ($::fp(bank_w) + $::fp(pair_channel))}]
  set y [expr {$index < 16 ? $::fp(north_y) : $::fp(south_y)}]
  place_at [dict get $banks $index] $x $y [expr {$side ? "R0" : "MY"}]
}

# Lane slices, lane 0 in the west: history pair, then line-buffer pair, each facing its channel
# Odd lanes are mirrored, so that two lanes meet with their line-buffer pairs side by side.
# With lane 1 unmirrored, its history macro stood full height against lane 0's line buffer,
# and the read data and lane wires between the two lanes found M2 and M4 only in the 4.3 um
# die margin and the lane gap, where global routing overflowed. The line buffers are half as
# tall, so the rows under them now form a 37 um passage between the lanes.
foreach lane [lsort -integer [dict keys $history]] {
  set pair [lsort -command by_name [dict get $history $lane]]
  set buffers [lsort -command by_name [dict get $line $lane]]
  if {[llength $pair] != 2 || [llength $buffers] != 2} {
    error "macros: lane $lane has [llength $pair] history and [llength $buffers] line-buffer macros"
  }
  set buffer_offset [expr {2 * ($::fp(bank_w) + $::fp(lane_channel))}]
  set slots [list \
    [list [lindex $pair 0] 0 $::fp(bank_w) $::fp(history_y) MY] \
    [list [lindex $pair 1] [expr {$::fp(bank_w) + $::fp(lane_channel)}] $::fp(bank_w) $::fp(history_y) R0] \
    [list [lindex $buffers 0] $buffer_offset $::fp(line_w) $::fp(line_y) MY] \
    [list [lindex $buffers 1] [expr {$buffer_offset + $::fp(line_w) + $::fp(lane_channel)}] $::fp(line_w) $::fp(line_y) R0]]
  foreach slot $slots {
    lassign $slot inst offset width y orient
    if {[lane_mirrored $lane]} {
      set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
    }
    place_at $inst [lane_x $lane $offset $width] $y $orient
  }
}

# Sensor in the centre channel
place_at $sensor $::fp(sensor_x) $::fp(sensor_y) R0

# Sensor keep-outs
# The tree builder and the detailed placer keep every cell out of a hard placement
# blockage, and no cell at all may stand in the 4 um halo. Clock buffers must stay 10 um
# away, and no other blockage keeps them out while admitting data cells, so the whole
# 10 um ring is blocked.
set keepout $::fp(sensor_clock_keepout)
set box [$sensor getBBox]
set blockage [odb::dbBlockage_create $block \
  [expr {[$box xMin] - round($keepout * $dbu)}] [expr {[$box yMin] - round($keepout * $dbu)}] \
  [expr {[$box xMax] + round($keepout * $dbu)}] [expr {[$box yMax] + round($keepout * $dbu)}]]
set halo [expr {round($::fp(sensor_halo) * $dbu)}]
odb::dbBox_create $sensor $halo $halo $halo $halo

puts "macros: placed [dict size $banks] banks, [expr {2 * [dict size $history]}] history and [expr {2 * [dict size $line]}] line-buffer macros"
puts "macros: sensor at ([um [$box xMin]], [um [$box yMin]]), table centre ([format %.3f $::fp(table_cx)], [format %.3f $::fp(table_cy)])"

# Keep the foot of the centre channel free
# The placer packs the logic that gathers the banks' answers there, and the read data of the
# south row, whose pins lie low on the macro edges, then crowds along the die's south edge.
set foot_x0 [expr {$::fp(table_x) + $::fp(half_w)}]
set foot_x1 [expr {$foot_x0 + $::fp(center_channel)}]
set foot_y1 [expr {$::fp(core_y0) + 21.6}]
odb::dbBlockage_create $block [expr {round($foot_x0 * $dbu)}] [expr {round($::fp(core_y0) * $dbu)}] \
  [expr {round($foot_x1 * $dbu)}] [expr {round($foot_y1 * $dbu)}]
puts "macros: centre channel kept free from y $::fp(core_y0) to $foot_y1"

# Keep each bank's request register beside its pair channel
# Each bank register selects one of the 16 request buses, so its inputs outnumber its
# outputs ten to one and placement draws it west towards the sampler, 124 um from its bank on
# average (35 um with 8 buses). The wires from register to bank then cross the table twice
# and crowd the row channel's west end. A region per pair column holds the registers of its
# four banks in the row channel at the mouth of their pair channel.
set request_widths {row 8 check 11 data 21 valid 1 insert 1}
set column_regions [dict create]
set request_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_table\.in_(row|check|data|valid|insert)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} {
    continue
  }
  set bank [expr {$bit / [dict get $request_widths $field]}]
  set column [expr {$bank % 16}]
  set pair_column [expr {$column / 2}]
  if {![dict exists $column_regions $pair_column]} {
    set half [expr {$column / 8}]
    set pair [expr {($column % 8) / 2}]
    set mouth_x [expr {$::fp(table_x) + $half * ($::fp(half_w) + $::fp(center_channel)) + $pair * $::fp(pair_w) + $::fp(bank_w) + $::fp(pair_channel) / 2.0}]
    set region [odb::dbRegion_create $block "bank_requests_$pair_column"]
    odb::dbBox_create $region \
      [expr {round(($mouth_x - 16.0) * $dbu)}] [expr {round(($::fp(south_y) + $::fp(bank_h)) * $dbu)}] \
      [expr {round(($mouth_x + 16.0) * $dbu)}] [expr {round($::fp(north_y) * $dbu)}]
    dict set column_regions $pair_column $region
  }
  [dict get $column_regions $pair_column] addInst $inst
  incr request_count
}
if {$request_count != 32 * 42} {
  error "macros: found $request_count bank request register bits, expected [expr {32 * 42}]"
}
puts "macros: $request_count bank request register bits held in [dict size $column_regions] regions"

# Keep the sampler's pick loop together
# The pick reads the current beat, the bank credits and the banks in use, and its result
# loads them again in the same cycle. Spread along the 281 um of the west strip, that loop
# spent 200 ps in wire buffers. Its registers (not the beat ring, the request registers or
# the outputs to the table) are held in a 50 um stretch of the strip that ends at the row
# channel's top, where the request buses leave. The region stays below the north bank row,
# since beside bank 0 the strip carries all north-south wiring of the west and the
# registers that the loop draws to the region's top edge crowded it there.
set pick_y0 [expr {$::fp(north_y) - 50.0}]
set pick_y1 $::fp(north_y)
set pick_region [odb::dbRegion_create $block "sampler_pick"]
odb::dbBox_create $pick_region [expr {round($::fp(core_x0) * $dbu)}] [expr {round($pick_y0 * $dbu)}] \
  [expr {round(($::fp(table_x) - 2.0) * $dbu)}] [expr {round($pick_y1 * $dbu)}]
set pick_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_sampler.*" $name] && [[$inst getMaster] isSequential]
      && ![regexp {^u_sampler\.(ring|req_|smp_)} $name]} {
    $pick_region addInst $inst
    incr pick_count
  }
}
if {$pick_count < 400} {
  error "macros: found only $pick_count registers of the sampler's pick loop"
}
puts "macros: $pick_count registers of the sampler's pick loop held from y [format %.3f $pick_y0] to [format %.3f $pick_y1]"
