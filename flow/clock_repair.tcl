# Clock tree completion and timing repair

set block [ord::get_db_block]

# Find the buffers of a tree that drive register clock pins
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && $driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Give each SRAM clock pin a leaf buffer of its own beside it
# The copy hangs on the same net as the nearest leaf buffer of the unit's tree, so the
# macro is clocked with the registers. A leaf net of its own keeps the long wire to the
# pin off the registers' leaves.
set added 0
foreach entry $::sram_clock_pins {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_repair: the tree of $root_name has no leaf buffer for $name"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$added"]
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [$inst getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {$x + $side * 3 * $dbu}] [expr {$y - $dbu}]
  $buffer setPlacementStatus PLACED
  incr added
}
detailed_placement
puts "clock_repair: $added SRAM clock pins given leaf buffers of their own"

# Read the constraints again, with port budgets at the mean register arrival
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Free the test pins for the repairs
# The functional constraints hold scan_en and test_mode at 0, which hides their buffer trees
# from the slew repair and the shift paths from the hold repair. They are held again at the end.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold against the built tree
repair_timing_helper
source $::env(DESIGN_DIR)/port_buffers.tcl
buffer_open_ports clock
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold the test pins again for the saved constraints
set_case_analysis 0 [get_ports {scan_en test_mode}]
