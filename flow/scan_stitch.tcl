# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The one signal input of a cell, or NULL
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Nets that carry the reset port
# A flop whose D comes from rst_n (through buffers) is a synchronizer's first stage, and its
# output may feed nothing but the second stage.
set synchronizer_nets [dict create]
set pending [list [port_net rst_n]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set synchronizer_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# Clock of a flop's unit, above the clock gates that synthesis inferred
# Those gates hang off one unit gate and are balanced with it by the tree builder, so a chain
# needs a lockup latch only where it passes from one unit clock to another.
proc unit_clock {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [string match u_clock_reset* [$gate getName]]} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# Scan flops and their clock groups
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL" && [dict exists $synchronizer_nets [$d_net getName]]} {
    [$inst findITerm SI] connect $d_net
    incr excluded
    continue
  }
  set box [$inst getBBox]
  set clock [unit_clock [[$inst findITerm CLK] getNet]]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst [$clock getName]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set columns [expr {int(sqrt($chains))}]
set rows [expr {$chains / $columns}]
if {$columns * $rows != $chains || [llength $flops] < $chains} {
  error "scan_stitch: cannot split [llength $flops] flops into $chains chains"
}

# Split a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set count [llength $items]
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# Regions of equal flop count: columns by x, then rows by y within each column
set regions {}
foreach column [split_even [lsort -integer -index 0 $flops] $columns] {
  foreach region [split_even [lsort -integer -index 1 $column] $rows] {
    lappend regions $region
  }
}

# Order a region by nearest neighbour from its south-west corner, finishing each clock
# group before moving to the next, so that lockup latches are as few as the groups.
proc chain_order {region} {
  set x [tcl::mathfunc::min {*}[lmap flop $region {lindex $flop 0}]]
  set y [tcl::mathfunc::min {*}[lmap flop $region {lindex $flop 1}]]
  set group ""
  set order {}
  set remaining $region
  while {[llength $remaining]} {
    set best -1
    set best_distance 0
    set best_same 0
    set index 0
    foreach flop $remaining {
      lassign $flop fx fy inst clock
      set same [expr {$clock eq $group}]
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $same > $best_same || ($same == $best_same && $distance < $best_distance)} {
        set best $index
        set best_distance $distance
        set best_same $same
      }
      incr index
    }
    set flop [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lassign $flop x y inst group
    lappend order $flop
  }
  return $order
}

# Stitch each chain: scan_in, flops through SI and QN, lockup latches between clock groups, scan_out
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position kind instance clock"
puts $listing "# Every flop is an SDFH and passes its data on from QN, inverted; lockup latches do not invert."
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [chain_order [lindex $regions $chain]]
  lappend lengths [llength $order]

  set source [port_net "scan_in\[$chain\]"]
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_input $inst] ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set source [output_net $inst Y]
    }
  }

  set position 0
  set previous ""
  foreach flop $order {
    lassign $flop x y inst clock
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      set launch [lindex $previous 2]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set source [output_net $latch Q]
      $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
      $latch setPlacementStatus PLACED
      set_dont_touch [$latch getName]
      puts $listing "$chain $position lockup [string map {\\ {}} [$latch getName]] [lindex $previous 3]"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $source
    puts $listing "$chain $position flop [string map {\\ {}} [$inst getName]] $clock"
    set source [output_net $inst QN]
    set previous $flop
    incr position
  }

  # Drive scan_out from the chain, in place of the constant that the netlist ties it to
  set sink [port_net "scan_out\[$chain\]"]
  set driver [driver_of $sink]
  if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
    set driver "NULL"
  }
  if {$driver eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $sink
    set last [lindex $previous 2]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
  } else {
    set input [single_input [$driver getInst]]
    if {$input eq "NULL"} {
      error "scan_stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not a buffer"
    }
    set old [$input getNet]
    $input disconnect
    $input connect $source
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
}
close $listing
global_connect

puts "scan_stitch: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
puts "scan_stitch: $excluded synchronizer flops kept out, their SI tied to D"
puts "scan_stitch: chain list in $::env(RESULTS_DIR)/scan_chains.txt"
