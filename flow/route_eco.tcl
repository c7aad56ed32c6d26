# Hold repair on the routed design

# The repairs before this stage see estimated wires. After detailed routing, a few paths
# from input ports into registers whose clock comes late at the slow corner miss hold by
# some picoseconds there. This stage extracts the routed wires, repairs setup and then hold,
# each with a margin, places the new buffers between cells that stay where they are, and
# routes again only the nets whose pins changed, then mends slew and load once more on the
# extracted wires of the nets routed again. Its result is saved as the routed database
# of the flow.
# The margins are set in the layout settings, with their reasons.

set eco_margin $::env(ECO_HOLD_MARGIN)
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_slew_margin $::env(ECO_SLEW_MARGIN)
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set block [ord::get_db_block]

# Extract the routed wires; one set of rules serves both corners
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set_propagated_clock [all_clocks]
eco_extract $eco_spef
puts "Before the repair:"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Note each cell's master, so that new and resized cells can be found after a repair
proc eco_note_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the new and resized cells alone, and route again the nets whose pins were added,
# moved or resized. Returns the number of changed cells.
proc eco_place_and_route {block masters} {
  set changed {}
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
    } else {
      if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
      }
    }
  }
  puts "Repair changed [llength $changed] cells"
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Routing [dict size $nets] nets again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  return [llength $changed]
}

# Repair setup, then hold, then the slew and load limits that the new buffers can break
set masters [eco_note_masters $block]
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_timing -hold -hold_margin $eco_margin -setup_margin $eco_setup_margin -verbose
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
source $::env(DESIGN_DIR)/port_buffers.tcl
buffer_open_ports route
eco_place_and_route $block $masters
eco_extract $eco_spef

# Mend slew and load once more on the wires routed again
# The first round sees the rerouted nets only as global-route estimates. In one run a hold
# buffer ended 2 ps over the slow corner's slew limit on its detailed route, so the limits
# are repaired again on the extracted wires, and only the cells that this changes move.
set masters [eco_note_masters $block]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -verbose
if {[eco_place_and_route $block $masters] > 0} {
  eco_extract $eco_spef
} else {
  global_route -end_incremental
}
puts "After the repair:"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
